# Top clock tree

source flow/lib/common.tcl
source flow/lpm_top/clock_procs.tcl

load_stage
set block [ord::get_db_block]
set db [ord::get_db]

# Estimate clock wires on M5, the lowest layer of the tree. The trunk and
# branches on M6 and M7 have less resistance, so their estimates are high.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set row_height 0.27
set site_width 0.054
set tree_buffer BUFx12_ASAP7_75t_L

# find the clock port, the gates, the partitions and the memories
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

set gates {}
set registers {}
set memories {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    lappend gates $inst
  } elseif {[$master isBlock]} {
    lappend memories $iterm
  } else {
    lappend registers $iterm
  }
}
if {[llength $gates] != 5} {
  utl::error FLW 150 "expected 5 partition clock gates on clk, found [llength $gates]"
}
puts "cts: clk reaches [llength $gates] gates, [llength $registers] registers and [llength $memories] memories"

# Pair each gate with the partition that its output clocks
set branches {}
foreach gate $gates {
  set partition ""
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set partition [$iterm getInst]
      set tap $iterm
    }
  }
  if {$partition eq ""} {
    utl::error FLW 151 "[$gate getName] clocks no partition"
  }
  dict set branches [$partition getName] [list $gate $tap]
}

# Centre line between the two tile columns and the middle of the spine
# channels, where the branches turn
set tile_box [[$block findInst u_tile0] getBBox]
set east_box [[$block findInst u_tile1] getBBox]
set south_box [[$block findInst u_tile3] getBBox]
set centre_x [expr {([um [$tile_box xMax]] + [um [$east_box xMin]]) / 2}]
set north_y [expr {[um [$tile_box yMin]] - 3 * $row_height}]
set south_y [expr {[um [$south_box yMax]] + 2 * $row_height}]

set cluster [lindex [dict get $branches u_tile0] 0]
set cluster_x [um [[$cluster getBBox] xMin]]
set cluster_y [um [[$cluster getBBox] yMin]]
set upper_row [expr {$cluster_y + $row_height}]

# Trunk. A buffer at the mouth of the channel between tiles 0 and 1 drives
# the wire down to the root buffer beside the gates.
set trunk_net [clock_net clock_trunk]
set root_net [clock_net clock_root]
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
add_clock_buffer clock_trunk_buffer $tree_buffer $clock_net $trunk_net [list $centre_x [expr {$north_y + $row_height}]]
add_clock_buffer clock_root_buffer BUFx16f_ASAP7_75t_L $trunk_net $root_net [list [expr {$cluster_x - 4.0}] $upper_row]

# Branches. Every branch runs from its gate through a drive buffer in the
# row above the gates and a corner buffer in a spine channel on the centre
# line to its partition's clock pin. North-south legs are on M7 and
# east-west legs on M6.
# The tiles' second leg, corner to tap, which the leaf branch is given too
set tile_legs {}
foreach name {u_tile0 u_tile1 u_tile2 u_tile3} {
  lassign [dict get $branches $name] gate tap
  lassign [pin_point $tap] tap_x tap_y
  set corner_y [expr {$tap_y > $cluster_y ? $north_y : $south_y}]
  lappend tile_legs [expr {abs($tap_x - $centre_x) + abs($tap_y - $corner_y)}]
}
set tile_leg [expr {([tcl::mathop::+ {*}$tile_legs]) / [llength $tile_legs]}]

set branch_nets {}
dict for {name branch} $branches {
  lassign $branch gate tap
  lassign [pin_point $tap] tap_x tap_y
  set gate_x [um [[$gate getBBox] xMin]]
  set corner_y [expr {$tap_y > $cluster_y ? $north_y : $south_y}]
  set drive_x $gate_x

  # The leaf's corner moves along its channel until its second leg matches
  # the tiles'
  set corner_x $centre_x
  if {![string match u_tile* $name]} {
    set along [expr {$tile_leg - abs($tap_y - $corner_y)}]
    set corner_x [expr {$tap_x > $centre_x ? $tap_x - $along : $tap_x + $along}]
  }

  set gated_net [[$gate findITerm GCLK] getNet]
  set leg_net [clock_net clock_branch_${name}_leg]
  set tap_net [clock_net clock_branch_${name}_tap]
  $tap disconnect
  $tap connect $tap_net
  add_clock_buffer clock_branch_${name}_drive $tree_buffer $gated_net $leg_net [list $drive_x $upper_row]
  add_clock_buffer clock_branch_${name}_corner $tree_buffer $leg_net $tap_net [list $corner_x $corner_y]
  lappend branch_nets $leg_net $tap_net
  puts [format "cts: branch %s, drive at x %.1f, corner at %.1f %.1f, tap at %.1f %.1f" \
    $name $drive_x $corner_x $corner_y $tap_x $tap_y]
}

