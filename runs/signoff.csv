name,figure,value
zdec,bench_checker_bytes_per_cycle,7.397
zdec,bench_cycles,146006
zdec,bench_exec_queue_cycles_of_bound,0.853
zdec,bench_exec_queue_excess_spread,11
zdec,bench_huffman_lookups_per_cycle,0.97
zdec,bench_long_frame_bytes_per_cycle,7.439
zdec,cell_area_um2,8318.27
zdec,core_area_um2,325460
zdec,die_area_um2,327954
zdec,excepted_endpoints,228
zdec,exceptions,14
zdec,hold_slack_ns,0.0187
zdec,max_delays_ns,1.176
zdec,period_ns,1.176
zdec,power_mw,380.91
zdec,setup_slack_ns,0.047992
zdec,synth_cells,37438
zdec,timed_endpoints,39716
zdec,wire_length_um,843628
zdec_lane,bench_checker_bytes_per_cycle,7.397
zdec_lane,bench_cycles,146006
zdec_lane,bench_huffman_lookups_per_cycle,0.97
zdec_lane,bench_long_frame_bytes_per_cycle,7.439
zdec_lane,cell_area_um2,13250.2
zdec_lane,core_area_um2,32459.6
zdec_lane,die_area_um2,41863.6
zdec_lane,excepted_endpoints,0
zdec_lane,exceptions,4
zdec_lane,hold_slack_ns,0.004927
zdec_lane,period_ns,1.176
zdec_lane,power_mw,60.4176
zdec_lane,setup_slack_ns,0.040782
zdec_lane,synth_cells,79142
zdec_lane,timed_endpoints,63738
zdec_lane,wire_length_um,672046
