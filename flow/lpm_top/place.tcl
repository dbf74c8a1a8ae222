# Top placement

source flow/lib/common.tcl
source flow/lib/checks.tcl

load_stage

# check what placement starts from
check_constraints
check_macros

# buffer the ports, so that every port has a cell of its own
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
global_connect
check_supplies

# Hops that cross a block. The hop from tile 1 to tile 2 runs straight
# over a result macro and the leaf, where the top can place no cell, so its
# last repeater drove 57 fF across the leaf at a slew of 645 ps. Each such
# hop is led through two fixed buffers in the free column west of the blocks
# that it crosses, one beside each partition, and repair buffers the legs.
set block [ord::get_db_block]
set hop_master [[ord::get_db] findMaster $hop_buffer]
set hop_width [$hop_master getWidth]

# Blocks less their halos, so that a hop along a block's edge does not count
# as crossing it
set boxes {}
set halo [ord::microns_to_dbu $macro_halo_x]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [expr {[$box xMin] + $halo}] [expr {[$box yMin] + $halo}] \
      [expr {[$box xMax] - $halo}] [expr {[$box yMax] - $halo}]]
  }
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Collect the partition-to-partition nets whose straight route crosses
# another block, with the blocks that they cross
set hops {}
set crossed {}
foreach net [$block getNets] {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set driver ""
      set loads {}
      break
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set load [lindex $loads 0]
  if {[[[$driver getInst] getMaster] getName] ni $partition_masters || [[[$load getInst] getMaster] getName] ni $partition_masters} {
    continue
  }
  lassign [pin_point $driver] x1 y1
  lassign [pin_point $load] x2 y2
  set over {}
  foreach entry $boxes {
    lassign $entry name x_min y_min x_max y_max
    if {$name in [list [[$driver getInst] getName] [[$load getInst] getName]]} {
      continue
    }
    if {$x_min < max($x1, $x2) && $x_max > min($x1, $x2) && $y_min < max($y1, $y2) && $y_max > min($y1, $y2)} {
      lappend over $name
    }
  }
  if {[llength $over] > 0} {
    lappend hops [list $net $driver $load]
    foreach name $over {
      dict set crossed $name 1
    }
  }
}
puts "place: [llength $hops] hop nets cross [join [dict keys $crossed] {, }]"

# Free sites of the rows nearest a point, filled from x_right westwards
# over at most span, skipping the cells already placed there
proc free_sites {count width x_right y_centre span} {
  set block [ord::get_db_block]
  set rows [lsort -real -index 0 [lmap row [$block getRows] {
    list [expr {abs([lindex [$row getOrigin] 1] - $y_centre)}] $row
  }]]
  set sites {}
  foreach entry $rows {
    set row [lindex $entry 1]
    set row_box [$row getBBox]
    set taken {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        continue
      }
      set box [$inst getBBox]
      if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin] && [$box xMax] > [$row_box xMin] && [$box xMin] < $x_right} {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
    set site_width [[$row getSite] getWidth]
    set x [expr {[$row_box xMin] + (($x_right - $width - [$row_box xMin]) / $site_width) * $site_width}]
    set x_left [expr {max([$row_box xMin], $x_right - $span)}]
    while {$x >= $x_left && [llength $sites] < $count} {
      set clear 1
      foreach interval $taken {
        if {$x < [lindex $interval 1] && $x + $width > [lindex $interval 0]} {
          set clear 0
          set x [expr {[$row_box xMin] + (([lindex $interval 0] - $width - [$row_box xMin]) / $site_width) * $site_width}]
          break
        }
      }
      if {$clear} {
        lappend sites [list $x [$row_box yMin] [$row getOrient]]
        lappend taken [list $x [expr {$x + $width}]]
        set x [expr {$x - $width}]
      }
    }
    if {[llength $sites] >= $count} {
      break
    }
  }
  return $sites
}

if {[llength $hops] > 0} {
  # column west of the crossed blocks, clear of their halos
  set column_x [expr {[tcl::mathfunc::min {*}[lmap name [dict keys $crossed] {[[$block findInst $name] getBBox] xMin}]] - [ord::microns_to_dbu [expr {$macro_halo_x + $hop_clearance}]]}]
  set first [lindex $hops 0]
  lassign [pin_point [lindex $first 1]] x_from y_from
  lassign [pin_point [lindex $first 2]] x_to y_to
  set step [expr {$y_to > $y_from ? 1 : -1}]
  set near_driver [expr {$y_from + $step * [ord::microns_to_dbu $hop_offset]}]
  set near_load [expr {$y_to - $step * [ord::microns_to_dbu $hop_offset]}]
  set span [ord::microns_to_dbu $hop_span]
  set sites_driver [free_sites [llength $hops] $hop_width $column_x $near_driver $span]
  set sites_load [free_sites [llength $hops] $hop_width $column_x $near_load $span]
  if {[llength $sites_driver] < [llength $hops] || [llength $sites_load] < [llength $hops]} {
    utl::error FLW 131 "no room for the hop buffers west of the crossed blocks"
  }

  # order the nets and the sites alike, so that the legs do not cross
  set hops [lsort -integer -index 3 [lmap hop $hops {concat $hop [lindex [pin_point [lindex $hop 1]] 0]}]]
  set index 0
  foreach hop $hops {
    lassign $hop net driver load
    set name [$net getName]
    set leg [odb::dbNet_create $block detour_${index}_leg]
    set tail [odb::dbNet_create $block detour_${index}_tail]
    foreach {suffix input output sites} [list upstream $net $leg $sites_driver downstream $leg $tail $sites_load] {
      set inst [odb::dbInst_create $block $hop_master detour_${index}_$suffix]
      [$inst findITerm A] connect $input
      [$inst findITerm Y] connect $output
      lassign [lindex $sites $index] x y orientation
      $inst setOrient $orientation
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
    }
    $load disconnect
    $load connect $tail
    incr index
  }
  global_connect
  puts [format "place: %d hops led through buffers at x %.1f um, y %.1f and %.1f um" $index \
    [ord::dbu_to_microns $column_x] [ord::dbu_to_microns $near_driver] [ord::dbu_to_microns $near_load]]
}

