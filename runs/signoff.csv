name,figure,value
atr12_part,bench_cycles_per_sample_pair,2
atr12_part,bench_merge_latency_cycles,48
atr12_part,cell_area_um2,545659
atr12_part,core_area_um2,812292
atr12_part,die_area_um2,841301
atr12_part,excepted_endpoints,0
atr12_part,exceptions,4
atr12_part,hold_slack_ns,0.109153
atr12_part,period_ns,6.451
atr12_part,power_mw,30.4478
atr12_part,setup_slack_ns,0.305896
atr12_part,synth_cells,31170
atr12_part,timed_endpoints,22352
atr12_part,wire_length_um,1.21398e+06
atr12_top,bench_cycles_per_sample_pair,2
atr12_top,bench_merge_latency_cycles,48
atr12_top,cell_area_um2,431147
atr12_top,core_area_um2,6.82665e+06
atr12_top,die_area_um2,6.91581e+06
atr12_top,excepted_endpoints,16
atr12_top,exceptions,8
atr12_top,hold_slack_ns,0.236486
atr12_top,max_delays_ns,6.451
atr12_top,period_ns,6.451
atr12_top,power_mw,134.686
atr12_top,setup_slack_ns,0.299788
atr12_top,synth_cells,18278
atr12_top,timed_endpoints,14316
atr12_top,wire_length_um,2.95504e+06
atr_part,bench_cycles_per_sample_pair,2
atr_part,bench_merge_latency_cycles,40
atr_part,cell_area_um2,371970
atr_part,core_area_um2,533581
atr_part,die_area_um2,557280
atr_part,excepted_endpoints,0
atr_part,exceptions,4
atr_part,hold_slack_ns,0.103229
atr_part,period_ns,6.451
atr_part,power_mw,21.8959
atr_part,setup_slack_ns,0.30024
atr_part,synth_cells,20766
atr_part,timed_endpoints,15394
atr_part,wire_length_um,815603
atr_top,bench_cycles_per_sample_pair,2
atr_top,bench_merge_latency_cycles,40
atr_top,cell_area_um2,375283
atr_top,core_area_um2,5.01645e+06
atr_top,die_area_um2,5.09007e+06
atr_top,excepted_endpoints,16
atr_top,exceptions,8
atr_top,hold_slack_ns,0.189369
atr_top,max_delays_ns,6.451
atr_top,period_ns,6.451
atr_top,power_mw,99.209
atr_top,setup_slack_ns,0.475032
atr_top,synth_cells,17116
atr_top,timed_endpoints,12028
atr_top,wire_length_um,2.25396e+06
atr_top-eco,bench_cycles_per_sample_pair,2
atr_top-eco,bench_merge_latency_cycles,40
atr_top-eco,cell_area_um2,379015
atr_top-eco,core_area_um2,5.01645e+06
atr_top-eco,die_area_um2,5.09007e+06
atr_top-eco,excepted_endpoints,16
atr_top-eco,exceptions,8
atr_top-eco,hold_slack_ns,0.160653
atr_top-eco,max_delays_ns,6.451
atr_top-eco,period_ns,6.451
atr_top-eco,power_mw,99.4454
atr_top-eco,setup_slack_ns,0.339202
atr_top-eco,synth_cells,17159
atr_top-eco,timed_endpoints,12124
atr_top-eco,wire_length_um,2.27999e+06
