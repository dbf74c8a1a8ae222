run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,utilization_pct,commit,notes
tile_first_place,lpm_tile,place,-0.213,-4.243,-0.107,,,1303.8,10696,29.2,20501c7-dirty,dfflibmap flops and ABC at 1000 ps; band 7.9 um; channels 8.8 um
tile_flop_mapping,lpm_tile,place,-0.085,-0.358,-0.104,39951,,1286.2,10340,28.8,20501c7-dirty,flop techmap and ABC at 700 ps; overflow from 5 global-route iterations
tile_band22,lpm_tile,place,-0.143,-1.385,-0.104,28956,,1291.4,10583,18.4,20501c7-dirty,band 23.0 um; 24450 overflow after 40 iterations
tile_repair,lpm_tile,place,-0.003,-0.004,-0.104,29332,,1291.6,10582,18.4,294f073,repair_timing after legalization; 35 SLVT cells
leaf_first_place,lpm_leaf,place,-0.081,-0.764,-0.104,26907,,1066.7,8792,17.8,20501c7-dirty,band 7.9 um; channels 13.0 um
leaf_repair_gpl,lpm_leaf,place,-0.053,-0.272,-0.104,,,1066.7,8792,17.8,20501c7-dirty,repair_timing before legalization
leaf_repair,lpm_leaf,place,-0.005,-0.006,-0.104,27196,,1066.9,8792,17.8,294f073,repair_timing after legalization
leaf_band22,lpm_leaf,place,-0.003,-0.012,-0.104,27987,,1088.1,9216,12.3,294f073-dirty,band 23.0 um; kept at 7.9 um
tile_stitch,lpm_tile,stitch,-0.161,-1.917,-0.111,,,1304.7,10621,18.6,33b1657,one chain of 1587 flops from scan_in by nearest neighbour; scan_en buffered by repair
tile_cts,lpm_tile,cts,-0.082,-0.739,-0.018,,,1437.0,12050,20.5,c1fe434,161 BUFx12 tree; memories 11 to 18 ps ahead of the mean; 1247 hold buffers; output registers within 27.8 ps
tile_global_route,lpm_tile,route,-0.402,-9.069,-0.059,29984,,1437.0,12050,20.5,3fe7ae0,5 iterations at 25% reduction; 50 iterations did not finish; overflow over the macros; detailed route not started
leaf_stitch,lpm_leaf,stitch,-0.043,-0.251,-0.111,,,1105.1,9273,12.5,33b1657,one chain of 1657 flops from scan_in by nearest neighbour
leaf_cts,lpm_leaf,cts,-0.114,-2.251,-0.014,,,1242.7,10754,14.1,c1fe434,memories 10 to 17 ps ahead of the mean; 1271 hold buffers; output registers within 24.1 ps
leaf_global_route,lpm_leaf,route,-0.170,-7.190,-0.021,28104,,1242.7,10754,14.1,3fe7ae0,5 iterations at 25% reduction; M2 16399 and M4 11692 over the macros; detailed route not started
top_synth,lpm_top,synth,,,,,,716.0,5472,,66114ce-dirty,4 tiles and leaf as black boxes and 6 SRAMs as cells; 990 flops and 5 ICGx1; plan 12000 cells
top_floorplan,lpm_top,floorplan,,,,,,1058.1,,3.0,66114ce-dirty,die 351.4 x 415.3 um; spine 184.1 um; channels 10.0 and 5.9 um; cell area with taps; grid connected
top_place_first,lpm_top,place,0.000,0.000,-0.010,0,,885.0,6189,3.1,fc389ee-dirty,slack +0.081; hop from tile 1 to tile 2 unbuffered at 482 ps slew; leaf 109.08 um tall; cells without taps
top_place_repeaters,lpm_top,place,0.000,0.000,-0.010,0,,1001.8,6778,3.4,66114ce-dirty,slack +0.079; 100 um repeaters; 38 slew violations after legalization
top_place_margin,lpm_top,place,0.000,0.000,-0.010,0,,992.9,6733,3.6,66114ce-dirty,slack +0.064; 20% repair margin; leaf 93.96 um tall; 15 slew violations
top_place_late_repair,lpm_top,place,-0.039,-0.156,-0.010,0,,1014.7,6842,3.6,66114ce-dirty,repair after improvement; its buffers moved 48.6 um; result address path -39 ps
top_place,lpm_top,place,0.000,0.000,-0.010,0,,1014.9,6842,3.6,ae6a03b,slack +0.019 from leaf_write to the result macros' address; gate check reporting only in a scratch build; ideal clocks
tile_feed_removed,lpm_tile,place,-0.004,-0.004,-0.104,12943,,1295.7,10365,17.5,48b3329-dirty,channels fenced and 9.7 um; gpl timing repair removed the 560 feed buffers
tile_feed_kept,lpm_tile,place,-0.004,-0.007,-0.103,3904,,1293.2,10517,17.4,48b3329-dirty,feed buffers fixed below the mouths and their nets kept; overflow vertical at the mouths
tile_channels_55,lpm_tile,place,-0.001,-0.001,-0.104,170,,1318.1,10851,16.1,48b3329-dirty,channels 11.5 um at 55% track use
tile_cells_moved,lpm_tile,place,-0.004,-0.008,-0.104,247,,1318.1,10851,16.1,48b3329-dirty,macro clock pins out of the estimate; cross-channel cells moved to the band
tile_routability,lpm_tile,place,0.000,0.000,-0.103,2,,1317.0,10686,15.2,40a606d,compares on the memory output; channels 12.6 um; die 185.4 x 109.1 um
leaf_feed_removed,lpm_leaf,place,-0.070,-0.360,-0.104,26221,,1089.1,8874,17.2,48b3329-dirty,channels blocked; gpl timing repair removed the 548 feed buffers
leaf_feed_kept,lpm_leaf,place,-0.005,-0.026,-0.104,10463,,1080.4,8925,17.1,48b3329-dirty,feed buffers fixed and kept; band 10.0 um overflowed
leaf_band18,lpm_leaf,place,-0.001,-0.001,-0.104,711,,1078.9,9108,13.6,48b3329-dirty,band 18.7 um; macro clock pins out of the estimate
leaf_cells_moved,lpm_leaf,place,-0.004,-0.006,-0.104,2,,1078.9,9108,13.6,48b3329-dirty,enable logic moved from the channels to the band
leaf_routability,lpm_leaf,place,-0.005,-0.008,-0.104,0,,883.2,8094,10.4,40a606d,compares on the memory output; channels 14.1 um; die 191.5 x 104.8 um
tile_scratch_channels,lpm_tile,place,0.000,0.000,-0.104,28714,,1297.6,10527,13.8,3fe7ae0,scratch copy; channels 14.3 um; overflow unchanged
tile_scratch_band40,lpm_tile,place,0.000,0.000,-0.103,31699,,,,12.3,3fe7ae0,scratch copy; band 40.3 um; overflow unchanged
tile_scratch_soft,lpm_tile,place,0.000,0.000,-0.104,12791,,,,,3fe7ae0,scratch copy; 14.3 um channels with soft blockages over them
tile_scratch_moved,lpm_tile,cts,-0.095,-1.604,-0.010,9046,,1513.4,12146,16.1,3fe7ae0,scratch copy; soft blockages and cross-channel buffers moved to the band; 5495 at placement; 5 iterations after the tree
tile_route_fixed,lpm_tile,route,-0.002,-0.002,-0.012,0,,1451.4,12046,16.7,481558e,after the channel fix; 8 global-route iterations; repaired at global route; memories 12 to 20 ps after the mean
leaf_route_fixed,lpm_leaf,route,-0.001,-0.002,-0.020,0,,1005.0,9430,11.8,481558e,after the channel fix; 9 global-route iterations; repaired at global route; memories 19 to 27 ps after the mean
top_place_views,lpm_top,place,0.000,0.000,-0.010,0,,1315.9,16919,3.1,3cfa8e7,views written from the partitions' clock tree databases (tile 185.4 x 109.1 um and leaf 191.5 x 104.8 um); die 382.1 x 426.1 um; scan_out arcs present; cells with taps
top_stitch,lpm_top,stitch,0.000,0.000,-0.008,,,1338.7,17082,3.1,3cfa8e7,chain 0 of 990 flops from scan_in[0] to scan_out[0]; about 3410 um
top_cts,lpm_top,cts,0.000,0.000,0.010,,,1389.3,17437,3.2,3cfa8e7,taps within 10.2 ps; flat skew 151.4 ps; insertion 622.7 ps; port registers within 22.2 ps; gate enables 389 ps
top_route_global,lpm_top,route,0.000,0.000,0.011,0,,1394.5,17472,3.2,3cfa8e7,M2 to M7; 15 extra iterations to no overflow; -0.078 ns before repair; cells with taps
leaf_routed,lpm_leaf,route,0.000,0.000,-0.043,0,0,1005.0,9430,11.8,481558e,detailed route clean in 41 min; extracted setup +26.8 ps and hold -43.1 ps over both corners
leaf_final,lpm_leaf,final,-0.004,-0.003,-0.024,0,0,1005.0,9430,11.8,8614ce0,no ECO; extracted slow setup -3.5 ps and fast hold -23.5 ps; sign-off routing and lvs pass; 558 channel feed nets without parasitics
top_detail_route,lpm_top,route,0.000,0.000,0.011,0,30,1394.5,17472,3.2,3cfa8e7,detailed route not finished: 30 violations at pass 10 after about 75 minutes on 4 threads; timing figures at global route after repair
leaf_clean_final,lpm_leaf,final,0.002,0.000,0.009,0,2,953.2,8520,11.3,9a782f0,empty build folder; input hold allowance -35 ps; ECO extracts in its own session and sized the output path; 2 router markers at one memory pin
tile_dense_route,lpm_tile,route,-0.023,-0.023,0.015,0,27,1445.7,11949,16.5,a3754e6,density 0.62; stopped after pass 17 with 27 markers in the band's OA33x2 knot
tile_spread_route,lpm_tile,route,0.000,0.000,0.015,0,62,1435.5,11880,16.4,af8991a,density 0.45; stopped after pass 11 with 62 markers in the same knot
tile_padded_route,lpm_tile,route,,,,,3071,,,,78c02d5,one site of padding; global placement diverged (overflow 0.186); stopped after pass 4
tile_final,lpm_tile,final,0.022,0.000,0.006,0,2,1444.9,12008,16.5,9a782f0,density 0.45 and 12 passes (15 markers); ECO added hold buffers and left 2 markers; slow setup 22.5 ps and fast hold 6.5 ps extracted
top_final,lpm_top,final,0.041,0.000,0.011,0,0,1417.6,17903,3.3,174e761,spacing-only clock rule and 2.7 um M5 straps; routed clean in 5 passes on the leaf's final views and the tile's clock-tree views; taps 31.9 ps; flat skew 127.1 ps; insertion 505.9 ps
leaf_pin_snap,lpm_leaf,final,0.001,0.000,0.011,0,0,951.7,8506,11.3,d421f08,memories moved 10 to 38 nm so that their pin columns lie 18 nm inside an M5 track; routed clean after 7 passes and the ECO after 6; SIGNOFF PASS; 4 threads
signoff_clean_leaf,lpm_leaf,final,0.002,0.000,0.009,0,2,953.2,8520,11.3,592ae6c,make -j3 signoff in a clean clone; identical to leaf_clean_final; sign-off OPEN on routing
signoff_clean_tile,lpm_tile,final,0.022,0.000,0.006,0,2,1444.9,12008,16.5,592ae6c,make -j3 signoff in a clean clone; identical to tile_final; sign-off OPEN on routing
top_final_views,lpm_top,final,0.016,0.000,0.011,0,0,1421.2,18034,3.3,592ae6c,on both partitions' final views with fanout bound 24; routed clean; taps 34.9 ps in the flow's report; built twice (once in the clean clone) with the same result; sign-off FAIL on clocks and a stale macros row; open drc electrical levels
top_repair_trial,lpm_top,final,0.009,0.000,0.007,0,0,1642.6,20061,3.8,d421f08-dirty,repeaters every 60 um and clock net repair in the tree; timing checks left 2 slew misses (390 ps) and one clock slew miss (206 ps); taps 42 ps; not kept
tile_pin_snap,lpm_tile,final,0.002,0.000,0.011,0,0,1437.0,11924,16.4,d421f08,memories moved so that their pin columns lie 18 nm inside an M5 track; routed clean after 11 passes and the ECO after 6; sign-off FAIL on slack (scan_out -5.4 ps) and electrical (2 pins up to 365 ps); routing drc lvs pass; 4 threads
top_port_trees,lpm_top,final,-0.011,-0.019,0.013,0,0,1510.1,19069,3.5,3fd7fc1,partitions rebuilt at eight threads (identical to leaf_pin_snap and tile_pin_snap); port registers on trees of their own and tree buffers at their loads' middle; outputs limited to 10 fF in the views; no ECO; sign-off FAIL slack (-10.7 ps) with clocks passing; 3 slew misses up to 398 ps; taps 32.8 ps and flat skew 115.8 ps
signoff_closure_leaf,lpm_leaf,final,0.001,0.000,0.011,0,0,951.7,8506,11.3,6dd2e67,ECO margins 0 and 10 ps; same result as leaf_pin_snap; SIGNOFF PASS
signoff_closure_tile,lpm_tile,final,0.011,0.000,0.014,0,0,1448.2,12078,16.6,6dd2e67,ECO repairs slew and sizes to 20 ps with hold to 15 ps: extracted setup 11.0 ps and hold 11.2 ps; sign-off OPEN on the scan_out budget (-5.1 ps)
signoff_closure_top,lpm_top,final,0.021,0.000,0.004,0,0,1509.9,19046,3.5,6dd2e67,split-cut grid; routed clean after 7 passes; ECO flavor trim: taps within 9.3 ps; no repair needed; sign-off passes every check but levels once its stale rows are gone
top_views_first,lpm_top,final,0.024,0.000,0.004,0,0,1511.1,19060,3.5,86463ac-dirty,trial: load_top_stage reads the partitions' views before the constraints; routed clean; taps within 7.2 ps; flat check at SS: setup -60.2 ps and u_tile2 in_data[27] 89.5 ps past its budget; not kept
tile_fp2_trial,lpm_tile,route,-0.026,-0.038,-0.001,0,,1406.3,11655,16.1,dcca8b9,current floorplan (186.1 x 109.1 um); global route trial on the clock tree database; 10 congestion iterations; after repair setup -0.021 and hold 0.003 with no overflow; placement and tree identical to the current build
leaf_fp2_trial,lpm_leaf,route,-0.014,-0.139,0.001,0,,932.2,8306,11.1,dcca8b9,current floorplan (190.6 x 104.8 um); global route trial on the clock tree database; 10 congestion iterations; after repair setup -0.013 and hold 0.011 with no overflow
tile_fp3_band19,lpm_tile,place,0.000,0.000,-0.027,3143,,1298.5,10536,19.2,925631d-dirty,dense row with channels at 55% and an 18.7 um band (174.8 x 104.8 um); 678 cells left over the memories by global placement; global route not converged after 70 iterations and stopped
tile_fp3_use55,lpm_tile,route,-0.013,-0.013,-0.006,1848,,1404.2,11594,18.7,925631d-dirty,dense row with channels at 55% and a 23.0 um band (174.8 x 109.1 um); 967 at the placement estimate; overflow at the channel mouths; stopped before repair
tile_fp3_use50,lpm_tile,route,-0.046,-0.135,-0.008,269,,1401.8,11606,17.6,925631d-dirty,dense row with channels at 50% (178.8 x 109.1 um); 226 at the placement estimate; overflow at the mouths of channels 1 to 3; the trial stops there with FLW-0061
tile_fp3_use45,lpm_tile,gpl,,,,,,,,,925631d-dirty,dense row with channels at 45% (183.7 x 109.1 um); global placement diverged (GPL-0307)
tile_fp3_dense,lpm_tile,route,-0.002,-0.007,-0.042,0,,1401.0,11588,17.0,925631d,dense row with channels at 47% (181.6 x 109.1 um); 25 at the placement estimate; 17 congestion iterations; after repair setup 0.013 and hold 0.014 with no overflow
leaf_fp3_band14,lpm_leaf,place,0.000,0.000,-0.027,675,,852.8,7405,14.3,925631d-dirty,dense row with channels at 65% and a 14.3 um band (174.0 x 100.4 um); global route not converged after 90 iterations and stopped
leaf_fp3_use55_band14,lpm_leaf,place,0.000,0.000,-0.027,94,,854.1,7444,12.8,925631d-dirty,dense row with channels at 55% and a 14.3 um band (181.1 x 100.4 um); a read bit routed over the memories to a far result register; global route not converged after 77 iterations and stopped
leaf_fp3_use50,lpm_leaf,route,-0.021,-0.099,-0.005,0,,937.3,8327,11.8,925631d-dirty,dense row with channels at 50% and an 18.7 um band (185.8 x 104.8 um); after repair setup 0.000 and hold 0.015 with no overflow
leaf_fp3_use55,lpm_leaf,route,-0.016,-0.032,0.002,0,,938.4,8336,12.6,925631d-dirty,dense row with channels at 55% (181.1 x 104.8 um); after repair setup 0.015 and hold 0.015 with no overflow
leaf_fp3_dense,lpm_leaf,route,-0.005,-0.034,0.006,0,,935.3,8310,13.3,925631d,dense row with channels at 60% (177.2 x 104.8 um); 9 at the placement estimate and setup -0.012 at placement; 18 congestion iterations; after repair setup 0.010 and hold 0.009 with no overflow
leaf_fp3_use65,lpm_leaf,place,-0.002,-0.002,-0.027,672,,855.1,7486,12.8,925631d-dirty,dense row with channels at 65% and an 18.7 um band (174.0 x 104.8 um); vertical overflow at the channel mouths; stopped at placement
top_hops_trial,lpm_top,final,0.000,0.000,0.011,0,0,1646.0,19807,3.8,2aa5661-dirty,partitions of signoff_closure; views read first with budget windows and 50 ps input limits; 116 hops led round the leaf; ECO routed again after DRT-1231; flow setup +9.6 ps and hold +10.8 ps; flat setup +20.7 ps at SS and hold +11.5 ps at FF; worst input budget +30.6 ps flat and +28.8 ps in the top report; 23 partition inputs over 50 ps after the ECO; band 6 um
closure_first_leaf,lpm_leaf,final,0.000,0.000,0.011,0,0,,,,f86284a,partition inputs on a 50 ps transition budget in place of the BUFx4; sign-off setup +2.6 ps and hold +11.2 ps but FAIL on sdc (117 inputs without a driving cell) and goals; build stopped
closure_first_tile,lpm_tile,final,-0.070,-0.137,0.011,0,4,,,,f86284a,same transition budget; the ECO took 389 hold buffers and its routing shorted u_mem_b0_c2.read_data[99] to VDD; sign-off FAIL on lvs and electrical (27 pins up to 1.16 ns) and sdc; build stopped
closure_clean_tile,lpm_tile,final,0.000,0.000,0.013,0,72,1452.6,12153,16.6,c1460fe,chain ends at scan_out; budgets from sign-off's register; ECO routed again after DRT-1231 and left 72 router markers; sign-off setup +23.4 ps and hold +15.0 ps; SIGNOFF OPEN on goals
closure_clean_leaf,lpm_leaf,final,0.000,0.000,0.010,0,0,965.4,8691,11.5,c1460fe,ECO swapped out_leaf_result[15] to SLVT (-0.8 ps to +1.1 ps); sign-off setup +1.2 ps and hold +10.6 ps; SIGNOFF OPEN on goals
mixed_flat,lpm_top,flat,0.000,0.000,0.011,,,,,,c1460fe,flat timing of the closure_clean tile and leaf sign-off netlists and parasitics under the routed top of top_hops_trial; func setup +20.7 ps at SS and hold +10.6 ps at FF; every partition port within its budget in both modes at both corners
top_tie_lifted,lpm_top,final,-0.001,-0.001,0.011,0,0,1626.4,19617,3.6,e999f70-dirty,closing partitions; top placed with the 990 scan inputs lifted off their tie net during global placement (the change of f255db3); route estimate overflow 0 where the closing top read 10191; flow setup -1.2 ps on the budget arc of u_leaf/in_data[59] (+17.6 ps in the hop report); flat timing passes in both modes at both corners (func +34.9 ps SS and hold +10.6 ps FF); skew 82.7 ps and taps 3.6 ps
closure_rerun_tile,lpm_tile,final,0.000,0.000,0.013,0,72,1452.6,12153,16.6,af9d133,make -j3 signoff from an empty build folder; the ECO routed the 62 nets named in its 72 markers again and ended with the same 72; sign-off setup +23.6 ps and hold +15.0 ps; SIGNOFF OPEN on goals
closure_rerun_leaf,lpm_leaf,final,0.000,0.000,0.010,0,0,965.4,8691,11.5,af9d133,make -j3 signoff from an empty build folder; the same layout as closure_clean; sign-off setup +1.2 ps and hold +10.6 ps; SIGNOFF OPEN on goals
closure_rerun_top,lpm_top,place,,,,,,,,,af9d133,stopped in placement: repair grew ten fixed hop buffers to BUFx12f over their neighbours (DPL-0033)
release_top_place_trial,lpm_top,place,-0.252,-5.037,0.021,3484,,3644.8,31083,8.1,e19f5f9,hop buffers legalized after global placement; global placement diverged at overflow 0.20 (wire length +136% in ten iterations; no revert) and repair added 4592 buffers in its second timing-driven pass
gpl_step_1.03,lpm_top,gpl,,,,,,,,,e19f5f9-dirty,global placement alone with -max_phi_coef 1.03 on the inputs of release_top_place_trial: no divergence; overflow 0.10 after 686 iterations at 212000 um of wire
gpl_step_1.02,lpm_top,gpl,,,,,,,,,e19f5f9-dirty,global placement alone with -max_phi_coef 1.02 on the inputs of release_top_place_trial: no divergence; overflow 0.10 after 1048 iterations at 201000 um of wire; adopted in 5e91f36
release_1_0_tile,lpm_tile,final,0.000,0.000,0.013,0,72,1452.6,12153,16.6,5e91f36,make -j3 signoff from an empty build folder; the same tile as closure_rerun; sign-off setup +23.6 ps and hold +15.0 ps; SIGNOFF OPEN on goals; release run FAIL on goals alone
release_1_0_leaf,lpm_leaf,final,0.000,0.000,0.010,0,0,965.4,8691,11.5,5e91f36,make -j3 signoff from an empty build folder; sign-off setup +1.2 ps and hold +10.6 ps; SIGNOFF OPEN on goals; release run FAIL on goals alone
release_1_0_top,lpm_top,final,-0.013,-0.013,0.013,0,0,1665.7,20227,3.7,5e91f36,placement setup +11 ps and overflow 0 with all 232 hop buffers; flow setup -13.5 ps on the budget arc of u_tile1/in_data[46] (hop report margin +6.7 ps); sign-off setup +44.8 ps and hold +15.1 ps at 234.9 mW; SIGNOFF OPEN on levels and goals
release_1_0_flat,lpm_top,flat,0.000,0.000,0.011,,,,,,5e91f36,flat timing passes in both modes at both corners with every partition port within its budget (func setup +23.9 ps SS and hold +10.6 ps FF; worst hop u_tile1/in_data[46] margin +6.5 ps); skew 87.3 ps SS and 83.3 ps FF; taps within 7.8 ps SS; insertion 473.6 ps
tile_eco_full_reroute,lpm_tile,route,,,,0,5,,,,af9d133,trial on the ECO result of the tile (the same layout as release_1_0): wires of all 10298 signal nets destroyed and routed afresh (global route overflow 0); 5 router markers where the ECO's incremental route left 72; not timed; not in the flow
baseline_1_0_leaf,lpm_leaf,final,-0.001,-0.001,0.008,,0,965.9,8698,11.5,e85663e,rebuild of the release 1.0 files whose ECO and later stages read the new input driver model; ECO without wires on new nets: 183 hold buffers; setup -0.8 ps and hold +7.7 ps after the ECO
leaf_eco_trial,lpm_leaf,eco,0.000,0.000,0.006,,0,961.7,8638,11.4,815e58e,same routed database and constraints as baseline_1_0_leaf; ECO with global-route wires on the nets that repair touches: 123 hold buffers; setup +0.9 ps and hold +6.0 ps after one round
baseline_1_0_tile,lpm_tile,final,0.000,0.000,0.013,,10,1451.3,12135,16.6,e85663e,rebuild of the release 1.0 files whose ECO read the new input driver model; the ECO's first detailed route stopped on DRT-1231 and it routed twice more in one session; router 10 markers of which the saved database holds the memory pin short alone
tile_eco_route_trial,lpm_tile,eco,0.000,0.000,0.008,,2,1452.5,12151,16.6,83e5b23,same routed database as baseline_1_0_tile with pin_access ahead of every detailed route; router 2 markers equal to the sign-off's routing check (one short at u_mem_b0_c2.read_data[20] from the route stage); 74.8 minutes of routing at load 22 to 35
top_repeat_a,lpm_top,route,,,,0,,,19943,3.6,e85663e,release 1.0 flow on the partitions of baseline_1_0; built side by side with top_repeat_b; databases of floorplan pdn place stitch cts and route equal by sha256 to top_repeat_b's
top_repeat_b,lpm_top,route,,,,0,,,19943,3.6,e85663e,as top_repeat_a
top_eco_trial,lpm_top,eco,0.000,0.000,0.015,,0,1660.1,20140,3.7,83e5b23,new ECO on the routed database of top_repeat_a: routed setup 21.1 ps hold 4.0 ps and 2 pins over slew; one round: 44 repair buffers and 5 hold buffers; setup 21.1 ps hold 15.3 ps and 0 pins over slew after it; worst hop u_tile2/in_best[2] 41.8 then 41.7 ps and no hop fallen; 0 router markers
release_1_1_partial_leaf,lpm_leaf,final,0.000,0.000,0.008,,0,958.7,8570,11.4,8390381,clean build stopped before the top; ECO one round with 0 markers; sign-off SIGNOFF OPEN on goals alone: setup +1.9 ps SS and hold +12.6 ps FF; 38.99 mW; IR 0.19%
release_1_1_partial_tile,lpm_tile,final,0.000,0.000,0.013,,0,,,,8390381,clean build stopped at the top; route stage 16 markers; ECO one round with 192 hold buffers and 0 router markers; sign-off SIGNOFF OPEN on goals alone: setup +20.0 ps SS and hold +13.7 ps FF; 39.7 mW; IR 0.22%; routing LVS and DRC pass
release_1_1_partial_top,lpm_top,place,,,,,,,,,8390381,stopped at the placement gate: scan_out[1] to [5] unconstrained (FLW-0020) because the partition views of 8390381 carry no scan_out arc; mended in b2f0389
release_1_1_leaf,lpm_leaf,final,0.000,0.000,0.008,,0,958.7,8570,11.4,7605b67,release build from an empty build folder; ECO one round with 0 markers; redone at 97bf819 with the same sha256; sign-off SIGNOFF OPEN on goals alone: setup +1.9 ps SS and hold +12.6 ps FF; 38.99 mW; IR 0.19%
release_1_1_tile,lpm_tile,final,0.000,0.000,0.013,,0,1437.8,11930,16.4,7605b67,release build from an empty build folder; route stage 16 markers; ECO one round with 0 markers; redone at 97bf819 with the same sha256; sign-off SIGNOFF OPEN on goals alone: setup +20.0 ps SS and hold +13.7 ps FF; 39.67 mW; IR 0.22%
release_1_1_top_pass1,lpm_top,eco,,,,,,,,,7605b67,ECO round 1: routed setup 13.3 ps hold 5.9 ps and 5 pins over slew then 14.9 and 14.2 ps with hop u_tile1/in_data[44] fallen from 39.0 to 14.9 ps; round 2 in the same session stopped on RSZ-0074 (load_slew6848/Y) after EST-0026 on 40 pins; mended in 97bf819
release_1_1_top_pass2,lpm_top,final,0.000,0.000,0.015,,0,1664.4,20169,3.7,97bf819,ECO round 2 in a new session: setup 20.7 ps hold 15.2 ps and hop u_tile1/in_data[44] back to 20.7 ps; sign-off FAIL clocks: clock slew 106.54 ps at TT (at most 60) on u_result_stage.leaf_best[7] and [3] hung on a level-3 net; mended in 2b859c3
release_1_1_top,lpm_top,final,0.000,0.000,0.014,,0,1665.9,20167,3.7,2b859c3,release build; top from its clock tree at 2b859c3 with one leaf buffer for 2 registers; routed setup 6.7 ps hold 7.3 ps and 4 pins over slew; ECO one round: setup 21.1 ps hold 13.5 ps and 0 pins over slew and worst hop u_tile2/in_best[9] 21.1 ps; 0 markers; sign-off SIGNOFF OPEN on levels and goals: setup +25.1 ps SS and hold +13.0 ps FF; IR 1.73%
