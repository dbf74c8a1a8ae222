# Clock tree stage

source flow/lib/common.tcl

load_stage
set block [ord::get_db_block]

# Estimate clock wires on M5, which has 19 ohm/um against the platform's
# 51 ohm/um average, so the tree is sized for the layer it is routed on
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the memories' clock pins off the net, so that the tree builder
# balances the registers alone. They are tapped from the tree afterwards.
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend memory_clock_pins $pin
    $pin disconnect
  }
}
puts "cts: [llength $memory_clock_pins] memory clock pins held off the tree"

# Build the register tree from large LVT buffers. Dummy loads are left out,
# because the builder picks an SLVT inverter whose layout it cannot find
# (CTS-0118).
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
estimate_parasitics -placement

# Time the tree from here on. Sourcing the constraints again moves every
# port budget onto the register nearest the mean arrival.
set ::clock_tree_built 1
read_constraints
report_clock_skew -setup -corner slow

# Arrival of the rising clock at a pin in ps, slow corner
proc clock_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# The two memories of a pair have their clock pins facing each other across
# the channel, so one buffer serves both
set groups {}
foreach pin $memory_clock_pins {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set joined 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] group_x group_y members
    if {abs($x - $group_x) + abs($y - $group_y) < [ord::microns_to_dbu 20.0]} {
      lset groups $index [list [expr {($group_x + $x) / 2}] [expr {($group_y + $y) / 2}] [concat $members [list $pin]]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend groups [list $x $y [list $pin]]
  }
}

# Feed the memories from a branch of their own, since the register tree
# reaches no point early enough near the macro row. A buffer at the clock pin
# drives one buffer at the mouth of each channel, which drives another beside
# the pins at the top of the channel. The channel wire then carries one
# buffer input and not the 50 fF of two memory clock pins.
set clock_port [$block findBTerm clk]
set port_box [$clock_port getBBox]
set trunk_net [odb::dbNet_create $block memory_clock_trunk]
$trunk_net setSigType CLOCK
set trunk [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] memory_clock_root]
[$trunk findITerm A] connect [$clock_port getNet]
[$trunk findITerm Y] connect $trunk_net
$trunk setLocation [$port_box xMin] [expr {[$port_box yMax] + [ord::microns_to_dbu 2.0]}]
$trunk setPlacementStatus PLACED

proc add_clock_buffer {name input output x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set index 0
foreach group $groups {
  lassign $group x y pins
  set channel_net [odb::dbNet_create $block memory_clock_channel_$index]
  $channel_net setSigType CLOCK
  set net [odb::dbNet_create $block memory_clock_$index]
  $net setSigType CLOCK
  foreach pin $pins {
    $pin connect $net
  }
  set macro_box [[[lindex $pins 0] getInst] getBBox]
  add_clock_buffer memory_clock_mouth_$index $trunk_net $channel_net $x [expr {[$macro_box yMin] - [ord::microns_to_dbu 1.5]}]
  add_clock_buffer memory_clock_buffer_$index $channel_net $net $x $y
  incr index
}

# Report the memories' lead on the registers, meant to be about 80 ps. It
# covers their 50 ps input hold without delay cells and gives the read path
# the same time.
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk slow]
foreach pin $memory_clock_pins {
  set name [[$pin getInst] getName]
  set arrival [clock_arrival $name/clk]
  puts [format "cts: %s clock at %.1f ps, %.1f ps ahead of the registers' mean" $name $arrival [expr {$register_mean - $arrival}]]
}

# legalize the tree and tap buffers
detailed_placement
estimate_parasitics -placement

# report the tree before repair
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
report_figures cts_tree

# Repair setup, then hold with 10 ps in hand, since hold inside a block reads
# a few ps worse in the top's flat timing than alone
set hold_margin 10
repair_design
repair_timing -setup -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
optimize_mirroring
drop_padding
tee -variable placement_log {check_placement -verbose}
if {[regexp {\[ERROR DPL} $placement_log]} {
  utl::error FLW 51 "placement is not legal after clock tree repair"
}
puts "check: placement legal"
estimate_parasitics -placement

# Output registers against the mean arrival, which the budgets count from.
# Each output is driven by a flop through at most a few buffers.
proc driving_register {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set register_mean [mean_clock_arrival clk slow]
set worst 0.0
set worst_name ""
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set name [driving_register [$bterm getNet]]
  if {$name eq ""} {
    continue
  }
  incr count
  set offset [expr {[clock_arrival $name/CLK] - $register_mean}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_name $name
  }
}
puts [format "cts: %d output registers, farthest %s at %+.1f ps from the mean %.1f ps" \
  $count $worst_name $worst $register_mean]

report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
report_checks -corner slow -path_delay max -group_path_count 20 -digits 1 > $report_dir/cts_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -digits 1 > $report_dir/cts_hold.rpt
report_figures cts
save_stage
