name,figure,value
fcor,bench_alert_latency_cycles,22
fcor,bench_cycles,17819
fcor,bench_flood_desc_per_kcycle,1000
fcor,bench_flood_stall_cycles,0
fcor,bench_flood_sweep_stall_cycles,0
fcor,bench_random_desc_per_kcycle,1000
fcor,bench_random_stall_cycles,290
fcor,bench_random_sweep_stall_cycles,0
fcor,cell_area_um2,10390.6
fcor,core_area_um2,215672
fcor,die_area_um2,219272
fcor,excepted_endpoints,520
fcor,exceptions,17
fcor,hold_slack_ns,0.004655
fcor,max_delays_ns,10.714
fcor,period_ns,0.714
fcor,power_mw,1237.67
fcor,setup_slack_ns,0.004834
fcor,synth_cells,44926
fcor,timed_endpoints,56768
fcor,wire_length_um,888845
fcor_shard,bench_alert_latency_cycles,22
fcor_shard,bench_cycles,17819
fcor_shard,bench_flood_desc_per_kcycle,1000
fcor_shard,bench_flood_stall_cycles,0
fcor_shard,bench_flood_sweep_stall_cycles,0
fcor_shard,bench_random_desc_per_kcycle,1000
fcor_shard,bench_random_stall_cycles,290
fcor_shard,bench_random_sweep_stall_cycles,0
fcor_shard,cell_area_um2,15284
fcor_shard,core_area_um2,28861.1
fcor_shard,die_area_um2,29768.7
fcor_shard,excepted_endpoints,0
fcor_shard,exceptions,4
fcor_shard,hold_slack_ns,0.004273
fcor_shard,period_ns,0.714
fcor_shard,power_mw,203.821
fcor_shard,setup_slack_ns,0.004945
fcor_shard,synth_cells,83375
fcor_shard,timed_endpoints,84428
fcor_shard,wire_length_um,808006
