# Power grid stage

source flow/lib/common.tcl

read_db $::env(STAGE_INPUT)

# connect every supply pin, taps and macros included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 under every row, and M5 straps as the block's supply
# pins, which the top joins from M6. The strap pitch keeps a VDD and a VSS
# strap over every channel row, however short.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# drop the memories' M4 supply stripes onto the straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/grid_$net.rpt
  puts "pdn: $net grid connected"
}

save_stage
