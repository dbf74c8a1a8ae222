# Top routing

source flow/lib/common.tcl

set ::clock_tree_built 1
load_stage
set_wire_rc -clock -layer M5

# Signals route on M2 to M7 and clocks on M4 to M7. M1 holds the cells'
# pins and rails, and M8 and M9 the mesh. Over the partitions only M6 and M7
# are free, since their abstracts block M1 to M5.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Route globally. Without -allow_congestion the router stops on any
# overflow, so detailed routing never starts on a congested result.
pin_access
tee -variable route_log {global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $report_dir/route_congestion.rpt}
if {[regexp -line {^Total\s+.*\s(\d+)\s*$} $route_log -> overflow]} {
  puts "report: route overflow $overflow"
}
estimate_parasitics -global_routing
report_figures route_global

# Repair at global route, rerouting only what moved. The margins are the
# partitions', which cover what extraction adds after detailed routing.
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
global_connect
report_figures route_repaired
report_checks -corner slow -path_delay max -group_path_count 20 -digits 1 > $report_dir/route_global_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -digits 1 > $report_dir/route_global_hold.rpt
foreach corner {slow fast} {
  puts [format "report: route_repaired %s setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}

# Route in detail, with the markers of every pass written out. The first
# run held 30 markers on M5 from its tenth pass on, so the router stops after
# 20 passes and what it leaves is counted below.
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 20 -verbose 1

# The platform's LEF has no antenna rules, so this finds nothing by
# construction. It runs to show that.
tee -variable antenna_log {check_antennas -report_file $report_dir/route_antenna.rpt}

# count what the router left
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
