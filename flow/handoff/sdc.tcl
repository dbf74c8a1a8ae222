# Resolved constraints for hand-off

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set build $::env(BUILD)
set output $::env(OUTPUT)
set process [dict get {slow SS fast FF typical TT} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
puts "handoff: $level $mode constraints at the $corner corner"

# read the corner's standard cells
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach group {AO_211120 OA_211120 SIMPLE_211120 INVBUF_220122 SEQ_220123} {
    lassign [split $group _] kind date
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${process}_nldm_${date}.lib*]
  }
}

# Read the final layout, then a timing view of each block in it: the
# memory's typical view, or the partition's own view at this corner.
read_db $build/$level/6_final.odb
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set blocks [$master getName] 1
  }
}
foreach block [dict keys $blocks] {
  set view $build/$block/abstract/${block}_$corner.lib
  if {[string match fakeram* $block]} {
    set view $platform/lib/NLDM/$block.lib
  }
  read_liberty $view
}

# Read the sign-off's parasitics ahead of the constraints, because the port
# delays count from the registers' mean clock arrival on that extraction.
read_spef $build/signoff/$level/parasitics/$process.spef

# read the constraints as the sign-off does
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc constraints/${level}_$mode.sdc]
if {[regexp -line {^\[(WARNING|ERROR) STA-\d+\].*} $sdc_log line]} {
  utl::error FLW 301 "constraints/${level}_$mode.sdc: $line"
}

# Write what the timer holds, with the reference pins resolved. The file
# starts with the units, since write_sdc gives bare numbers in the
# Liberty's ps and fF.
file mkdir [file dirname $output]
write_sdc -no_timestamp -digits 6 $output.body
set stream [open $output w]
puts $stream "set_units -time ps -capacitance fF"
set body [open $output.body]
fcopy $body $stream
close $body
close $stream
file delete $output.body
puts "handoff: $output"
