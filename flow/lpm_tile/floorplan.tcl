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
# Band. The core width is fixed by the macro row. The core height follows
# from the standard-cell area after scan replacement at 54% utilization over
# the core less the macros, but never leaves the band below band_min. Every
# net between two channels must cross the band, since M2 and M4 are blocked
# over the macros: 642 nets crossed the centre of the first placement, which
# at about 28 usable horizontal tracks per um needs a band of about 22 um.
# At about 1,200 um2 of cells the channels alone would hold the logic at
# 54%, so the band minimum sets the height: 169 x 108 um.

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

# core, band, channels and macros
lassign [plan_macro_row $pairs] die_width die_height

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
