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
voqs_slice,cell_area_um2,6884.31
voqs_slice,core_area_um2,14915.9
voqs_slice,die_area_um2,15459.5
voqs_slice,excepted_endpoints,0
voqs_slice,exceptions,7
voqs_slice,hold_slack_ns,0.011669
voqs_slice,period_ns,0.851
voqs_slice,power_mw,49.9336
voqs_slice,setup_slack_ns,0.031083
voqs_slice,synth_cells,41763
voqs_slice,timed_endpoints,68819
voqs_slice,wire_length_um,284565
voqs_top,bench_dequeues_per_kcycle,3980
voqs_top,bench_grant_latency_cycles,15
voqs_top,bench_shift_end_ns,28165
voqs_top,bench_shift_fill_ns,23163
voqs_top,bench_workload_end_ns,34100.9
voqs_top,bench_workload_start_ns,31544.9
voqs_top,cell_area_um2,9093.17
voqs_top,core_area_um2,26015.9
voqs_top,die_area_um2,172044
voqs_top,excepted_endpoints,14346
voqs_top,exceptions,19
voqs_top,hold_slack_ns,0.007985
voqs_top,max_delays_ns,2.351
voqs_top,multicycles,3
voqs_top,period_ns,0.851
voqs_top,power_mw,421.22
voqs_top,setup_slack_ns,0.024739
voqs_top,synth_cells,43478
voqs_top,timed_endpoints,85932
voqs_top,wire_length_um,747689
