source flow/prach_lane/setup.tcl
load_stage pdn

set_routing_layers -signal $signal_layers -clock $clock_layers
# M5 clock wires have about a third of the resistance the platform assumes
set_wire_rc -clock -layer M5

# spare cells
# Clusters cover the rows below the memory row and beside it. Their flops
# take the lane's gated clock, which every lane register but the port
# registers of the clock enable and reset runs on.
source flow/common/spares.tcl
set segments [free_row_segments]
lassign [row_occupancy $segments] occupancy free
set lane_clock [[[[ord::get_db_block] findInst u_ctrl.u_lane_gate.u_icg] findITerm GCLK] getNet]
set index 0
foreach centre [spare_centres $segments $spare_pitch] {
  lassign $centre x y
  insert_spare_cluster $index $x $y $lane_clock [port_net scan_en] occupancy $free
  incr index
}
global_connect
report_spares $pnr_dir/spares.txt

# first placement, for the scan order
global_placement -density 0.62 -pad_left 1 -pad_right 1
set inputs [lmap index [chain_indexes] { format {scan_in[%d]} $index }]
set outputs [lmap port $inputs { string map {scan_in scan_out} $port }]
stitch_scan_chains [scan_flops core_clk] $inputs $outputs
report_chains $pnr_dir/scan_chains.txt

# timing-driven placement
global_placement -density 0.62 -pad_left 1 -pad_right 1 -timing_driven -routability_driven -incremental
estimate_parasitics -placement
buffer_ports
# Repair would otherwise fold a port buffer into a rebuffered net (in_valid
# once fed three clock gates straight from the port).
set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
repair_design
detailed_placement
estimate_parasitics -placement
# Every failing end is taken on: under 100% the repair also leaves out the
# closing of ends within reach that the design-loaded settings ask for.
repair_timing -setup -repair_tns 100
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_checks -path_delay max -group_path_count 5 -format end > $pnr_dir/place_setup.txt
report_checks -path_delay max -digits 1 > $pnr_dir/place_worst.txt
save_stage place
