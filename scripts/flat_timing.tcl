# Flat timing across the hierarchy

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set check [expr {[info exists check] ? $check : "flat_timing"}]

proc give_up {message} {
  puts "$::check: $message"
  puts "FAIL $::check $::mode $::corner: $message"
  exit 1
}

if {$corner ni {slow fast typical}} {
  give_up "CORNER must be slow, fast or typical"
}
if {$mode ni {func shift}} {
  give_up "MODE must be func or shift"
}
set process [dict get {slow SS fast FF typical TT} $corner]
set out build/checks/$check/${mode}_$corner
file mkdir $out
puts "$check: mode $mode, $corner corner"

# Each level's final netlist and parasitics come from its own sign-off run,
# unless the environment names others. A partition's SPEF is read once per
# instance.
set instances [dict create lpm_top {} lpm_tile {u_tile0 u_tile1 u_tile2 u_tile3} lpm_leaf {u_leaf}]
set netlists {}
set spefs {}
set missing {}
dict for {level copies} $instances {
  set name [string toupper [string range $level 4 end]]
  set netlist build/signoff/$level/layout/final.v
  if {[info exists ::env(NETLIST_$name)]} {
    set netlist $::env(NETLIST_$name)
  }
  set spef build/signoff/$level/parasitics/$process.spef
  if {[info exists ::env(SPEF_$name)]} {
    set spef [string map [list %CORNER% $process] $::env(SPEF_$name)]
  }
  foreach file [list $netlist $spef] {
    if {![file readable $file]} {
      lappend missing $file
    }
  }
  lappend netlists $netlist
  dict set spefs $level $spef
}
if {[llength $missing] > 0} {
  give_up "missing [join $missing {, }]"
}

# Read the corner's Liberty, every Vt, and the memories' typical views
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  foreach group {AO_211120 OA_211120 SIMPLE_211120 INVBUF_220122 SEQ_220123} {
    lassign [split $group _] kind date
    set lib [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${process}_nldm_${date}.lib*]
    if {[llength $lib] != 1} {
      give_up "no single Liberty file for $kind $vt $process"
    }
    read_liberty [lindex $lib 0]
  }
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_2048x39} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Link the levels
foreach netlist $netlists {
  puts "$check: reading $netlist"
  if {[catch {read_verilog $netlist} message]} {
    give_up "$netlist: $message"
  }
}
if {[catch {link_design lpm_top} message]} {
  give_up "lpm_top does not link: $message"
}

# read parasitics
dict for {level copies} $instances {
  set spef [dict get $spefs $level]
  if {$copies eq {}} {
    puts "$check: reading $spef"
    if {[catch {read_spef $spef} message]} {
      give_up "$spef: $message"
    }
  }
  foreach instance $copies {
    puts "$check: reading $spef for $instance"
    if {[catch {read_spef -path $instance $spef} message]} {
      give_up "$spef for $instance: $message"
    }
  }
}
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set annotation [exec cat $out/annotation.rpt]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  give_up "no count of unannotated drivers in $out/annotation.rpt"
}
puts "INFO $check: $unannotated drivers without parasitics, listed in $out/annotation.rpt"

# The constraints propagate the clock once this is set.
set ::clock_tree_built 1
if {[catch {read_sdc constraints/lpm_top_$mode.sdc} message]} {
  give_up "constraints/lpm_top_$mode.sdc: $message"
}

