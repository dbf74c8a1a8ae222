name,figure,value
lpm_leaf,bench_cycles,6957
lpm_leaf,bench_latency_cycles,36
lpm_leaf,bench_lookups_per_cycle,1
lpm_leaf,bench_quiet_end_ns,6008
lpm_leaf,bench_quiet_start_ns,5008
lpm_leaf,bench_steady_end_ns,6860
lpm_leaf,bench_steady_start_ns,3897
lpm_leaf,cell_area_um2,920.26
lpm_leaf,core_area_um2,19741.1
lpm_leaf,die_area_um2,20059.9
lpm_leaf,excepted_endpoints,0
lpm_leaf,exceptions,2
lpm_leaf,hold_slack_ns,-0.01976
lpm_leaf,period_ns,1
lpm_leaf,power_mw,38.9726
lpm_leaf,setup_slack_ns,-0.004968
lpm_leaf,synth_cells,4195
lpm_leaf,timed_endpoints,7247
lpm_leaf,wire_length_um,145448
