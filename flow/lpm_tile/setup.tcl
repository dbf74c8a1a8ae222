# Stage tile settings

set macro_masters {fakeram_256x128}
set scan_keep_patterns {}

# scan ports, and the controls that stitching buffers
set scan_in_port scan_in
set scan_out_port scan_out
set scan_control_ports {scan_en test_mode}
set scan_repair_options {}

# keep-out around each macro, in um
set macro_halo_x 1.0
set macro_halo_y 1.0

# Global placement target density. Global placement leaves a knot of OA33x2
# cells in the band, where the router holds its last markers: at 0.62 it held
# 27 from the sixteenth pass and at 0.45 it held 62 from the tenth. With a
# padding of one site, global placement diverged and packed the knot tighter
# (3,071 markers at the fourth pass). The router stops after twelve passes.
set place_density 0.45
set route_passes 12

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
