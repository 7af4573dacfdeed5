set memory_masters {fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64}
set block_lefs {}
array set block_libraries {slow {} typical {} fast {}}
source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/outline.tcl

# floorplan
set target_utilization 0.63
# Cell area from the synthesized netlist to the routed lane, the scan swap
# counted apart, for the floorplan's estimate. The first outline's routed
# lane held 1.181 times its scanned cells, taps and ties included; placed and
# repaired at high effort the lane holds 1.12, so the estimate errs high.
set routed_growth 1.18
set pin_channel 5.0
set macro_halo 2.0

# memories by store, for the row order
set occasion_pattern {u_buffer.*}
set profile_pattern {u_profile.*}
if {[info exists ::env(OCCASION_PATTERN)]} { set occasion_pattern $::env(OCCASION_PATTERN) }
if {[info exists ::env(PROFILE_PATTERN)]} { set profile_pattern $::env(PROFILE_PATTERN) }

# pins
set pin_span_south 70.0
set pin_span_east 40.0

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# spares
set spare_pitch 34.0

# scan
set scan_chains 8

# eco
# The clock-enable and reset registers hang on the ungated branch, whose delay
# chain matches the gated registers' latency on estimated wires. Routed, it
# came 27 ps after the mean arrival at the port registers (35 ps at sign-off,
# against 34 ps allowed), so the ECO stage moves these two one buffer earlier.
# Moved before routing, they changed the tree and repair and cost 12 ps.
set early_clock_cells {u_ctrl.clk_en_q* u_ctrl.rst_n_q*}

# The top reads the lane from timing views written without a driver on the
# clock port, and there the routed lane's worst path stood 1.1 ps below its
# own run (minimum period 689.82 ps against 689.6). The ECO repair keeps a
# few ps in hand for that.
set eco_setup_margin 3
