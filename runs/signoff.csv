name,figure,value
hts_top,bench_lane_pixels_per_cycle,0.9993
hts_top,bench_traffic_end_ns,150962
hts_top,bench_traffic_start_ns,53921.7
hts_top,cell_area_um2,2.36123e+06
hts_top,core_area_um2,6.64569e+06
hts_top,die_area_um2,6.87202e+06
hts_top,excepted_endpoints,13146
hts_top,exceptions,13
hts_top,hold_slack_ns,0.082345
hts_top,max_delays_ns,67.8125
hts_top,multicycles,3
hts_top,period_ns,7.8125
hts_top,power_mw,149.006
hts_top,setup_slack_ns,0.505863
hts_top,synth_cells,124935
hts_top,timed_endpoints,78888
hts_top,wire_length_um,1.14699e+07
hts_top_144,bench_lane_pixels_per_cycle,0.9993
hts_top_144,bench_traffic_end_ns,134342
hts_top_144,bench_traffic_start_ns,48081.7
hts_top_144,cell_area_um2,2.36123e+06
hts_top_144,core_area_um2,6.64569e+06
hts_top_144,die_area_um2,6.87202e+06
hts_top_144,excepted_endpoints,13146
hts_top_144,exceptions,13
hts_top_144,hold_slack_ns,0.082345
hts_top_144,max_delays_ns,66.944
hts_top_144,multicycles,3
hts_top_144,period_ns,6.944
hts_top_144,power_mw,167.61
hts_top_144,setup_slack_ns,0.071614
hts_top_144,synth_cells,124935
hts_top_144,timed_endpoints,78888
hts_top_144,wire_length_um,1.14699e+07
hts_top_144_eco,bench_lane_pixels_per_cycle,0.9993
hts_top_144_eco,bench_traffic_end_ns,134342
hts_top_144_eco,bench_traffic_start_ns,48081.7
hts_top_144_eco,cell_area_um2,2.36457e+06
hts_top_144_eco,core_area_um2,6.64569e+06
hts_top_144_eco,die_area_um2,6.87202e+06
hts_top_144_eco,eco_cells_added_and_moved,388
hts_top_144_eco,eco_cells_disturbed,388
hts_top_144_eco,excepted_endpoints,13148
hts_top_144_eco,exceptions,13
hts_top_144_eco,hold_slack_ns,0.082438
hts_top_144_eco,max_delays_ns,66.944
hts_top_144_eco,multicycles,3
hts_top_144_eco,period_ns,6.944
hts_top_144_eco,power_mw,167.796
hts_top_144_eco,setup_slack_ns,0.073154
hts_top_144_eco,synth_cells,124676
hts_top_144_eco,timed_endpoints,78894
hts_top_144_eco,wire_length_um,1.14983e+07
hts_top_eco,bench_lane_pixels_per_cycle,0.9993
hts_top_eco,bench_traffic_end_ns,150962
hts_top_eco,bench_traffic_start_ns,53921.7
hts_top_eco,cell_area_um2,2.36457e+06
hts_top_eco,core_area_um2,6.64569e+06
hts_top_eco,die_area_um2,6.87202e+06
hts_top_eco,eco_cells_added_and_moved,388
hts_top_eco,eco_cells_disturbed,388
hts_top_eco,excepted_endpoints,13148
hts_top_eco,exceptions,13
hts_top_eco,hold_slack_ns,0.082438
hts_top_eco,max_delays_ns,67.8125
hts_top_eco,multicycles,3
hts_top_eco,period_ns,7.8125
hts_top_eco,power_mw,149.17
hts_top_eco,setup_slack_ns,0.507406
hts_top_eco,synth_cells,124676
hts_top_eco,timed_endpoints,78894
hts_top_eco,wire_length_um,1.14983e+07
