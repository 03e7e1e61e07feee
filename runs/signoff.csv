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
voqs_top,cell_area_um2,8955.66
voqs_top,core_area_um2,26015.9
voqs_top,die_area_um2,172044
voqs_top,excepted_endpoints,14422
voqs_top,exceptions,15
voqs_top,hold_slack_ns,0.009324
voqs_top,max_delays_ns,0.851
voqs_top,period_ns,0.851
voqs_top,power_mw,406.026
voqs_top,setup_slack_ns,0.021686
voqs_top,synth_cells,43372
voqs_top,timed_endpoints,85932
voqs_top,wire_length_um,741511
voqs_top_1_2,bench_dequeues_per_kcycle,3980
voqs_top_1_2,bench_grant_latency_cycles,15
voqs_top_1_2,bench_shift_end_ns,28165
voqs_top_1_2,bench_shift_fill_ns,23163
voqs_top_1_2,cell_area_um2,8955.66
voqs_top_1_2,core_area_um2,26015.9
voqs_top_1_2,die_area_um2,172044
voqs_top_1_2,excepted_endpoints,14430
voqs_top_1_2,exceptions,19
voqs_top_1_2,hold_slack_ns,0.009324
voqs_top_1_2,max_delays_ns,2.351
voqs_top_1_2,multicycles,3
voqs_top_1_2,period_ns,0.851
voqs_top_1_2,power_mw,406.027
voqs_top_1_2,setup_slack_ns,0.021696
voqs_top_1_2,synth_cells,42371
voqs_top_1_2,timed_endpoints,85932
voqs_top_1_2,wire_length_um,741699
