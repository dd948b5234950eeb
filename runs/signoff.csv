name,figure,value
atr12_part,bench_cycles_per_sample_pair,2
atr12_part,bench_merge_latency_cycles,48
atr12_part,cell_area_um2,558082
atr12_part,core_area_um2,811008
atr12_part,die_area_um2,839777
atr12_part,excepted_endpoints,0
atr12_part,exceptions,4
atr12_part,hold_slack_ns,0.099114
atr12_part,period_ns,6.451
atr12_part,power_mw,32.305
atr12_part,setup_slack_ns,0.353897
atr12_part,synth_cells,31083
atr12_part,timed_endpoints,22352
atr12_part,wire_length_um,1.23604e+06
atr12_top,bench_cycles_per_sample_pair,2
atr12_top,bench_merge_latency_cycles,48
atr12_top,cell_area_um2,434503
atr12_top,core_area_um2,6.81481e+06
atr12_top,die_area_um2,6.90386e+06
atr12_top,excepted_endpoints,16
atr12_top,exceptions,8
atr12_top,hold_slack_ns,0.174445
atr12_top,max_delays_ns,6.451
atr12_top,period_ns,6.451
atr12_top,power_mw,142.128
atr12_top,setup_slack_ns,0.153533
atr12_top,synth_cells,18244
atr12_top,timed_endpoints,14316
atr12_top,wire_length_um,2.95842e+06
atr_part,bench_cycles_per_sample_pair,2
atr_part,bench_merge_latency_cycles,40
atr_part,cell_area_um2,372525
atr_part,core_area_um2,536237
atr_part,die_area_um2,559657
atr_part,excepted_endpoints,0
atr_part,exceptions,4
atr_part,hold_slack_ns,0.095515
atr_part,period_ns,6.451
atr_part,power_mw,22.622
atr_part,setup_slack_ns,0.315521
atr_part,synth_cells,20961
atr_part,timed_endpoints,15394
atr_part,wire_length_um,818836
atr_top,bench_cycles_per_sample_pair,2
atr_top,bench_merge_latency_cycles,40
atr_top,cell_area_um2,380697
atr_top,core_area_um2,5.03677e+06
atr_top,die_area_um2,5.1106e+06
atr_top,excepted_endpoints,16
atr_top,exceptions,8
atr_top,hold_slack_ns,0.235062
atr_top,max_delays_ns,6.451
atr_top,period_ns,6.451
atr_top,power_mw,102
atr_top,setup_slack_ns,0.372487
atr_top,synth_cells,17103
atr_top,timed_endpoints,12124
atr_top,wire_length_um,2.29441e+06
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
