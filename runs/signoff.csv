name,figure,value
tiu_lane_pair,bench_combined_thread_ops_per_cycle,16
tiu_lane_pair,bench_combined_uniform_ops_per_cycle,0.938
tiu_lane_pair,bench_thread_ops_per_cycle,16
tiu_lane_pair,bench_uniform_ops_per_cycle,1
tiu_lane_pair,cell_area_um2,7370.28
tiu_lane_pair,core_area_um2,17662.1
tiu_lane_pair,die_area_um2,17662.1
tiu_lane_pair,excepted_endpoints,0
tiu_lane_pair,exceptions,2
tiu_lane_pair,hold_slack_ns,0.009013
tiu_lane_pair,period_ns,0.909
tiu_lane_pair,power_mw,50.2186
tiu_lane_pair,setup_slack_ns,0.05766
tiu_lane_pair,synth_cells,34815
tiu_lane_pair,timed_endpoints,44496
tiu_lane_pair,wire_length_um,287068
