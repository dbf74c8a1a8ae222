# Stage tile floorplan
#
# Tile 0 (R0) is drawn. The macro row runs along the north edge, the outer
# edge of the die, and the logic band along the south edge, which faces the
# spine. The hop pins sit at the east end of the south edge, nearest the
# die's centre line, and the clock pin at its middle.
#
# Channels. Each pair of macros faces one channel with 2 x 267 pins on M4.
# Layers M1 to M4 are blocked over the macros, so every net of a pair leaves
# its channel at the band end on the vertical layers M3 (0.036 um pitch) and
# M5 (0.048 um pitch, 8% taken by the straps), about 47 tracks per um. With
# the bank mux in the channel, a pair sends its 128 muxed read bits and the
# inputs that its two macros share (write data, address, enables) into the
# band, about 270 nets. At 65% track use that needs about 8.9 um. The
# channel width is computed below from the netlist in the same way.
#
# Band. The core width is fixed by the macro row. The core height then
# follows from the standard-cell area after scan replacement at 54%
# utilization over the core less the macros, which leaves for the band
# whatever the channels do not hold. At about 2,500 um2 of cells and
# 9 um channels the tile is about 169 x 98 um with a band of about 14 um.

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend macros [$inst getName]
  }
}
if {[llength $macros] != 8} {
  utl::error FLW 10 "expected 8 fakeram_256x128 macros, found [llength $macros]"
}

# pair the two banks of each column, bank 0 on the flipped side
set pairs {}
for {set column 0} {$column < 4} {incr column} {
  set pair {}
  foreach bank {0 1} {
    set match [lsearch -all -inline -regexp $macros "u_mem_b${bank}_c${column}\\M"]
    if {[llength $match] != 1} {
      utl::error FLW 11 "no single macro for bank $bank column $column"
    }
    lappend pair [lindex $match 0]
  }
  lappend pairs $pair
}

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
  set crossing [expr {[dict size $inputs] + $outputs / 2}]
  set widest_pair [expr {max($widest_pair, $crossing)}]
}
set tracks_per_um [expr {1.0 / 0.036 + 0.92 / 0.048}]
set channel [snap [expr {$widest_pair / ($tracks_per_um * $channel_track_use)}] $site_width]
set channel [expr {max($channel, $channel_min)}]

# core width from the macro row, on the site grid
set macro_width 16.72
set macro_height 84.0
set core_width [snap [expr {4 * (2 * $macro_width + $channel)}] $site_width]

# core height from the cell area at the target utilization, with taps
set cell_area [expr {[standard_cell_area] * (1.0 + $tap_area_share)}]
set macro_area [expr {8 * $macro_width * $macro_height}]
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

# hop pins, out and in interleaved bit by bit from the east corner
set hop_pins {}
foreach field {valid write data node_valid node pass best_valid best} {
  foreach out_bit [port_bits out_$field] in_bit [port_bits in_$field] {
    lappend hop_pins $out_bit $in_bit
  }
}
place_bottom_pins $hop_pins [expr {$die_width - 2.0}] $pin_pitch -1 M5

# clock at the middle, the other controls just west of it
place_bottom_pins {clk} [expr {$die_width / 2}] $pin_pitch 1 M5
place_bottom_pins {rst_n scan_en test_mode scan_in scan_out} \
  [expr {$die_width / 2 - 4 * $pin_pitch}] $pin_pitch -1 M5
