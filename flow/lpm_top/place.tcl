# Top placement

source flow/lib/common.tcl
source flow/lib/checks.tcl

load_stage

# check what placement starts from
check_constraints
check_macros

# buffer the ports, so that every port has a cell of its own
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
global_connect
check_supplies

# place for timing
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Lift the case analysis on scan_en and test_mode while the nets are
# repaired, because repair skips a constant net and both switch on the
# tester. Left unbuffered, scan_en reaches a thousand pins at a slew of
# several ns, which also spoils the timing of every gate that it enters.
# The hop wires between partitions have no driver of the top's own, so they
# are cut at the repeater length, or a 200 um hop reaches the next partition
# at a slew of about 480 ps. The margin on slew and capacitance leaves room
# for the moves of legalization.
proc repair_nets {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -max_wire_length $::repeater_length -slew_margin $::repair_margin -cap_margin $::repair_margin
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  global_connect
}

repair_nets
report_figures gpl

# Legalize, then repair nets and setup on the legal placement, because
# legalization moves some cells by up to 55 um and leaves their nets too
# long. Setup is repaired after the new buffers are legal, since they move
# as far, and the few cells that it changes are legalized last.
detailed_placement
improve_placement
optimize_mirroring
estimate_parasitics -placement
repair_nets
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
global_connect
detailed_placement
tee -variable placement_log {check_placement -verbose}
if {[regexp {\[ERROR DPL} $placement_log]} {
  utl::error FLW 30 "placement is not legal"
}
puts "check: placement legal"
check_supplies
estimate_parasitics -placement

# report timing at the slow corner, and the cells without taps
report_figures place
set taps 0
set tap_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    set tap_area [expr {$tap_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
puts [format "report: place taps %d, %.1f um2" $taps $tap_area]
report_checks -corner slow -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/place_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 > $report_dir/place_hold.rpt
report_tns -digits 1
report_wns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
puts "report: place electrical violations [regexp -all -line {VIOLATED} [read [open $report_dir/place_electrical.rpt]]]"
report_design_area
save_stage

# Save a picture with the supply nets hidden, at 0.2 um a pixel, because
# the top's cells are too sparse to show at the scale of a block's picture.
set picture [file rootname $::env(STAGE_OUTPUT)].png
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
puts "image: $picture"

# Estimate congestion by a global route on the top's layers, over the
# partitions on M6 and M7 only. Its guides are not kept, since the database
# is saved above.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
tee -variable route_log {global_route -allow_congestion -verbose -congestion_report_file $report_dir/place_congestion.rpt}
if {[regexp -line {^Total\s+.*\s(\d+)\s*$} $route_log -> overflow]} {
  puts "report: place overflow $overflow"
  set out [open $report_dir/place.figures a]
  puts $out "overflow $overflow"
  close $out
}
