# Top finishing reports

source flow/lpm_top/clock_procs.tcl

# Taps, and the flops behind them by the clock tree path of their views
set earliest 1e9
set latest 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $partition_masters} {
    continue
  }
  set name [$inst getName]
  set tap [arrival $name/clk]
  set internal [internal_latency $master]
  set earliest [expr {min($earliest, $tap + [lindex $internal 0])}]
  set latest [expr {max($latest, $tap + [lindex $internal 1])}]
  puts [format "report: final tap %s at %.1f ps, its flops %.1f to %.1f ps" $name $tap \
    [expr {$tap + [lindex $internal 0]}] [expr {$tap + [lindex $internal 1]}]]
}

# the top's own registers, late arrival at the slow corner
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] in [concat $partition_masters $macro_masters]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set earliest [expr {min($earliest, $arrival)}]
  set latest [expr {max($latest, $arrival)}]
}
puts [format "report: final all flops %.1f to %.1f ps, skew %.1f ps, insertion %.1f ps" \
  $earliest $latest [expr {$latest - $earliest}] $latest]

# Port registers against the mean arrival, measured as the port budgets count
# it, midway between early and late at each corner
set port_registers {}
foreach path [find_timing_paths -from [get_ports {req_valid req_data[*]}] -path_delay max \
  -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set port_registers [file dirname [get_full_name [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to [get_ports {req_ready res_valid res_data[*]}] -path_delay max \
  -group_path_count 10000 -endpoint_path_count 1] {
  dict set port_registers [file dirname [get_full_name [get_property $path startpoint]]] 1
}
lassign [::clock_arrival::measure clk] clock_name latencies means
set worst {}
dict for {pin corners} $latencies {
  set inst [file dirname [get_full_name $pin]]
  if {![dict exists $port_registers $inst]} {
    continue
  }
  dict for {corner time} $corners {
    set offset [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
    if {![dict exists $worst $corner] || abs($offset) > abs([lindex [dict get $worst $corner] 0])} {
      dict set worst $corner [list $offset $inst]
    }
  }
}
dict for {corner entry} $worst {
  puts [format "report: final %d port registers at %s, farthest %s at %+.1f ps from the mean %.1f ps" \
    [dict size $port_registers] $corner [lindex $entry 1] [lindex $entry 0] \
    [sta::time_sta_ui [dict get $means $corner]]]
}

# enable paths of the partition clock gates
report_checks -corner slow -path_delay max -to [get_pins *u_icg/ENA] -group_path_count 5 -digits 1 > $report_dir/final_gates.rpt
foreach pin [get_pins *u_icg/ENA] {
  set path [find_timing_paths -to $pin -path_delay max]
  puts [format "report: final gate enable %s slack %.1f ps" [get_full_name $pin] [get_property $path slack]]
}

# partition inputs against their budget windows
report_hop_budgets final
set hop_pins {}
foreach master $partition_masters {
  foreach inst [get_cells -filter "ref_name == $master"] {
    lappend hop_pins {*}[get_pins [get_full_name $inst]/in_*]
  }
}
report_checks -corner slow -path_delay max -to $hop_pins -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap} -digits 1 > $report_dir/final_hops.rpt
