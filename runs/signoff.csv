name,figure,value
lookahead-func,bench_block_cycles,372
lookahead-func,bench_cycles,132997
lookahead-func,bench_lanes,6
lookahead-func,bench_propagate_cycles,8
lookahead-func,bench_shift_from_ns,38
lookahead-func,bench_shift_to_ns,3695
lookahead-func,block_lane_cycles,2232
lookahead-func,cell_area_um2,9221.78
lookahead-func,core_area_um2,47461.7
lookahead-func,die_area_um2,49377.4
lookahead-func,excepted_endpoints,4140
lookahead-func,exceptions,18
lookahead-func,hold_slack_ns,0.006881
lookahead-func,max_delays_ns,0.943
lookahead-func,period_ns,0.943
lookahead-func,power_mw,74.2594
lookahead-func,setup_slack_ns,0.007963
lookahead-func,synth_cells,47488
lookahead-func,timed_endpoints,113937
lookahead-func,wire_length_um,615901
