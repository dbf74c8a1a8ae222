# Top floorplan

source flow/lib/common.tcl
source flow/lib/scan.tcl

set row_height 0.27
set site_width 0.054

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  lsort -dictionary $names
}

proc size_of {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc fix {name} {
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Centre of the pins of a placed instance whose names match pattern
proc pin_centre {name pattern} {
  set count 0
  set x 0.0
  set y 0.0
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {$x + [ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2}]
    set y [expr {$y + [ord::dbu_to_microns [expr {[$box yMin] + [$box yMax]}]] / 2}]
    incr count
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

# Least x at or above x_wanted at which most of the instance's pins on
# vertical layers land on the top's tracks in the given orientation
proc track_x {name orientation x_wanted} {
  set block [ord::get_db_block]
  set master [[$block findInst $name] getMaster]
  set residues {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {[$layer getDirection] ne "VERTICAL"} {
          continue
        }
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$orientation in {MY R180}} {
          set pin_x [expr {[$master getWidth] - $pin_x}]
        }
        lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
        dict incr residues [expr {($pin_x - $origin) % $step}]
      }
    }
  }
  set x [ord::microns_to_dbu $x_wanted]
  if {[dict size $residues] == 0} {
    return $x_wanted
  }
  set residue [lindex [lsort -stride 2 -index 1 -integer -decreasing $residues] 0]
  set x [expr {$x + ($step - ($x + $residue) % $step) % $step}]
  return [ord::dbu_to_microns $x]
}

# read the netlist and the partitions' abstracts
read_lefs
read_partition_lefs
read_libraries {slow}
read_level_views {slow}
read_verilog $::env(STAGE_INPUT)
link_design $level
read_constraints

# swap in scan flops before anything is placed, since they are larger
replace_scan_flops scan_en $scan_keep_patterns

# Order the partitions along the hop ring by following each out_valid to the
# in_valid that it drives, starting from the one that the root stage feeds.
set block [ord::get_db_block]
set partitions [concat [instances_of lpm_tile] [instances_of lpm_leaf]]
set next_of {}
set fed {}
foreach name $partitions {
  set net [[[$block findInst $name] findITerm out_valid] getNet]
  foreach iterm [$net getITerms] {
    set sink [[$iterm getInst] getName]
    if {$sink in $partitions && [[$iterm getMTerm] getName] eq "in_valid"} {
      dict set next_of $name $sink
      lappend fed $sink
    }
  }
}
set ring {}
foreach name $partitions {
  if {$name ni $fed} {
    lappend ring $name
  }
}
while {[dict exists $next_of [lindex $ring end]]} {
  lappend ring [dict get $next_of [lindex $ring end]]
}
if {[llength $ring] != 5 || [[[$block findInst [lindex $ring end]] getMaster] getName] ne "lpm_leaf"} {
  utl::error FLW 110 "hop ring is not four tiles and the leaf: $ring"
}
lassign $ring tile0 tile1 tile2 tile3 leaf
puts "floorplan: hop ring root, [join $ring {, }]"

# Outline. The tiles sit two to a row above and below the spine, and the
# channels between them hold only the top's repeaters and the hop wires:
#   width  = 2 x tile width + row channel + 2 x core margin
#   height = 2 x tile height + 2 x spine channel + spine + 2 x core margin
# The core margin of two rows keeps the outer rails off the die edge.
# The spine holds the leaf in its south-east half with the result macros in a
# row above it, one spine channel apart, and the root pair in its west half.
# The east stack is the taller one, so it sets the spine:
#   spine  = max(leaf band - spine channel + leaf height + spine channel
#                + result macro height, root macro height + 2 x spine channel)
# A tile and leaf of about 160 x 100 um and the 84 um result macros give a
# spine of about 190 um and a die of about 331 x 403 um.
set root_macros [instances_of fakeram7_2048x39]
set result_macros [instances_of fakeram7_256x256]
if {[llength $root_macros] != 2 || [llength $result_macros] != 4} {
  utl::error FLW 111 "expected 2 root and 4 result macros"
}
lassign [size_of $tile0] tile_width tile_height
lassign [size_of $leaf] leaf_width leaf_height
lassign [size_of [lindex $root_macros 0]] root_width root_height
lassign [size_of [lindex $result_macros 0]] result_width result_height

