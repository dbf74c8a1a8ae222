run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,utilization_pct,commit,notes
tile_first_place,lpm_tile,place,-0.213,-4.243,-0.107,,,1303.8,10696,29.2,20501c7-dirty,dfflibmap flops and ABC at 1000 ps; band 7.9 um; channels 8.8 um
tile_flop_mapping,lpm_tile,place,-0.085,-0.358,-0.104,39951,,1286.2,10340,28.8,20501c7-dirty,flop techmap and ABC at 700 ps; overflow from 5 global-route iterations
tile_band22,lpm_tile,place,-0.143,-1.385,-0.104,28956,,1291.4,10583,18.4,20501c7-dirty,band 23.0 um; 24450 overflow after 40 iterations
tile_repair,lpm_tile,place,-0.003,-0.004,-0.104,29332,,1291.6,10582,18.4,294f073,repair_timing after legalization; 35 SLVT cells
leaf_first_place,lpm_leaf,place,-0.081,-0.764,-0.104,26907,,1066.7,8792,17.8,20501c7-dirty,band 7.9 um; channels 13.0 um
leaf_repair_gpl,lpm_leaf,place,-0.053,-0.272,-0.104,,,1066.7,8792,17.8,20501c7-dirty,repair_timing before legalization
leaf_repair,lpm_leaf,place,-0.005,-0.006,-0.104,27196,,1066.9,8792,17.8,294f073,repair_timing after legalization
leaf_band22,lpm_leaf,place,-0.003,-0.012,-0.104,27987,,1088.1,9216,12.3,294f073-dirty,band 23.0 um; kept at 7.9 um
