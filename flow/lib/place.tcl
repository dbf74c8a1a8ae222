# Placement stage

source flow/lib/common.tcl
source flow/lib/image.tcl

load_stage
estimate_parasitics -placement

# fix slew, capacitance and fanout
repair_design

# legalize
detailed_placement
improve_placement
optimize_mirroring
estimate_parasitics -placement

# Repair setup at the slow corner on the legal placement, where the wires are
# the ones that count, and legalize the changed cells again.
repair_timing -setup -verbose
detailed_placement
global_connect
tee -variable placement_log {check_placement -verbose}
if {[regexp {\[ERROR DPL} $placement_log]} {
  utl::error FLW 30 "placement is not legal"
}
puts "check: placement legal"
estimate_parasitics -placement

# report timing at the slow corner
report_figures place
report_checks -corner slow -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/place_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 > $report_dir/place_hold.rpt
report_design_area
save_stage

# picture
save_layout_image [file rootname $::env(STAGE_OUTPUT)].png

# Estimate congestion by a short global route on the partition's layers.
# Its guides are not kept, since the database is saved above.
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.25
tee -variable route_log [list global_route -allow_congestion -congestion_iterations 5 -verbose \
  -congestion_report_file $report_dir/place_congestion.rpt]
if {[regexp -line {^Total\s+.*\s(\d+)\s*$} $route_log -> overflow]} {
  puts "report: place overflow $overflow"
  set out [open $report_dir/place.figures a]
  puts $out "overflow $overflow"
  close $out
}
