# Stage tile settings

set macro_masters {fakeram_256x128}
set scan_keep_patterns {}

# keep-out around each macro, in um
set macro_halo_x 1.0
set macro_halo_y 1.0

# Global placement target density and cell padding. Without padding, at
# 0.62 and at 0.45, the band's logic packed into a knot of OA33x2 and
# inverters about 30 x 10 um wide, where the router kept its last markers.
set place_density 0.45
set cell_padding 1

# floorplan sizing
set target_utilization 0.54
set tap_area_share 0.04
set channel_track_use 0.55
set channel_min 6.0
set band_min 22.0
set core_margin 0.54
set pin_pitch 0.144

# routing layers
set max_routing_layer M5

# M5 strap pitch and offset, in um
set strap_pitch 2.976
set strap_offset 1.5
