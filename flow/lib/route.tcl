# Routing stage

source flow/lib/common.tcl

load_stage
set_wire_rc -clock -layer M5

# Route signals from M2 to the level's top layer. M1 holds the cells' pins
# and the rails, and the clock stays on M4 and above. The top routes over the
# partitions on M6 and M7 only, since their abstracts block M1 to M5.
if {![info exists min_routing_layer]} {
  set min_routing_layer M2
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Route globally. Without -allow_congestion the router stops on any overflow
# that its iterations leave, and detailed routing is never started on it.
# A level that sets route_reports has the overflow read from the router's
# table.
if {![info exists route_reports]} {
  set route_reports 0
}
pin_access
if {$route_reports} {
  tee -variable route_log [list global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $report_dir/route_congestion.rpt]
  if {[regexp -line {^Total\s+.*\s(\d+)\s*$} $route_log -> overflow]} {
    puts "report: route overflow $overflow"
  }
} else {
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $report_dir/route_congestion.rpt
}
estimate_parasitics -global_routing

# Read the constraints again now that the wires have delay. Read before them,
# at_mean_arrival picked a register whose clock came 16 ps after the one that
# sign-off picks on the tile, and every port budget looked that much easier.
set ::clock_tree_built 1
read_constraints
report_figures route_global

# Repair at global route, with the moved cells routed again. The margins
# cover what extraction adds after detailed routing: the leaf's first sign-off
# read 349 ps of slew where this stage had met 320, and setup 5 ps short.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_timing.rpt
estimate_parasitics -global_routing
if {[info exists route_connect_repaired] && $route_connect_repaired} {
  global_connect
}
report_figures route_repaired
report_checks -corner slow -path_delay max -group_path_count 20 -digits 1 > $report_dir/route_global_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -digits 1 > $report_dir/route_global_hold.rpt
if {$route_reports} {
  foreach corner {slow fast} {
    puts [format "report: route_repaired %s setup %.1f ps, hold %.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
}
if {[llength [info procs report_hop_budgets]] > 0} {
  report_hop_budgets route_repaired
}

# Route in detail, with the markers of every pass written out so that a slow
# run can be read while it goes on. Both partitions held their last markers
# unchanged for dozens of passes, so the router stops after route_passes, or
# after route_stage_passes where the level sets it, and what it leaves is
# counted below.
if {![info exists route_stage_passes]} {
  set route_stage_passes $route_passes
}
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter $route_stage_passes -verbose 1

# The platform's LEF has no antenna rules, so this finds nothing by
# construction. It runs to show that.
tee -variable antenna_log [list check_antennas -report_file $report_dir/route_antenna.rpt]

# Count what the router left, which the finish stage and sign-off must see
set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
  set file [open $report_dir/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "report: route drc $violations"
set out [open $report_dir/route.figures w]
puts $out "drc $violations"
close $out

save_stage
