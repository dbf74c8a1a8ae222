# lpm_top scan shift mode

source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Shift with the clock gates forced on and the reset synchronizer bypassed, as test_mode does.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10%, because they ship a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram7_2048x39}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram7_2048x39}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk rst_n req_valid req_data[*] scan_en test_mode scan_in[*]}]
set_load 4 [get_ports {req_ready res_valid res_data[*] scan_out[*]}]

# Count the budgets from the register nearest the mean clock arrival. A flow
# session with several corners names the slow one in budget_corner, and the
# register is then picked at that corner alone, as sign-off picks it. OpenSTA
# keeps one reference pin per port and clock edge, and a second one given
# for -min replaces the first for -max too, so both sides share it.
if {[info exists ::budget_corner]} {
  set outside [budget_reference clk $::budget_corner]
} else {
  set outside [at_mean_arrival clk]
}

# parser, west edge
set_input_delay {*}$outside -max 450 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$outside -max 450 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# next-hop resolver, east edge
set_output_delay {*}$outside -max 400 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*]}]

# scan ports, tester timing at 100 MHz
set_input_delay {*}$outside -max 4000 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# Bound rst_n by delay alone, because it is asynchronous to clk. With the synchronizer bypassed, the raw pin reaches
# every partition's registers and, through the reset pipeline's bypass, req_ready. The tester changes it only while
# the clock is stopped, so it gets the scan ports' 4000 ps and 1000 ps across the die.
set_max_delay -ignore_clock_latency 5000 -from [get_ports rst_n]
# Drop the hold check on rst_n for the same reason.
set_false_path -hold -from [get_ports rst_n]
