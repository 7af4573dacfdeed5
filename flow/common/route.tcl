load_stage cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
# Without -allow_congestion the router stops on any overflow, so detailed
# routing never starts on an overfull grid.
global_route -congestion_report_file $pnr_dir/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[tool_options hold_repair]
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# detailed route
detailed_route -output_drc $pnr_dir/route_drc.rpt {*}[tool_options detailed_route]
filler_placement $filler_cells
global_connect
check_placement

# Extraction drops the router's patches, so the database is written first.
save_stage route
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $pnr_dir/route.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $pnr_dir/route_limits.txt
report_checks -path_delay min_max -digits 1 > $pnr_dir/route_paths.txt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $pnr_dir/route_setup.txt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $pnr_dir/route_hold.txt