set spine_gap [snap $spine_channel $row_height]

# The band below the leaf holds the buffers of the leaf's and tile 2's hop
# pins, which face each other across it, so it is wider than a spine
# channel. At 6 um their input buffers were legalized into the column beside
# it, and 23 partition inputs ended over their 50 ps slew budget.
set band_extra [expr {[snap $leaf_band $row_height] - $spine_gap}]
set spine [expr {max($band_extra + $leaf_height + $spine_gap + $result_height, $root_height + 2 * $spine_gap)}]
set spine [expr {ceil($spine / $row_height - 1e-6) * $row_height}]
set spine_bottom [expr {$core_margin + $tile_height + $spine_gap}]
set spine_top [expr {$spine_bottom + $spine}]
set north_y [expr {$spine_top + $spine_gap}]
set die_height [expr {$north_y + $tile_height + $core_margin}]
set centre_y [expr {($spine_bottom + $spine_top) / 2}]

# Each column moves east by less than one M5 pitch, so that the tiles' hop
# pins land on the top's tracks, and the core ends on the first site
# boundary beyond the east column.
set die_width [expr {2 * ($tile_width + $core_margin) + $row_channel + 0.1}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set west_x [track_x $tile0 R0 $core_margin]
set east_x [track_x $tile1 MY [expr {$west_x + $tile_width + $row_channel}]]
set row_gap [expr {$east_x - $west_x - $tile_width}]
foreach gap [list $row_gap $spine_gap [expr {$spine_gap + $band_extra}]] {
  if {$gap > $channel_limit} {
    utl::error FLW 112 "channel of $gap um exceeds $channel_limit um"
  }
}
set core_east [expr {$core_margin + ceil(($east_x + $tile_width - $core_margin) / $site_width - 1e-6) * $site_width}]
set die_width [expr {$core_east + $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_east [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set centre_x [expr {($west_x + $tile_width + $east_x) / 2}]
puts [format "floorplan: die %.3f x %.3f um, spine %.3f um from y %.3f, channels %.3f and %.3f um" \
  $die_width $die_height $spine $spine_bottom $row_gap $spine_gap]

# Tiles. Tile 0 is drawn with its hop pins at the east end of its south edge,
# and the other three are mirrored so that every hop pin faces the die's
# centre line.
place_macro -macro_name $tile0 -location [list $west_x $north_y] -orientation R0 -exact
place_macro -macro_name $tile1 -location [list $east_x $north_y] -orientation MY -exact
place_macro -macro_name $tile2 -location [list $east_x $core_margin] -orientation R180 -exact
place_macro -macro_name $tile3 -location [list $west_x $core_margin] -orientation MX -exact

# Leaf. It stands on the spine's south edge above tile 2, which leaves the
# centre column free for the hop from tile 1 to tile 2. A leaf wider than a
# tile stands flush with the core's east edge instead and covers part of the
# column, and the placement leads that hop round it. Its orientation is the
# one that brings its in_* pins to its south-west corner, next to the out_*
# pins of tile 3.
set pin_x 0.0
set pin_y 0.0
set pins 0
foreach mterm [[[$block findInst $leaf] getMaster] getMTerms] {
  if {[string match in_* [$mterm getName]]} {
    set box [$mterm getBBox]
    set pin_x [expr {$pin_x + [ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2}]
    set pin_y [expr {$pin_y + [ord::dbu_to_microns [expr {[$box yMin] + [$box yMax]}]] / 2}]
    incr pins
  }
}
set flip_x [expr {$pin_x / $pins > $leaf_width / 2}]
set flip_y [expr {$pin_y / $pins > $leaf_height / 2}]
set leaf_orientation [lindex {R0 MY MX R180} [expr {$flip_x + 2 * $flip_y}]]
set leaf_x [track_x $leaf $leaf_orientation $east_x]
if {$leaf_x + $leaf_width > $core_east} {
  set leaf_x [track_x $leaf $leaf_orientation [expr {$core_east - $leaf_width - 0.048}]]
}
place_macro -macro_name $leaf -location [list $leaf_x [expr {$spine_bottom + $band_extra}]] -orientation $leaf_orientation -exact

# Result macros. Two mirrored pairs in one row against the spine's north
# edge, from the east column's west edge eastwards, each pair's pin edges
# facing a channel as wide as a spine channel. The egress logic fills the
# band left between the row and the east edge.
set pair_gap [snap $spine_channel $site_width]
set result_y [expr {$spine_top - $result_height}]
set x $east_x
foreach {left right} $result_macros {
  place_macro -macro_name $left -location [list $x $result_y] -orientation MY
  place_macro -macro_name $right -location [list [expr {$x + $result_width + $pair_gap}] $result_y] -orientation R0
  set x [expr {$x + 2 * $result_width + $pair_gap}]
}
set egress_band [expr {$core_east - $x}]

# Root macros. One mirrored pair centred on the spine, an ingress band in
# from the west edge, so that ingress and configuration logic lies west of
# it and root decode and wake logic east of it, towards the centre.
set root_y [expr {$centre_y - $root_height / 2}]
lassign $root_macros left right
set root_x [expr {$west_x + $ingress_band}]
place_macro -macro_name $left -location [list $root_x $root_y] -orientation MY
place_macro -macro_name $right -location [list [expr {$root_x + $root_width + $pair_gap}] $root_y] -orientation R0

foreach name [concat $ring $root_macros $result_macros] {
  fix $name
}
puts [format "floorplan: leaf %s, result row x %.3f to %.3f at y %.3f, egress band %.3f um, root pair at x %.3f y %.3f" \
  $leaf_orientation $east_x $x $result_y $egress_band $root_x $root_y]

# report hop lengths, pin centre to pin centre
set upstream root
foreach name $ring {
  lassign [pin_centre $name in_*] in_x in_y
  if {$upstream ne "root"} {
    lassign [pin_centre $upstream out_*] out_x out_y
    puts [format "floorplan: hop %s to %s, %.1f um" $upstream $name [expr {abs($in_x - $out_x) + abs($in_y - $out_y)}]]
  }
  set upstream $name
}

# Pins. Requests enter on the west edge beside the root pair and results
# leave on the east edge beside the result row, both in bit order at the
# M4 pitch times 26, 1.248 um.
proc place_edge_pins {pins edge x y step layer} {
  set size [expr {$layer eq "M4" ? {0.096 0.024} : {0.024 0.096}}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    if {$edge in {west east}} {
      set y [expr {$y - $step}]
    } else {
      set x [expr {$x + $step}]
    }
  }
}

proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  lmap bit [lsort -integer -decreasing -index 0 $bits] {lindex $bit 1}
}

set request_pins [concat req_valid req_ready [port_bits req_data]]
set span [expr {([llength $request_pins] - 1) * $pin_pitch}]
place_edge_pins $request_pins west 0 [expr {$centre_y + $span / 2}] $pin_pitch M4

set result_pins [concat res_valid [port_bits res_data]]
set span [expr {([llength $result_pins] - 1) * $pin_pitch}]
place_edge_pins $result_pins east $die_width [expr {$result_y + $result_height / 2 + $span / 2}] $pin_pitch M4

# The clock enters on M7 in the middle of the north channel, where its trunk
# runs down to the gates. Reset, scan enable and test mode sit beside it,
# and the scan chain pins in the south channel, where no other pin is.
place_pin -pin_name clk -layer M7 -location [list $centre_x $die_height] -pin_size {0.032 0.192} -force_to_die_boundary
place_edge_pins {rst_n scan_en test_mode} north [expr {$centre_x - 3.0}] $die_height 1.0 M5
set scan_pins [concat [port_bits scan_in] [port_bits scan_out]]
place_edge_pins $scan_pins south [expr {$centre_x - 0.5 * ([llength $scan_pins] - 1) * 0.576}] 0 0.576 M5

# insert taps in every row, with endcaps beside the macros and partitions
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

proc row_orientation {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {abs([ord::dbu_to_microns [[$row getBBox] yMin]] - $y) < 0.001} {
      return [$row getOrient]
    }
  }
  utl::error FLW 114 "no row at y $y"
}

# Clock gates and their enable registers. The five gates stand in one row,
# each with the flop that drives its enable in the row below, centred on the
# die's centre line in the first pair of rows that no macro or partition
# covers, searched outwards from the die centre.
set pairs {}
set cluster_width 0.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm ENA] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set enable [$iterm getInst]
    }
  }
  set step [expr {[ord::dbu_to_microns [expr {max([[$inst getMaster] getWidth], [[$enable getMaster] getWidth])}]] + $site_width}]
  lappend pairs [list $inst $enable $step]
  set cluster_width [expr {$cluster_width + $step}]
}
if {[llength $pairs] != 5} {
  utl::error FLW 113 "expected 5 partition clock gates, found [llength $pairs]"
}
set x [expr {$core_margin + [snap [expr {$centre_x - $cluster_width / 2 - $core_margin}] $site_width]}]

