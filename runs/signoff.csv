name,figure,value
merlin_prach,bench_cycles,74310
merlin_prach,bench_idle_end_ns,51244.3
merlin_prach,bench_idle_start_ns,47106.7
merlin_prach,bench_root_cycles,512
merlin_prach,bench_workload_end_ns,46968.8
merlin_prach,bench_workload_start_ns,466.997
merlin_prach,cell_area_um2,4546.55
merlin_prach,core_area_um2,34390.3
merlin_prach,die_area_um2,189942
merlin_prach,die_aspect,1.40044
merlin_prach,excepted_endpoints,1629
merlin_prach,exceptions,15
merlin_prach,hold_slack_ns,0.012297
merlin_prach,max_delays_ns,13.1896
merlin_prach,period_ns,0.6896
merlin_prach,power_mw,773.649
merlin_prach,setup_slack_ns,0.017598
merlin_prach,synth_cells,18026
merlin_prach,timed_endpoints,25852
merlin_prach,wire_length_um,374077
prach_lane,bench_cycles,74310
prach_lane,bench_idle_end_ns,51244.3
prach_lane,bench_idle_start_ns,47106.7
prach_lane,bench_root_cycles,512
prach_lane,bench_workload_end_ns,46968.8
prach_lane,bench_workload_start_ns,466.997
prach_lane,cell_area_um2,15270.6
prach_lane,core_area_um2,36591.8
prach_lane,die_area_um2,37451.4
prach_lane,excepted_endpoints,8
prach_lane,exceptions,5
prach_lane,hold_slack_ns,0.005345
prach_lane,period_ns,0.6896
prach_lane,power_mw,168.533
prach_lane,setup_slack_ns,0.004604
prach_lane,synth_cells,93417
prach_lane,timed_endpoints,50268
prach_lane,wire_length_um,530243
