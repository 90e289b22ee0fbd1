name,figure,value
hearne_fdb,bench_cycles,5350
hearne_fdb,bench_insert_interval_cycles,2.77
hearne_fdb,bench_lookup_latency_cycles,8
hearne_fdb,bench_lookups_per_cycle,1
hearne_fdb,bench_passthrough_latency_cycles,3
hearne_fdb,cell_area_um2,10578.3
hearne_fdb,core_area_um2,58206
hearne_fdb,die_area_um2,60383.2
hearne_fdb,die_aspect,1.68559
hearne_fdb,excepted_endpoints,284
hearne_fdb,exceptions,16
hearne_fdb,hold_slack_ns,0.007805
hearne_fdb,max_delays_ns,0.5
hearne_fdb,multicycles,10
hearne_fdb,period_ns,0.84
hearne_fdb,power_mw,116.425
hearne_fdb,setup_slack_ns,0.016527
hearne_fdb,synth_cells,60700
hearne_fdb,timed_endpoints,47912
hearne_fdb,wire_length_um,991293
