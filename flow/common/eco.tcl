# One repair round on the routed database. Only nets whose pins changed or
# moved are routed again.
load_stage route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# parasitics
# ECO_SPEF_DIR names a sign-off run's parasitics folder (CORNER.spef); the
# router's own extraction stands in without it.
if {[info exists ::env(ECO_SPEF_DIR)]} {
  foreach corner $corners { read_spef -corner $corner $::env(ECO_SPEF_DIR)/$kit_corner($corner).spef }
} else {
  read_spef $pnr_dir/route.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# A register named in early_clock_cells takes its clock from the input of its
# leaf buffer, one buffer ahead of the leaf.
proc lead_clocks {patterns} {
  foreach pattern $patterns {
    foreach inst [get_cells -quiet $pattern] {
      set clock_pin [[[ord::get_db_block] findInst [get_name $inst]] findITerm CLK]
      set leaf [$clock_pin getNet]
      set buffer ""
      foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
      }
      if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} continue
      set upper [[$buffer findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $upper
      puts "eco: [get_name $inst] clocked from [$upper getName], above [$leaf getName]"
    }
  }
}

remove_fillers
global_route -start_incremental
if {[info exists early_clock_cells]} { lead_clocks $early_clock_cells }
repair_design
set eco_margin $setup_margin
if {[info exists eco_setup_margin]} { set eco_margin $eco_setup_margin }
repair_timing -setup -setup_margin $eco_margin
trim_slvt $slvt_share_limit
set_dont_use {*_ASAP7_75t_SL}
repair_timing -setup -setup_margin $eco_margin
spend_slvt $slvt_share_limit $eco_margin
repair_timing -hold -hold_margin $hold_margin {*}[tool_options hold_repair]
detailed_placement
global_route -end_incremental
detailed_route -output_drc $pnr_dir/eco_drc.rpt {*}[tool_options detailed_route]
filler_placement $filler_cells
global_connect
check_placement

# hand-off
save_stage eco
write_def $pnr_dir/final.def
write_verilog $pnr_dir/final.v
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $pnr_dir/final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $pnr_dir/eco_limits.txt
report_checks -path_delay min_max -digits 1 > $pnr_dir/eco_paths.txt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $pnr_dir/eco_setup.txt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $pnr_dir/eco_hold.txt
