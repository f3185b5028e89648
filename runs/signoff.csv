name,figure,value
lookahead-1200-func,bench_block_cycles,372
lookahead-1200-func,bench_cycles,133030
lookahead-1200-func,bench_lanes,6
lookahead-1200-func,bench_propagate_cycles,8
lookahead-1200-func,bench_shift_from_ns,36
lookahead-1200-func,bench_shift_to_ns,3693
lookahead-1200-func,block_lane_cycles,2232
lookahead-1200-func,cell_area_um2,9336.74
lookahead-1200-func,core_area_um2,46425.5
lookahead-1200-func,die_area_um2,48320.5
lookahead-1200-func,excepted_endpoints,4780
lookahead-1200-func,exceptions,18
lookahead-1200-func,hold_slack_ns,0.002792
lookahead-1200-func,max_delays_ns,0.833
lookahead-1200-func,period_ns,0.833
lookahead-1200-func,power_mw,84.2911
lookahead-1200-func,setup_slack_ns,0.035142
lookahead-1200-func,synth_cells,46864
lookahead-1200-func,timed_endpoints,115145
lookahead-1200-func,wire_length_um,634251
lookahead-1200-shift,bench_block_cycles,372
lookahead-1200-shift,bench_cycles,133030
lookahead-1200-shift,bench_lanes,6
lookahead-1200-shift,bench_propagate_cycles,8
lookahead-1200-shift,bench_shift_from_ns,36
lookahead-1200-shift,bench_shift_to_ns,3693
lookahead-1200-shift,block_lane_cycles,2232
lookahead-1200-shift,cell_area_um2,9336.74
lookahead-1200-shift,core_area_um2,46425.5
lookahead-1200-shift,die_area_um2,48320.5
lookahead-1200-shift,excepted_endpoints,4780
lookahead-1200-shift,exceptions,18
lookahead-1200-shift,hold_slack_ns,0.002792
lookahead-1200-shift,max_delays_ns,0.833
lookahead-1200-shift,period_ns,0.833
lookahead-1200-shift,power_mw,12.7308
lookahead-1200-shift,setup_slack_ns,0.035142
lookahead-1200-shift,synth_cells,46864
lookahead-1200-shift,timed_endpoints,115145
lookahead-1200-shift,wire_length_um,634251
lookahead-eco-func,bench_block_cycles,372
lookahead-eco-func,bench_cycles,132997
lookahead-eco-func,bench_lanes,6
lookahead-eco-func,bench_propagate_cycles,8
lookahead-eco-func,bench_shift_from_ns,38
lookahead-eco-func,bench_shift_to_ns,3695
lookahead-eco-func,block_lane_cycles,2232
lookahead-eco-func,cell_area_um2,9115.63
lookahead-eco-func,core_area_um2,46425.5
lookahead-eco-func,die_area_um2,48320.5
lookahead-eco-func,excepted_endpoints,4148
lookahead-eco-func,exceptions,18
lookahead-eco-func,hold_slack_ns,0.005028
lookahead-eco-func,max_delays_ns,0.943
lookahead-eco-func,period_ns,0.943
lookahead-eco-func,power_mw,74.6874
lookahead-eco-func,setup_slack_ns,0.005221
lookahead-eco-func,synth_cells,47911
lookahead-eco-func,timed_endpoints,114827
lookahead-eco-func,wire_length_um,626122
lookahead-eco-shift,bench_block_cycles,372
lookahead-eco-shift,bench_cycles,132997
lookahead-eco-shift,bench_lanes,6
lookahead-eco-shift,bench_propagate_cycles,8
lookahead-eco-shift,bench_shift_from_ns,38
lookahead-eco-shift,bench_shift_to_ns,3695
lookahead-eco-shift,block_lane_cycles,2232
lookahead-eco-shift,cell_area_um2,9115.63
lookahead-eco-shift,core_area_um2,46425.5
lookahead-eco-shift,die_area_um2,48320.5
lookahead-eco-shift,excepted_endpoints,4148
lookahead-eco-shift,exceptions,18
lookahead-eco-shift,hold_slack_ns,0.005028
lookahead-eco-shift,max_delays_ns,0.943
lookahead-eco-shift,period_ns,0.943
lookahead-eco-shift,power_mw,12.2872
lookahead-eco-shift,setup_slack_ns,0.005221
lookahead-eco-shift,synth_cells,47911
lookahead-eco-shift,timed_endpoints,114827
lookahead-eco-shift,wire_length_um,626122
lookahead-func,bench_block_cycles,372
lookahead-func,bench_cycles,132997
lookahead-func,bench_lanes,6
lookahead-func,bench_propagate_cycles,8
lookahead-func,bench_shift_from_ns,38
lookahead-func,bench_shift_to_ns,3695
lookahead-func,block_lane_cycles,2232
lookahead-func,cell_area_um2,9063.89
lookahead-func,core_area_um2,46425.5
lookahead-func,die_area_um2,48320.5
lookahead-func,excepted_endpoints,4116
lookahead-func,exceptions,18
lookahead-func,hold_slack_ns,0.00647
lookahead-func,max_delays_ns,0.943
lookahead-func,period_ns,0.943
lookahead-func,power_mw,74.662
lookahead-func,setup_slack_ns,0.005286
lookahead-func,synth_cells,47488
lookahead-func,timed_endpoints,114107
lookahead-func,wire_length_um,620908
lookahead-metal-func,bench_block_cycles,372
lookahead-metal-func,bench_cycles,132997
lookahead-metal-func,bench_lanes,6
lookahead-metal-func,bench_propagate_cycles,8
lookahead-metal-func,bench_shift_from_ns,38
lookahead-metal-func,bench_shift_to_ns,3695
lookahead-metal-func,block_lane_cycles,2232
lookahead-metal-func,cell_area_um2,9267.19
lookahead-metal-func,core_area_um2,46425.5
lookahead-metal-func,die_area_um2,48320.5
lookahead-metal-func,excepted_endpoints,4152
lookahead-metal-func,exceptions,18
lookahead-metal-func,hold_slack_ns,0.005211
lookahead-metal-func,max_delays_ns,0.943
lookahead-metal-func,period_ns,0.943
lookahead-metal-func,power_mw,74.7194
lookahead-metal-func,setup_slack_ns,0.005208
lookahead-metal-func,synth_cells,47900
lookahead-metal-func,timed_endpoints,114854
lookahead-metal-func,wire_length_um,627456
lookahead-metal-shift,bench_block_cycles,372
lookahead-metal-shift,bench_cycles,132997
lookahead-metal-shift,bench_lanes,6
lookahead-metal-shift,bench_propagate_cycles,8
lookahead-metal-shift,bench_shift_from_ns,38
lookahead-metal-shift,bench_shift_to_ns,3695
lookahead-metal-shift,block_lane_cycles,2232
lookahead-metal-shift,cell_area_um2,9267.19
lookahead-metal-shift,core_area_um2,46425.5
lookahead-metal-shift,die_area_um2,48320.5
lookahead-metal-shift,excepted_endpoints,4152
lookahead-metal-shift,exceptions,18
lookahead-metal-shift,hold_slack_ns,0.005211
lookahead-metal-shift,max_delays_ns,0.943
lookahead-metal-shift,period_ns,0.943
lookahead-metal-shift,power_mw,12.3157
lookahead-metal-shift,setup_slack_ns,0.005208
lookahead-metal-shift,synth_cells,47900
lookahead-metal-shift,timed_endpoints,114854
lookahead-metal-shift,wire_length_um,627456
lookahead-power-func,bench_block_cycles,372
lookahead-power-func,bench_cycles,133030
lookahead-power-func,bench_lanes,6
lookahead-power-func,bench_propagate_cycles,8
lookahead-power-func,bench_shift_from_ns,36
lookahead-power-func,bench_shift_to_ns,3693
lookahead-power-func,block_lane_cycles,2232
lookahead-power-func,cell_area_um2,9447.29
lookahead-power-func,core_area_um2,46425.5
lookahead-power-func,die_area_um2,48320.5
lookahead-power-func,excepted_endpoints,4708
lookahead-power-func,exceptions,18
lookahead-power-func,hold_slack_ns,0.003026
lookahead-power-func,max_delays_ns,0.833
lookahead-power-func,period_ns,0.833
lookahead-power-func,power_mw,76.4431
lookahead-power-func,setup_slack_ns,0.012372
lookahead-power-func,synth_cells,47146
lookahead-power-func,timed_endpoints,115341
lookahead-power-func,wire_length_um,625790
lookahead-power-shift,bench_block_cycles,372
lookahead-power-shift,bench_cycles,133030
lookahead-power-shift,bench_lanes,6
lookahead-power-shift,bench_propagate_cycles,8
lookahead-power-shift,bench_shift_from_ns,36
lookahead-power-shift,bench_shift_to_ns,3693
lookahead-power-shift,block_lane_cycles,2232
lookahead-power-shift,cell_area_um2,9447.29
lookahead-power-shift,core_area_um2,46425.5
lookahead-power-shift,die_area_um2,48320.5
lookahead-power-shift,excepted_endpoints,4708
lookahead-power-shift,exceptions,18
lookahead-power-shift,hold_slack_ns,0.003026
lookahead-power-shift,max_delays_ns,0.833
lookahead-power-shift,period_ns,0.833
lookahead-power-shift,power_mw,11.9495
lookahead-power-shift,setup_slack_ns,0.012372
lookahead-power-shift,synth_cells,47146
lookahead-power-shift,timed_endpoints,115341
lookahead-power-shift,wire_length_um,625790
lookahead-release14-func,bench_block_cycles,372
lookahead-release14-func,bench_cycles,132997
lookahead-release14-func,bench_lanes,6
lookahead-release14-func,bench_propagate_cycles,8
lookahead-release14-func,bench_shift_from_ns,38
lookahead-release14-func,bench_shift_to_ns,3695
lookahead-release14-func,block_lane_cycles,2232
lookahead-release14-func,cell_area_um2,9252.6
lookahead-release14-func,core_area_um2,46425.5
lookahead-release14-func,die_area_um2,48320.5
lookahead-release14-func,excepted_endpoints,4292
lookahead-release14-func,exceptions,20
lookahead-release14-func,hold_slack_ns,0.006204
lookahead-release14-func,max_delays_ns,1.736
lookahead-release14-func,period_ns,0.943
lookahead-release14-func,power_mw,74.4041
lookahead-release14-func,setup_slack_ns,0.042374
lookahead-release14-func,synth_cells,48203
lookahead-release14-func,timed_endpoints,114731
lookahead-release14-func,wire_length_um,626673
lookahead-release14-shift,bench_block_cycles,372
lookahead-release14-shift,bench_cycles,132997
lookahead-release14-shift,bench_lanes,6
lookahead-release14-shift,bench_propagate_cycles,8
lookahead-release14-shift,bench_shift_from_ns,38
lookahead-release14-shift,bench_shift_to_ns,3695
lookahead-release14-shift,block_lane_cycles,2232
lookahead-release14-shift,cell_area_um2,9252.6
lookahead-release14-shift,core_area_um2,46425.5
lookahead-release14-shift,die_area_um2,48320.5
lookahead-release14-shift,excepted_endpoints,4292
lookahead-release14-shift,exceptions,20
lookahead-release14-shift,hold_slack_ns,0.006204
lookahead-release14-shift,max_delays_ns,1.736
lookahead-release14-shift,period_ns,0.943
lookahead-release14-shift,power_mw,12.2753
lookahead-release14-shift,setup_slack_ns,0.042374
lookahead-release14-shift,synth_cells,48203
lookahead-release14-shift,timed_endpoints,114731
lookahead-release14-shift,wire_length_um,626673
lookahead-release22-func,bench_block_cycles,372
lookahead-release22-func,bench_cycles,133030
lookahead-release22-func,bench_lanes,6
lookahead-release22-func,bench_propagate_cycles,8
lookahead-release22-func,bench_shift_from_ns,36
lookahead-release22-func,bench_shift_to_ns,3693
lookahead-release22-func,block_lane_cycles,2232
lookahead-release22-func,cell_area_um2,9446.78
lookahead-release22-func,core_area_um2,46425.5
lookahead-release22-func,die_area_um2,48320.5
lookahead-release22-func,excepted_endpoints,4792
lookahead-release22-func,exceptions,20
lookahead-release22-func,hold_slack_ns,0.00392
lookahead-release22-func,max_delays_ns,1.516
lookahead-release22-func,period_ns,0.833
lookahead-release22-func,power_mw,76.6437
lookahead-release22-func,setup_slack_ns,0.027895
lookahead-release22-func,synth_cells,47190
lookahead-release22-func,timed_endpoints,115218
lookahead-release22-func,wire_length_um,638261
lookahead-release22-shift,bench_block_cycles,372
lookahead-release22-shift,bench_cycles,133030
lookahead-release22-shift,bench_lanes,6
lookahead-release22-shift,bench_propagate_cycles,8
lookahead-release22-shift,bench_shift_from_ns,36
lookahead-release22-shift,bench_shift_to_ns,3693
lookahead-release22-shift,block_lane_cycles,2232
lookahead-release22-shift,cell_area_um2,9446.78
lookahead-release22-shift,core_area_um2,46425.5
lookahead-release22-shift,die_area_um2,48320.5
lookahead-release22-shift,excepted_endpoints,4792
lookahead-release22-shift,exceptions,20
lookahead-release22-shift,hold_slack_ns,0.00392
lookahead-release22-shift,max_delays_ns,1.516
lookahead-release22-shift,period_ns,0.833
lookahead-release22-shift,power_mw,12.0889
lookahead-release22-shift,setup_slack_ns,0.027895
lookahead-release22-shift,synth_cells,47190
lookahead-release22-shift,timed_endpoints,115218
lookahead-release22-shift,wire_length_um,638261
lookahead-shift,bench_block_cycles,372
lookahead-shift,bench_cycles,132997
lookahead-shift,bench_lanes,6
lookahead-shift,bench_propagate_cycles,8
lookahead-shift,bench_shift_from_ns,38
lookahead-shift,bench_shift_to_ns,3695
lookahead-shift,block_lane_cycles,2232
lookahead-shift,cell_area_um2,9063.89
lookahead-shift,core_area_um2,46425.5
lookahead-shift,die_area_um2,48320.5
lookahead-shift,excepted_endpoints,4116
lookahead-shift,exceptions,18
lookahead-shift,hold_slack_ns,0.00647
lookahead-shift,max_delays_ns,0.943
lookahead-shift,period_ns,0.943
lookahead-shift,power_mw,12.244
lookahead-shift,setup_slack_ns,0.005286
lookahead-shift,synth_cells,47488
lookahead-shift,timed_endpoints,114107
lookahead-shift,wire_length_um,620908
lookahead-spares-func,bench_block_cycles,372
lookahead-spares-func,bench_cycles,132997
lookahead-spares-func,bench_lanes,6
lookahead-spares-func,bench_propagate_cycles,8
lookahead-spares-func,bench_shift_from_ns,38
lookahead-spares-func,bench_shift_to_ns,3695
lookahead-spares-func,block_lane_cycles,2232
lookahead-spares-func,cell_area_um2,9267.19
lookahead-spares-func,core_area_um2,46425.5
lookahead-spares-func,die_area_um2,48320.5
lookahead-spares-func,excepted_endpoints,4148
lookahead-spares-func,exceptions,18
lookahead-spares-func,hold_slack_ns,0.005028
lookahead-spares-func,max_delays_ns,0.943
lookahead-spares-func,period_ns,0.943
lookahead-spares-func,power_mw,74.7155
lookahead-spares-func,setup_slack_ns,0.005207
lookahead-spares-func,synth_cells,47911
lookahead-spares-func,timed_endpoints,114827
lookahead-spares-func,wire_length_um,627062
lookahead-spares-shift,bench_block_cycles,372
lookahead-spares-shift,bench_cycles,132997
lookahead-spares-shift,bench_lanes,6
lookahead-spares-shift,bench_propagate_cycles,8
lookahead-spares-shift,bench_shift_from_ns,38
lookahead-spares-shift,bench_shift_to_ns,3695
lookahead-spares-shift,block_lane_cycles,2232
lookahead-spares-shift,cell_area_um2,9267.19
lookahead-spares-shift,core_area_um2,46425.5
lookahead-spares-shift,die_area_um2,48320.5
lookahead-spares-shift,excepted_endpoints,4148
lookahead-spares-shift,exceptions,18
lookahead-spares-shift,hold_slack_ns,0.005028
lookahead-spares-shift,max_delays_ns,0.943
lookahead-spares-shift,period_ns,0.943
lookahead-spares-shift,power_mw,12.3129
lookahead-spares-shift,setup_slack_ns,0.005207
lookahead-spares-shift,synth_cells,47911
lookahead-spares-shift,timed_endpoints,114827
lookahead-spares-shift,wire_length_um,627062
