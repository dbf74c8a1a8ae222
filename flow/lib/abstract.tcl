# Abstract stage

source flow/lib/common.tcl

set abstract_dir [file dirname $::env(STAGE_OUTPUT)]
file mkdir $abstract_dir

# Write each corner's timing view in a session of its own. With several
# corners loaded, every view gets the slow corner's clock-to-output.
if {![info exists ::env(ABSTRACT_CORNER)]} {
  foreach corner {slow fast typical} {
    puts "abstract: $level timing view at the $corner corner"
    exec env ABSTRACT_CORNER=$corner openroad -no_init -no_splash -threads $::env(THREADS) \
      -exit flow/lib/abstract.tcl >@ stdout 2>@ stderr
  }
  read_db $::env(STAGE_INPUT)
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUTPUT)
  puts "abstract: $::env(STAGE_OUTPUT)"
  exit
}

# Read the constraints without their driving cells, which
# write_timing_model would add into every arc.
set corner $::env(ABSTRACT_CORNER)
set ::env(LPM_TIMING_VIEWS) 1
read_db $::env(STAGE_INPUT)
read_libraries [list $corner]
read_constraints
set_parasitics
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner $abstract_dir/${level}_$corner.lib
puts "abstract: $abstract_dir/${level}_$corner.lib"
