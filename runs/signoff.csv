name,figure,value
merlin_prach,bench_cycles,74310
merlin_prach,bench_idle_end_ns,51244.3
merlin_prach,bench_idle_start_ns,47106.7
merlin_prach,bench_root_cycles,512
merlin_prach,bench_workload_end_ns,46968.8
merlin_prach,bench_workload_start_ns,466.997
merlin_prach,cell_area_um2,4764.36
merlin_prach,core_area_um2,34390.3
merlin_prach,die_area_um2,189942
merlin_prach,die_aspect,1.40044
merlin_prach,excepted_endpoints,1629
merlin_prach,exceptions,15
merlin_prach,hold_slack_ns,0.013108
merlin_prach,max_delays_ns,13.1896
merlin_prach,period_ns,0.6896
merlin_prach,power_mw,776.596
merlin_prach,setup_slack_ns,0.013299
merlin_prach,synth_cells,18141
merlin_prach,timed_endpoints,25956
merlin_prach,wire_length_um,378387
merlin_prach_eco,bench_cycles,74310
merlin_prach_eco,bench_idle_end_ns,51244.3
merlin_prach_eco,bench_idle_start_ns,47106.7
merlin_prach_eco,bench_root_cycles,512
merlin_prach_eco,bench_workload_end_ns,46968.8
merlin_prach_eco,bench_workload_start_ns,466.997
merlin_prach_eco,cell_area_um2,4764.36
merlin_prach_eco,core_area_um2,34390.3
merlin_prach_eco,die_area_um2,189942
merlin_prach_eco,die_aspect,1.40044
merlin_prach_eco,excepted_endpoints,1629
merlin_prach_eco,exceptions,15
merlin_prach_eco,hold_slack_ns,0.013108
merlin_prach_eco,max_delays_ns,13.1896
merlin_prach_eco,period_ns,0.6896
merlin_prach_eco,power_mw,776.596
merlin_prach_eco,setup_slack_ns,0.013265
merlin_prach_eco,synth_cells,18145
merlin_prach_eco,timed_endpoints,25956
merlin_prach_eco,wire_length_um,378634
prach_lane,bench_cycles,74310
prach_lane,bench_idle_end_ns,51244.3
prach_lane,bench_idle_start_ns,47106.7
prach_lane,bench_root_cycles,512
prach_lane,bench_workload_end_ns,46968.8
prach_lane,bench_workload_start_ns,466.997
prach_lane,cell_area_um2,15457.3
prach_lane,core_area_um2,36591.8
prach_lane,die_area_um2,37451.4
prach_lane,excepted_endpoints,8
prach_lane,exceptions,5
prach_lane,hold_slack_ns,0.008272
prach_lane,period_ns,0.6896
prach_lane,power_mw,169.165
prach_lane,setup_slack_ns,0.005336
prach_lane,synth_cells,93417
prach_lane,timed_endpoints,50400
prach_lane,wire_length_um,540586
