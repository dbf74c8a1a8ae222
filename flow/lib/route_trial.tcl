# Global route trial

source flow/lib/common.tcl

set ::clock_tree_built 1
load_stage
set_wire_rc -clock -layer M5

# use the routing stage's layers and adjustment
set top_layer M5
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# Route globally as the routing stage does, but let the router finish with
# overflow, so that a floorplan that does not route still gets its figures.
pin_access
tee -variable route_log [list global_route -allow_congestion -congestion_iterations 50 -verbose \
  -congestion_report_file $report_dir/trial_congestion.rpt]
if {![regexp -line {^Total\s+.*\s(\d+)\s*$} $route_log -> overflow]} {
  utl::error FLW 60 "no overflow total in the global route report"
}
puts "report: trial overflow $overflow"
estimate_parasitics -global_routing
report_figures trial_global
set out [open $report_dir/trial_global.figures a]
puts $out "overflow $overflow"
close $out

# Stop on overflow, since repair on a congested placement runs for half an
# hour and its figures mean little
if {$overflow > 0} {
  utl::error FLW 61 "global route left $overflow overflow"
}

# repair as the routing stage does
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/trial_congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/trial_congestion_timing.rpt
estimate_parasitics -global_routing
report_figures trial_repaired
report_checks -corner slow -path_delay max -group_path_count 20 -digits 1 > $report_dir/trial_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -digits 1 > $report_dir/trial_hold.rpt

# Route the repaired placement again from scratch, since the incremental
# router prints no overflow total
tee -variable repair_log [list global_route -allow_congestion -congestion_iterations 50 -verbose \
  -congestion_report_file $report_dir/trial_congestion_final.rpt]
if {![regexp -line {^Total\s+.*\s(\d+)\s*$} $repair_log -> repaired_overflow]} {
  utl::error FLW 62 "no overflow total in the second global route report"
}
puts "report: trial overflow after repair $repaired_overflow"

set out [open $report_dir/trial_repaired.figures a]
puts $out "overflow $repaired_overflow"
close $out
save_stage

if {$repaired_overflow > 0} {
  utl::error FLW 63 "global route left $repaired_overflow overflow after repair"
}
