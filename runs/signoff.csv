name,figure,value
ame,bench_columns,4
ame,bench_latency_8x8_cycles,133
ame,bench_subblock_cycles,9
ame,cell_area_um2,6098.77
ame,core_area_um2,28549.9
ame,die_area_um2,29910.4
ame,excepted_endpoints,540
ame,exceptions,18
ame,hold_slack_ns,0.01106
ame,latency_8x8,293
ame,max_delays_ns,0.8417
ame,period_ns,0.8417
ame,power_mw,59.6146
ame,setup_slack_ns,0.034423
ame,subblock_interval,36
ame,synth_cells,32356
ame,timed_endpoints,34160
ame,wire_length_um,299692
