name,figure,value
stowe_csc,bench_class_latency_cycles,14
stowe_csc,bench_clean_latency_excess_cycles,23
stowe_csc,bench_cycles_per_kpixel,2000
stowe_csc,bench_traffic_end_ns,2.70781e+06
stowe_csc,bench_traffic_start_ns,428411
stowe_csc,cell_area_um2,863429
stowe_csc,core_area_um2,3.04598e+06
stowe_csc,die_area_um2,3.04598e+06
stowe_csc,excepted_endpoints,1158
stowe_csc,exceptions,8
stowe_csc,hold_slack_ns,0.085116
stowe_csc,max_delays_ns,8.695
stowe_csc,multicycles,3
stowe_csc,period_ns,8.695
stowe_csc,power_mw,37.7253
stowe_csc,setup_slack_ns,0.152351
stowe_csc,synth_cells,37205
stowe_csc,timed_endpoints,37338
stowe_csc,wire_length_um,4.09603e+06
stowe_csc_eco,bench_class_latency_cycles,14
stowe_csc_eco,bench_clean_latency_excess_cycles,23
stowe_csc_eco,bench_cycles_per_kpixel,2000
stowe_csc_eco,bench_traffic_end_ns,2.70781e+06
stowe_csc_eco,bench_traffic_start_ns,428411
stowe_csc_eco,cell_area_um2,863429
stowe_csc_eco,core_area_um2,3.04598e+06
stowe_csc_eco,die_area_um2,3.04598e+06
stowe_csc_eco,excepted_endpoints,1158
stowe_csc_eco,exceptions,8
stowe_csc_eco,hold_slack_ns,0.085121
stowe_csc_eco,max_delays_ns,8.695
stowe_csc_eco,multicycles,3
stowe_csc_eco,period_ns,8.695
stowe_csc_eco,power_mw,37.7278
stowe_csc_eco,setup_slack_ns,0.150687
stowe_csc_eco,synth_cells,37162
stowe_csc_eco,timed_endpoints,37346
stowe_csc_eco,wire_length_um,4.09949e+06