# Memories. Their clock pins leave the root net for a branch of their own,
# one buffer at the gates and one at each pair's pins. The pins of a pair
# face each other across its channel, so one buffer serves both.
set groups {}
foreach pin $memories {
  lassign [pin_point $pin] x y
  set joined 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] group_x group_y members
    if {abs($x - $group_x) + abs($y - $group_y) < 20.0} {
      lset groups $index [list [expr {($group_x + $x) / 2}] [expr {($group_y + $y) / 2}] [concat $members [list $pin]]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend groups [list $x $y [list $pin]]
  }
}
set memory_drives {}
set index 0
foreach group $groups {
  lassign $group x y pins
  set long_net [clock_net clock_memory_${index}_leg]
  set net [clock_net clock_memory_$index]
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  lappend memory_drives [add_clock_buffer clock_memory_${index}_drive $tree_buffer $root_net $long_net [list [expr {$cluster_x - 8.0}] $upper_row]]
  add_clock_buffer clock_memory_${index}_buffer $tree_buffer $long_net $net [list $x [expr {$y - 1.5}]]
  lappend branch_nets $long_net $net
  incr index
}
puts "cts: [llength $memories] memory clock pins on [llength $groups] branches"

# Registers. They leave the root net for the net of the top's own tree.
set register_net [clock_net clock_registers]
foreach iterm $registers {
  $iterm disconnect
  $iterm connect $register_net
}
set register_root [add_clock_buffer clock_registers_root $tree_buffer $root_net $register_net [list [expr {$cluster_x - 12.0}] $upper_row]]

# The leaf's output registers stand in the channel under the leaf, which a
# tree from the gates reaches only by one long wire across the leaf. They
# get a tree of their own, fed by a wire of its own and balanced to the
# main tree below.
set leaf_name [lindex [lsearch -all -inline -not [dict keys $branches] u_tile*] 0]
set leaf_bottom [um [[[$block findInst $leaf_name] getBBox] yMin]]
set south_registers {}
set south_x 0.0
foreach iterm [$register_net getITerms] {
  if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
    lassign [pin_point $iterm] x y
    if {$y < $leaf_bottom && [[$iterm getInst] getName] ne "clock_registers_root"} {
      lappend south_registers $iterm
      set south_x [expr {$south_x + $x}]
    }
  }
}
set south_drive ""
if {[llength $south_registers] > 0} {
  set south_x [expr {$south_x / [llength $south_registers]}]
  set south_leg_net [clock_net clock_registers_south_leg]
  set south_net [clock_net clock_registers_south]
  foreach iterm $south_registers {
    $iterm disconnect
    $iterm connect $south_net
  }
  set south_drive [add_clock_buffer clock_registers_south_drive $tree_buffer $root_net $south_leg_net [list [expr {$cluster_x - 10.0}] $upper_row]]
  add_clock_buffer clock_registers_south_root $tree_buffer $south_leg_net $south_net [list $south_x $south_y]
  lappend branch_nets $south_leg_net
  puts [format "cts: %d registers under the leaf on a tree of their own from x %.1f" [llength $south_registers] $south_x]
}

