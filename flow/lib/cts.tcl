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

# Build the register tree from large LVT buffers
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

# Clock the memories 80 ps ahead of the registers. This covers their 50 ps
# input hold without delay cells and gives the read path the same 80 ps.
set memory_clock_lead 80.0
set memory_clock_buffer BUFx4_ASAP7_75t_L
set memory_buffer_delay 20.0
set register_mean [mean_clock_arrival clk slow]
set memory_target [expr {$register_mean - $memory_clock_lead}]
puts [format "cts: registers' mean clock arrival %.1f ps, memory pins aimed at %.1f ps" $register_mean $memory_target]

# Candidate taps: every net that a tree buffer drives, with its arrival
set taps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $clock_buffers $master] < 0 && $master ne $clock_root_buffer} {
    continue
  }
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL"} {
    continue
  }
  lappend taps [list [$output getNet] [clock_arrival [$inst getName]/Y] $inst]
}
if {[llength $taps] == 0} {
  utl::error FLW 50 "no clock tree buffers found"
}

# Hang each memory on the tree through a buffer of its own beside the pin.
# Try the taps whose arrival lies nearest the target less the buffer's own
# delay, and keep the one that lands closest.
set tap_master [[ord::get_db] findMaster $memory_clock_buffer]
set index 0
foreach pin $memory_clock_pins {
  set inst [$pin getInst]
  set name [$inst getName]
  set net [odb::dbNet_create $block memory_clock_$index]
  $net setSigType CLOCK
  $pin connect $net
  set buffer [odb::dbInst_create $block $tap_master memory_clock_buffer_$index]
  [$buffer findITerm Y] connect $net
  set box [$pin getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED

  set ranked {}
  foreach tap $taps {
    lassign $tap tap_net arrival
    lappend ranked [list [expr {abs($arrival + $memory_buffer_delay - $memory_target)}] $tap_net]
  }
  set best_error -1
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 3] {
    set tap_net [lindex $candidate 1]
    [$buffer findITerm A] connect $tap_net
    estimate_parasitics -placement
    set error [expr {abs([clock_arrival $name/clk] - $memory_target)}]
    if {$best_error < 0 || $error < $best_error} {
      set best_error $error
      set best_net $tap_net
    }
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect $best_net
  estimate_parasitics -placement
  puts [format "cts: %s clock at %.1f ps from %s" $name [clock_arrival $name/clk] [$best_net getName]]
  incr index
}

# legalize the tree and tap buffers
detailed_placement
estimate_parasitics -placement

# report the tree before repair
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
report_figures cts_tree

# Repair setup, then hold with 15 ps in hand, since hold inside a block reads
# a few ps worse in the top's flat timing than alone
set hold_margin 15
repair_design
repair_timing -setup -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
optimize_mirroring
tee -variable placement_log {check_placement -verbose}
if {[regexp {\[ERROR DPL} $placement_log]} {
  utl::error FLW 51 "placement is not legal after clock tree repair"
}
puts "check: placement legal"
estimate_parasitics -placement

# Port registers against the mean arrival, which the budgets count from
set port_registers [concat \
  [get_cells -quiet [all_fanout -from [get_ports {in_* rst_n scan_in}] -endpoints_only -only_cells]] \
  [get_cells -quiet [all_fanin -to [get_ports {out_* scan_out}] -startpoints_only -only_cells]]]
set register_mean [mean_clock_arrival clk slow]
set worst 0.0
foreach cell $port_registers {
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {[llength $clock_pin] == 0} {
    continue
  }
  set offset [expr {[get_property $clock_pin arrival_max_rise] - $register_mean}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_name [get_full_name $cell]
  }
}
puts [format "cts: %d port registers, farthest %s at %+.1f ps from the mean %.1f ps" \
  [llength $port_registers] $worst_name $worst $register_mean]

report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
report_checks -corner slow -path_delay max -group_path_count 20 -digits 1 > $report_dir/cts_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -digits 1 > $report_dir/cts_hold.rpt
report_figures cts
save_stage
