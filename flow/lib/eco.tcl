# Timing ECO on the routed database

source flow/lib/common.tcl

load_stage
set block [ord::get_db_block]
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

# Extract in a session of its own, because extraction drops the router's
# patches from the database that this stage saves
set spef $report_dir/eco_routed.spef
exec env STAGE_INPUT=$::env(STAGE_INPUT) SPEF_OUTPUT=$spef \
  openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/lib/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Read the constraints again with the extracted wires. Read before them,
# at_mean_arrival picked a register whose clock came 16 ps after the one that
# sign-off picks on the tile, and every port budget looked that much easier.
set ::clock_tree_built 1
read_constraints

# trim the clock tree where the level has a script for it
if {[file exists flow/$level/clock_trim.tcl]} {
  source flow/$level/clock_trim.tcl
}

proc worst {} {
  list [sta::worst_slack -max] [sta::worst_slack -min]
}
proc slew_violators {} {
  report_check_types -max_slew -violators > $::report_dir/eco_slew.rpt
  set file [open $::report_dir/eco_slew.rpt]
  set pins [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} [read $file]]
  close $file
  lsort -unique [lmap {line pin} $pins {set pin}]
}
proc slew_violations {} {
  llength [slew_violators]
}
lassign [worst] setup hold
set slews [slew_violations]
puts [format "eco: routed setup %.1f ps, hold %.1f ps, %d pins over their slew limit" $setup $hold $slews]

# Setup is repaired to 20 ps and hold to 15 ps, unless a level sets margins
# of its own. Routing the new hold buffers took up to 7 ps of a 10 ps hold
# margin.
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 20
}
if {![info exists eco_hold_margin]} {
  set eco_hold_margin 15
}
set setup_margin $eco_setup_margin

# Nothing to mend: keep the routed database as it is
if {$setup >= $setup_margin && $hold >= 0 && $slews == 0} {
  puts "eco: no violation, database unchanged"
  save_stage
  exit
}

# Note every cell's master and place, so that changed nets can be found
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair against the extracted parasitics. The channel feed buffers' input
# nets reached 365 ps of slew at sign-off, though repair at global route had
# left them under the limit less its margin.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10

# Split each net that repair left over its slew limit by a buffer halfway to
# the load. On the top, repair kept a 100 um net between two repeaters that
# extraction put at 383 ps.
set split 0
foreach pin [slew_violators] {
  set load [$block findITerm $pin]
  if {$load eq "NULL" || ![$load isInputSignal]} {
    continue
  }
  set net [$load getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$load getAvgXY] found load_x load_y
  set name eco_split_$split
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_R] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $load disconnect
  $load connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
  $buffer setPlacementStatus PLACED
  puts "eco: $pin split halfway from [[$driver getInst] getName]"
  incr split
}

# Size cells only. Rebuffering stopped the leaf's run on a route it could not
# rebuild (RSZ-0074), and pin swaps and removed buffers would change nets
# whose wires are kept below.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10 \
  -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal

# Swap each scan flop that launches an output short of its budget to its
# SLVT twin, which has the same footprint and pins, so its wires stay. Repair
# may not touch a scan flop, and on the leaf a register clocked 17 ps after
# the mean missed an output budget by 1.9 ps through an SLVT inverter and
# buffer.
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max $setup_margin] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]]
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDFH\w+_ASAP7_75t)_[RL]$} $master -> stem]} {
    $inst swapMaster [[ord::get_db] findMaster ${stem}_SL]
    dict set before [$inst getName] [list ${stem}_SL [$inst getLocation]]
    puts [format "eco: %s to %s_SL for %s at %.1f ps" [$inst getName] $stem \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 30

# Let only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Destroy the wires of every net whose pins were added, resized or moved, so
# that the router takes them afresh
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# Let the incremental global route end with local overflow, which it reports
# around the new hold buffers. The detailed router settles it, and its own
# violations are counted below.
puts "eco: [dict size $changed] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt

# Route the changed nets. Rip-up can reach a net that was left routed, and
# the router then stops with DRT-1231 on a pin of it that has no access
# point (stage3_data[74]/D on the tile). Destroy the wires of those nets as
# well and route again, so that their pins get access points.
proc route_changed_nets {} {
  global block report_dir route_passes
  set route_attempts 1
  while {[catch {tee -variable route_log [list detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_passes -verbose 1]} message]} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if {[llength $pins] == 0 || $route_attempts >= 3} {
      error $message
    }
    foreach {line name} $pins {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL"} {
        utl::error FLW 45 "no pin $name to route again"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: [$net getName] at $name to route again"
    }
    incr route_attempts
  }
}

# the router's markers and the signal nets that they name
proc route_markers {} {
  global block report_dir
  set count 0
  set nets {}
  if {[file exists $report_dir/eco_drc.rpt]} {
    set file [open $report_dir/eco_drc.rpt]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^\s*violation type:} $line]} {
        incr count
      }
      if {[regexp {^\s*srcs:} $line]} {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
          }
          if {$net eq "NULL"} {
            puts "eco: no net $name, named in a marker"
          } elseif {[$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
    close $file
  }
  list $count $nets
}

# Where the router leaves markers (72 on the tile of closure_clean, 31 of
# them shorts, unchanged for its last eight passes), destroy the wires of
# every signal net that a marker names and route them afresh, for as long
# as the count falls.
route_changed_nets
lassign [route_markers] violations marked
set marker_rounds 0
while {$violations > 0 && [dict size $marked] > 0 && $marker_rounds < 3} {
  incr marker_rounds
  dict for {name net} $marked {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: $violations markers, [dict size $marked] nets named in them to route again (round $marker_rounds)"
  route_changed_nets
  set before $violations
  lassign [route_markers] violations marked
  if {$violations >= $before} {
    break
  }
}
puts "report: eco drc $violations"

save_stage

# time the changed layout
exec env STAGE_INPUT=$::env(STAGE_OUTPUT) SPEF_OUTPUT=$spef \
  openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/lib/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
lassign [worst] setup hold
puts [format "eco: after the ECO setup %.1f ps, hold %.1f ps, %d pins over their slew limit" $setup $hold [slew_violations]]
report_figures eco
