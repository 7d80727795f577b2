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
