name,figure,value
prach_lane,bench_cycles,74307
prach_lane,bench_idle_end_ns,51242.2
prach_lane,bench_idle_start_ns,47104.6
prach_lane,bench_root_cycles,512
prach_lane,bench_workload_end_ns,46966.7
prach_lane,bench_workload_start_ns,464.928
prach_lane,cell_area_um2,16460.3
prach_lane,core_area_um2,29518.4
prach_lane,die_area_um2,37074.9
prach_lane,excepted_endpoints,8
prach_lane,exceptions,5
prach_lane,hold_slack_ns,0.010251
prach_lane,period_ns,0.6896
prach_lane,power_mw,174.316
prach_lane,setup_slack_ns,0.002982
prach_lane,synth_cells,93417
prach_lane,timed_endpoints,50268
prach_lane,wire_length_um,590477
