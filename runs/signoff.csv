name,figure,value
rawenc,bench_header_latency_cycles,408
rawenc,bench_slice_cycles,297
rawenc,cell_area_um2,5668.12
rawenc,core_area_um2,104845
rawenc,die_area_um2,104845
rawenc,excepted_endpoints,2036
rawenc,exceptions,17
rawenc,hold_slack_ns,0.005339
rawenc,max_delays_ns,0.889
rawenc,period_ns,0.889
rawenc,power_mw,153.562
rawenc,setup_slack_ns,0.06257
rawenc,synth_cells,26070
rawenc,timed_endpoints,45313
rawenc,wire_length_um,458870
rawenc_1g2,bench_header_latency_cycles,408
rawenc_1g2,bench_slice_cycles,297
rawenc_1g2,cell_area_um2,5825.54
rawenc_1g2,core_area_um2,104845
rawenc_1g2,die_area_um2,104845
rawenc_1g2,excepted_endpoints,2036
rawenc_1g2,exceptions,17
rawenc_1g2,hold_slack_ns,0.009035
rawenc_1g2,max_delays_ns,0.833
rawenc_1g2,period_ns,0.833
rawenc_1g2,power_mw,136.58
rawenc_1g2,setup_slack_ns,0.03766
rawenc_1g2,synth_cells,26134
rawenc_1g2,timed_endpoints,45333
rawenc_1g2,wire_length_um,469177
rawenc_1g2b,bench_header_latency_cycles,408
rawenc_1g2b,bench_slice_cycles,297
rawenc_1g2b,cell_area_um2,5807.32
rawenc_1g2b,core_area_um2,104845
rawenc_1g2b,die_area_um2,104845
rawenc_1g2b,excepted_endpoints,2040
rawenc_1g2b,exceptions,17
rawenc_1g2b,hold_slack_ns,0.009733
rawenc_1g2b,max_delays_ns,0.833
rawenc_1g2b,period_ns,0.833
rawenc_1g2b,power_mw,136.593
rawenc_1g2b,setup_slack_ns,0.031156
rawenc_1g2b,synth_cells,26151
rawenc_1g2b,timed_endpoints,45341
rawenc_1g2b,wire_length_um,463078
rawenc_eco,bench_header_latency_cycles,408
rawenc_eco,bench_slice_cycles,297
rawenc_eco,cell_area_um2,5671.39
rawenc_eco,core_area_um2,104845
rawenc_eco,die_area_um2,104845
rawenc_eco,excepted_endpoints,2036
rawenc_eco,exceptions,17
rawenc_eco,hold_slack_ns,0.003037
rawenc_eco,max_delays_ns,0.889
rawenc_eco,period_ns,0.889
rawenc_eco,power_mw,127.723
rawenc_eco,setup_slack_ns,0.062692
rawenc_eco,synth_cells,26098
rawenc_eco,timed_endpoints,45333
rawenc_eco,wire_length_um,459154
rawenc_lane,bench_header_latency_cycles,408
rawenc_lane,bench_slice_cycles,297
rawenc_lane,cell_area_um2,5552.47
rawenc_lane,core_area_um2,8541.63
rawenc_lane,die_area_um2,8742.43
rawenc_lane,excepted_endpoints,0
rawenc_lane,exceptions,4
rawenc_lane,hold_slack_ns,0.009576
rawenc_lane,period_ns,0.889
rawenc_lane,power_mw,9.26084
rawenc_lane,setup_slack_ns,0.029624
rawenc_lane,synth_cells,26056
rawenc_lane,timed_endpoints,31074
rawenc_lane,wire_length_um,141373
rawenc_lane_1g2,bench_header_latency_cycles,408
rawenc_lane_1g2,bench_slice_cycles,297
rawenc_lane_1g2,cell_area_um2,5604.07
rawenc_lane_1g2,core_area_um2,8541.63
rawenc_lane_1g2,die_area_um2,8742.43
rawenc_lane_1g2,excepted_endpoints,0
rawenc_lane_1g2,exceptions,4
rawenc_lane_1g2,hold_slack_ns,0.009282
rawenc_lane_1g2,period_ns,0.833
rawenc_lane_1g2,power_mw,10.263
rawenc_lane_1g2,setup_slack_ns,0.031456
rawenc_lane_1g2,synth_cells,25885
rawenc_lane_1g2,timed_endpoints,31074
rawenc_lane_1g2,wire_length_um,142330
rawenc_lane_revb,bench_header_latency_cycles,408
rawenc_lane_revb,bench_slice_cycles,297
rawenc_lane_revb,cell_area_um2,5255.4
rawenc_lane_revb,core_area_um2,8541.63
rawenc_lane_revb,die_area_um2,8742.43
rawenc_lane_revb,excepted_endpoints,0
rawenc_lane_revb,exceptions,4
rawenc_lane_revb,hold_slack_ns,0.000715
rawenc_lane_revb,period_ns,0.889
rawenc_lane_revb,power_mw,9.07115
rawenc_lane_revb,setup_slack_ns,0.019548
rawenc_lane_revb,synth_cells,26056
rawenc_lane_revb,timed_endpoints,31124
rawenc_lane_revb,wire_length_um,146246
rawenc_lane_revb2,bench_header_latency_cycles,408
rawenc_lane_revb2,bench_slice_cycles,297
rawenc_lane_revb2,cell_area_um2,5255.4
rawenc_lane_revb2,core_area_um2,8541.63
rawenc_lane_revb2,die_area_um2,8742.43
rawenc_lane_revb2,excepted_endpoints,0
rawenc_lane_revb2,exceptions,4
rawenc_lane_revb2,hold_slack_ns,0.000715
rawenc_lane_revb2,period_ns,0.889
rawenc_lane_revb2,power_mw,9.07115
rawenc_lane_revb2,setup_slack_ns,0.019548
rawenc_lane_revb2,synth_cells,26056
rawenc_lane_revb2,timed_endpoints,31124
rawenc_lane_revb2,wire_length_um,146246
rawenc_revb,bench_header_latency_cycles,408
rawenc_revb,bench_slice_cycles,297
rawenc_revb,cell_area_um2,5574.78
rawenc_revb,core_area_um2,104845
rawenc_revb,die_area_um2,104845
rawenc_revb,excepted_endpoints,2036
rawenc_revb,exceptions,17
rawenc_revb,hold_slack_ns,0.002326
rawenc_revb,max_delays_ns,0.889
rawenc_revb,period_ns,0.889
rawenc_revb,power_mw,126.359
rawenc_revb,setup_slack_ns,0.077402
rawenc_revb,synth_cells,26081
rawenc_revb,timed_endpoints,45381
rawenc_revb,wire_length_um,438055
rawenc_revb1,bench_header_latency_cycles,408
rawenc_revb1,bench_slice_cycles,297
rawenc_revb1,cell_area_um2,5574.78
rawenc_revb1,core_area_um2,104845
rawenc_revb1,die_area_um2,104845
rawenc_revb1,excepted_endpoints,2036
rawenc_revb1,exceptions,17
rawenc_revb1,hold_slack_ns,0.002326
rawenc_revb1,max_delays_ns,0.889
rawenc_revb1,period_ns,0.889
rawenc_revb1,power_mw,126.365
rawenc_revb1,setup_slack_ns,0.077409
rawenc_revb1,synth_cells,26601
rawenc_revb1,timed_endpoints,45389
rawenc_revb1,wire_length_um,440037
rawenc_revb2,bench_header_latency_cycles,408
rawenc_revb2,bench_slice_cycles,297
rawenc_revb2,cell_area_um2,5627.24
rawenc_revb2,core_area_um2,104845
rawenc_revb2,die_area_um2,104845
rawenc_revb2,excepted_endpoints,2040
rawenc_revb2,exceptions,17
rawenc_revb2,hold_slack_ns,0.00189
rawenc_revb2,max_delays_ns,0.889
rawenc_revb2,period_ns,0.889
rawenc_revb2,power_mw,126.316
rawenc_revb2,setup_slack_ns,0.081403
rawenc_revb2,synth_cells,26021
rawenc_revb2,timed_endpoints,45405
rawenc_revb2,wire_length_um,445793
