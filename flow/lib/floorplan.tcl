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

# Cells that join read outputs of two macros of a pair, such as a bank mux.
# They stay in the pair's channel, and every other cell goes to the band.
proc channel_cells {pair} {
  set block [ord::get_db_block]
  set joins [dict create]
  foreach name $pair {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      foreach load [$net getITerms] {
        if {![[[$load getInst] getMaster] isBlock]} {
          dict incr joins [[$load getInst] getName]
        }
      }
    }
  }
  set cells {}
  dict for {name count} $joins {
    if {$count >= 2} {
      lappend cells [$block findInst $name]
    }
  }
  return $cells
}

# Nets that join a pair's macros and channel cells to the rest of the block
proc channel_nets {pair cells} {
  set block [ord::get_db_block]
  set inside [dict create]
  foreach inst [concat [lmap name $pair {$block findInst $name}] $cells] {
    dict set inside [$inst getName] 1
  }
  set nets [dict create]
  foreach name [dict keys $inside] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {![dict exists $inside [[$other getInst] getName]]} {
          dict set nets [$net getName] 1
          break
        }
      }
    }
  }
  return [dict size $nets]
}

set channel_mouths {}

# Lay out the core around a row of mirrored macro pairs along the north
# edge, with the logic band below it. M2 and M4 are blocked over the macros,
# so a net can pass from one channel to another only through the band. The
# channels are sized from the nets that leave the busiest one, and the band
# from the cell area at the target utilization. Returns the die size.
proc plan_macro_row {pairs} {
  global site_width platform core_margin macro_halo_y target_utilization tap_area_share
  global channel_track_use channel_min band_min

  # count the nets that leave each channel
  set channel_cells {}
  set widest_pair 0
  foreach pair $pairs {
    set cells [channel_cells $pair]
    lappend channel_cells $cells
    set widest_pair [expr {max($widest_pair, [channel_nets $pair $cells])}]
  }
  set tracks_per_um [expr {1.0 / 0.036 + 0.92 / 0.048}]
  set channel [snap [expr {$widest_pair / ($tracks_per_um * $channel_track_use)}] $site_width]
  set channel [expr {max($channel, $channel_min)}]

  # core width from the macro row, on the site grid
  set master [[[ord::get_db_block] findInst [lindex $pairs 0 0]] getMaster]
  set macro_width [ord::dbu_to_microns [$master getWidth]]
  set macro_height [ord::dbu_to_microns [$master getHeight]]
  set core_width [snap [expr {[llength $pairs] * (2 * $macro_width + $channel)}] $site_width]

  # band height from the cell area at the target utilization, with taps
  set cell_area [expr {[standard_cell_area] * (1.0 + $tap_area_share)}]
  set band [expr {max($band_min, $cell_area / $target_utilization / $core_width)}]
  set core_height [expr {$macro_height + $macro_halo_y + $band}]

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

  # macros, then the channels between them
  place_macro_pairs $pairs $core_margin $macro_y $channel
  foreach pair $pairs cells $channel_cells {
    fence_channel $pair $cells
  }
  feed_channels $pairs $channel_cells

  return [list $die_width $die_height]
}

# Fence the channel of a pair for its own cells, or block it softly if it has
# none, so that global placement puts no other cell there, where it could
# join two channels over the macros. The placement stage opens the channels
# to the buffers that repair puts on their own nets.
proc fence_channel {pair cells} {
  global macro_halo_x
  set block [ord::get_db_block]
  lassign $pair left right
  set halo [ord::microns_to_dbu $macro_halo_x]
  set x0 [expr {[[[$block findInst $left] getBBox] xMax] + $halo}]
  set x1 [expr {[[[$block findInst $right] getBBox] xMin] - $halo}]
  set y0 [[[$block findInst $left] getBBox] yMin]
  set y1 [[[$block findInst $left] getBBox] yMax]
  if {[llength $cells] == 0} {
    [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
  } else {
    set name channel_[llength [$block getRegions]]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
      $group addInst $inst
    }
  }
  lappend ::channel_mouths [list [[[$block findInst $left] getBBox] xMax] [[[$block findInst $right] getBBox] xMin] $y0]
  puts [format "floorplan: channel from x %.3f to %.3f um, %d cells" \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [llength $cells]]
}

# Give each channel a buffer of its own on a net that reaches into several.
# The router joins pins at one height straight across the macros, where it
# has no horizontal track and never looks as far as the band, so every net
# must enter a channel from the band. The buffers' output nets are kept from
# repair, whose rebuffering would otherwise remove the buffers and join the
# channels again. The clock is left to the clock tree stage.
proc feed_channels {pairs channel_cells} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set clock_net [[$block findBTerm clk] getNet]

  # channel of every macro and channel cell
  set channel_of [dict create]
  set index 0
  foreach pair $pairs cells $channel_cells {
    foreach inst [concat [lmap name $pair {$block findInst $name}] $cells] {
      dict set channel_of [$inst getName] $index
    }
    incr index
  }

  # loads of each net by channel
  set buffers 0
  set nets 0
  foreach net [$block getNets] {
    if {$net eq $clock_net || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set loads [dict create]
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && [dict exists $channel_of $name]} {
        dict lappend loads [dict get $channel_of $name] $iterm
      }
    }
    if {[dict size $loads] < 2} {
      continue
    }
    incr nets

    # one buffer for each channel
    dict for {index iterms} $loads {
      set name channel_feed_${index}_$buffers
      set feed_net [odb::dbNet_create $block $name]
      set buffer [odb::dbInst_create $block $master $name]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $feed_net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $feed_net
      }
      $feed_net setDoNotTouch 1
      incr buffers
    }
  }
  puts "floorplan: $buffers buffers feed $nets nets shared between channels"
}

