# Flat clock tree report

# load the flat design as the timing check does
set check clock_report
source [file join [file dirname [info script]] flat_timing.tcl]

set failed {}

# limits of the specification, in ps
set tap_spread_limit 20.0
set skew_limit 100.0
set insertion_limit 590.0

# Late clock arrival at every flop, memories left out, since their clock pins
# are tapped early on purpose
set latest ""
set earliest ""
set flops 0
foreach pin [all_registers -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    give_up "[get_full_name $pin] has no clock arrival"
  }
  incr flops
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
}
if {$flops == 0} {
  give_up "no flop found"
}
puts [format "clock_report: %d flops, earliest %.1f ps at %s, latest %.1f ps at %s" $flops \
  [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1]]

# skew and insertion delay
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set insertion [lindex $latest 0]
set status [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
puts [format "%-4s %-10s %.1f ps across all flops (at most %.0f)" $status skew $skew $skew_limit]
if {$status eq "FAIL"} {
  lappend failed skew
}
set status [expr {$insertion <= $insertion_limit ? "PASS" : "FAIL"}]
puts [format "%-4s %-10s %.1f ps (at most %.0f)" $status insertion $insertion $insertion_limit]
if {$status eq "FAIL"} {
  lappend failed insertion
}

# Tap arrivals, taken at the first cells inside each partition's clock pin
set taps {}
foreach instance {u_tile0 u_tile1 u_tile2 u_tile3 u_leaf} {
  set net [get_nets -quiet $instance/clk]
  if {$net eq ""} {
    give_up "no clock net inside $instance"
  }
  set arrival ""
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
      continue
    }
    set value [get_property $pin arrival_max_rise]
    if {$value ne "" && abs($value) < 1e6 && ($arrival eq "" || $value < $arrival)} {
      set arrival $value
    }
  }
  if {$arrival eq ""} {
    give_up "no clock arrival inside $instance"
  }
  puts [format "clock_report: tap %-8s %.1f ps" $instance $arrival]
  lappend taps $arrival
}
set spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
if {$corner eq "slow"} {
  set status [expr {$spread <= $tap_spread_limit ? "PASS" : "FAIL"}]
  if {$status eq "FAIL"} {
    lappend failed taps
  }
} else {
  set status INFO
}
puts [format "%-4s %-10s spread %.1f ps (at most %.0f at the slow corner)" $status taps $spread $tap_spread_limit]

if {[llength $failed] > 0} {
  puts "FAIL clock_report $mode $corner: [join $failed {, }]"
  exit 1
}
puts [format "PASS clock_report %s %s: skew %.1f ps, insertion %.1f ps, taps within %.1f ps" \
  $mode $corner $skew $insertion $spread]
exit 0
