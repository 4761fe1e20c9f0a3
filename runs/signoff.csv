name,figure,value
gdec_lane,bench_cycles,168485
gdec_lane,bench_cycles_per_bin,2.27
gdec_lane,bench_cycles_per_node,24.87
gdec_lane,bench_window_end_ns,139024
gdec_lane,bench_window_start_ns,47471.4
gdec_lane,cell_area_um2,3897.99
gdec_lane,core_area_um2,12031.6
gdec_lane,die_area_um2,12276.8
gdec_lane,excepted_endpoints,0
gdec_lane,exceptions,4
gdec_lane,hold_slack_ns,0.007747
gdec_lane,period_ns,0.8333
gdec_lane,power_mw,38.6416
gdec_lane,setup_slack_ns,0.034868
gdec_lane,synth_cells,24132
gdec_lane,timed_endpoints,19622
gdec_lane,wire_length_um,175660
