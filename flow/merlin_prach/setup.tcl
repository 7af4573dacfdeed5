set memory_masters {fakeram7_256x32}
set lane_dir build/views/prach_lane
set block_lefs [list $lane_dir/prach_lane.lef]
array set block_libraries [list slow $lane_dir/prach_lane_ss.lib typical $lane_dir/prach_lane_tt.lib \
  fast $lane_dir/prach_lane_ff.lib]
source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/outline.tcl

# test inputs
# test_mode stays held low: free, it opens the reset synchronizer's bypass to
# every reset pin and to both edges' ports. scan_en is left free for repair,
# but it reaches both clock domains, so its paths carry no timing in the flow.
set test_ports {scan_en}
proc hook_constraints_read {} {
  set_false_path -from [get_ports scan_en]
}

# floorplan
set macro_halo 1.0

# pins
set prach_layers {M4 M6}
set report_layers {M4 M6}
set north_layers {M5 M7}
set north_pin_span 60.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# spares
set spare_pitch 34.0
set fabric_clusters 2

# scan
set core_chains 8
set fabric_chain 8


# eco
# Sign-off extraction reads the accumulator's SRAM read paths some 10 ps
# slower than the router's (-9.5 ps at sign-off against +0.2 ps in the
# flow), so the ECO repair keeps that much in hand.
set eco_setup_margin 10
