name,figure,value
alunite_rc,bench_latency_cycles,13
alunite_rc,bench_latency_spread_cycles,0
alunite_rc,bench_samples_per_cycle,32
alunite_rc,cell_area_um2,3118.44
alunite_rc,core_area_um2,116430
alunite_rc,die_area_um2,116942
alunite_rc,excepted_endpoints,8800
alunite_rc,exceptions,12
alunite_rc,hold_slack_ns,0.005936
alunite_rc,max_delays_ns,0.8
alunite_rc,period_ns,1
alunite_rc,power_mw,271.596
alunite_rc,setup_slack_ns,0.05886
alunite_rc,synth_cells,14400
alunite_rc,timed_endpoints,28208
alunite_rc,wire_length_um,415901
alunite_rc_1100,bench_latency_cycles,13
alunite_rc_1100,bench_latency_spread_cycles,0
alunite_rc_1100,bench_samples_per_cycle,32
alunite_rc_1100,cell_area_um2,3214.83
alunite_rc_1100,core_area_um2,116430
alunite_rc_1100,die_area_um2,116942
alunite_rc_1100,excepted_endpoints,8800
alunite_rc_1100,exceptions,12
alunite_rc_1100,hold_slack_ns,0.005468
alunite_rc_1100,max_delays_ns,0.8
alunite_rc_1100,period_ns,0.909
alunite_rc_1100,power_mw,295.598
alunite_rc_1100,setup_slack_ns,0.011207
alunite_rc_1100,synth_cells,14634
alunite_rc_1100,timed_endpoints,28208
alunite_rc_1100,wire_length_um,422106
alunite_rc_eco1,bench_latency_cycles,13
alunite_rc_eco1,bench_latency_spread_cycles,0
alunite_rc_eco1,bench_samples_per_cycle,32
alunite_rc_eco1,cell_area_um2,3125.88
alunite_rc_eco1,core_area_um2,116430
alunite_rc_eco1,die_area_um2,116942
alunite_rc_eco1,excepted_endpoints,8800
alunite_rc_eco1,exceptions,12
alunite_rc_eco1,hold_slack_ns,0.005936
alunite_rc_eco1,max_delays_ns,0.8
alunite_rc_eco1,period_ns,1
alunite_rc_eco1,power_mw,272.347
alunite_rc_eco1,setup_slack_ns,0.057391
alunite_rc_eco1,synth_cells,14277
alunite_rc_eco1,timed_endpoints,28208
alunite_rc_eco1,wire_length_um,419313
alunite_rc_eco2,bench_latency_cycles,13
alunite_rc_eco2,bench_latency_spread_cycles,0
alunite_rc_eco2,bench_samples_per_cycle,32
alunite_rc_eco2,cell_area_um2,3146.82
alunite_rc_eco2,core_area_um2,116430
alunite_rc_eco2,die_area_um2,116942
alunite_rc_eco2,excepted_endpoints,8800
alunite_rc_eco2,exceptions,12
alunite_rc_eco2,hold_slack_ns,0.004274
alunite_rc_eco2,max_delays_ns,0.8
alunite_rc_eco2,period_ns,1
alunite_rc_eco2,power_mw,265.443
alunite_rc_eco2,setup_slack_ns,0.094862
alunite_rc_eco2,synth_cells,14423
alunite_rc_eco2,timed_endpoints,28208
alunite_rc_eco2,wire_length_um,416486
alunite_rc_lp,bench_latency_cycles,13
alunite_rc_lp,bench_latency_spread_cycles,0
alunite_rc_lp,bench_samples_per_cycle,32
alunite_rc_lp,cell_area_um2,3243.23
alunite_rc_lp,core_area_um2,109963
alunite_rc_lp,die_area_um2,110461
alunite_rc_lp,excepted_endpoints,8824
alunite_rc_lp,exceptions,13
alunite_rc_lp,hold_slack_ns,0.002686
alunite_rc_lp,max_delays_ns,0.8
alunite_rc_lp,period_ns,1
alunite_rc_lp,power_mw,223.134
alunite_rc_lp,setup_slack_ns,0.028298
alunite_rc_lp,synth_cells,14713
alunite_rc_lp,timed_endpoints,28244
alunite_rc_lp,wire_length_um,417114
alunite_rc_rev2,bench_latency_cycles,13
alunite_rc_rev2,bench_latency_spread_cycles,0
alunite_rc_rev2,bench_samples_per_cycle,32
alunite_rc_rev2,cell_area_um2,3146.82
alunite_rc_rev2,core_area_um2,116430
alunite_rc_rev2,die_area_um2,116942
alunite_rc_rev2,excepted_endpoints,8800
alunite_rc_rev2,exceptions,12
alunite_rc_rev2,hold_slack_ns,0.006669
alunite_rc_rev2,max_delays_ns,0.8
alunite_rc_rev2,period_ns,1
alunite_rc_rev2,power_mw,266.163
alunite_rc_rev2,setup_slack_ns,0.094862
alunite_rc_rev2,synth_cells,14351
alunite_rc_rev2,timed_endpoints,28208
alunite_rc_rev2,wire_length_um,416447
alunite_rc_w6,bench_latency_cycles,13
alunite_rc_w6,bench_latency_spread_cycles,0
alunite_rc_w6,bench_samples_per_cycle,32
alunite_rc_w6,bench_upper_windows_converged_db,18.1
alunite_rc_w6,bench_upper_windows_moved_db,-0.7
alunite_rc_w6,bench_upper_windows_restored_db,18.1
alunite_rc_w6,bench_upper_windows_start_db,-0.1
alunite_rc_w6,cell_area_um2,3963.97
alunite_rc_w6,core_area_um2,150270
alunite_rc_w6,die_area_um2,150851
alunite_rc_w6,excepted_endpoints,10444
alunite_rc_w6,exceptions,12
alunite_rc_w6,hold_slack_ns,0.006576
alunite_rc_w6,max_delays_ns,0.8
alunite_rc_w6,period_ns,1
alunite_rc_w6,power_mw,366.139
alunite_rc_w6,setup_slack_ns,0.039401
alunite_rc_w6,synth_cells,17139
alunite_rc_w6,timed_endpoints,34222
alunite_rc_w6,wire_length_um,566721
rc_lane,bench_latency_cycles,13
rc_lane,bench_latency_spread_cycles,0
rc_lane,bench_samples_per_cycle,32
rc_lane,cell_area_um2,4916.27
rc_lane,core_area_um2,7548.24
rc_lane,die_area_um2,7967.68
rc_lane,excepted_endpoints,12488
rc_lane,exceptions,19
rc_lane,hold_slack_ns,0.009729
rc_lane,max_delays_ns,0.8
rc_lane,period_ns,1
rc_lane,power_mw,20.9094
rc_lane,setup_slack_ns,0.052736
rc_lane,synth_cells,28488
rc_lane,timed_endpoints,31069
rc_lane,wire_length_um,150773
rc_lane_1100,bench_latency_cycles,13
rc_lane_1100,bench_latency_spread_cycles,0
rc_lane_1100,bench_samples_per_cycle,32
rc_lane_1100,cell_area_um2,4945.73
rc_lane_1100,core_area_um2,7548.24
rc_lane_1100,die_area_um2,7967.68
rc_lane_1100,excepted_endpoints,12488
rc_lane_1100,exceptions,19
rc_lane_1100,hold_slack_ns,0.009713
rc_lane_1100,max_delays_ns,0.8
rc_lane_1100,period_ns,0.909
rc_lane_1100,power_mw,22.5926
rc_lane_1100,setup_slack_ns,0.042224
rc_lane_1100,synth_cells,29178
rc_lane_1100,timed_endpoints,31069
rc_lane_1100,wire_length_um,148254
rc_lane_eco1,bench_latency_cycles,13
rc_lane_eco1,bench_latency_spread_cycles,0
rc_lane_eco1,bench_samples_per_cycle,32
rc_lane_eco1,cell_area_um2,4935.58
rc_lane_eco1,core_area_um2,7548.24
rc_lane_eco1,die_area_um2,7967.68
rc_lane_eco1,excepted_endpoints,12488
rc_lane_eco1,exceptions,19
rc_lane_eco1,hold_slack_ns,0.009729
rc_lane_eco1,max_delays_ns,0.8
rc_lane_eco1,period_ns,1
rc_lane_eco1,power_mw,21.003
rc_lane_eco1,setup_slack_ns,0.039038
rc_lane_eco1,synth_cells,28363
rc_lane_eco1,timed_endpoints,31069
rc_lane_eco1,wire_length_um,151682
rc_lane_eco2,bench_latency_cycles,13
rc_lane_eco2,bench_latency_spread_cycles,0
rc_lane_eco2,bench_samples_per_cycle,32
rc_lane_eco2,cell_area_um2,4938.52
rc_lane_eco2,core_area_um2,7548.24
rc_lane_eco2,die_area_um2,7967.68
rc_lane_eco2,excepted_endpoints,12488
rc_lane_eco2,exceptions,19
rc_lane_eco2,hold_slack_ns,0.007798
rc_lane_eco2,max_delays_ns,0.8
rc_lane_eco2,period_ns,1
rc_lane_eco2,power_mw,20.1391
rc_lane_eco2,setup_slack_ns,0.054173
rc_lane_eco2,synth_cells,28393
rc_lane_eco2,timed_endpoints,31069
rc_lane_eco2,wire_length_um,155201
rc_lane_lp,bench_latency_cycles,13
rc_lane_lp,bench_latency_spread_cycles,0
rc_lane_lp,bench_samples_per_cycle,32
rc_lane_lp,cell_area_um2,4577.36
rc_lane_lp,core_area_um2,7051.12
rc_lane_lp,die_area_um2,7456.56
rc_lane_lp,excepted_endpoints,12570
rc_lane_lp,exceptions,20
rc_lane_lp,hold_slack_ns,0.009446
rc_lane_lp,max_delays_ns,0.8
rc_lane_lp,period_ns,1
rc_lane_lp,power_mw,17.1764
rc_lane_lp,setup_slack_ns,0.030632
rc_lane_lp,synth_cells,29222
rc_lane_lp,timed_endpoints,31192
rc_lane_lp,wire_length_um,140541
rc_lane_rev2,bench_latency_cycles,13
rc_lane_rev2,bench_latency_spread_cycles,0
rc_lane_rev2,bench_samples_per_cycle,32
rc_lane_rev2,cell_area_um2,4938.52
rc_lane_rev2,core_area_um2,7548.24
rc_lane_rev2,die_area_um2,7967.68
rc_lane_rev2,excepted_endpoints,12488
rc_lane_rev2,exceptions,19
rc_lane_rev2,hold_slack_ns,0.007766
rc_lane_rev2,max_delays_ns,0.8
rc_lane_rev2,period_ns,1
rc_lane_rev2,power_mw,20.2283
rc_lane_rev2,setup_slack_ns,0.054173
rc_lane_rev2,synth_cells,28363
rc_lane_rev2,timed_endpoints,31069
rc_lane_rev2,wire_length_um,154994
rc_lane_w6,bench_latency_cycles,13
rc_lane_w6,bench_latency_spread_cycles,0
rc_lane_w6,bench_samples_per_cycle,32
rc_lane_w6,bench_upper_windows_converged_db,18.1
rc_lane_w6,bench_upper_windows_moved_db,-0.7
rc_lane_w6,bench_upper_windows_restored_db,18.1
rc_lane_w6,bench_upper_windows_start_db,-0.1
rc_lane_w6,cell_area_um2,6873.19
rc_lane_w6,core_area_um2,10590
rc_lane_w6,die_area_um2,11085.5
rc_lane_w6,excepted_endpoints,17060
rc_lane_w6,exceptions,19
rc_lane_w6,hold_slack_ns,0.008934
rc_lane_w6,max_delays_ns,0.8
rc_lane_w6,period_ns,1
rc_lane_w6,power_mw,28.6288
rc_lane_w6,setup_slack_ns,0.051611
rc_lane_w6,synth_cells,40154
rc_lane_w6,timed_endpoints,42499
rc_lane_w6,wire_length_um,213688