# Port registers. They leave the main tree for trees of their own, one for
# each group along the die's edge, each balanced to the main tree below.
# On the main tree the registers at the edges came 60 to 125 ps after its
# mean, against 30 ps for a port path.
set port_names {}
foreach path [find_timing_paths -from [get_ports {req_valid req_data[*]}] -path_delay max \
  -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend port_names [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
}
foreach path [find_timing_paths -to [get_ports {req_ready res_valid res_data[*]}] -path_delay max \
  -group_path_count 10000 -endpoint_path_count 1] {
  lappend port_names [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
}
set port_names [lsort -unique $port_names]
set port_groups {}
foreach iterm [$register_net getITerms] {
  if {[$iterm isOutputSignal] || [string map {\\ {}} [[$iterm getInst] getName]] ni $port_names} {
    continue
  }
  set point [pin_point $iterm]
  set joined 0
  for {set index 0} {$index < [llength $port_groups]} {incr index} {
    lassign [lindex $port_groups $index] members
    if {[distance $point [pin_point [lindex $members 0]]] < 60.0} {
      lset port_groups $index 0 [concat $members [list $iterm]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend port_groups [list [list $iterm]]
  }
}
set port_trees {}
set index 0
foreach group $port_groups {
  lassign $group members
  set x 0.0
  set y 0.0
  foreach iterm $members {
    lassign [pin_point $iterm] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $members]}]
    set y [expr {$y + $pin_y / [llength $members]}]
  }
  set leg_net [clock_net clock_ports_${index}_leg]
  set net [clock_net clock_ports_$index]
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $net
  }
  set drive [add_clock_buffer clock_ports_${index}_drive $tree_buffer $root_net $leg_net [list [expr {$cluster_x - 14.0}] $upper_row]]
  add_clock_buffer clock_ports_${index}_root $tree_buffer $leg_net $net [list $x $y]
  lappend branch_nets $leg_net
  lappend port_trees [list $drive $members]
  puts [format "cts: %d port registers on a tree of their own from %.1f %.1f" [llength $members] $x $y]
  incr index
}

# Double spacing on the trunk and branches, which carry the partitions'
# clocks over 100 um or more. The width stays at one pitch's wire, because
# M4 to M7 allow only the widths of their width tables, and double-width
# clock wires left 30 markers on M5 that the router never cleared.
create_ndr -name clock_spaced -spacing {M4:M7 *2}
foreach net [concat [list $trunk_net $root_net] $branch_nets] {
  assign_ndr -ndr clock_spaced -net [$net getName]
}

# Legalize the hand-placed buffers before the tree is built around them
detailed_placement
estimate_parasitics -placement

# Build the top's own tree on its register net alone, so that the trunk,
# the branches and the memory branches are not buffered again
# Buffers every 50 um along the tree's wires keep a branch that skirts a
# partition from running unbuffered for 150 um.
set tree_nets clock_registers
if {$south_drive ne ""} {
  lappend tree_nets clock_registers_south
}
for {set index 0} {$index < [llength $port_trees]} {incr index} {
  lappend tree_nets clock_ports_$index
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $tree_buffer -buf_list [list $tree_buffer] \
  -sink_clustering_enable -dont_use_dummy_load -apply_ndr none -distance_between_buffers 50

# Move each of the tree's buffers to the middle of its loads, leaves first.
# The tree's branch points can fall inside a partition, and legalizing then
# left a buffer up to 90 um from the registers that it drives.
proc load_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lassign [pin_point $iterm] x y
      lappend xs $x
      lappend ys $y
    }
  }
  list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

# Give the registers that the tree builder left on a net that also drives
# tree buffers a leaf buffer of their own, at the middle of those registers, before
# the buffers are moved to the middle of their loads, so that every register
# sits one leaf buffer below the branches as the others do. The buffer is
# named as a leaf buffer, which the clock trim leaves aside. On one build the
# tree builder hung two result-stage registers about 80 um from a level-3
# buffer, and their clock slew read 106.5 ps at TT against the 60 ps that
# sign-off allows.
set stray 0
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_[0-9]+_} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set sinks {}
  set buffers 0
  foreach iterm [$net getITerms] {
    # a register's clock pin is an input of use CLOCK; a tree buffer's is a signal
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
    } elseif {[$mterm getIoType] eq "INPUT" && [string match clkbuf_* [[$iterm getInst] getName]]} {
      incr buffers
    }
  }
  # A net that drives registers alone is a leaf net, however deep it lies.
  if {[llength $sinks] == 0 || $buffers == 0} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [pin_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set point [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  set name clkbuf_leaf_stray_$stray
  set output [clock_net ${name}_out]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $output
  }
  add_clock_buffer $name $tree_buffer $net $output $point
  puts [format "cts: %d registers on %s beside its tree buffers, now behind %s at %.1f %.1f" \
    [llength $sinks] [$net getName] $name {*}$point]
  incr stray
}
puts "cts: $stray leaf buffers added for registers beside tree buffers"

