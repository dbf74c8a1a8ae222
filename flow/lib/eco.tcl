# Timing ECO on the routed database

source flow/lib/common.tcl

# The first round runs in the stage's own session, and each later one in a
# session of its own, from the database that the round before saved
# (ECO_ROUND, with STAGE_INPUT naming that database). Within one session, the
# second round's repair found the first round's new nets with global routes
# that miss pins (EST-0026) and stopped on one of them (RSZ-0074 on the top).
set first_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]

load_stage
set block [ord::get_db_block]
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

# Extract in a session of its own, because extraction drops the router's
# patches from the database that this stage saves
set spef $report_dir/eco_routed.spef
proc read_extracted {database} {
  global spef
  exec env STAGE_INPUT=$database SPEF_OUTPUT=$spef \
    openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/lib/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
read_extracted $::env(STAGE_INPUT)

# Read the constraints again with the extracted wires. Read before them,
# at_mean_arrival picked a register whose clock came 16 ps after the one that
# sign-off picks on the tile, and every port budget looked that much easier.
set ::clock_tree_built 1
read_constraints

# Trim the clock tree where the level has a script for it, and take the
# level's flow-only constraints again from the trimmed tree. A later round
# starts from the trimmed tree.
if {$first_round == 1 && [file exists flow/$level/clock_trim.tcl]} {
  source flow/$level/clock_trim.tcl
  if {[llength [info procs level_constraints]] > 0} {
    level_constraints
  }
}

proc worst {} {
  list [sta::worst_slack -max] [sta::worst_slack -min]
}
proc slew_violators {} {
  report_check_types -max_slew -violators > $::report_dir/eco_slew.rpt
  set file [open $::report_dir/eco_slew.rpt]
  set text [read $file]
  close $file
  set pins [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text]
  if {[llength $pins] / 2 != [regexp -all -line {\(VIOLATED\)} $text]} {
    utl::error FLW 47 "unparsed lines in $::report_dir/eco_slew.rpt"
  }
  lsort -unique [lmap {line pin} $pins {set pin}]
}

# Time every net by its extracted wires, and a net that repair creates or
# changes by its incremental global route. Estimating sets the global route
# as the source for changed nets, and the extracted wires are then read over
# the estimates.
proc estimate_new_wires {} {
  estimate_parasitics -global_routing
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef
  }
}

lassign [worst] setup hold
set slews [slew_violators]
set start_label [expr {$first_round == 1 ? "routed" : "round $first_round starts at"}]
puts [format "eco: %s setup %.1f ps, hold %.1f ps, %d pins over their slew limit" $start_label $setup $hold \
  [llength $slews]]

# note the hops' margins where the level has hardened partitions; a later
# round takes the routed database's margins from the first
set hops_checked [expr {[llength [info procs eco_note_hops]] > 0}]
set state_file $report_dir/eco_state.tcl
if {$first_round > 1} {
  source $state_file
} elseif {$hops_checked} {
  eco_note_hops
}

# Setup is repaired to 20 ps and hold to 15 ps, unless a level sets margins
# of its own. Routing the new hold buffers took up to 7 ps of a 10 ps hold
# margin.
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 20
}
if {![info exists eco_hold_margin]} {
  set eco_hold_margin 15
}
if {![info exists eco_rounds]} {
  set eco_rounds 3
}
set setup_margin $eco_setup_margin

# Nothing to mend: keep the routed database as it is
if {$first_round == 1 && $setup >= $setup_margin && $hold >= 0 && [llength $slews] == 0} {
  puts "eco: no violation, database unchanged"
  save_stage
  report_figures eco
  exit
}

# Each round repairs, routes what it changed, and is timed again on the
# extracted wires. The repair commands time a net that they create or change
# by its global route, so that a new buffer is judged with its wire, and the
# round after times it by its extracted wire.
set round [expr {$first_round - 1}]
if {$first_round == 1} {
  set split 0
}
while {1} {
  incr round

  # Note every cell's master and place, so that changed nets can be found
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  estimate_new_wires

  # Repair against the extracted parasitics. The channel feed buffers' input
  # nets reached 365 ps of slew at sign-off, though repair at global route had
  # left them under the limit less its margin.
  repair_design -slew_margin 10 -cap_margin 10

  # Split each net that repair left over its slew limit by a buffer halfway to
  # the load. On the top, repair kept a 100 um net between two repeaters that
  # extraction put at 383 ps.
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
    set name eco${round}_split_[incr split]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_R] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $load disconnect
    $load connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
    $buffer setPlacementStatus PLACED
    puts "eco: $pin split halfway from [[$driver getInst] getName]"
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
  puts "eco: round $round, [dict size $changed] nets to route again"
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt

  # route the changed nets and count the router's markers
  source flow/lib/eco_route.tcl

  # time the changed layout on its extracted wires
  save_stage
  read_extracted $::env(STAGE_OUTPUT)
  if {[llength [info procs level_constraints]] > 0} {
    level_constraints
  }
  lassign [worst] setup hold
  set slews [slew_violators]
  puts [format "eco: after round %d setup %.1f ps, hold %.1f ps, %d pins over their slew limit" \
    $round $setup $hold [llength $slews]]

  # compare the hops with the routed database
  set fallen 0
  if {$hops_checked} {
    set fallen [eco_fallen_hops $round $setup_margin]
  }
  if {[llength $slews] == 0 && $fallen == 0 && $hold >= 0 && $setup >= 0} {
    break
  }
  if {$round >= $eco_rounds} {
    puts "eco: stopped after $round rounds"
    break
  }

  # Run the next round in a session of its own, from the saved database, and
  # end this one with it
  set file [open $state_file w]
  if {$hops_checked} {
    puts $file [list set ::routed_hops $::routed_hops]
  }
  puts $file [list set split $split]
  close $file
  puts "eco: round [expr {$round + 1}] in a new session from $::env(STAGE_OUTPUT)"
  exec env ECO_ROUND=[expr {$round + 1}] STAGE_INPUT=$::env(STAGE_OUTPUT) \
    openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/lib/eco.tcl >@ stdout 2>@ stderr
  exit
}
puts "report: eco rounds $round"
puts "report: eco drc $violations"
report_figures eco
