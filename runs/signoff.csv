name,figure,value
prach_part,bench_dft139_cycles,5615
prach_part,bench_dft839_cycles,26451
prach_part,bench_lanes,1
prach_part,bench_symbol_cycles,22585
prach_part,cell_area_um2,6988.69
prach_part,core_area_um2,34971.3
prach_part,die_area_um2,35811
prach_part,excepted_endpoints,0
prach_part,exceptions,4
prach_part,hold_slack_ns,0.009187
prach_part,period_ns,0.9042
prach_part,power_mw,49.5793
prach_part,setup_slack_ns,0.022406
prach_part,synth_cells,38940
prach_part,timed_endpoints,36178
prach_part,wire_length_um,419421
prach_part_eco,bench_dft139_cycles,5615
prach_part_eco,bench_dft839_cycles,26451
prach_part_eco,bench_lanes,1
prach_part_eco,bench_scaler_mean_error_lsb,-0.0001843
prach_part_eco,bench_scaler_values,7.8519e+06
prach_part_eco,bench_symbol_cycles,22585
prach_part_eco,cell_area_um2,7021.71
prach_part_eco,core_area_um2,34971.3
prach_part_eco,die_area_um2,35811
prach_part_eco,excepted_endpoints,0
prach_part_eco,exceptions,4
prach_part_eco,hold_slack_ns,0.010067
prach_part_eco,period_ns,0.9042
prach_part_eco,power_mw,49.649
prach_part_eco,setup_slack_ns,0.033916
prach_part_eco,synth_cells,39322
prach_part_eco,timed_endpoints,36194
prach_part_eco,wire_length_um,430795
prach_top,bench_dft139_cycles,5615
prach_top,bench_dft839_cycles,26451
prach_top,bench_lanes,1
prach_top,bench_symbol_cycles,22585
prach_top,cell_area_um2,6295.18
prach_top,core_area_um2,40308.9
prach_top,dft139_lane_cycles,5615
prach_top,dft839_lane_cycles,26451
prach_top,die_area_um2,349220
prach_top,excepted_endpoints,2434
prach_top,exceptions,10
prach_top,hold_slack_ns,0.006588
prach_top,max_delays_ns,5.9042
prach_top,period_ns,0.9042
prach_top,power_mw,410.576
prach_top,setup_slack_ns,0.056844
prach_top,synth_cells,29804
prach_top,timed_endpoints,35892
prach_top,wire_length_um,741125
prach_top_eco,bench_dft139_cycles,5615
prach_top_eco,bench_dft839_cycles,26451
prach_top_eco,bench_lanes,1
prach_top_eco,bench_scaler_mean_error_lsb,-0.0001843
prach_top_eco,bench_scaler_values,7.8519e+06
prach_top_eco,bench_symbol_cycles,22585
prach_top_eco,cell_area_um2,6295.18
prach_top_eco,core_area_um2,40308.9
prach_top_eco,dft139_lane_cycles,5615
prach_top_eco,dft839_lane_cycles,26451
prach_top_eco,die_area_um2,349220
prach_top_eco,excepted_endpoints,2434
prach_top_eco,exceptions,10
prach_top_eco,hold_slack_ns,0.006588
prach_top_eco,max_delays_ns,5.9042
prach_top_eco,period_ns,0.9042
prach_top_eco,power_mw,411.134
prach_top_eco,setup_slack_ns,0.056844
prach_top_eco,synth_cells,29804
prach_top_eco,timed_endpoints,35892
prach_top_eco,wire_length_um,729443
