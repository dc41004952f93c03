name,figure,value
aps,bench_bank_latency_cycles,13
aps,bench_bank_latency_spread_cycles,0
aps,bench_cycles,3069
aps,bench_falling_walk_idle_cycles,30
aps,bench_lane_samples_per_cycle,1
aps,bench_loop_latency_cycles,27
aps,cell_area_um2,8589.15
aps,core_area_um2,21347.9
aps,die_area_um2,115070
aps,excepted_endpoints,36
aps,exceptions,3
aps,hold_slack_ns,0.008865
aps,period_ns,0.8
aps,power_mw,231.25
aps,setup_slack_ns,0.027747
aps,synth_cells,35133
aps,timed_endpoints,55876
aps,wire_length_um,505400
aps_col,bench_bank_latency_cycles,13
aps_col,bench_bank_latency_spread_cycles,0
aps_col,bench_cycles,3069
aps_col,bench_falling_walk_idle_cycles,30
aps_col,bench_lane_samples_per_cycle,1
aps_col,bench_loop_latency_cycles,27
aps_col,cell_area_um2,8553.23
aps_col,core_area_um2,22473.3
aps_col,die_area_um2,116319
aps_col,die_height_over_width,2.01258
aps_col,excepted_endpoints,36
aps_col,exceptions,3
aps_col,hold_slack_ns,0.007697
aps_col,period_ns,0.8
aps_col,power_mw,229.929
aps_col,setup_slack_ns,0.018505
aps_col,synth_cells,35282
aps_col,timed_endpoints,55876
aps_col,wire_length_um,510631
aps_col_slice,bench_bank_latency_cycles,13
aps_col_slice,bench_bank_latency_spread_cycles,0
aps_col_slice,bench_cycles,3069
aps_col_slice,bench_falling_walk_idle_cycles,30
aps_col_slice,bench_lane_samples_per_cycle,1
aps_col_slice,bench_loop_latency_cycles,27
aps_col_slice,cell_area_um2,2416.9
aps_col_slice,core_area_um2,10820.6
aps_col_slice,die_area_um2,11277.1
aps_col_slice,excepted_endpoints,0
aps_col_slice,exceptions,2
aps_col_slice,hold_slack_ns,0.011954
aps_col_slice,period_ns,0.8
aps_col_slice,power_mw,26.855
aps_col_slice,setup_slack_ns,0.021457
aps_col_slice,synth_cells,14829
aps_col_slice,timed_endpoints,10084
aps_col_slice,wire_length_um,97504.6
aps_eco,bench_bank_latency_cycles,13
aps_eco,bench_bank_latency_spread_cycles,0
aps_eco,bench_cycles,3069
aps_eco,bench_falling_walk_idle_cycles,30
aps_eco,bench_lane_samples_per_cycle,1
aps_eco,bench_loop_latency_cycles,27
aps_eco,cell_area_um2,8896.25
aps_eco,core_area_um2,21347.9
aps_eco,die_area_um2,115070
aps_eco,excepted_endpoints,0
aps_eco,exceptions,2
aps_eco,hold_slack_ns,0.007734
aps_eco,period_ns,0.888
aps_eco,power_mw,261.876
aps_eco,setup_slack_ns,0.024234
aps_eco,synth_cells,34754
aps_eco,timed_endpoints,55992
aps_eco,wire_length_um,483316
aps_slice,bench_bank_latency_cycles,13
aps_slice,bench_bank_latency_spread_cycles,0
aps_slice,bench_cycles,3069
aps_slice,bench_falling_walk_idle_cycles,30
aps_slice,bench_lane_samples_per_cycle,1
aps_slice,bench_loop_latency_cycles,27
aps_slice,cell_area_um2,2430.35
aps_slice,core_area_um2,10817.4
aps_slice,die_area_um2,11273.7
aps_slice,excepted_endpoints,0
aps_slice,exceptions,2
aps_slice,hold_slack_ns,0.011525
aps_slice,period_ns,0.8
aps_slice,power_mw,26.962
aps_slice,setup_slack_ns,0.033227
aps_slice,synth_cells,14829
aps_slice,timed_endpoints,10084
aps_slice,wire_length_um,98415.1
