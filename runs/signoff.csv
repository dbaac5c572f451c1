name,figure,value
dpc,bench_burst_late_drops,0
dpc,bench_patches_per_kline,1135
dpc,cell_area_um2,865667
dpc,core_area_um2,4.08414e+06
dpc,die_area_um2,4.17335e+06
dpc,excepted_endpoints,272
dpc,exceptions,18
dpc,hold_slack_ns,0.018225
dpc,max_delays_ns,68.695
dpc,period_ns,8.695
dpc,power_mw,79.04
dpc,setup_slack_ns,1.59895
dpc,synth_cells,28652
dpc,timed_endpoints,38599
dpc,wire_length_um,3.37602e+06
dpc_130,bench_burst_late_drops,0
dpc_130,bench_patches_per_kline,1005
dpc_130,cell_area_um2,868851
dpc_130,core_area_um2,4.08414e+06
dpc_130,die_area_um2,4.17335e+06
dpc_130,excepted_endpoints,280
dpc_130,exceptions,18
dpc_130,hold_slack_ns,0.039059
dpc_130,max_delays_ns,67.692
dpc_130,period_ns,7.692
dpc_130,power_mw,79.149
dpc_130,setup_slack_ns,0.761336
dpc_130,synth_cells,29286
dpc_130,timed_endpoints,38731
dpc_130,wire_length_um,3.36963e+06
dpc_compact,bench_burst_late_drops,0
dpc_compact,bench_patches_per_kline,1135
dpc_compact,cell_area_um2,884636
dpc_compact,core_area_um2,3.25526e+06
dpc_compact,die_area_um2,3.33494e+06
dpc_compact,excepted_endpoints,280
dpc_compact,exceptions,18
dpc_compact,hold_slack_ns,0.090187
dpc_compact,max_delays_ns,68.695
dpc_compact,period_ns,8.695
dpc_compact,power_mw,79.8704
dpc_compact,setup_slack_ns,1.575
dpc_compact,synth_cells,29017
dpc_compact,timed_endpoints,38737
dpc_compact,wire_length_um,3.47954e+06
dpc_eco,bench_burst_late_drops,0
dpc_eco,bench_patches_per_kline,1135
dpc_eco,cell_area_um2,865763
dpc_eco,core_area_um2,4.08414e+06
dpc_eco,die_area_um2,4.17335e+06
dpc_eco,excepted_endpoints,280
dpc_eco,exceptions,18
dpc_eco,hold_slack_ns,0.101282
dpc_eco,max_delays_ns,68.695
dpc_eco,period_ns,8.695
dpc_eco,power_mw,78.9953
dpc_eco,setup_slack_ns,1.60499
dpc_eco,synth_cells,28970
dpc_eco,timed_endpoints,38731
dpc_eco,wire_length_um,3.39731e+06
dpc_lines64,bench_burst_late_drops,0
dpc_lines64,bench_late_limit_lines,47
dpc_lines64,bench_patches_per_kline,1138
dpc_lines64,bench_record_delay_lines,36
dpc_lines64,cell_area_um2,878113
dpc_lines64,core_area_um2,5.39203e+06
dpc_lines64,die_area_um2,5.49433e+06
dpc_lines64,excepted_endpoints,304
dpc_lines64,exceptions,18
dpc_lines64,hold_slack_ns,0.072115
dpc_lines64,max_delays_ns,68.695
dpc_lines64,period_ns,8.695
dpc_lines64,power_mw,74.824
dpc_lines64,setup_slack_ns,0.704421
dpc_lines64,synth_cells,28837
dpc_lines64,timed_endpoints,39091
dpc_lines64,wire_length_um,3.75108e+06
dpc_lp,bench_burst_late_drops,0
dpc_lp,bench_patches_per_kline,1135
dpc_lp,cell_area_um2,863696
dpc_lp,core_area_um2,4.08414e+06
dpc_lp,die_area_um2,4.17335e+06
dpc_lp,excepted_endpoints,280
dpc_lp,exceptions,18
dpc_lp,hold_slack_ns,0.045705
dpc_lp,max_delays_ns,68.695
dpc_lp,period_ns,8.695
dpc_lp,power_mw,73.0101
dpc_lp,setup_slack_ns,1.59371
dpc_lp,synth_cells,28147
dpc_lp,timed_endpoints,38803
dpc_lp,wire_length_um,3.40893e+06
