name,figure,value
voqs_slice,bench_burst_drain_pct,100
voqs_slice,bench_cycles,9069
voqs_slice,bench_shift_end_ns,23007.9
voqs_slice,bench_shift_fill_ns,20005.4
voqs_slice,bench_slice_dequeues_per_kcycle,497
voqs_slice,bench_slice_grant_latency_cycles,9
voqs_slice,bench_workload_end_ns,6807.9
voqs_slice,bench_workload_full_rate_pct,99
voqs_slice,bench_workload_start_ns,3399.9
voqs_slice,cell_area_um2,6803.8
voqs_slice,core_area_um2,14915.9
voqs_slice,die_area_um2,15459.5
voqs_slice,excepted_endpoints,0
voqs_slice,exceptions,7
voqs_slice,hold_slack_ns,0.012109
voqs_slice,period_ns,0.851
voqs_slice,power_mw,48.8359
voqs_slice,setup_slack_ns,0.032574
voqs_slice,synth_cells,41763
voqs_slice,timed_endpoints,68819
voqs_slice,wire_length_um,285839
voqs_top,bench_dequeues_per_kcycle,3985
voqs_top,bench_grant_latency_cycles,14
voqs_top,bench_shift_end_ns,28163
voqs_top,bench_shift_fill_ns,23160
voqs_top,cell_area_um2,8136
voqs_top,core_area_um2,26015.9
voqs_top,die_area_um2,172044
voqs_top,excepted_endpoints,12958
voqs_top,exceptions,15
voqs_top,hold_slack_ns,0.007436
voqs_top,max_delays_ns,0.851
voqs_top,period_ns,0.851
voqs_top,power_mw,396.322
voqs_top,setup_slack_ns,0.020045
voqs_top,synth_cells,39130
voqs_top,timed_endpoints,76164
voqs_top,wire_length_um,654745