set moved 0
foreach level {leaf 3 2 1 0} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^clkbuf_${level}_" $name] || [$inst isFixed]} {
      continue
    }
    lassign [load_centre $inst] x y
    set box [$inst getBBox]
    set width [um [expr {[$box xMax] - [$box xMin]}]]
    $inst setLocation [ord::microns_to_dbu [expr {$x - $width / 2}]] [ord::microns_to_dbu $y]
    incr moved
  }
  detailed_placement
}
puts "cts: $moved tree buffers moved to the middle of their loads"

estimate_parasitics -placement

# Time the tree from here on. Sourcing the constraints again moves every
# port budget onto the register nearest the mean arrival.
set ::clock_tree_built 1
set_propagated_clock [get_clocks clk]

proc register_mean {} {
  mean_clock_arrival clk slow
}

proc tap_arrivals {} {
  set arrivals {}
  dict for {name branch} $::branches {
    dict set arrivals $name [arrival $name/clk]
  }
  return $arrivals
}

# Bring one tree to the partitions' flops by a delay chain ahead of its
# drive buffer, one buffer at a time, measured after each
proc balance_tree {drive pins point} {
  set input [$drive findITerm A]
  set count 0
  set step 20.0
  while {$count < 40} {
    set gap [expr {[partition_mean] - [mean_arrival $pins]}]
    if {$gap < $step / 2} {
      break
    }
    set name [$drive getName]_delay_$count
    insert_ahead $name $::delay_buffer $input $point
    set input [[[ord::get_db_block] findInst $name] findITerm A]
    estimate_parasitics -placement
    set step [expr {$gap - [partition_mean] + [mean_arrival $pins]}]
    incr count
  }
  puts [format "cts: %s behind %d delay buffers, at %.1f ps against the partitions' %.1f ps" \
    [$drive getName] $count [mean_arrival $pins] [partition_mean]]
}

# Balance the main tree, the tree under the leaf and the port trees
set own_trees {}
if {$south_drive ne ""} {
  lappend own_trees [list $south_drive $south_registers]
}
set own_trees [concat $own_trees $port_trees]
set main_registers $registers
foreach tree $own_trees {
  lassign $tree drive members
  set main_registers [lmap iterm $main_registers {if {$iterm in $members} continue; set iterm}]
}
set own_trees [linsert $own_trees 0 [list $register_root $main_registers]]
foreach tree $own_trees {
  lassign $tree drive members
  balance_tree $drive [pin_names $members] [list [expr {$cluster_x - 20.0}] $upper_row]
}

# Lead the registers by about 80 ps at every memory. Each memory branch
# gets delay buffers until it reaches that lead.
set memory_lead 80.0
foreach drive $memory_drives {
  set input [$drive findITerm A]
  set pins {}
  set net [[[$block findInst [string map {_drive _buffer} [$drive getName]]] findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins [[$iterm getInst] getName]/clk
    }
  }
  set count 0
  set step 20.0
  while {$count < 40} {
    set lead [expr {[register_mean] - [arrival [lindex $pins 0]]}]
    if {$lead - $step / 2 < $memory_lead} {
      break
    }
    insert_ahead [$drive getName]_delay_$count $delay_buffer $input [list [expr {$cluster_x - 20.0}] $upper_row]
    set input [[$block findInst [$drive getName]_delay_$count] findITerm A]
    estimate_parasitics -placement
    set step [expr {$lead - [register_mean] + [arrival [lindex $pins 0]]}]
    incr count
  }
  puts [format "cts: %s behind %d delay buffers" [$drive getName] $count]
}

