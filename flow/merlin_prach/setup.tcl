set memory_masters {fakeram7_256x32}
set lane_dir build/pnr/prach_lane
set block_lefs [list $lane_dir/prach_lane.lef]
array set block_libraries [list slow $lane_dir/prach_lane_slow.lib fast $lane_dir/prach_lane_fast.lib]
source flow/common/setup.tcl
source flow/common/scan.tcl

# floorplan
set lane_channel 12.0
set spine_height 52.0
set die_margin 1.08
set accumulator_channel 10.0
set macro_halo 1.0

# pins
set prach_layers {M4 M6}
set report_layers {M4 M6}
set north_layers {M5 M7}
set north_pin_span 60.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# scan
set core_chains 8
set fabric_chain 8
