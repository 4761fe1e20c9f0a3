name,figure,value
gdec,bench_busy_share,79.3
gdec,bench_cycles,169110
gdec,bench_cycles_per_bin,2.26
gdec,bench_cycles_per_node,22.23
gdec,bench_window_end_ns,139541
gdec,bench_window_start_ns,47471.4
gdec,cell_area_um2,1444.03
gdec,core_area_um2,51946.3
gdec,die_area_um2,52453.5
gdec,excepted_endpoints,7800
gdec,exceptions,18
gdec,hold_slack_ns,0.007285
gdec,max_delays_ns,1.6
gdec,period_ns,0.8333
gdec,power_mw,112.025
gdec,setup_slack_ns,0.041344
gdec,synth_cells,6735
gdec,timed_endpoints,9986
gdec,wire_length_um,112322
gdec_eco,bench_busy_share,79.3
gdec_eco,bench_cycles,169110
gdec_eco,bench_cycles_per_bin,2.26
gdec_eco,bench_cycles_per_node,22.23
gdec_eco,bench_window_end_ns,139541
gdec_eco,bench_window_start_ns,47471.4
gdec_eco,cell_area_um2,1444.03
gdec_eco,core_area_um2,51946.3
gdec_eco,die_area_um2,52453.5
gdec_eco,excepted_endpoints,7800
gdec_eco,exceptions,18
gdec_eco,hold_slack_ns,0.007359
gdec_eco,max_delays_ns,1.6
gdec_eco,period_ns,0.8333
gdec_eco,power_mw,112.026
gdec_eco,setup_slack_ns,0.042747
gdec_eco,synth_cells,6735
gdec_eco,timed_endpoints,9986
gdec_eco,wire_length_um,112149
gdec_lane,bench_busy_share,79.3
gdec_lane,bench_cycles,169110
gdec_lane,bench_cycles_per_bin,2.26
gdec_lane,bench_cycles_per_node,22.23
gdec_lane,bench_window_end_ns,139541
gdec_lane,bench_window_start_ns,47471.4
gdec_lane,cell_area_um2,3563.57
gdec_lane,core_area_um2,12036.2
gdec_lane,die_area_um2,12281.5
gdec_lane,excepted_endpoints,0
gdec_lane,exceptions,4
gdec_lane,hold_slack_ns,0.008739
gdec_lane,period_ns,0.8333
gdec_lane,power_mw,33.595
gdec_lane,setup_slack_ns,0.040447
gdec_lane,synth_cells,20552
gdec_lane,timed_endpoints,19890
gdec_lane,wire_length_um,175705
gdec_lane_eco,bench_busy_share,79.3
gdec_lane_eco,bench_cycles,169110
gdec_lane_eco,bench_cycles_per_bin,2.26
gdec_lane_eco,bench_cycles_per_node,22.23
gdec_lane_eco,bench_window_end_ns,139541
gdec_lane_eco,bench_window_start_ns,47471.4
gdec_lane_eco,cell_area_um2,3563.57
gdec_lane_eco,core_area_um2,12036.2
gdec_lane_eco,die_area_um2,12281.5
gdec_lane_eco,excepted_endpoints,0
gdec_lane_eco,exceptions,4
gdec_lane_eco,hold_slack_ns,0.008739
gdec_lane_eco,period_ns,0.8333
gdec_lane_eco,power_mw,33.595
gdec_lane_eco,setup_slack_ns,0.040447
gdec_lane_eco,synth_cells,20552
gdec_lane_eco,timed_endpoints,19890
gdec_lane_eco,wire_length_um,175697
gdec_x4,bench_busy_share,77.5
gdec_x4,bench_cycles,170622
gdec_x4,bench_cycles_per_bin,2.27
gdec_x4,bench_cycles_per_node,22.71
gdec_x4,bench_window_end_ns,140800
gdec_x4,bench_window_start_ns,47471.4
gdec_x4,cell_area_um2,1546.81
gdec_x4,core_area_um2,68093.4
gdec_x4,die_area_um2,68673.9
gdec_x4,excepted_endpoints,8188
gdec_x4,exceptions,18
gdec_x4,hold_slack_ns,0.007421
gdec_x4,max_delays_ns,1.6
gdec_x4,period_ns,0.8333
gdec_x4,power_mw,145.875
gdec_x4,setup_slack_ns,0.099006
gdec_x4,synth_cells,7337
gdec_x4,timed_endpoints,10913
gdec_x4,wire_length_um,119847
gdec_x4_eco,bench_busy_share,77.5
gdec_x4_eco,bench_cycles,170622
gdec_x4_eco,bench_cycles_per_bin,2.27
gdec_x4_eco,bench_cycles_per_node,22.71
gdec_x4_eco,bench_window_end_ns,140800
gdec_x4_eco,bench_window_start_ns,47471.4
gdec_x4_eco,cell_area_um2,1546.81
gdec_x4_eco,core_area_um2,68093.4
gdec_x4_eco,die_area_um2,68673.9
gdec_x4_eco,excepted_endpoints,8188
gdec_x4_eco,exceptions,18
gdec_x4_eco,hold_slack_ns,0.008929
gdec_x4_eco,max_delays_ns,1.6
gdec_x4_eco,period_ns,0.8333
gdec_x4_eco,power_mw,145.876
gdec_x4_eco,setup_slack_ns,0.098773
gdec_x4_eco,synth_cells,7337
gdec_x4_eco,timed_endpoints,10913
gdec_x4_eco,wire_length_um,119615