detailed_placement
estimate_parasitics -placement

# Report the taps, the flops and the memories at the slow corner
proc report_tree {stage} {
  set taps [tap_arrivals]
  set values [dict values $taps]
  dict for {name value} $taps {
    puts [format "cts: %s tap %s at %.1f ps" $stage $name $value]
  }
  set tap_spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  puts [format "cts: %s taps within %.1f ps" $stage $tap_spread]

  set registers {}
  set named {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in {lpm_tile lpm_leaf fakeram7_2048x39 fakeram7_256x256}} {
      continue
    }
    lappend registers [get_property $pin arrival_max_rise]
    lappend named [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $named] 0 4] {
    puts [format "cts: %s late register %s at %.1f ps" $stage [lindex $entry 1] [lindex $entry 0]]
  }
  set earliest [tcl::mathfunc::min {*}$registers]
  set latest [tcl::mathfunc::max {*}$registers]
  puts [format "cts: %s top registers %.1f to %.1f ps, mean %.1f ps" $stage $earliest $latest [register_mean]]

  # flat skew and insertion, with the partitions' flops at tap plus view
  dict for {name value} $taps {
    lassign [internal_latency [[[[ord::get_db_block] findInst $name] getMaster] getName]] low high
    set earliest [expr {min($earliest, $value + $low)}]
    set latest [expr {max($latest, $value + $high)}]
  }
  puts [format "cts: %s all flops %.1f to %.1f ps, skew %.1f ps, insertion %.1f ps" \
    $stage $earliest $latest [expr {$latest - $earliest}] $latest]

  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      set value [arrival [$inst getName]/clk]
      puts [format "cts: %s memory %s at %.1f ps, %.1f ps ahead of the registers' mean" \
        $stage [$inst getName] $value [expr {[register_mean] - $value}]]
    }
  }
}

# Port registers against the mean arrival, which the port budgets count from
proc report_port_registers {stage} {
  set mean [register_mean]
  set pins {}
  foreach path [find_timing_paths -from [get_ports {req_valid req_data[*]}] -path_delay max \
    -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend pins [get_full_name [get_property $path endpoint]]
  }
  foreach path [find_timing_paths -to [get_ports {req_ready res_valid res_data[*]}] -path_delay max \
    -group_path_count 10000 -endpoint_path_count 1] {
    lappend pins [get_full_name [get_property $path startpoint]]
  }
  set worst 0.0
  set worst_name ""
  set count 0
  foreach name [lsort -unique $pins] {
    set inst [get_cells -of_objects [get_pins $name]]
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {[llength $clock_pin] != 1} {
      continue
    }
    incr count
    set offset [expr {[get_property $clock_pin arrival_max_rise] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name [get_full_name $inst]
    }
  }
  puts [format "cts: %s %d port registers, farthest %s at %+.1f ps from the mean %.1f ps" \
    $stage $count $worst_name $worst $mean]
}

read_constraints
puts [format "cts: root buffer output at %.1f ps" [arrival clock_root_buffer/Y]]
report_tree tree
report_port_registers tree

# Repair setup at the slow corner and hold at the fast one
set hold_margin 10
repair_design
repair_timing -setup -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
optimize_mirroring
tee -variable placement_log {check_placement -verbose}
if {[regexp {\[ERROR DPL} $placement_log]} {
  utl::error FLW 153 "placement is not legal after clock tree repair"
}
puts "check: placement legal"
global_connect
estimate_parasitics -placement

report_tree repaired
report_port_registers repaired

# gating checks on the partition clock gates
foreach gate $gates {
  set path [find_timing_paths -to [get_pins [$gate getName]/ENA] -path_delay max]
  puts [format "cts: gate %s enable slack %.1f ps" [$gate getName] [get_property $path slack]]
}

report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
report_checks -corner slow -path_delay max -group_path_count 20 -digits 1 > $report_dir/cts_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -digits 1 > $report_dir/cts_hold.rpt
report_checks -corner slow -path_delay max -to [get_pins *u_icg/ENA] \
  -group_path_count 5 -digits 1 > $report_dir/cts_gates.rpt
report_figures cts
save_stage
