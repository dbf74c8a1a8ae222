# Stage tile floorplan
#
# Tile 0 (R0) is drawn. The macro row runs along the north edge, the outer
# edge of the die, and the logic band along the south edge, which faces the
# spine. The hop pins sit at the east end of the south edge, nearest the
# die's centre line, and the clock pin at its middle.
#
# Channels. Each pair of macros faces one channel with 2 x 267 pins on M4.
# M1 to M4 are blocked over the macros, so a net can pass from one channel to
# another only through the band. A channel therefore holds its own bank mux
# alone (the cells that join the two banks' read bits), and each net that
# the channels share, such as write data, address and the mux selects, gets
# a buffer of its own below every channel. A channel then sends 326 nets
# into the band, among them 138 shared macro inputs, 2 enables and 128 muxed
# read bits. They leave on M3 (0.036 um pitch) and M5 (0.048 um pitch, 8%
# taken by the straps), about 47 tracks per um, and at 55% track use need
# 12.6 um. At 65% the channel mouths overflowed.
#
# Band. The core width is fixed by the macro row. Every net between two
# channels crosses the band, since M2 and M4 are blocked over the macros:
# 642 nets crossed the centre of the first placement, which at about 28
# usable horizontal tracks per um needs a band of about 22 um. At about
# 1,300 um2 of cells the band minimum sets the height: 185.4 x 109.1 um.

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
