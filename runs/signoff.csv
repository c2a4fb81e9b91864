name,figure,value
ame,bench_columns,4
ame,bench_latency_8x8_cycles,133
ame,bench_subblock_cycles,9
ame,cell_area_um2,6379.93
ame,core_area_um2,28549.9
ame,die_area_um2,29910.4
ame,excepted_endpoints,540
ame,exceptions,18
ame,hold_slack_ns,0.010983
ame,latency_8x8,293
ame,max_delays_ns,0.8417
ame,period_ns,0.8417
ame,power_mw,41.709
ame,setup_slack_ns,0.022031
ame,subblock_interval,36
ame,synth_cells,33228
ame,timed_endpoints,35212
ame,wire_length_um,304331
ame_1300,bench_columns,4
ame_1300,bench_latency_8x8_cycles,133
ame_1300,bench_subblock_cycles,9
ame_1300,cell_area_um2,6476.7
ame_1300,core_area_um2,28549.9
ame_1300,die_area_um2,29910.4
ame_1300,excepted_endpoints,540
ame_1300,exceptions,18
ame_1300,hold_slack_ns,0.010869
ame_1300,latency_8x8,293
ame_1300,max_delays_ns,0.7692
ame_1300,period_ns,0.7692
ame_1300,power_mw,45.3164
ame_1300,setup_slack_ns,0.018034
ame_1300,subblock_interval,36
ame_1300,synth_cells,34079
ame_1300,timed_endpoints,35212
ame_1300,wire_length_um,308635
ame_1500,bench_columns,4
ame_1500,bench_latency_8x8_cycles,136
ame_1500,bench_subblock_cycles,9
ame_1500,cell_area_um2,7081.61
ame_1500,core_area_um2,28549.9
ame_1500,die_area_um2,29910.4
ame_1500,excepted_endpoints,540
ame_1500,exceptions,18
ame_1500,hold_slack_ns,0.009191
ame_1500,latency_8x8,296
ame_1500,max_delays_ns,0.6666
ame_1500,period_ns,0.6666
ame_1500,power_mw,53.9553
ame_1500,setup_slack_ns,0.000233
ame_1500,subblock_interval,36
ame_1500,synth_cells,38243
ame_1500,timed_endpoints,37924
ame_1500,wire_length_um,322956
ame_compact,bench_columns,4
ame_compact,bench_latency_8x8_cycles,133
ame_compact,bench_subblock_cycles,9
ame_compact,cell_area_um2,6389.31
ame_compact,core_area_um2,22834.3
ame_compact,die_area_um2,24052.7
ame_compact,excepted_endpoints,540
ame_compact,exceptions,18
ame_compact,hold_slack_ns,0.006841
ame_compact,latency_8x8,293
ame_compact,max_delays_ns,0.8417
ame_compact,period_ns,0.8417
ame_compact,power_mw,41.4045
ame_compact,setup_slack_ns,0.029564
ame_compact,subblock_interval,36
ame_compact,synth_cells,33228
ame_compact,timed_endpoints,35212
ame_compact,wire_length_um,308812
