name,figure,value
fcor_shard,bench_alert_latency_cycles,22
fcor_shard,bench_cycles,18074
fcor_shard,bench_flood_desc_per_kcycle,1000
fcor_shard,bench_flood_stall_cycles,0
fcor_shard,bench_flood_sweep_stall_cycles,0
fcor_shard,bench_random_desc_per_kcycle,1000
fcor_shard,bench_random_stall_cycles,290
fcor_shard,bench_random_sweep_stall_cycles,0
fcor_shard,cell_area_um2,15140.1
fcor_shard,core_area_um2,28861.1
fcor_shard,die_area_um2,29768.7
fcor_shard,excepted_endpoints,0
fcor_shard,exceptions,4
fcor_shard,hold_slack_ns,-9.8e-05
fcor_shard,period_ns,0.714
fcor_shard,power_mw,203.898
fcor_shard,setup_slack_ns,-0.005302
fcor_shard,synth_cells,83375
fcor_shard,timed_endpoints,84428
fcor_shard,wire_length_um,770662
