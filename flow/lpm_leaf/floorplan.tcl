# Leaf floorplan
#
# The leaf is drawn as placed in the spine's south-east half. Its macros run
# along the north edge in four mirrored pairs, as in a tile, and its logic
# band along the south edge. The hop pins sit at the west end of the south
# edge, next to tile 3's output pins across the centre line, and the clock
# pin at the middle.
#
# Channels. The leaf reads all eight columns at once, so no mux joins two
# macros' outputs and each pair sends 256 read bits into the band, besides
# the write data, address and enables. The channel width is computed from the
# netlist as for a tile.
#
# Band. At about 1,000 um2 of cells the channels alone hold the leaf's logic
# below 54%, so the band takes its minimum height of 8 um. Unlike the tile's,
# a 23 um band neither lowered the leaf's congestion nor helped its timing,
# since its compare logic stays in the channels.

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