# Lift the scan inputs off their tie cell during global placement. Until the
# chain is stitched every scan flop's SI sits on one tie net of 991 pins,
# which pulled the result memories' write-data registers 100 um west of
# their macros, and global route then could not clear the write data over
# macro 0 (overflow 10,191 in the estimate, none with the net lifted).
set tie_net [$block findNet scan_tie_lo]
$tie_net setDoNotTouch 0
set tied {}
foreach iterm [$tie_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    lappend tied $iterm
  }
}
foreach iterm $tied {
  $iterm disconnect
}

# Place for timing, with the density penalty raised by at most 2% an
# iteration (the placer's default is 5%). On the closing partitions the
# default step diverged at an overflow of 0.20: the wire length rose by 136%
# in ten iterations, the placer did not revert, and the cells spread over the
# whole free area (repair then added 11,000 buffers, setup -1.23 ns). The
# top of top_tie_lifted diverged at the same point and was saved by the
# placer's revert. With 1.02 the same inputs converge to an overflow of 0.10
# in 1,048 iterations, wire length 201,000 um.
global_placement -timing_driven -density $place_density -max_phi_coef 1.02
foreach iterm $tied {
  $iterm connect $tie_net
}
$tie_net setDoNotTouch 1
puts "place: [llength $tied] scan inputs kept off the tie net in global placement"

# The hop buffers stay where they were put through global placement, and are
# then left to legalization like any cell: repair upsizes some of them, and
# kept firm they overlapped their neighbours in the column (DPL-0033, ten
# buffers grown to BUFx12f on the closing partitions).
set detours [lmap inst [$block getInsts] {
  if {![string match detour_* [$inst getName]]} continue
  set inst
}]
foreach inst $detours {
  $inst setPlacementStatus PLACED
}
puts "place: [llength $detours] hop buffers placed for legalization"
estimate_parasitics -placement

# Lift the case analysis on scan_en and test_mode while the nets are
# repaired, because repair skips a constant net and both switch on the
# tester. Left unbuffered, scan_en reaches a thousand pins at a slew of
# several ns, which also spoils the timing of every gate that it enters.
# The hop wires between partitions have no driver of the top's own, so they
# are cut at the repeater length, or a 200 um hop reaches the next partition
# at a slew of about 480 ps. The margin on slew and capacitance leaves room
# for the moves of legalization.
proc repair_nets {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -max_wire_length $::repeater_length -slew_margin $::repair_margin -cap_margin $::repair_margin
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  global_connect
}

repair_nets
report_figures gpl

# Legalize, then repair nets and setup on the legal placement, because
# legalization moves some cells by up to 55 um and leaves their nets too
# long. Setup is repaired after the new buffers are legal, since they move
# as far, and the few cells that it changes are legalized last.
detailed_placement
improve_placement
optimize_mirroring
estimate_parasitics -placement
repair_nets
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
global_connect
detailed_placement
tee -variable placement_log {check_placement -verbose}
if {[regexp {\[ERROR DPL} $placement_log]} {
  utl::error FLW 30 "placement is not legal"
}
puts "check: placement legal"
check_supplies
estimate_parasitics -placement

# report timing at the slow corner, and the cells without taps
report_figures place
puts "report: place detour buffers [llength [get_cells -quiet detour_*]]"
set taps 0
set tap_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    set tap_area [expr {$tap_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
puts [format "report: place taps %d, %.1f um2" $taps $tap_area]
report_checks -corner slow -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/place_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 > $report_dir/place_hold.rpt
report_tns -digits 1
report_wns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
puts "report: place electrical violations [regexp -all -line {VIOLATED} [read [open $report_dir/place_electrical.rpt]]]"
report_design_area
save_stage

# Save a picture with the supply nets hidden, at 0.2 um a pixel, because
# the top's cells are too sparse to show at the scale of a block's picture.
set picture [file rootname $::env(STAGE_OUTPUT)].png
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
puts "image: $picture"

# Estimate congestion by a global route on the top's layers, over the
# partitions on M6 and M7 only. Its guides are not kept, since the database
# is saved above.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
tee -variable route_log [list global_route -allow_congestion -congestion_iterations 5 -verbose \
  -congestion_report_file $report_dir/place_congestion.rpt]
if {[regexp -line {^Total\s+.*\s(\d+)\s*$} $route_log -> overflow]} {
  puts "report: place overflow $overflow"
  set out [open $report_dir/place.figures a]
  puts $out "overflow $overflow"
  close $out
}
