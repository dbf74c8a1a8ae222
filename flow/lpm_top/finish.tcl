# Top finishing

source flow/lib/common.tcl
source flow/lib/image.tcl

set ::clock_tree_built 1
load_top_stage

# Fill every row with plain fillers of each Vt. Decap cells placed after
# routing can break spacing to the wires, so none are used.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
tee -variable placement_log {check_placement -verbose}
if {[regexp {\[ERROR DPL} $placement_log]} {
  utl::error FLW 160 "placement is not legal after fill"
}
puts "check: placement legal with fill"
global_connect

# Write the database, DEF and netlist before extraction, which drops the
# router's patches from the database
set stem [file rootname $::env(STAGE_OUTPUT)]
save_stage
write_def $stem.def
write_verilog $stem.v
puts "finish: $stem.odb, $stem.def and $stem.v written"

# extract and time both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stem.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stem.spef
}
report_figures final
foreach corner {slow fast} {
  puts [format "report: final %s setup %.1f ps, tns %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
report_checks -corner slow -path_delay max -group_path_count 20 -digits 1 > $report_dir/final_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -digits 1 > $report_dir/final_hold.rpt
report_checks -corner slow -path_delay max -to [get_pins *u_icg/ENA] -group_path_count 5 -digits 1 > $report_dir/final_gates.rpt
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
foreach name {u_tile0 u_tile1 u_tile2 u_tile3 u_leaf} {
  puts [format "report: final tap %s at %.1f ps" $name [get_property [get_pins $name/clk] arrival_max_rise]]
}
puts [format "report: final register mean %.1f ps" [mean_clock_arrival clk slow]]
report_design_area

# picture of the routed top, supply nets hidden
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 1000.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $stem.png
puts "image: $stem.png"