# The top's constraints derate only the top's own memories by 10%, since the
# partitions' memories are inside their views there. Give the 32 memories of
# the tiles and the 8 of the leaf the same 10% that their own sign-off gives.
set partition_memories [get_cells -hierarchical -quiet -filter "ref_name == fakeram_256x128"]
if {[llength $partition_memories] != 40} {
  give_up "found [llength $partition_memories] memories fakeram_256x128, expected 40 in the tiles and the leaf"
}
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
puts "INFO $check: 10% derate on the [llength $partition_memories] memories of the tiles and the leaf"

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves every gated register untimed in shift. Hold the gates' SE at 0
# instead, so that ENA, which the timer then treats as data, lets the edge
# through as test_mode does.
if {$mode eq "shift"} {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  set gate_enables [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  if {[llength $gate_enables] == 0 || [llength $gate_enables] != [llength $gates]} {
    give_up "found [llength $gate_enables] test enables on [llength $gates] clock gates"
  }
  set_case_analysis 0 $gate_enables
  puts "$check: test enable of [llength $gates] clock gates held at 0"
}

# The clock and power reports stop here and measure on their own.
if {$check ne "flat_timing"} {
  return
}

set failed {}

# setup and hold
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
report_checks -path_delay max -group_path_count 20 -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out/hold.rpt
foreach {kind wns tns} [list setup $setup_wns $setup_tns hold $hold_wns $hold_tns] {
  if {$wns eq "" || abs($wns) > 1e6} {
    give_up "no $kind path was timed"
  }
  set status [expr {$wns >= 0 ? "PASS" : "FAIL"}]
  puts [format "%-4s %-18s WNS %.1f ps, TNS %.1f ps" $status $kind $wns $tns]
  if {$wns < 0} {
    lappend failed $kind
  }
}

# Port budgets of the partitions, as the partition SDCs state them, in ps
# from the mean clock arrival of the partition's own registers. An output
# must change no sooner than its minimum budget plus the hold uncertainty,
# and settle before the period less its maximum budget and the setup
# uncertainty. scan_en and test_mode are held by case analysis and not timed.
set period [dict get {func 1000.0 shift 10000.0} $mode]
set scan_budget [dict get {func 550.0 shift 5000.0} $mode]
set scan_out_budget [dict get {func 780.0 shift 5000.0} $mode]
set windows [dict create \
  in_* [list input -35.0 550.0] \
  rst_n [list input -35.0 550.0] \
  scan_in [list input -35.0 $scan_budget] \
  out_* [list output [expr {20.0 + 10.0}] [expr {$period - 780.0 - 30.0}]] \
  scan_out [list output [expr {20.0 + 10.0}] [expr {$period - $scan_out_budget - 30.0}]]]

# Latest and earliest arrival over the given pins, in ps
proc arrival_range {pins} {
  set latest ""
  set earliest ""
  foreach pin $pins {
    foreach edge {rise fall} {
      set late [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      if {$late ne "" && abs($late) < 1e6} {
        set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
      }
      if {$early ne "" && abs($early) < 1e6} {
        set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
      }
    }
  }
  list $earliest $latest
}

# Mean clock arrival of each partition's registers, early and late. Each
# side of a port is measured from the mean of the same side's latencies,
# because a comparison of arrivals has no common path pessimism removal:
# against the late mean, an early change would carry the derates' spread over
# the whole clock path that its register shares with the others (about 27 ps
# at the fast corner), which the partitions' own timing removes.
set clock_pins [all_registers -clock_pins]
set arrivals [dict create]
foreach pin $clock_pins {
  set name [get_full_name $pin]
  set instance [lindex [split $name /] 0]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match {fakeram*} $master] || [string match {ICG*} $master]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late ne "" && abs($late) < 1e6 && $early ne "" && abs($early) < 1e6} {
    dict lappend arrivals $instance [list $early $late]
  }
}

set port_file [open $out/ports.rpt w]
puts $port_file [format "%-10s %-12s %6s %9s %9s %9s %9s" partition port pins early late early_min late_max]
foreach instance {u_tile0 u_tile1 u_tile2 u_tile3 u_leaf} {
  if {![dict exists $arrivals $instance]} {
    give_up "no clocked register found in $instance"
  }
  set values [dict get $arrivals $instance]
  set count [llength $values]
  set mean_early [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 0}]] / $count}]
  set mean_late [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 1}]] / $count}]
  set mean [expr {($mean_early + $mean_late) / 2.0}]
  set worst ""
  set worst_text ""
  dict for {pattern window} $windows {
    lassign $window direction earliest_allowed latest_allowed
    foreach port [get_pins $instance/$pattern] {
      set port_name [get_property $port name]
      # The net inside the partition carries the port's name.
      set net [get_nets -quiet [list $instance/$port_name]]
      if {$net eq ""} {
        give_up "no net inside $instance for port $port_name"
      }
      set pins {}
      foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
          lappend pins $pin
        }
      }
      if {[llength $pins] == 0} {
        # an input with no load inside is left out, an output must have a driver
        if {$direction eq "output"} {
          give_up "$instance/$port_name has no driver"
        }
        continue
      }
      lassign [arrival_range $pins] early late
      if {$early eq "" || $late eq ""} {
        continue
      }
      set early [expr {$early - $mean_early}]
      set late [expr {$late - $mean_late}]
      set margin [expr {min($early - $earliest_allowed, $latest_allowed - $late)}]
      puts $port_file [format "%-10s %-12s %6d %9.1f %9.1f %9.1f %9.1f" $instance $port_name [llength $pins] \
        $early $late $earliest_allowed $latest_allowed]
      if {$worst eq "" || $margin < $worst} {
        set worst $margin
        set worst_text [format "%s %.1f to %.1f ps against %.0f to %.0f" $port_name $early $late \
          $earliest_allowed $latest_allowed]
      }
    }
  }
  if {$worst eq ""} {
    give_up "no timed port found on $instance"
  }
  set status [expr {$worst >= 0 ? "PASS" : "FAIL"}]
  puts [format "%-4s %-18s mean clock %.1f ps, worst port %s, margin %.1f ps" $status "ports $instance" $mean \
    $worst_text $worst]
  if {$worst < 0} {
    lappend failed "ports $instance"
  }
}
close $port_file

if {[llength $failed] > 0} {
  puts "FAIL $check $mode $corner: [join $failed {, }]"
  exit 1
}
puts [format "PASS %s %s %s: setup WNS %.1f ps, hold WNS %.1f ps, every partition port within its budget" \
  $check $mode $corner $setup_wns $hold_wns]
exit 0
