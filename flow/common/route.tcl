load_stage cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

global_route -congestion_report_file $pnr_dir/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 50
repair_timing -hold -hold_margin 5
detailed_placement
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $pnr_dir/route_drc.rpt -droute_end_iter 30
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
global_connect
check_placement

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $pnr_dir/route.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay min_max -digits 1 > $pnr_dir/route_paths.txt
save_stage route
