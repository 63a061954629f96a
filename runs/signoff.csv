name,figure,value
pfb_lane,bench_cycles,3379
pfb_lane,cell_area_um2,180758
pfb_lane,core_area_um2,967017
pfb_lane,die_area_um2,1.07906e+06
pfb_lane,excepted_endpoints,0
pfb_lane,exceptions,4
pfb_lane,hold_slack_ns,0.027518
pfb_lane,period_ns,8.695
pfb_lane,power_mw,26.812
pfb_lane,setup_slack_ns,1.13557
pfb_lane,synth_cells,8142
pfb_lane,timed_endpoints,9971
pfb_lane,wire_length_um,847416
pfb_lane_130,bench_cycles,3379
pfb_lane_130,cell_area_um2,180758
pfb_lane_130,core_area_um2,967017
pfb_lane_130,die_area_um2,1.07906e+06
pfb_lane_130,excepted_endpoints,0
pfb_lane_130,exceptions,4
pfb_lane_130,hold_slack_ns,0.027518
pfb_lane_130,period_ns,7.692
pfb_lane_130,power_mw,30.3112
pfb_lane_130,setup_slack_ns,0.132571
pfb_lane_130,synth_cells,8142
pfb_lane_130,timed_endpoints,9971
pfb_lane_130,wire_length_um,847416
pfb_top,bench_cycles,61264
pfb_top,bench_duplicates_per_frame,56
pfb_top,bench_frame_cycles,128
pfb_top,bench_workload_end_ns,515503
pfb_top,bench_workload_start_ns,484337
pfb_top,cell_area_um2,601557
pfb_top,core_area_um2,5.63432e+06
pfb_top,die_area_um2,5.63513e+06
pfb_top,excepted_endpoints,21492
pfb_top,exceptions,24
pfb_top,hold_slack_ns,0.114076
pfb_top,max_delays_ns,128.695
pfb_top,period_ns,8.695
pfb_top,power_mw,125.823
pfb_top,setup_slack_ns,1.05584
pfb_top,synth_cells,18300
pfb_top,timed_endpoints,50819
pfb_top,wire_length_um,3.09004e+06
pfb_top_130,bench_cycles,68387
pfb_top_130,bench_duplicates_per_frame,56
pfb_top_130,bench_frame_cycles,128
pfb_top_130,bench_workload_end_ns,510176
pfb_top_130,bench_workload_start_ns,482608
pfb_top_130,cell_area_um2,601557
pfb_top_130,core_area_um2,5.63432e+06
pfb_top_130,die_area_um2,5.63513e+06
pfb_top_130,excepted_endpoints,21492
pfb_top_130,exceptions,24
pfb_top_130,hold_slack_ns,0.114076
pfb_top_130,max_delays_ns,127.692
pfb_top_130,period_ns,7.692
pfb_top_130,power_mw,142.219
pfb_top_130,setup_slack_ns,0.052845
pfb_top_130,synth_cells,18300
pfb_top_130,timed_endpoints,50819
pfb_top_130,wire_length_um,3.09004e+06
