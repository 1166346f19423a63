name,figure,value
pacer,bench_cycles_per_command,2
pacer,bench_cycles_per_departure,3.783
pacer,cell_area_um2,2797.36
pacer,core_area_um2,190060
pacer,die_area_um2,191987
pacer,excepted_endpoints,316
pacer,exceptions,8
pacer,hold_slack_ns,0.010512
pacer,max_delays_ns,1.25
pacer,period_ns,1.25
pacer,power_mw,248.379
pacer,setup_slack_ns,0.048629
pacer,synth_cells,12927
pacer,timed_endpoints,16736
pacer,wire_length_um,409080
pacer_eco1,bench_cycles_per_command,2
pacer_eco1,bench_cycles_per_departure,3
pacer_eco1,bench_cycles_per_departure_aging,3.087
pacer_eco1,bench_largest_lag_aging_fast,1.71594e+07
pacer_eco1,bench_longest_departure_gap_aging,9
pacer_eco1,bench_longest_departure_gap_aging_fast,11
pacer_eco1,cell_area_um2,3287.37
pacer_eco1,core_area_um2,190060
pacer_eco1,die_area_um2,191987
pacer_eco1,excepted_endpoints,316
pacer_eco1,exceptions,8
pacer_eco1,hold_slack_ns,0.009131
pacer_eco1,max_delays_ns,1.25
pacer_eco1,period_ns,1.25
pacer_eco1,power_mw,249.359
pacer_eco1,setup_slack_ns,0.032586
pacer_eco1,synth_cells,15574
pacer_eco1,timed_endpoints,18528
pacer_eco1,wire_length_um,510796
pacer_eco2,bench_cycles_per_command,2
pacer_eco2,bench_cycles_per_departure,3
pacer_eco2,bench_cycles_per_departure_aging,3.087
pacer_eco2,bench_largest_lag_aging_fast,1.71594e+07
pacer_eco2,bench_longest_departure_gap_aging,9
pacer_eco2,bench_longest_departure_gap_aging_fast,11
pacer_eco2,cell_area_um2,3910.37
pacer_eco2,core_area_um2,190060
pacer_eco2,die_area_um2,191987
pacer_eco2,excepted_endpoints,316
pacer_eco2,exceptions,8
pacer_eco2,hold_slack_ns,0.009142
pacer_eco2,max_delays_ns,1.25
pacer_eco2,period_ns,1.25
pacer_eco2,power_mw,249.37
pacer_eco2,setup_slack_ns,0.032589
pacer_eco2,synth_cells,15574
pacer_eco2,timed_endpoints,18528
pacer_eco2,wire_length_um,513550
pacer_eco3,bench_cycles_per_command,2
pacer_eco3,bench_cycles_per_departure,3
pacer_eco3,bench_cycles_per_departure_aging,3
pacer_eco3,bench_cycles_per_departure_late,3.01
pacer_eco3,bench_largest_lag_aging_fast,1.73996e+07
pacer_eco3,bench_largest_lag_drop_hold,1.78232e+07
pacer_eco3,bench_longest_departure_gap_aging,3
pacer_eco3,bench_longest_departure_gap_aging_fast,5
pacer_eco3,bench_longest_departure_gap_late,11
pacer_eco3,bench_longest_first_gap_late,11
pacer_eco3,cell_area_um2,3910.37
pacer_eco3,core_area_um2,190060
pacer_eco3,die_area_um2,191987
pacer_eco3,excepted_endpoints,316
pacer_eco3,exceptions,8
pacer_eco3,hold_slack_ns,0.008978
pacer_eco3,max_delays_ns,1.25
pacer_eco3,period_ns,1.25
pacer_eco3,power_mw,249.31
pacer_eco3,setup_slack_ns,0.032343
pacer_eco3,synth_cells,14994
pacer_eco3,timed_endpoints,18544
pacer_eco3,wire_length_um,517391
pacer_eco4,bench_cycles_per_command,2
pacer_eco4,bench_cycles_per_departure,3
pacer_eco4,bench_cycles_per_departure_aging,3
pacer_eco4,bench_cycles_per_departure_late,3.01
pacer_eco4,bench_largest_lag_aging_fast,1.73996e+07
pacer_eco4,bench_largest_lag_drop_hold,1.78232e+07
pacer_eco4,bench_longest_departure_gap_aging,3
pacer_eco4,bench_longest_departure_gap_aging_fast,5
pacer_eco4,bench_longest_departure_gap_late,11
pacer_eco4,bench_longest_first_gap_late,11
pacer_eco4,cell_area_um2,3910.37
pacer_eco4,core_area_um2,190060
pacer_eco4,die_area_um2,191987
pacer_eco4,excepted_endpoints,316
pacer_eco4,exceptions,8
pacer_eco4,hold_slack_ns,0.008978
pacer_eco4,max_delays_ns,1.25
pacer_eco4,period_ns,1.25
pacer_eco4,power_mw,249.311
pacer_eco4,setup_slack_ns,0.032343
pacer_eco4,synth_cells,14997
pacer_eco4,timed_endpoints,18544
pacer_eco4,wire_length_um,522504
pacer_eco5,bench_cycles_per_command,2
pacer_eco5,bench_cycles_per_departure,3
pacer_eco5,bench_cycles_per_departure_aging,3
pacer_eco5,bench_cycles_per_departure_late,3.01
pacer_eco5,bench_largest_lag_aging_fast,1.73996e+07
pacer_eco5,bench_largest_lag_drop_hold,1.78232e+07
pacer_eco5,bench_longest_departure_gap_aging,3
pacer_eco5,bench_longest_departure_gap_aging_fast,5
pacer_eco5,bench_longest_departure_gap_late,11
pacer_eco5,bench_longest_first_gap_late,11
pacer_eco5,cell_area_um2,3910.37
pacer_eco5,core_area_um2,190060
pacer_eco5,die_area_um2,191987
pacer_eco5,excepted_endpoints,316
pacer_eco5,exceptions,8
pacer_eco5,hold_slack_ns,0.008978
pacer_eco5,max_delays_ns,1.25
pacer_eco5,period_ns,1.25
pacer_eco5,power_mw,249.311
pacer_eco5,setup_slack_ns,0.032343
pacer_eco5,synth_cells,14976
pacer_eco5,timed_endpoints,18544
pacer_eco5,wire_length_um,522533
pacer_slice,bench_cycles_per_op,2
pacer_slice,bench_op_latency_cycles,9
pacer_slice,cell_area_um2,2321.78
pacer_slice,core_area_um2,17201.6
pacer_slice,die_area_um2,17795.5
pacer_slice,excepted_endpoints,0
pacer_slice,exceptions,2
pacer_slice,hold_slack_ns,0.016411
pacer_slice,period_ns,1.25
pacer_slice,power_mw,50.798
pacer_slice,setup_slack_ns,0.107852
pacer_slice,synth_cells,10060
pacer_slice,timed_endpoints,14616
pacer_slice,wire_length_um,112348
pacer_slice_eco2,bench_cycles_per_op,2
pacer_slice_eco2,bench_op_latency_cycles,9
pacer_slice_eco2,cell_area_um2,2391.06
pacer_slice_eco2,core_area_um2,17201.6
pacer_slice_eco2,die_area_um2,17795.5
pacer_slice_eco2,excepted_endpoints,0
pacer_slice_eco2,exceptions,2
pacer_slice_eco2,hold_slack_ns,0.017002
pacer_slice_eco2,period_ns,1.25
pacer_slice_eco2,power_mw,50.7988
pacer_slice_eco2,setup_slack_ns,0.107812
pacer_slice_eco2,synth_cells,10060
pacer_slice_eco2,timed_endpoints,14616
pacer_slice_eco2,wire_length_um,112691
