# Parasitic extraction

source flow/lib/common.tcl

read_db $::env(STAGE_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $::env(SPEF_OUTPUT)
puts "extract: $::env(SPEF_OUTPUT) written"
