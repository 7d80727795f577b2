run,level,lanes,stage,cells,std_area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,slvt_pct,wall_s,peak_mb
synth_1,fcor_shard,2,synthesis,76764,11405,,-302,,,,,16.7,18,735
synth_1,fcor,2,synthesis,50281,7850,,-4450,,,,,6.7,17,536
synth_2,fcor_shard,2,synthesis,70601,10901,,-274,,,,,8.7,16,711
synth_2,fcor_shard,1,synthesis,58725,8551,,-47,,,,,16.1,10,616
synth_2,fcor,2,synthesis,44061,7047,,-73,,,,,3.4,11,474
synth_2,fcor,1,synthesis,43837,7009,,-67,,,,,4.4,10,475
synth_3,fcor_shard,2,synthesis,76936,11188,,-61,,,,,8.0,21,735
synth_3,fcor_shard,1,synthesis,61173,8882,,-59,,,,,7.9,17,667
synth_3,fcor,2,synthesis,44044,7035,,-69,,,,,2.0,14,476
synth_3,fcor,1,synthesis,43837,7009,,-67,,,,,4.4,10,472
place_1,fcor_shard,2,global placement,88379,,71,-198.2,-714487,,0.0994,,16.1,17,963
place_1,fcor_shard,2,detailed placement,88400,,71,-229.6,-699353,,,,16.1,69,963
place_2,fcor_shard,2,global placement,82775,,71,-367.8,-1538471,,0.1000,,14.9,45,963
place_2,fcor_shard,2,detailed placement,82814,,71,-423.6,-1672299,,,,14.9,98,987
place_3,fcor_shard,2,detailed placement,82586,,71,-474.2,-1828691,,,,15.2,100,984
place_4,fcor_shard,2,global placement,86235,,71,-166.4,-42990,,,,7.2,24,991
place_4,fcor_shard,2,detailed placement,86281,,71,-165.3,-49963,,,,7.3,86,1016
place_4,fcor_shard,2,placement repair,84446,,69,-80.9,-26883,,,,9.6,108,1018
top_place_1,fcor,2,global placement,54244,8846,29.5,-997.4,-74571,,,,13.4,40,1007
top_place_1,fcor,2,detailed placement,55860,9050,30.0,-789.5,-69215,,,,12.9,49,1007
top_place_1,fcor,2,placement repair,54171,8839,29.3,-815.1,-33759,,,,13.0,69,1007
top_place_2,fcor,2,placement repair,54790,8722,28.9,19.7,0,,,,14.9,115,997
top_place_3,fcor,2,placement repair,54903,8731,28.9,17.5,0,,,,14.4,58,974
top_place_4,fcor,2,global placement,52842,8793,29.1,-236.7,-37533,,,,13.7,24,970
top_place_4,fcor,2,detailed placement,53646,8862,29.4,-197.4,-37764,,,,13.5,31,970
top_place_4,fcor,2,placement repair,54042,8659,28.7,18.3,0,,,,14.7,45,970
top_place_5,fcor,2,placement repair,52724,8762,28.5,-496.1,-18674,,,,13.6,68,965
top_place_6,fcor,2,placement repair,52639,8497,27.7,-553.9,-23767,,,,15.3,,
top_place_7,fcor,2,placement repair,52785,8784,28.6,-466.6,-16346,,,,12.0,90,934
top_place_8,fcor,2,global placement,53198,8871,28.9,-993.0,-35396,,,,13.4,51,930
top_place_8,fcor,2,detailed placement,53822,8947,29.1,-421.5,-29958,,,,13.2,70,930
top_place_8,fcor,2,placement repair,52893,8773,28.6,-192.6,-9136,,0,,13.1,91,930
top_place_9,fcor,2,placement repair,53123,8802,28.7,-189.0,-7736,,,,13.6,83,930
synth_4,fcor_shard,2,synthesis,83394,12286,,-76,,,,,6.4,32,
synth_4,fcor,2,synthesis,45607,7368,,-628,,,,,1.6,17,
place_5,fcor_shard,2,global placement,,,71,-49.7,-942,11.4,,,,,
place_5,fcor_shard,2,detailed placement,,,71,-137.1,-7878,-10.1,,,,,
place_5,fcor_shard,2,placement repair,91433,,70,21.8,0,11.1,,,8.6,145,
top_place_10,fcor,2,global placement,,,,-184.5,-26745,27.5,,,,,
top_place_10,fcor,2,detailed placement,,,,-168.6,-32404,27.3,,,,,
top_place_10,fcor,2,placement repair,54967,,28.6,29.3,0,26.4,,,6.8,90,773
place_6,fcor_shard,2,placement repair,,,,12.8,0,2.7,,,,118,
top_place_11,fcor,2,placement repair,,,,20.0,0,27.0,,,,111,
shard_route_1,fcor_shard,2,sign-off timing,,,,-1.6,,-11.8,,12,,,
shard_route_6,fcor_shard,2,clock tree and repair,,,72.3,,,,,,,619,
shard_route_6,fcor_shard,2,global route and repair,,,73.0,-15.8,,-3.5,97,,,380,
shard_route_6,fcor_shard,2,detailed route and routed repair,,,73.2,,,,,0,,175,
shard_route_6,fcor_shard,2,final,103312,15140,68.8,-4.8,-12.9,-1.1,,0,10.1,,
shard_route_5,fcor_shard,2,sign-off,,15165,,-16.2,-88.4,-1.2,,0,,5573,
top_route_2,fcor,2,sign-off timing,,,,-26.5,-3639,,,,,,
top_route_4,fcor,2,clock tree and repair,,,,,,,,,,195,
top_route_4,fcor,2,global route and repair,,,,2.1,,-22.5,10,,,189,
top_route_4,fcor,2,detailed route and routed repair,,,,,,,,0,,100,
top_route_4,fcor,2,final,,10542,69.5,-3.5,-94.7,2.9,,0,10.9,,
top_route_5,fcor,2,final,,,69.8,4.9,0.0,,16,0,10.8,,
shard_eco_1,fcor_shard,2,ECO stage on shard_route_6 (three rounds),,15150,68.9,3.8,0.0,1.1,,0,10.2,838,
top_eco_1,fcor,2,ECO stage on top_route_5 (two rounds),,,69.8,5.7,0.0,5.1,,0,10.9,661,
shard_grid_trial_1,fcor_shard,2,ECO stage (scratch build of 9df2b5f with macro M5 straps 0.216 um at 1.8 um),,,,-0.99,,-0.49,298,0,,,
shard_grid_trial_2,fcor_shard,2,ECO stage (scratch build as trial 1 with core M5 straps at 2.7 um),,,,4.19,,0.56,2092,0,,,
shard_route_7,fcor_shard,2,final (grid of commit 269a07b),,,,-12.0,-260.5,4.6,2092,0,,,
shard_eco_2,fcor_shard,2,ECO stage on shard_route_7 (two rounds),,15284,69.5,4.9,0.0,1.2,,0,10.4,,
top_route_6,fcor,2,final (grid of commit 377132f on the views of shard_eco_2),,,,-12.1,-1289.8,4.9,5,0,,,
top_eco_2,fcor,2,ECO stage on top_route_6 (four rounds with 64 skew buffers; commit 4e52b20),,,68.8,3.7,0.0,3.5,,0,11.5,,
top_route_7,fcor,2,final (shard-centered M7 straps and bump columns; not kept),,,,-26.4,,-14.4,,,,,
top_eco_7,fcor,2,ECO stage on top_route_7 (four rounds; not kept),,,,-9.9,,-3.7,,,,,
top_eco_3,fcor,2,ECO stage on top_route_6 with the skew bounded at 32 ps and port-mean timing (not kept),,,,-4.6,,,,,,,
top_eco_2,fcor,2,top_route_6 and its ECO stage rebuilt at commit 1eb44c1 (same DEF),,,68.8,3.7,0.0,3.5,,,11.5,,
shard_eco_2,fcor_shard,2,rebuilt from a clean checkout of commit 2eebc4d (same DEF),,,69.5,4.9,0.0,1.2,,,10.4,1086,
top_eco_2,fcor,2,rebuilt from a clean checkout of commit 2eebc4d (same DEF),,,68.8,3.7,0.0,3.5,,,11.5,1056,
synth_5,fcor,2,synthesis (alert port with alert_ready selecting last; commit c1e93c7),44926,7309,,-368,,,,,1.7,12,538
top_route_8,fcor,2,final (alert port of commit c1e93c7 on the views of shard_eco_2; outline fixed at RTL freeze),71593,10315,,8.7,0.0,-1.4,0,0,,,
top_eco_8,fcor,2,ECO stage on top_route_8 (four rounds with one skew buffer; sign-off setup and hold at FF),71594,10317,70.8,8.5,0.0,2.1,,0,11.1,911,
top_eco_8,fcor,2,rebuilt from a clean checkout of commit e302933 on shard_eco_2's results (same DEF),71594,10317,70.8,8.5,0.0,2.1,,0,11.1,891,
shard_eco_3,fcor_shard,2,ECO stage of commit 0c92aca on the shard routed with the flow of commit 7b8c458 (two rounds; sign-off setup and hold),,15284,69.5,4.9,0.0,4.3,,0,10.4,,
top_route_9,fcor,2,final (flow of commit 0c92aca on the views of shard_eco_3; setup and shift hold in the ECO stage's timing before its edits),72272,,,-4.2,,-3.8,,0,,,
top_eco_9,fcor,2,ECO stage of commit 5529c18 on top_route_9 (two rounds; 29 skew buffers; one delay cell for shift hold; sign-off setup and hold),72302,10391,71.2,4.8,0.0,4.7,,0,11.9,,
