name,figure,value
lpm_leaf,bench_cycles,6957
lpm_leaf,bench_latency_cycles,36
lpm_leaf,bench_lookups_per_cycle,1
lpm_leaf,bench_quiet_end_ns,6008
lpm_leaf,bench_quiet_start_ns,5008
lpm_leaf,bench_steady_end_ns,6860
lpm_leaf,bench_steady_start_ns,3897
lpm_leaf,cell_area_um2,868.414
lpm_leaf,core_area_um2,19651.5
lpm_leaf,die_area_um2,19969.4
lpm_leaf,excepted_endpoints,0
lpm_leaf,exceptions,2
lpm_leaf,hold_slack_ns,0.010122
lpm_leaf,period_ns,1
lpm_leaf,power_mw,38.9846
lpm_leaf,setup_slack_ns,0.00039
lpm_leaf,synth_cells,3646
lpm_leaf,timed_endpoints,7247
lpm_leaf,wire_length_um,150496
