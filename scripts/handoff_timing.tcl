# Hand-off constraints against the sign-off

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set handoff [expr {[info exists ::env(HANDOFF)] ? $::env(HANDOFF) : "build/handoff"}]
set signoff [expr {[info exists ::env(SIGNOFF)] ? $::env(SIGNOFF) : "build/signoff"}]
set check "handoff_timing $level $mode $corner"
set process [dict get {slow SS fast FF typical TT} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set views $handoff/$level

proc give_up {message} {
  puts "FAIL $::check: $message"
  exit 1
}

# Find the sign-off's worst slack in one of its reports, in ps
proc signoff_slack {report} {
  if {![file readable $report]} {
    give_up "missing $report"
  }
  set stream [open $report]
  set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} [read $stream]]
  close $stream
  if {[llength $slacks] == 0} {
    give_up "no slack in $report"
  }
  set worst {}
  foreach {line value} $slacks {
    if {$worst eq {} || $value < $worst} {
      set worst $value
    }
  }
  # the sign-off reports in ns
  expr {$worst * 1000.0}
}

# read the corner's standard cells and memories
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  foreach group {AO_211120 OA_211120 SIMPLE_211120 INVBUF_220122 SEQ_220123} {
    lassign [split $group _] kind date
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${process}_nldm_${date}.lib*]
  }
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_2048x39} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# the partitions' views at this corner
if {$level eq "lpm_top"} {
  foreach partition {lpm_tile lpm_leaf} {
    set view $handoff/$partition/${partition}_$corner.lib
    if {![file readable $view]} {
      give_up "missing $view"
    }
    read_liberty $view
  }
}

# Link the netlist and read its parasitics and constraints, as an integrator would
foreach file [list $views/$level.v $views/${level}_$corner.spef $views/${level}_${mode}_$corner.sdc] {
  if {![file readable $file]} {
    give_up "missing $file"
  }
}
read_verilog $views/$level.v
link_design $level
read_spef $views/${level}_$corner.spef
if {[catch {read_sdc $views/${level}_${mode}_$corner.sdc} message]} {
  give_up "$views/${level}_${mode}_$corner.sdc: $message"
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# compare worst setup and hold
set failed 0
foreach {side kind} {max setup min hold} {
  set ours [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set theirs [signoff_slack $signoff/$level/timing/$mode/$process/$kind.rpt]
  set difference [expr {$ours - $theirs}]
  set verdict [expr {abs($difference) <= 1.0 ? "PASS" : "FAIL"}]
  puts [format "%s %s: %s slack %.2f ps, sign-off %.2f ps, difference %+.2f ps" $verdict $check $kind $ours $theirs $difference]
  if {$verdict eq "FAIL"} {
    incr failed
  }
}
exit [expr {$failed > 0}]
