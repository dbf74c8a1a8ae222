# Leaf floorplan, dense row
#
# The leaf of flow/lpm_leaf/floorplan.tcl, with each channel sized from its
# own nets by flow/lib/floorplan_dense.tcl. The entry compares sit in the
# channels, so each channel sends 297 or 298 nets into the band instead of
# up to 425. With 263 to 291 compare cells in it, a channel routes at 60% of
# its vertical tracks, where the empty channels of the current floorplan
# took 65%. At 65% the mouths overflowed by 672 at the placement estimate.
# The band stays at 18.7 um, since a 14.3 um band did not converge at
# global route with channels at 55%.

source flow/lib/floorplan_dense.tcl
set channel_track_use 0.60
set band_min 18.0
source flow/lpm_leaf/floorplan.tcl
