# Floorplan stage

source flow/lib/common.tcl
source flow/lib/scan.tcl

set row_height 0.27
set site_width 0.054

proc snap {value grid} {
  expr {round(ceil($value / $grid - 1e-6)) * $grid}
}

# Standard-cell area of the netlist, in um2
proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}

# Lay out the core around a row of mirrored macro pairs along the north
# edge, with the logic band below it. The channels are sized from the nets
# that leave the busiest pair, counting read outputs that a mux of
# read_mux_ways macros joins as one, and the band from the cell area at the
# target utilization. Returns the die size.
proc plan_macro_row {pairs} {
  global site_width platform core_margin macro_halo_y target_utilization tap_area_share
  global channel_track_use channel_min band_min read_mux_ways

  # count the nets that leave each channel
  set widest_pair 0
  foreach pair $pairs {
    set inputs {}
    set outputs 0
    foreach name $pair {
      foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          incr outputs
        } else {
          dict set inputs [$net getName] 1
        }
      }
    }
    set crossing [expr {[dict size $inputs] + $outputs / $read_mux_ways}]
    set widest_pair [expr {max($widest_pair, $crossing)}]
  }
  set tracks_per_um [expr {1.0 / 0.036 + 0.92 / 0.048}]
  set channel [snap [expr {$widest_pair / ($tracks_per_um * $channel_track_use)}] $site_width]
  set channel [expr {max($channel, $channel_min)}]

  # core width from the macro row, on the site grid
  set master [[[ord::get_db_block] findInst [lindex $pairs 0 0]] getMaster]
  set macro_width [ord::dbu_to_microns [$master getWidth]]
  set macro_height [ord::dbu_to_microns [$master getHeight]]
  set core_width [snap [expr {[llength $pairs] * (2 * $macro_width + $channel)}] $site_width]

  # core height from the cell area at the target utilization, with taps
  set cell_area [expr {[standard_cell_area] * (1.0 + $tap_area_share)}]
  set macro_area [expr {2 * [llength $pairs] * $macro_width * $macro_height}]
  set core_height [expr {($cell_area / $target_utilization + $macro_area) / $core_width}]
  set core_height [expr {max($core_height, $macro_height + $band_min)}]

  # Make the height a multiple of 2.16 um, the least common multiple of the
  # row height and the M4 pitch, and put the macro row on the M4 pitch as near
  # the north edge as it goes, so that the macros' M4 pins stay on track.
  set core_height [snap $core_height 2.16]
  set core_top [expr {$core_margin + $core_height}]
  set macro_y [expr {floor(($core_top - $macro_height) / 0.048 + 1e-6) * 0.048}]
  set band [expr {$macro_y - $macro_halo_y - $core_margin}]
  puts [format "floorplan: %d nets leave the busiest channel, channels %.3f um" $widest_pair $channel]
  puts [format "floorplan: core %.3f x %.3f um, band %.3f um, macro row at y %.3f" \
    $core_width $core_height $band $macro_y]

  # Keep the core off the die edge, where pdngen drops the outer rail's vias
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] $core_top] \
    -site asap7sc7p5t
  source $platform/openRoad/make_tracks.tcl

  # macros
  place_macro_pairs $pairs $core_margin $macro_y $channel

  return [list $die_width $die_height]
}

# Place mirrored macro pairs side by side from x_start, with their lower
# edges at y. The first macro of a pair is flipped (MY), so that the pin
# edges of both face the channel between them.
proc place_macro_pairs {pairs x_start y channel} {
  set x $x_start
  foreach pair $pairs {
    lassign $pair left right
    set width [ord::dbu_to_microns [[[[ord::get_db_block] findInst $left] getMaster] getWidth]]
    place_macro -macro_name $left -location [list $x $y] -orientation MY
    place_macro -macro_name $right -location [list [expr {$x + $width + $channel}] $y] -orientation R0
    set x [expr {$x + 2 * $width + $channel}]
    [[ord::get_db_block] findInst $left] setPlacementStatus FIRM
    [[ord::get_db_block] findInst $right] setPlacementStatus FIRM
  }
}

# Place pins along the bottom edge from x, stepping by pitch towards
# direction (1 east, -1 west), in the order given
proc place_bottom_pins {pins x pitch direction layer} {
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location [list $x 0.048] -pin_size {0.024 0.096}
    set x [expr {$x + $direction * $pitch}]
  }
  return $x
}

# Bits of a port in index order
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $name]
    }
    if {[regexp {^(\w+)\[(\d+)\]$} $bterm_name -> base index] && $base eq $name} {
      lappend bits [list $index $bterm_name]
    }
  }
  set ordered {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend ordered [lindex $bit 1]
  }
  return $ordered
}

# read the netlist
read_lefs
read_libraries {slow}
read_verilog $::env(STAGE_INPUT)
link_design $level
read_constraints

# swap in scan flops before the core is sized, since they are larger
replace_scan_flops scan_en $scan_keep_patterns

# outline, macros, pins and keep-outs
source flow/$level/floorplan.tcl

# insert taps in every row, short rows beside the macros included
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# give every tie load its own tie cell
repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]
tie_scan_inputs

# Unplace the new tie cells, which the repair put on their loads' pins,
# some of them over the macros. Global placement places them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

# report the floorplan
set cell_area [standard_cell_area]
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
  }
}
set core_area [block_area]
puts [format "floorplan: core %.1f um2, macros %.1f um2, cells %.1f um2 with taps, utilization %.1f%%" \
  $core_area $macro_area $cell_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

save_stage
