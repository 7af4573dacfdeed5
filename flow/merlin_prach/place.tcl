source flow/merlin_prach/setup.tcl
load_stage pdn

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# first placement, for the scan order
global_placement -density 0.55 -pad_left 1 -pad_right 1

# Core chain k runs through a band of the top's core flops and then through
# chain k of every lane; the fabric chain holds the hclk flops alone.
set lanes [lsort [lmap inst [get_cells -filter "ref_name == prach_lane" *] { get_name $inst }]]
for {set chain 0} {$chain < $core_chains} {incr chain} { lappend core_inputs "scan_in\[$chain\]" }
set bands [scan_bands [scan_flops core_clk] $core_chains]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set net [thread_segment [port_net "scan_in\[$chain\]"] [lindex $bands $chain]]
  foreach lane $lanes {
    set net [thread_block $net [[ord::get_db_block] findInst $lane] "scan_in\[$chain\]" "scan_out\[$chain\]"]
  }
  connect_scan_output "scan_out\[$chain\]" $net
}
set fabric_flops [scan_flops hclk]
connect_scan_output "scan_out\[$fabric_chain\]" [thread_segment [port_net "scan_in\[$fabric_chain\]"] $fabric_flops]
report_chains $pnr_dir/scan_chains.txt

# timing-driven placement
global_placement -density 0.55 -pad_left 1 -pad_right 1 -timing_driven -routability_driven -incremental
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 50
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_checks -path_delay max -group_path_count 5 -format end > $pnr_dir/place_setup.txt
report_checks -path_delay max -digits 1 > $pnr_dir/place_worst.txt
save_stage place
