# One repair round on the routed database: only the nets whose pins moved are
# routed again.
load_stage route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
# the sign-off's own parasitics where given, else the router's
set spef $pnr_dir/route.spef
if {[info exists ::env(ECO_SPEF)]} { set spef $::env(ECO_SPEF) }

remove_fillers
global_route -start_incremental
read_spef $spef
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
detailed_route -output_drc $pnr_dir/eco_drc.rpt
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
global_connect

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
save_stage eco
