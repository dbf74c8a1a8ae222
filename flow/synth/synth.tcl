# Synthesis to ASAP7

yosys -import

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set lib_dir $::env(KIT_LIB)
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]
file mkdir $out_dir/reports

# Map logic for the slow corner in RVT and LVT. SLVT is left to timing repair,
# which keeps it well under the 32% cap.
set cell_libs {}
foreach vt {RVT LVT} {
  foreach group {AO_211120 OA_211120 SIMPLE_211120 INVBUF_220122 SEQ_220123} {
    lappend cell_libs $lib_dir/asap7sc7p5t_[lindex [split $group _] 0]_${vt}_SS_nldm_[lindex [split $group _] 1].lib
  }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# DFFHQx4 has no scan twin, so it is barred and flops map to DFFHQNx1
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}

# read cells and memories as black boxes
foreach lib [concat $cell_libs [glob $lib_dir/fakeram*.lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# elaborate
set slang_args [list -D SYNTHESIS --top $level --ignore-assertions]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(FILES)
setattr -unset init
hierarchy -check -top $level

# Keep macros whole, since opt_merge would fold two macros with equal inputs
setattr -set keep 1 t:fakeram*

# synthesize flat, without ABC and without the adder map
synth -top $level -flatten -noabc -run :check
opt_clean -purge

# Name every cell after the wire that it drives, so that flops carry their
# register names into the netlist and equivalence matches them by name.
yosys rename -wire

# Map plain flops by the techmap, with enables and synchronous resets turned
# into logic first. Flops with an asynchronous reset are left to dfflibmap.
dfflegalize -cell {$_DFF_P_} x -cell {$_DFF_N_} x -cell {$_DFF_PN0_} x -cell {$_DFF_PN1_} x \
  -cell {$_DFF_NN0_} x -cell {$_DFF_NN1_} x -cell {$_DFFSR_PNN_} x
techmap -map [file dirname [info script]]/flops.v
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Map logic for delay. The target leaves of the clock period the flop's
# clock-to-output and setup (about 150 ps), the setup uncertainty (30 ps), the
# 5% derate and the wires that ABC does not see (about 120 ps together).
set abc_delay [expr {$::env(CLOCK_PS) - 300}]
setundef -zero
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.898"
close $constraints
abc -D $abc_delay -constr $out_dir/abc.constr {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# tie constants
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L

# report and write
tee -o $out_dir/reports/synth_check.rpt check -assert -mapped
tee -o $out_dir/reports/synth_stat.rpt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# Strip parameters from black-box instances. The elaborator leaves the
# partition's generate-loop variables on them, which OpenSTA cannot read, and
# the partitions take no parameters.
if {[llength $blackboxes] > 0} {
  set handle [open $out_dir/1_synth.v]
  set netlist [read $handle]
  close $handle
  foreach module $blackboxes {
    regsub -all "(\n  $module) #\\(\n(    \\.\[^\n\]*\n)*  \\)" $netlist {\1} netlist
  }
  set handle [open $out_dir/1_synth.v w]
  puts -nonewline $handle $netlist
  close $handle
}

# print the size
set report [read [open $out_dir/reports/synth_stat.rpt]]
if {[regexp {(\d+)\s+([\d.]+) cells} $report -> cells area]} {
  puts "synth: $level has $cells cells, $area um2 of standard cells"
}