set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo_x}] \
      [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo_y}] \
      [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo_x}] \
      [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo_y}]]
  }
}
set centre_row [expr {$core_margin + [snap [expr {$centre_y - $core_margin}] $row_height]}]
for {set step 0} {$step < 400} {incr step} {
  set y [expr {$centre_row + ($step + 1) / 2 * ($step % 2 ? 1 : -1) * $row_height}]
  set free 1
  foreach box $keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $cluster_width > $x0 && $y - $row_height < $y1 && $y + $row_height > $y0} {
      set free 0
    }
  }
  if {$free} {
    break
  }
}

# Start the cluster east of any tap that it would cover
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAP* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set tap_y [ord::dbu_to_microns [$box yMin]]
    if {abs($tap_y - $y) < 0.01 || abs($tap_y - $y + $row_height) < 0.01} {
      lappend taps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    }
  }
}
set moved 1
while {$moved} {
  set moved 0
  foreach tap $taps {
    lassign $tap tap_x0 tap_x1
    if {$tap_x1 > $x && $tap_x0 < $x + $cluster_width} {
      set x [expr {$tap_x1 + $site_width}]
      set moved 1
    }
  }
}

set cluster_x $x
foreach pair $pairs {
  lassign $pair gate enable step
  foreach {inst row_y} [list $gate $y $enable [expr {$y - $row_height}]] {
    place_inst -name [$inst getName] -location [list $x $row_y] -orientation [row_orientation $row_y] -status FIRM
  }
  set x [expr {$x + $step}]
}
puts [format "floorplan: 5 clock gates and their enable registers at x %.3f to %.3f, y %.3f, %.1f um from the die centre" \
  $cluster_x $x $y [expr {abs($cluster_x + $cluster_width / 2 - $die_width / 2) + abs($y - $die_height / 2)}]]

# give every tie load its own tie cell
repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]
tie_scan_inputs

# Unplace the new tie cells, which the repair put on their loads' pins,
# some of them inside the partitions. Global placement places them.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

# report the floorplan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [block_area]
puts [format "floorplan: core %.1f um2, macros and partitions %.1f um2, cells %.1f um2 with taps, utilization %.1f%%" \
  $core_area $macro_area $cell_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

save_stage
