name,figure,value
ame,bench_columns,4
ame,bench_latency_8x8_cycles,133
ame,bench_subblock_cycles,9
ame,cell_area_um2,6261.61
ame,core_area_um2,28549.9
ame,die_area_um2,29910.4
ame,excepted_endpoints,540
ame,exceptions,18
ame,hold_slack_ns,0.011043
ame,latency_8x8,293
ame,max_delays_ns,0.8417
ame,period_ns,0.8417
ame,power_mw,60.1273
ame,setup_slack_ns,0.033108
ame,subblock_interval,36
ame,synth_cells,33063
ame,timed_endpoints,34160
ame,wire_length_um,299722
ame_1300,bench_columns,4
ame_1300,bench_latency_8x8_cycles,133
ame_1300,bench_subblock_cycles,9
ame_1300,cell_area_um2,6322.22
ame_1300,core_area_um2,28549.9
ame_1300,die_area_um2,29910.4
ame_1300,excepted_endpoints,540
ame_1300,exceptions,18
ame_1300,hold_slack_ns,0.010902
ame_1300,latency_8x8,293
ame_1300,max_delays_ns,0.7692
ame_1300,period_ns,0.7692
ame_1300,power_mw,65.8202
ame_1300,setup_slack_ns,0.025613
ame_1300,subblock_interval,36
ame_1300,synth_cells,33192
ame_1300,timed_endpoints,34160
ame_1300,wire_length_um,310696
ame_eco,bench_columns,4
ame_eco,bench_latency_8x8_cycles,133
ame_eco,bench_subblock_cycles,9
ame_eco,cell_area_um2,6261.61
ame_eco,core_area_um2,28549.9
ame_eco,die_area_um2,29910.4
ame_eco,excepted_endpoints,540
ame_eco,exceptions,18
ame_eco,hold_slack_ns,0.011043
ame_eco,latency_8x8,293
ame_eco,max_delays_ns,0.8417
ame_eco,period_ns,0.8417
ame_eco,power_mw,60.1277
ame_eco,setup_slack_ns,0.033108
ame_eco,subblock_interval,36
ame_eco,synth_cells,32575
ame_eco,timed_endpoints,34160
ame_eco,wire_length_um,299926
ame_1300_eco,bench_columns,4
ame_1300_eco,bench_latency_8x8_cycles,133
ame_1300_eco,bench_subblock_cycles,9
ame_1300_eco,cell_area_um2,6322.22
ame_1300_eco,core_area_um2,28549.9
ame_1300_eco,die_area_um2,29910.4
ame_1300_eco,excepted_endpoints,540
ame_1300_eco,exceptions,18
ame_1300_eco,hold_slack_ns,0.0109
ame_1300_eco,latency_8x8,293
ame_1300_eco,max_delays_ns,0.7692
ame_1300_eco,period_ns,0.7692
ame_1300_eco,power_mw,65.8213
ame_1300_eco,setup_slack_ns,0.025613
ame_1300_eco,subblock_interval,36
ame_1300_eco,synth_cells,33236
ame_1300_eco,timed_endpoints,34160
ame_1300_eco,wire_length_um,310913
