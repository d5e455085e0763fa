name,figure,value
prach_part,bench_dft139_cycles,5615
prach_part,bench_dft839_cycles,26451
prach_part,bench_lanes,1
prach_part,bench_symbol_cycles,22585
prach_part,cell_area_um2,6823.45
prach_part,core_area_um2,34971.3
prach_part,die_area_um2,35811
prach_part,excepted_endpoints,0
prach_part,exceptions,4
prach_part,hold_slack_ns,0.009187
prach_part,period_ns,0.9042
prach_part,power_mw,49.5793
prach_part,setup_slack_ns,0.022406
prach_part,synth_cells,38240
prach_part,timed_endpoints,36178
prach_part,wire_length_um,419421
prach_top,bench_dft139_cycles,5615
prach_top,bench_dft839_cycles,26451
prach_top,bench_lanes,1
prach_top,bench_symbol_cycles,22585
prach_top,cell_area_um2,6166.33
prach_top,core_area_um2,40308.9
prach_top,dft139_lane_cycles,5615
prach_top,dft839_lane_cycles,26451
prach_top,die_area_um2,349220
prach_top,excepted_endpoints,2438
prach_top,exceptions,10
prach_top,hold_slack_ns,0.003466
prach_top,max_delays_ns,5.9042
prach_top,period_ns,0.9042
prach_top,power_mw,410.576
prach_top,setup_slack_ns,0.038253
prach_top,synth_cells,27530
prach_top,timed_endpoints,35892
prach_top,wire_length_um,729443
