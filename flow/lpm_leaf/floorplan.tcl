# Leaf floorplan
#
# The leaf is drawn as placed in the spine's south-east half. Its macros run
# along the north edge in four mirrored pairs, as in a tile, and its logic
# band along the south edge. The hop pins sit at the west end of the south
# edge, next to tile 3's output pins across the centre line, and the clock
# pin at the middle.
#
# Channels. The leaf reads all eight columns at once, so no mux joins two
# macros' outputs. A channel holds only the few compare cells that join two
# read bits of its pair, and each net that the channels share gets a buffer
# of its own below every channel, as in a tile. A channel sends 431 nets
# into the band, among them 256 read bits, 2 enables and 138 shared macro
# inputs, and at 65% track use needs 14.1 um.
#
# Band. All other logic lies in the band, together with every net between
# channels. A band of 10 um, which the cell area gives at 54%, overflowed
# by about 2,400 in the band itself. The band minimum of 18 um sets the
# height: 191.5 x 104.8 um.

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend macros [$inst getName]
  }
}
if {[llength $macros] != 8} {
  utl::error FLW 10 "expected 8 fakeram_256x128 macros, found [llength $macros]"
}

# pair neighbouring columns, the even one on the flipped side
set pairs {}
for {set column 0} {$column < 8} {incr column 2} {
  set pair {}
  foreach side {0 1} {
    set match [lsearch -all -inline -regexp $macros "u_mem_c[expr {$column + $side}]\\M"]
    if {[llength $match] != 1} {
      utl::error FLW 11 "no single macro for column [expr {$column + $side}]"
    }
    lappend pair [lindex $match 0]
  }
  lappend pairs $pair
}

# core, band, channels and macros
lassign [plan_macro_row $pairs] die_width die_height

# hop inputs from the west corner, then the outputs
set hop_pins {}
foreach field {valid write data node_valid node pass best_valid best} {
  lappend hop_pins {*}[port_bits in_$field]
}
foreach field {valid write data best_valid best leaf_hit leaf_result} {
  lappend hop_pins {*}[port_bits out_$field]
}
place_bottom_pins $hop_pins 2.0 $pin_pitch 1 M5

# clock at the middle, the other controls just east of it
place_bottom_pins {clk} [expr {$die_width / 2}] $pin_pitch 1 M5
place_bottom_pins {rst_n scan_en test_mode scan_in scan_out} \
  [expr {$die_width / 2 + 4 * $pin_pitch}] $pin_pitch 1 M5
