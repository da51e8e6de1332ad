name,figure,value
atacamite_tiu,bench_combined_thread_ops_per_cycle,16
atacamite_tiu,bench_combined_uniform_ops_per_cycle,0.938
atacamite_tiu,bench_thread_ops_per_cycle,16
atacamite_tiu,bench_uniform_ops_per_cycle,1
atacamite_tiu,cell_area_um2,7085.73
atacamite_tiu,core_area_um2,20156.6
atacamite_tiu,die_area_um2,186540
atacamite_tiu,excepted_endpoints,304
atacamite_tiu,exceptions,6
atacamite_tiu,hold_slack_ns,0.007033
atacamite_tiu,max_delays_ns,0.909
atacamite_tiu,period_ns,0.909
atacamite_tiu,power_mw,410.608
atacamite_tiu,setup_slack_ns,0.030097
atacamite_tiu,synth_cells,28939
atacamite_tiu,timed_endpoints,45952
atacamite_tiu,wire_length_um,734023
atacamite_tiu_1_1,bench_combined_thread_ops_per_cycle,16
atacamite_tiu_1_1,bench_combined_uniform_ops_per_cycle,0.938
atacamite_tiu_1_1,bench_thread_ops_per_cycle,16
atacamite_tiu_1_1,bench_uniform_ops_per_cycle,1
atacamite_tiu_1_1,cell_area_um2,7085.82
atacamite_tiu_1_1,core_area_um2,20156.6
atacamite_tiu_1_1,die_area_um2,186540
atacamite_tiu_1_1,eco_cells,1
atacamite_tiu_1_1,excepted_endpoints,304
atacamite_tiu_1_1,exceptions,6
atacamite_tiu_1_1,hold_slack_ns,0.007033
atacamite_tiu_1_1,max_delays_ns,0.909
atacamite_tiu_1_1,period_ns,0.909
atacamite_tiu_1_1,power_mw,410.609
atacamite_tiu_1_1,setup_slack_ns,0.030097
atacamite_tiu_1_1,synth_cells,29035
atacamite_tiu_1_1,timed_endpoints,45952
atacamite_tiu_1_1,wire_length_um,734024
atacamite_tiu_1_1_eco,bench_combined_thread_ops_per_cycle,16
atacamite_tiu_1_1_eco,bench_combined_uniform_ops_per_cycle,0.938
atacamite_tiu_1_1_eco,bench_thread_ops_per_cycle,16
atacamite_tiu_1_1_eco,bench_uniform_ops_per_cycle,1
atacamite_tiu_1_1_eco,cell_area_um2,7085.82
atacamite_tiu_1_1_eco,core_area_um2,20156.6
atacamite_tiu_1_1_eco,die_area_um2,186540
atacamite_tiu_1_1_eco,eco_cells,1
atacamite_tiu_1_1_eco,excepted_endpoints,304
atacamite_tiu_1_1_eco,exceptions,6
atacamite_tiu_1_1_eco,hold_slack_ns,0.007033
atacamite_tiu_1_1_eco,max_delays_ns,0.909
atacamite_tiu_1_1_eco,period_ns,0.909
atacamite_tiu_1_1_eco,power_mw,410.566
atacamite_tiu_1_1_eco,setup_slack_ns,0.030097
atacamite_tiu_1_1_eco,synth_cells,29035
atacamite_tiu_1_1_eco,timed_endpoints,45952
atacamite_tiu_1_1_eco,wire_length_um,734024
atacamite_tiu_1_2,bench_combined_thread_ops_per_cycle,16
atacamite_tiu_1_2,bench_combined_uniform_ops_per_cycle,0.938
atacamite_tiu_1_2,bench_thread_ops_per_cycle,16
atacamite_tiu_1_2,bench_uniform_ops_per_cycle,1
atacamite_tiu_1_2,cell_area_um2,7298.62
atacamite_tiu_1_2,core_area_um2,20156.6
atacamite_tiu_1_2,die_area_um2,186540
atacamite_tiu_1_2,eco_cells,9
atacamite_tiu_1_2,excepted_endpoints,304
atacamite_tiu_1_2,exceptions,6
atacamite_tiu_1_2,hold_slack_ns,0.003992
atacamite_tiu_1_2,max_delays_ns,0.909
atacamite_tiu_1_2,period_ns,0.909
atacamite_tiu_1_2,power_mw,410.564
atacamite_tiu_1_2,setup_slack_ns,0.015673
atacamite_tiu_1_2,synth_cells,29107
atacamite_tiu_1_2,timed_endpoints,45952
atacamite_tiu_1_2,wire_length_um,779560
atacamite_tiu_1_2_eco,bench_combined_thread_ops_per_cycle,16
atacamite_tiu_1_2_eco,bench_combined_uniform_ops_per_cycle,0.938
atacamite_tiu_1_2_eco,bench_thread_ops_per_cycle,16
atacamite_tiu_1_2_eco,bench_uniform_ops_per_cycle,1
atacamite_tiu_1_2_eco,cell_area_um2,7298.62
atacamite_tiu_1_2_eco,core_area_um2,20156.6
atacamite_tiu_1_2_eco,die_area_um2,186540
atacamite_tiu_1_2_eco,eco_cells,9
atacamite_tiu_1_2_eco,excepted_endpoints,304
atacamite_tiu_1_2_eco,exceptions,6
atacamite_tiu_1_2_eco,hold_slack_ns,0.003992
atacamite_tiu_1_2_eco,max_delays_ns,0.909
atacamite_tiu_1_2_eco,period_ns,0.909
atacamite_tiu_1_2_eco,power_mw,410.52
atacamite_tiu_1_2_eco,setup_slack_ns,0.015673
atacamite_tiu_1_2_eco,synth_cells,29107
atacamite_tiu_1_2_eco,timed_endpoints,45952
atacamite_tiu_1_2_eco,wire_length_um,779560
atacamite_tiu_1g2,bench_combined_thread_ops_per_cycle,16
atacamite_tiu_1g2,bench_combined_uniform_ops_per_cycle,0.938
atacamite_tiu_1g2,bench_thread_ops_per_cycle,16
atacamite_tiu_1g2,bench_uniform_ops_per_cycle,1
atacamite_tiu_1g2,cell_area_um2,7178.58
atacamite_tiu_1g2,core_area_um2,20156.6
atacamite_tiu_1g2,die_area_um2,186540
atacamite_tiu_1g2,excepted_endpoints,304
atacamite_tiu_1g2,exceptions,6
atacamite_tiu_1g2,hold_slack_ns,0.011392
atacamite_tiu_1g2,max_delays_ns,0.833
atacamite_tiu_1g2,period_ns,0.833
atacamite_tiu_1g2,power_mw,433.58
atacamite_tiu_1g2,setup_slack_ns,0.00997
atacamite_tiu_1g2,synth_cells,29227
atacamite_tiu_1g2,timed_endpoints,45952
atacamite_tiu_1g2,wire_length_um,766430
atacamite_tiu_2_1,bench_combined_thread_ops_per_cycle,16
atacamite_tiu_2_1,bench_combined_uniform_ops_per_cycle,0.938
atacamite_tiu_2_1,bench_thread_ops_per_cycle,16
atacamite_tiu_2_1,bench_uniform_ops_per_cycle,1
atacamite_tiu_2_1,cell_area_um2,7181.55
atacamite_tiu_2_1,core_area_um2,20156.6
atacamite_tiu_2_1,die_area_um2,186540
atacamite_tiu_2_1,eco_cells,9
atacamite_tiu_2_1,excepted_endpoints,304
atacamite_tiu_2_1,exceptions,6
atacamite_tiu_2_1,hold_slack_ns,0.009057
atacamite_tiu_2_1,max_delays_ns,0.833
atacamite_tiu_2_1,period_ns,0.833
atacamite_tiu_2_1,power_mw,433.454
atacamite_tiu_2_1,setup_slack_ns,0.018573
atacamite_tiu_2_1,synth_cells,29366
atacamite_tiu_2_1,timed_endpoints,45952
atacamite_tiu_2_1,wire_length_um,751402
atacamite_tiu_eco,bench_combined_thread_ops_per_cycle,16
atacamite_tiu_eco,bench_combined_uniform_ops_per_cycle,0.938
atacamite_tiu_eco,bench_thread_ops_per_cycle,16
atacamite_tiu_eco,bench_uniform_ops_per_cycle,1
atacamite_tiu_eco,cell_area_um2,7085.73
atacamite_tiu_eco,core_area_um2,20156.6
atacamite_tiu_eco,die_area_um2,186540
atacamite_tiu_eco,excepted_endpoints,304
atacamite_tiu_eco,exceptions,6
atacamite_tiu_eco,hold_slack_ns,0.007033
atacamite_tiu_eco,max_delays_ns,0.909
atacamite_tiu_eco,period_ns,0.909
atacamite_tiu_eco,power_mw,410.566
atacamite_tiu_eco,setup_slack_ns,0.030097
atacamite_tiu_eco,synth_cells,28939
atacamite_tiu_eco,timed_endpoints,45952
atacamite_tiu_eco,wire_length_um,734023
tiu_lane_pair,bench_combined_thread_ops_per_cycle,16
tiu_lane_pair,bench_combined_uniform_ops_per_cycle,0.938
tiu_lane_pair,bench_thread_ops_per_cycle,16
tiu_lane_pair,bench_uniform_ops_per_cycle,1
tiu_lane_pair,cell_area_um2,7377.36
tiu_lane_pair,core_area_um2,17662.1
tiu_lane_pair,die_area_um2,17662.1
tiu_lane_pair,excepted_endpoints,0
tiu_lane_pair,exceptions,2
tiu_lane_pair,hold_slack_ns,0.008145
tiu_lane_pair,period_ns,0.909
tiu_lane_pair,power_mw,50.0199
tiu_lane_pair,setup_slack_ns,0.03614
tiu_lane_pair,synth_cells,34815
tiu_lane_pair,timed_endpoints,44496
tiu_lane_pair,wire_length_um,284038
tiu_lane_pair_1g2,bench_combined_thread_ops_per_cycle,16
tiu_lane_pair_1g2,bench_combined_uniform_ops_per_cycle,0.938
tiu_lane_pair_1g2,bench_thread_ops_per_cycle,16
tiu_lane_pair_1g2,bench_uniform_ops_per_cycle,1
tiu_lane_pair_1g2,cell_area_um2,7362.49
tiu_lane_pair_1g2,core_area_um2,17662.1
tiu_lane_pair_1g2,die_area_um2,17662.1
tiu_lane_pair_1g2,excepted_endpoints,0
tiu_lane_pair_1g2,exceptions,2
tiu_lane_pair_1g2,hold_slack_ns,0.007728
tiu_lane_pair_1g2,period_ns,0.833
tiu_lane_pair_1g2,power_mw,52.7599
tiu_lane_pair_1g2,setup_slack_ns,0.035298
tiu_lane_pair_1g2,synth_cells,35492
tiu_lane_pair_1g2,timed_endpoints,44496
tiu_lane_pair_1g2,wire_length_um,291992
tiu_lane_pair_eco,bench_combined_thread_ops_per_cycle,16
tiu_lane_pair_eco,bench_combined_uniform_ops_per_cycle,0.938
tiu_lane_pair_eco,bench_thread_ops_per_cycle,16
tiu_lane_pair_eco,bench_uniform_ops_per_cycle,1
tiu_lane_pair_eco,cell_area_um2,7378.15
tiu_lane_pair_eco,core_area_um2,17662.1
tiu_lane_pair_eco,die_area_um2,17662.1
tiu_lane_pair_eco,eco_cells,23
tiu_lane_pair_eco,excepted_endpoints,0
tiu_lane_pair_eco,exceptions,2
tiu_lane_pair_eco,hold_slack_ns,0.008145
tiu_lane_pair_eco,period_ns,0.909
tiu_lane_pair_eco,power_mw,50.0145
tiu_lane_pair_eco,setup_slack_ns,0.034846
tiu_lane_pair_eco,synth_cells,35116
tiu_lane_pair_eco,timed_endpoints,44496
tiu_lane_pair_eco,wire_length_um,284592
