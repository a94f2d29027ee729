name,figure,value
hts_top,bench_lane_pixels_per_cycle,0.9993
hts_top,bench_traffic_end_ns,150962
hts_top,bench_traffic_start_ns,53921.7
hts_top,cell_area_um2,2.34179e+06
hts_top,core_area_um2,6.64569e+06
hts_top,die_area_um2,6.87202e+06
hts_top,excepted_endpoints,13026
hts_top,exceptions,13
hts_top,hold_slack_ns,0.088614
hts_top,max_delays_ns,67.8125
hts_top,multicycles,3
hts_top,period_ns,7.8125
hts_top,power_mw,147.848
hts_top,setup_slack_ns,0.635496
hts_top,synth_cells,123368
hts_top,timed_endpoints,78198
hts_top,wire_length_um,1.14533e+07
hts_top_144,bench_lane_pixels_per_cycle,0.9993
hts_top_144,bench_traffic_end_ns,134342
hts_top_144,bench_traffic_start_ns,48081.7
hts_top_144,cell_area_um2,2.34179e+06
hts_top_144,core_area_um2,6.64569e+06
hts_top_144,die_area_um2,6.87202e+06
hts_top_144,excepted_endpoints,13026
hts_top_144,exceptions,13
hts_top_144,hold_slack_ns,0.088614
hts_top_144,max_delays_ns,66.944
hts_top_144,multicycles,3
hts_top_144,period_ns,6.944
hts_top_144,power_mw,166.327
hts_top_144,setup_slack_ns,0.154351
hts_top_144,synth_cells,123368
hts_top_144,timed_endpoints,78198
hts_top_144,wire_length_um,1.14533e+07
hts_top_144_eco,bench_lane_pixels_per_cycle,0.9993
hts_top_144_eco,bench_traffic_end_ns,134342
hts_top_144_eco,bench_traffic_start_ns,48081.7
hts_top_144_eco,cell_area_um2,2.34452e+06
hts_top_144_eco,core_area_um2,6.64569e+06
hts_top_144_eco,die_area_um2,6.87202e+06
hts_top_144_eco,eco_cells_added_and_moved,308
hts_top_144_eco,eco_cells_disturbed,308
hts_top_144_eco,excepted_endpoints,13028
hts_top_144_eco,exceptions,13
hts_top_144_eco,hold_slack_ns,0.088852
hts_top_144_eco,max_delays_ns,66.944
hts_top_144_eco,multicycles,3
hts_top_144_eco,period_ns,6.944
hts_top_144_eco,power_mw,166.507
hts_top_144_eco,setup_slack_ns,0.153229
hts_top_144_eco,synth_cells,123803
hts_top_144_eco,timed_endpoints,78204
hts_top_144_eco,wire_length_um,1.14829e+07
hts_top_eco,bench_lane_pixels_per_cycle,0.9993
hts_top_eco,bench_traffic_end_ns,150962
hts_top_eco,bench_traffic_start_ns,53921.7
hts_top_eco,cell_area_um2,2.34452e+06
hts_top_eco,core_area_um2,6.64569e+06
hts_top_eco,die_area_um2,6.87202e+06
hts_top_eco,eco_cells_added_and_moved,308
hts_top_eco,eco_cells_disturbed,308
hts_top_eco,excepted_endpoints,13028
hts_top_eco,exceptions,13
hts_top_eco,hold_slack_ns,0.088852
hts_top_eco,max_delays_ns,67.8125
hts_top_eco,multicycles,3
hts_top_eco,period_ns,7.8125
hts_top_eco,power_mw,148.009
hts_top_eco,setup_slack_ns,0.639168
hts_top_eco,synth_cells,123803
hts_top_eco,timed_endpoints,78204
hts_top_eco,wire_length_um,1.14829e+07
