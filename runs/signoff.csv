name,figure,value
aps_slice,bench_bank_latency_cycles,13
aps_slice,bench_bank_latency_spread_cycles,0
aps_slice,bench_cycles,3069
aps_slice,bench_falling_walk_idle_cycles,30
aps_slice,bench_lane_samples_per_cycle,1
aps_slice,bench_loop_latency_cycles,27
aps_slice,cell_area_um2,2491.42
aps_slice,core_area_um2,11254.3
aps_slice,die_area_um2,11717.9
aps_slice,excepted_endpoints,0
aps_slice,exceptions,2
aps_slice,hold_slack_ns,0.012144
aps_slice,period_ns,0.888
aps_slice,power_mw,30.6213
aps_slice,setup_slack_ns,0.032659
aps_slice,synth_cells,14640
aps_slice,timed_endpoints,10020
aps_slice,wire_length_um,96019.3
