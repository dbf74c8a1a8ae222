# Port budget figures of a timing view

# Write, next to a partition's timing view, the figures that the top needs to
# hold the partition's input budgets: its registers' mean clock latency from
# the clk pin, early and late as the flat timing check counts them (memories
# and clock gates left out), and the inputs that carry a budget. The session
# has one corner loaded.
proc write_view_budget {file} {
  sta::worst_slack -max
  sta::worst_slack -min
  set early {}
  set late {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master] || [string match ICG* $master]} {
      continue
    }
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {$max eq "" || $min eq "" || abs($max) > 1e6 || abs($min) > 1e6} {
      continue
    }
    lappend late $max
    lappend early $min
  }
  if {[llength $late] == 0} {
    utl::error FLW 70 "no clocked register to measure the view's latency"
  }

  set out [open $file w]
  puts $out [format "latency_early %.3f" [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
  puts $out [format "latency_late %.3f" [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]

  foreach port [get_ports -quiet {in_* rst_n scan_in}] {
    puts $out "input [get_full_name $port]"
  }
  close $out
  puts "views: budget figures in $file from [llength $late] registers"
}
