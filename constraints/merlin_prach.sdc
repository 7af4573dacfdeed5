# Constraints of merlin_prach in ps and fF. The mode comes from SIGNOFF_MODE
# (func or scan_shift), as a Tcl or environment variable.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func scan_shift}} { error "merlin_prach.sdc: unknown mode $mode" }

# clocks
if {$mode eq "func"} {
  set core_period 689.6
  set fabric_period 2500.0
} else {
  set core_period 10000.0
  set fabric_period 10000.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk hclk}]

# mode
# scan_en and test_mode select the functional or the shift paths; each mode
# times only its own.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The accumulator memories have a typical view only, so their delays get 10%
# each way at every corner.
set typical_macros [get_lib_cells -quiet {*/fakeram7_256x32}]
if {[llength $typical_macros]} {
  set_timing_derate -early 0.90 -cell_delay $typical_macros
  set_timing_derate -late 1.10 -cell_delay $typical_macros
}

# port electrical
# The timing views of a hardened block are written without the drivers,
# since the view would count the clock port's driver into every arc.
if {![info exists ::block_views] || !$::block_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port groups
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]
set prach_inputs [get_ports {prach_valid prach_data* prach_first prach_last prach_carrier prach_occasion*}]
set prach_outputs [get_ports prach_ready]
set report_inputs [get_ports report_ready]
set report_outputs [get_ports {report_valid report_data* report_last}]
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hready hwdata* hresetn}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp irq}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set fabric_scan_input [get_ports {scan_in[8]}]
set fabric_scan_output [get_ports {scan_out[8]}]
set test_inputs [get_ports {scan_en test_mode}]

proc port_budget {outside inputs outputs max_delay} {
  if {[llength $inputs]} {
    set_input_delay {*}$outside -min 0 $inputs
    set_input_delay {*}$outside -max $max_delay $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -min 0 $outputs
    set_output_delay {*}$outside -max $max_delay $outputs
  }
}

if {$mode eq "func"} {
  # PRACH input, west edge
  port_budget $core_outside $prach_inputs $prach_outputs 280

  # reports, east edge
  port_budget $core_outside $report_inputs $report_outputs 380

  # AHB-Lite on hclk, north edge
  port_budget $fabric_outside $ahb_inputs $ahb_outputs 1250

  # test ports at a quarter of their clock's period
  port_budget $core_outside [concat $core_scan_inputs $test_inputs] $core_scan_outputs [expr {0.25 * $core_period}]
  port_budget $fabric_outside $fabric_scan_input $fabric_scan_output [expr {0.25 * $fabric_period}]
  # scan_en and test_mode also reach the fabric registers
  set_input_delay {*}$fabric_outside -min 0 -add_delay $test_inputs
  set_input_delay {*}$fabric_outside -max [expr {0.25 * $fabric_period}] -add_delay $test_inputs

  # The scan outputs are not observed in func, so their paths carry no timing.
  set_false_path -to [concat $core_scan_outputs $fabric_scan_output]
} else {
  port_budget $core_outside [concat $prach_inputs $report_inputs $core_scan_inputs $test_inputs] \
    [concat $prach_outputs $report_outputs $core_scan_outputs] 2500
  port_budget $fabric_outside [concat $ahb_inputs $fabric_scan_input] [concat $ahb_outputs $fabric_scan_output] 2500
  set_input_delay {*}$fabric_outside -min 0 -add_delay $test_inputs
  set_input_delay {*}$fabric_outside -max 2500 -add_delay $test_inputs
  # In shift, test_mode bypasses the core reset synchronizer, so the reset
  # port is a plain input on core_clk.
  port_budget $core_outside [get_ports core_rst_n] {} 2500
}

# core reset
# core_rst_n has no clock outside. It enters through the two-flop reset
# synchronizer, so its path is bounded to one core period and has no hold check.
if {$mode eq "func"} {
  set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
  set_false_path -hold -from [get_ports core_rst_n]
}

# crossings
# Configuration and status cross between hclk and core_clk by four-phase
# handshakes behind two-flop synchronizers. Each path is bounded to one core
# period so that a request and its data arrive together; hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