# Place the feed buffers of each channel in the rows below its mouth, from
# the top row down, clear of the taps. They are fixed there, so that the
# nets between channels stay in the band.
proc place_feed_buffers {} {
  global macro_halo_y
  set block [ord::get_db_block]
  set site [ord::microns_to_dbu $::site_width]
  set rows [lsort -integer -decreasing -index 0 [lmap row [$block getRows] {
    list [[$row getBBox] yMin] [[$row getBBox] xMin] [$row getOrient]
  }]]
  set index 0
  foreach mouth $::channel_mouths {
    lassign $mouth x0 x1 y0
    set top [expr {$y0 - [ord::microns_to_dbu $macro_halo_y]}]
    set buffers {}
    foreach inst [$block getInsts] {
      if {[string match channel_feed_${index}_* [$inst getName]]} {
        lappend buffers [list [$inst getName] $inst]
      }
    }
    set buffers [lmap entry [lsort -dictionary -index 0 $buffers] {lindex $entry 1}]
    foreach row $rows {
      lassign $row y row_x orient
      if {$y + [ord::microns_to_dbu $::row_height] > $top || [llength $buffers] == 0} {
        continue
      }

      # spans taken by taps in this row
      set taken {}
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ne "NONE" && [$box yMin] <= $y && [$box yMax] > $y} {
          lappend taken [list [$box xMin] [$box xMax]]
        }
      }
      set x [expr {$row_x + (($x0 - $row_x + $site - 1) / $site) * $site}]
      while {[llength $buffers] > 0} {
        set buffer [lindex $buffers 0]
        set width [[$buffer getMaster] getWidth]
        if {$x + $width > $x1} {
          break
        }
        set clear 1
        foreach span $taken {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set clear 0
          }
        }
        if {$clear} {
          $buffer setOrient $orient
          $buffer setLocation $x $y
          $buffer setPlacementStatus FIRM
          set buffers [lrange $buffers 1 end]
          set x [expr {$x + $width}]
        } else {
          set x [expr {$x + $site}]
        }
      }
    }
    if {[llength $buffers] > 0} {
      utl::error FLW 12 "no room for [llength $buffers] feed buffers below channel $index"
    }
    incr index
  }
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
    snap_pin_column $left
    snap_pin_column $right
    set x [expr {$x + 2 * $width + $channel}]
    [[ord::get_db_block] findInst $left] setPlacementStatus FIRM
    [[ord::get_db_block] findInst $right] setPlacementStatus FIRM
  }
}

# Move a memory toward its channel by less than one M5 pitch, so that its
# pin column lies 18 nm inside an M5 track. A via that the router drops on a
# pin then keeps its 46 nm M4 enclosure on the 24 nm pin, clear of the
# memory's M4 obstruction and of its supply stripe ends. With a track within
# 10 nm of the pin's centre the router left a short and a spacing marker at
# one output pin of each partition.
proc snap_pin_column {name} {
  set inst [[ord::get_db_block] findInst $name]
  set pitch [ord::microns_to_dbu 0.048]
  set offset [ord::microns_to_dbu 0.012]
  set gap [ord::microns_to_dbu 0.018]
  set pin [[$inst findITerm {rd_out[0]}] getBBox]
  set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
  if {[$inst getOrient] eq "MY"} {
    set track [expr {$offset + (($centre + $gap - $offset + $pitch - 1) / $pitch) * $pitch}]
    set move [expr {$track - $gap - $centre}]
  } else {
    set track [expr {$offset + (($centre - $gap - $offset) / $pitch) * $pitch}]
    set move [expr {$track + $gap - $centre}]
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $move}] $y
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s moved %.3f um to put its pins beside an M5 track" $name [ord::dbu_to_microns $move]]
}

# Place pins along the bottom edge from x, stepping by pitch towards
# direction (1 east, -1 west), in the order given
proc place_bottom_pins {pins x pitch direction layer} {
  set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
  foreach pin $pins {
    if {$layer eq "M5"} {
      set x [clear_of_straps $x $direction]
    }
    place_pin -pin_name $pin -layer $layer -location [list $x 0.048] -pin_size {0.024 0.096}
    set x [expr {$x + $direction * $pitch}]
  }
  return $x
}

# Step an M5 pin off the supply straps, track by track. A pin under a strap
# pair has no way into the core, which stops the detailed router (DRT-0255).
proc clear_of_straps {x direction} {
  set core_x [ord::dbu_to_microns [[ord::get_db_core] xMin]]
  set keep_out [expr {0.072 + 0.012}]
  while {1} {
    set index [expr {floor(($x - $core_x - $::strap_offset) / $::strap_pitch)}]
    set blocked 0
    foreach k [list $index [expr {$index + 1}]] {
      set start [expr {$core_x + $::strap_offset + $k * $::strap_pitch - $keep_out}]
      set end [expr {$start + 0.312 + 2 * $keep_out}]
      if {$x >= $start && $x <= $end} {
        set blocked 1
      }
    }
    if {!$blocked} {
      return $x
    }
    set x [expr {$x + $direction * 0.048}]
  }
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

# outline, macros, pins and keep-outs, from the level's floorplan or the one
# that FLOORPLAN names
set floorplan_name floorplan
if {[info exists ::env(FLOORPLAN)]} {
  set floorplan_name $::env(FLOORPLAN)
}
source flow/$level/$floorplan_name.tcl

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

# feed buffers below the channels
place_feed_buffers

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
