name,figure,value
lpm_leaf,bench_cycles,6957
lpm_leaf,bench_latency_cycles,36
lpm_leaf,bench_lookups_per_cycle,1
lpm_leaf,bench_quiet_end_ns,6008
lpm_leaf,bench_quiet_start_ns,5008
lpm_leaf,bench_steady_end_ns,6860
lpm_leaf,bench_steady_start_ns,3897
lpm_leaf,cell_area_um2,873.94
lpm_leaf,core_area_um2,19651.5
lpm_leaf,die_area_um2,19969.4
lpm_leaf,excepted_endpoints,0
lpm_leaf,exceptions,2
lpm_leaf,hold_slack_ns,0.012587
lpm_leaf,period_ns,1
lpm_leaf,power_mw,38.9857
lpm_leaf,setup_slack_ns,0.001872
lpm_leaf,synth_cells,3646
lpm_leaf,timed_endpoints,7246
lpm_leaf,wire_length_um,149262
lpm_tile,bench_cycles,6957
lpm_tile,bench_latency_cycles,36
lpm_tile,bench_lookups_per_cycle,1
lpm_tile,bench_quiet_end_ns,6008
lpm_tile,bench_quiet_start_ns,5008
lpm_tile,bench_steady_end_ns,6860
lpm_tile,bench_steady_start_ns,3897
lpm_tile,cell_area_um2,1350.47
lpm_tile,core_area_um2,19980.4
lpm_tile,die_area_um2,20298
lpm_tile,excepted_endpoints,0
lpm_tile,exceptions,2
lpm_tile,hold_slack_ns,0.013713
lpm_tile,period_ns,1
lpm_tile,power_mw,39.6725
lpm_tile,setup_slack_ns,0.019959
lpm_tile,synth_cells,6969
lpm_tile,timed_endpoints,8959
lpm_tile,wire_length_um,156886
lpm_top,bench_cycles,6957
lpm_top,bench_latency_cycles,36
lpm_top,bench_lookups_per_cycle,1
lpm_top,bench_quiet_end_ns,6008
lpm_top,bench_quiet_start_ns,5008
lpm_top,bench_steady_end_ns,6860
lpm_top,bench_steady_start_ns,3897
lpm_top,cell_area_um2,1370.65
lpm_top,core_area_um2,164107
lpm_top,die_area_um2,164984
lpm_top,excepted_endpoints,2008
lpm_top,exceptions,6
lpm_top,hold_slack_ns,0.013009
lpm_top,max_delays_ns,5.8
lpm_top,period_ns,1
lpm_top,power_mw,234.869
lpm_top,setup_slack_ns,0.025122
lpm_top,synth_cells,6109
lpm_top,timed_endpoints,7614
lpm_top,wire_length_um,230116
