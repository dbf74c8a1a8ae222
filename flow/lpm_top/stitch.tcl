# Top scan chain

source flow/lib/common.tcl

load_stage
estimate_parasitics -placement

set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc add_buffer {name input output point} {
  set inst [odb::dbInst_create [ord::get_db_block] $::port_buffer $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  return $inst
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $bterm connect $net
  }
  return $net
}

# Collect the top's own scan flops. The partitions carry chains 1 to 5, and
# the reset synchronizer's flops have an asynchronous clear and no scan twin,
# so they stay out of the chain.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[center $inst]]
  }
}
if {[llength $flops] == 0} {
  utl::error FLW 140 "no scan flops to stitch"
}
puts "scan: [llength $flops] scan flops to stitch into chain 0"

# order the flops by nearest neighbour from scan_in[0]
lassign [port_center {scan_in[0]}] x y
set order {}
set remaining $flops
while {[llength $remaining] > 0} {
  set best 0
  set best_distance -1
  set index 0
  foreach flop $remaining {
    set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set flop [lindex $remaining $best]
  lappend order [lindex $flop 0]
  lassign [lrange $flop 1 2] x y
  set remaining [lreplace $remaining $best $best]
}

# release the tie net
set tie_net [$block findNet scan_tie_lo]
$tie_net setDoNotTouch 0

# buffer scan_in[0] into the first flop
set first [lindex $order 0]
set chain_net [odb::dbNet_create $block scan_chain_in]
add_buffer scan_in_buffer [port_net {scan_in[0]}] $chain_net [port_center {scan_in[0]}]
[$first findITerm SI] disconnect
[$first findITerm SI] connect $chain_net

# Link each QN to the next SI. SDFHx1 has only QN, so the chain inverts once
# per flop.
set previous $first
foreach inst [lrange $order 1 end] {
  set output [$previous findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$previous getName]_scan]
    $output connect $net
  }
  [$inst findITerm SI] disconnect
  [$inst findITerm SI] connect $net
  set previous $inst
}

# Remove the tie low on scan_out[0], with the port buffer that placement put
# behind it
set out_net [port_net {scan_out[0]}]
set net $out_net
while {$net ne "NULL"} {
  set driver [$net getFirstOutput]
  set upstream NULL
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    } elseif {[string match BUF* $master]} {
      set upstream [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
    } else {
      utl::error FLW 141 "scan_out\[0\] is driven by $master"
    }
  }
  if {$net ne $out_net && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
  set net $upstream
}

# drive scan_out[0] from the last flop
set last_output [$previous findITerm QN]
if {[$last_output getNet] eq "NULL"} {
  $last_output connect [odb::dbNet_create $block [$previous getName]_scan]
}
add_buffer scan_out_buffer [$last_output getNet] $out_net [port_center {scan_out[0]}]

# drop the tie that held SI low
foreach iterm [$tie_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    utl::error FLW 142 "[[$iterm getInst] getName] is still tied low"
  }
}
odb::dbInst_destroy [$block findInst scan_tie_lo_cell]
odb::dbNet_destroy $tie_net

# report the chain
set length 0
set previous_point [port_center {scan_in[0]}]
foreach inst $order {
  set point [center $inst]
  set length [expr {$length + abs([lindex $point 0] - [lindex $previous_point 0]) + abs([lindex $point 1] - [lindex $previous_point 1])}]
  set previous_point $point
}
puts [format "scan: chain 0 of %d flops from %s to %s, about %.0f um of wire" \
  [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName] [ord::dbu_to_microns $length]]

# Repair the chain's long links with the case analysis lifted, because
# repair skips a constant net and scan_en switches on the tester
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length $repeater_length -slew_margin $repair_margin -cap_margin $repair_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_connect

# legalize the new cells
detailed_placement
tee -variable placement_log {check_placement -verbose}
if {[regexp {\[ERROR DPL} $placement_log]} {
  utl::error FLW 143 "placement is not legal after stitching"
}
puts "check: placement legal"
estimate_parasitics -placement

report_figures stitch
save_stage
