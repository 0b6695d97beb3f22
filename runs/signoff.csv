name,figure,value
bottrop_clu,bench_cells_per_crossing,125
bottrop_clu,bench_lanes,5
bottrop_clu,bench_latency_cycles,90
bottrop_clu,bench_traffic_end_ns,48929
bottrop_clu,bench_traffic_start_ns,38950
bottrop_clu,cell_area_um2,10306.4
bottrop_clu,core_area_um2,29100.3
bottrop_clu,die_area_um2,30636.2
bottrop_clu,excepted_endpoints,324
bottrop_clu,exceptions,20
bottrop_clu,hold_slack_ns,0.002609
bottrop_clu,lane_cells_per_crossing,25
bottrop_clu,logic_power_mw,23.2927
bottrop_clu,max_delays_ns,0.998
bottrop_clu,period_ns,0.998
bottrop_clu,power_mw,100.266
bottrop_clu,setup_slack_ns,0.00698
bottrop_clu,synth_cells,66830
bottrop_clu,timed_endpoints,40020
bottrop_clu,wire_length_um,525834
bottrop_clu_eco,bench_cells_per_crossing,125
bottrop_clu_eco,bench_lanes,5
bottrop_clu_eco,bench_latency_cycles,90
bottrop_clu_eco,bench_traffic_end_ns,48929
bottrop_clu_eco,bench_traffic_start_ns,38950
bottrop_clu_eco,cell_area_um2,10463.1
bottrop_clu_eco,core_area_um2,29100.3
bottrop_clu_eco,die_area_um2,30636.2
bottrop_clu_eco,excepted_endpoints,324
bottrop_clu_eco,exceptions,20
bottrop_clu_eco,hold_slack_ns,0.006407
bottrop_clu_eco,lane_cells_per_crossing,25
bottrop_clu_eco,logic_power_mw,23.8779
bottrop_clu_eco,max_delays_ns,0.998
bottrop_clu_eco,period_ns,0.998
bottrop_clu_eco,power_mw,100.862
bottrop_clu_eco,setup_slack_ns,0.002704
bottrop_clu_eco,synth_cells,66830
bottrop_clu_eco,timed_endpoints,40020
bottrop_clu_eco,wire_length_um,526963
