# Timing ECO on the routed database

source flow/lib/common.tcl

set ::clock_tree_built 1
load_stage
set block [ord::get_db_block]
set top_layer M5
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Extract in a session of its own, because extraction drops the router's
# patches from the database that this stage saves
set spef $report_dir/eco_routed.spef
exec env STAGE_INPUT=$::env(STAGE_INPUT) SPEF_OUTPUT=$spef \
  openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/lib/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

proc worst {} {
  list [sta::worst_slack -max] [sta::worst_slack -min]
}
lassign [worst] setup hold
puts [format "eco: routed setup %.1f ps, hold %.1f ps" $setup $hold]

# Nothing to mend: keep the routed database as it is
if {$setup >= 0 && $hold >= 0} {
  puts "eco: no violation, database unchanged"
  save_stage
  exit
}

# Note every cell's master and place, so that changed nets can be found
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair against the extracted parasitics, with hold kept 10 ps clear
global_route -start_incremental
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 30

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

# route the changed nets
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_passes -verbose 1
set violations 0
if {[file exists $report_dir/eco_drc.rpt]} {
  set file [open $report_dir/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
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
puts [format "eco: after the ECO setup %.1f ps, hold %.1f ps" $setup $hold]
report_figures eco
