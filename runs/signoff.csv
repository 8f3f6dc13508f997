name,figure,value
stowe_csc,bench_class_latency_cycles,14
stowe_csc,bench_clean_latency_excess_cycles,23
stowe_csc,bench_cycles_per_kpixel,2000
stowe_csc,bench_traffic_end_ns,2.70781e+06
stowe_csc,bench_traffic_start_ns,428411
stowe_csc,cell_area_um2,850934
stowe_csc,core_area_um2,3.04598e+06
stowe_csc,die_area_um2,3.04598e+06
stowe_csc,excepted_endpoints,1158
stowe_csc,exceptions,8
stowe_csc,hold_slack_ns,0.087931
stowe_csc,max_delays_ns,8.695
stowe_csc,multicycles,3
stowe_csc,period_ns,8.695
stowe_csc,power_mw,38.274
stowe_csc,setup_slack_ns,0.129188
stowe_csc,synth_cells,37173
stowe_csc,timed_endpoints,37338
stowe_csc,wire_length_um,4.18021e+06
