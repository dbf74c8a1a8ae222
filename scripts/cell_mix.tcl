# Cell mix, utilization and channels

set failed {}
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]

# Print one item and note a failure
proc judge {pass name detail} {
  set status [expr {$pass ? "PASS" : "FAIL"}]
  puts [format "%-4s %-14s %s" $status $name $detail]
  if {!$pass} {
    lappend ::failed $name
  }
}

proc give_up {message} {
  puts "cell_mix: $message"
  puts "FAIL cell_mix $::level: $message"
  exit 1
}

proc microns {value} {
  ord::dbu_to_microns $value
}

proc box_area {box} {
  expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}
}

# limits of the specification
set hold_limit_pct 10.0
set slvt_limit_pct 32.0
set target_utilization_pct 54.0
set utilization_tolerance_pct 4.0
set channel_limit_um 12.0

# Instances that timing repair adds to fix hold are named hold1, hold2 and so on.
set hold_pattern {^hold[0-9]+$}
if {[info exists ::env(HOLD_PATTERN)]} {
  set hold_pattern $::env(HOLD_PATTERN)
}

# open the database
if {$level ni {lpm_tile lpm_leaf lpm_top}} {
  give_up "LEVEL must be lpm_tile, lpm_leaf or lpm_top"
}
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/$level/6_final.odb"}]
if {![file readable $odb]} {
  give_up "no database $odb"
}
if {[catch {read_db $odb} message]} {
  give_up "$odb: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$odb holds no block"
}
puts "cell_mix: $level, $odb"

# Sort the instances. Fill and decap are spacers, and taps count toward
# utilization but not toward the logic cells.
set logic_cells 0
set logic_area 0.0
set tap_area 0.0
set hold_cells 0
set hold_area 0.0
set slvt_cells 0
set blocks {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend blocks $inst
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr logic_cells
  set logic_area [expr {$logic_area + $area}]
  if {[regexp $hold_pattern [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
if {$logic_cells == 0} {
  give_up "$odb holds no standard cells"
}
if {$unplaced > 0} {
  give_up "$unplaced cells are not placed"
}
puts [format "cell_mix: %d cells of %.1f um2, %.1f um2 of taps, %d memories and partitions" \
  $logic_cells $logic_area $tap_area [llength $blocks]]

# hold buffers
set hold_pct [expr {100.0 * $hold_area / $logic_area}]
judge [expr {$hold_pct < $hold_limit_pct}] hold_buffers \
  [format "%d cells, %.1f um2, %.2f%% of cell area (under %.0f%%)" $hold_cells $hold_area $hold_pct $hold_limit_pct]

# SLVT share
set slvt_pct [expr {100.0 * $slvt_cells / $logic_cells}]
judge [expr {$slvt_pct <= $slvt_limit_pct}] slvt \
  [format "%d of %d cells, %.2f%% (at most %.0f%%)" $slvt_cells $logic_cells $slvt_pct $slvt_limit_pct]

# Utilization of a partition: cells with taps, no fill, over the core less the memories
if {$level ne "lpm_top"} {
  set core [$block getCoreArea]
  set macro_area 0.0
  foreach inst $blocks {
    set macro_area [expr {$macro_area + [box_area [$inst getBBox]]}]
  }
  set free_area [expr {[box_area $core] - $macro_area}]
  if {$free_area <= 0} {
    give_up "the memories fill the core"
  }
  set utilization_pct [expr {100.0 * ($logic_area + $tap_area) / $free_area}]
  judge [expr {abs($utilization_pct - $target_utilization_pct) <= $utilization_tolerance_pct}] utilization \
    [format "%.1f%%, %.1f um2 of cells and taps over %.1f um2 (target %.0f%% within %.0f points)" \
      $utilization_pct [expr {$logic_area + $tap_area}] $free_area $target_utilization_pct $utilization_tolerance_pct]
}

# Channels of the top. The row channel lies between the two tiles of a row,
# and the spine channels between each tile and the spine, which is the box
# around the leaf and the top's memories.
if {$level eq "lpm_top"} {
  set tiles {}
  set spine_low ""
  set spine_high ""
  foreach inst $blocks {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "lpm_tile"} {
      lappend tiles $inst
    } else {
      set spine_low [expr {$spine_low eq "" ? [$box yMin] : min($spine_low, [$box yMin])}]
      set spine_high [expr {$spine_high eq "" ? [$box yMax] : max($spine_high, [$box yMax])}]
    }
  }
  if {[llength $tiles] != 4 || $spine_low eq ""} {
    give_up "expected four tiles and a spine of memories and the leaf, found [llength $tiles] tiles"
  }

  set channels {}
  foreach first $tiles {
    set a [$first getBBox]
    foreach second $tiles {
      set b [$second getBBox]
      if {[$b xMin] >= [$a xMax] && [$b yMin] < [$a yMax] && [$b yMax] > [$a yMin]} {
        lappend channels [list "[$first getName] to [$second getName]" [microns [expr {[$b xMin] - [$a xMax]}]]]
      }
    }
    if {[$a yMin] >= $spine_high} {
      lappend channels [list "[$first getName] to spine" [microns [expr {[$a yMin] - $spine_high}]]]
    } elseif {[$a yMax] <= $spine_low} {
      lappend channels [list "[$first getName] to spine" [microns [expr {$spine_low - [$a yMax]}]]]
    } else {
      lappend channels [list "[$first getName] overlaps the spine" 1e9]
    }
  }
  foreach channel $channels {
    lassign $channel name width
    puts [format "cell_mix: channel %s %.2f um" $name $width]
  }
  set widest [lindex [lsort -real -index 1 $channels] end]
  set pass [expr {[llength $channels] == 6 && [lindex $widest 1] <= $channel_limit_um}]
  judge $pass channels [format "%d channels, widest %.2f um (%s), at most %.0f um" \
    [llength $channels] [lindex $widest 1] [lindex $widest 0] $channel_limit_um]
}

if {[llength $failed] > 0} {
  puts "FAIL cell_mix $level: [join $failed {, }]"
  exit 1
}
puts "PASS cell_mix $level"
exit 0
