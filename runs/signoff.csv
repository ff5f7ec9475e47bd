name,figure,value
alunite_rc,bench_latency_cycles,13
alunite_rc,bench_latency_spread_cycles,0
alunite_rc,bench_samples_per_cycle,32
alunite_rc,cell_area_um2,3985.38
alunite_rc,core_area_um2,116430
alunite_rc,die_area_um2,116942
alunite_rc,excepted_endpoints,8746
alunite_rc,exceptions,9
alunite_rc,hold_slack_ns,0.010326
alunite_rc,max_delays_ns,0.8
alunite_rc,period_ns,1
alunite_rc,power_mw,270.277
alunite_rc,setup_slack_ns,0.023428
alunite_rc,synth_cells,14325
alunite_rc,timed_endpoints,28077
alunite_rc,wire_length_um,433339
rc_lane,bench_latency_cycles,13
rc_lane,bench_latency_spread_cycles,0
rc_lane,bench_samples_per_cycle,32
rc_lane,cell_area_um2,4947.68
rc_lane,core_area_um2,7548.24
rc_lane,die_area_um2,7967.68
rc_lane,excepted_endpoints,12416
rc_lane,exceptions,15
rc_lane,hold_slack_ns,0.010111
rc_lane,max_delays_ns,0.8
rc_lane,period_ns,1
rc_lane,power_mw,20.4874
rc_lane,setup_slack_ns,0.040579
rc_lane,synth_cells,28488
rc_lane,timed_endpoints,31069
rc_lane,wire_length_um,151469
