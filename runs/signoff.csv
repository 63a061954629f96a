name,figure,value
pfb_lane,bench_cycles,3379
pfb_lane,cell_area_um2,179787
pfb_lane,core_area_um2,967017
pfb_lane,die_area_um2,1.07906e+06
pfb_lane,excepted_endpoints,0
pfb_lane,exceptions,4
pfb_lane,hold_slack_ns,0.039966
pfb_lane,period_ns,8.695
pfb_lane,power_mw,26.9546
pfb_lane,setup_slack_ns,1.01507
pfb_lane,synth_cells,8023
pfb_lane,timed_endpoints,5820
pfb_lane,wire_length_um,877288
pfb_top,bench_cycles,64306
pfb_top,bench_duplicates_per_frame,56
pfb_top,bench_frame_cycles,128
pfb_top,bench_workload_end_ns,541609
pfb_top,bench_workload_start_ns,510442
pfb_top,cell_area_um2,501186
pfb_top,core_area_um2,5.63432e+06
pfb_top,die_area_um2,5.63513e+06
pfb_top,excepted_endpoints,5272
pfb_top,exceptions,20
pfb_top,hold_slack_ns,0.103369
pfb_top,max_delays_ns,83.695
pfb_top,period_ns,8.695
pfb_top,power_mw,126.223
pfb_top,setup_slack_ns,0.743202
pfb_top,synth_cells,16390
pfb_top,timed_endpoints,25618
pfb_top,wire_length_um,2.73162e+06
pfb_top_eco,bench_cycles,64306
pfb_top_eco,bench_duplicates_per_frame,56
pfb_top_eco,bench_frame_cycles,128
pfb_top_eco,bench_workload_end_ns,541609
pfb_top_eco,bench_workload_start_ns,510442
pfb_top_eco,cell_area_um2,501183
pfb_top_eco,core_area_um2,5.63432e+06
pfb_top_eco,die_area_um2,5.63513e+06
pfb_top_eco,excepted_endpoints,5272
pfb_top_eco,exceptions,20
pfb_top_eco,hold_slack_ns,0.101699
pfb_top_eco,max_delays_ns,83.695
pfb_top_eco,period_ns,8.695
pfb_top_eco,power_mw,126.225
pfb_top_eco,setup_slack_ns,0.758972
pfb_top_eco,synth_cells,16378
pfb_top_eco,timed_endpoints,25618
pfb_top_eco,wire_length_um,2.73187e+06
