name,figure,value
rc_lane,bench_latency_cycles,13
rc_lane,bench_latency_spread_cycles,0
rc_lane,bench_samples_per_cycle,32
rc_lane,cell_area_um2,5063.18
rc_lane,core_area_um2,7548.24
rc_lane,die_area_um2,7967.68
rc_lane,excepted_endpoints,80
rc_lane,exceptions,13
rc_lane,hold_slack_ns,0.010572
rc_lane,max_delays_ns,0.8
rc_lane,period_ns,1
rc_lane,power_mw,21.3512
rc_lane,setup_slack_ns,0.017544
rc_lane,synth_cells,28488
rc_lane,timed_endpoints,31069
rc_lane,wire_length_um,156394
