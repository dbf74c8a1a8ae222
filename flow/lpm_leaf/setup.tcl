# Leaf settings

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

# global placement target density
set place_density 0.62

# Margins of the ECO's setup and hold repair, in ps. With the default 10 and
# 15 ps, the hold buffers took the leaf's setup from -5.0 to -11.4 ps.
set eco_setup_margin 0
set eco_hold_margin 10

# floorplan sizing
set target_utilization 0.54
set tap_area_share 0.04
set channel_track_use 0.65
set channel_min 6.0
set band_min 18.0
set core_margin 0.54
set pin_pitch 0.144

# routing layers
set max_routing_layer M5

# M5 strap pitch and offset, in um
set strap_pitch 2.976
set strap_offset 1.5
