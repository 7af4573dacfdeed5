# mode from SIGNOFF_MODE (func or scan_shift), as a Tcl or environment variable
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
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# mode
if {$mode eq "func"} {
  # functional paths only: scan shift is off
  set_case_analysis 0 [get_ports scan_en]
  # functional paths only: the core reset passes its synchronizer
  set_case_analysis 0 [get_ports test_mode]
} else {
  # shift paths only: every scan flop takes SI and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
  # shift paths only: the core reset bypasses its synchronizer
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

# port drivers and loads
if {![info exists ::block_views] || !$::block_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the
# tree is built, and from the clock itself before.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

proc port_budget {outside max_delay inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$outside -min 0 $inputs
    set_input_delay {*}$outside -max $max_delay $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -min 0 $outputs
    set_output_delay {*}$outside -max $max_delay $outputs
  }
}

set prach_inputs [get_ports {prach_valid prach_data[*] prach_first prach_last prach_carrier prach_occasion[*]}]
set prach_outputs [get_ports prach_ready]
set report_inputs [get_ports report_ready]
set report_outputs [get_ports {report_valid report_data[*] report_last}]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hready hwdata[*]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set fabric_reset [get_ports hresetn]
set core_reset [get_ports core_rst_n]
set test_inputs [get_ports {scan_en test_mode}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set fabric_scan_input [get_ports {scan_in[8]}]
set fabric_scan_output [get_ports {scan_out[8]}]

if {$mode eq "func"} {
  # core_clk: PRACH input, west edge
  port_budget $core_outside 280 $prach_inputs $prach_outputs

  # core_clk: reports, east edge
  port_budget $core_outside 380 $report_inputs $report_outputs

  # hclk: AHB-Lite, north edge
  port_budget $fabric_outside 1250 $ahb_inputs $ahb_outputs

  # hresetn is released in step with hclk and serves as the fabric domain's
  # synchronous reset, so it is timed like the bus inputs.
  port_budget $fabric_outside 1250 $fabric_reset {}

  # test ports, a quarter of their clock's period
  port_budget $core_outside [expr {0.25 * $core_period}] [concat $core_scan_inputs $test_inputs] $core_scan_outputs
  port_budget $fabric_outside [expr {0.25 * $fabric_period}] $fabric_scan_input $fabric_scan_output
  set_input_delay {*}$fabric_outside -min 0 -add_delay $test_inputs
  set_input_delay {*}$fabric_outside -max [expr {0.25 * $fabric_period}] -add_delay $test_inputs

  # The scan outputs are not observed in func, so their paths are not timed.
  set_false_path -to [concat $core_scan_outputs $fabric_scan_output]

  # core_rst_n has no clock outside and enters only the two flops of the
  # reset synchronizer. The path is bounded to one core period, so that the
  # synchronizer sees the reset within a cycle, and has no hold check.
  set_max_delay $core_period -ignore_clock_latency -from $core_reset
  # no hold check on the asynchronous core reset, as above
  set_false_path -hold -from $core_reset
} else {
  # shift, every interface at a quarter of the period
  port_budget $core_outside 2500 [concat $prach_inputs $report_inputs $core_scan_inputs $test_inputs] \
    [concat $prach_outputs $report_outputs $core_scan_outputs]
  port_budget $fabric_outside 2500 [concat $ahb_inputs $fabric_reset $fabric_scan_input] \
    [concat $ahb_outputs $fabric_scan_output]
  set_input_delay {*}$fabric_outside -min 0 -add_delay $test_inputs
  set_input_delay {*}$fabric_outside -max 2500 -add_delay $test_inputs

  # test_mode bypasses the reset synchronizer in shift, so core_rst_n is a
  # plain input on core_clk.
  port_budget $core_outside 2500 $core_reset {}
}

# hclk to core_clk crossings
# Each request and acknowledge enters a two-flop synchronizer. Its path is
# bounded to one core period, so that the handshake latencies of the
# interface specification hold, and has no hold check.
set core_synchronizers [get_cells {u_cdc.request_core_sync.stage1* u_cdc.status_core_sync.stage1*}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to $core_synchronizers
# no hold check into the core synchronizers, as above
set_false_path -hold -from [get_clocks hclk] -to $core_synchronizers

# The configuration shadows are loaded one hclk edge before their request
# rises and stay unchanged until the core has taken them, so they are stable
# for more than one hclk period before capture. The path is bounded to one
# hclk period and has no hold check.
set shadows [get_cells {u_cdc.shadow_0* u_cdc.shadow_1*}]
set_max_delay $fabric_period -ignore_clock_latency -from $shadows -to [get_clocks core_clk]
# no hold check on the held configuration, as above
set_false_path -hold -from $shadows -to [get_clocks core_clk]

# core_clk to hclk crossings
# Acknowledges, the status request and the core reset level enter two-flop
# synchronizers on hclk. The bound and the missing hold check are as for the
# other direction.
set fabric_synchronizers [get_cells {u_cdc.take_fabric_sync.stage1* u_cdc.status_fabric_sync.stage1* u_cdc.reset_fabric_sync.stage1*}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $fabric_synchronizers
# no hold check into the fabric synchronizers, as above
set_false_path -hold -from [get_clocks core_clk] -to $fabric_synchronizers

# The status is held from the edge that raises its request until the
# acknowledge returns, and the register file takes it one hclk edge after
# the request has passed its synchronizer, so it is stable for more than one
# hclk period before capture. The path is bounded to one hclk period and has
# no hold check.
set status_hold [get_cells {u_cdc.status_hold*}]
set_max_delay $fabric_period -ignore_clock_latency -from $status_hold -to [get_clocks hclk]
# no hold check on the held status, as above
set_false_path -hold -from $status_hold -to [get_clocks hclk]
