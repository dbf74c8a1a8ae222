# Global placement stage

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
global_placement -timing_driven -density $place_density -pad_left $cell_padding -pad_right $cell_padding
estimate_parasitics -placement

report_figures gpl
save_stage
