# Stage tile floorplan, dense row
#
# The tile of flow/lpm_tile/floorplan.tcl, with each channel sized from its
# own nets by flow/lib/floorplan_dense.tcl. Columns 1 and 2 send 270 nets
# into the band, column 0 sends 264 and column 3, whose key-list compares
# sit in its channel, 224. A channel routed at 47% of its vertical tracks,
# but overflowed at the mouth at 50% and 55% (269 and 1,848 after 50
# iterations), because the bank mux fills the channel whatever its width.
# The band stays at 23 um: the busiest cut carries about 590 nets, which an
# 18.7 um band did not hold.

source flow/lib/floorplan_dense.tcl
set channel_track_use 0.47
set band_min 22.0
source flow/lpm_tile/floorplan.tcl
