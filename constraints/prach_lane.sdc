# Constraints of prach_lane in ps and fF. The mode comes from SIGNOFF_MODE
# (func or scan_shift), as a Tcl or environment variable.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func scan_shift}} { error "prach_lane.sdc: unknown mode $mode" }

# core_clk
if {$mode eq "func"} { set period 689.6 } else { set period 10000.0 }
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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

# The memory views exist for one typical corner only, so their delays get
# 10% each way at every corner.
set typical_macros [get_lib_cells -quiet {*/fakeram7_256x32 */fakeregfile_128x64 */fakeregfile_64x64}]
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

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set data_inputs [get_ports {rst_n clk_en in_* cmd_* drain_start drain_slot*}]
set data_outputs [get_ports {stat_* drain_valid drain_data*}]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports {scan_out*}]

if {$mode eq "func"} {
  # Every lane port is registered on both sides, and the top's registers
  # launch after the lane's insertion delay, so 45% of the period lies outside.
  set boundary [expr {0.45 * $period}]
  set_input_delay {*}$outside -min 0 [concat $data_inputs]
  set_input_delay {*}$outside -max $boundary [concat $data_inputs]
  set_output_delay {*}$outside -min 0 [concat $data_outputs]
  set_output_delay {*}$outside -max $boundary [concat $data_outputs]

  set test_budget [expr {0.25 * $period}]
  set_input_delay {*}$outside -min 0 [concat $test_inputs]
  set_input_delay {*}$outside -max $test_budget [concat $test_inputs]
  set_output_delay {*}$outside -min 0 [concat $test_outputs]
  set_output_delay {*}$outside -max $test_budget [concat $test_outputs]

  # The scan outputs are not observed in func, so their paths carry no timing.
  set_false_path -to [concat $test_outputs]
} else {
  set_input_delay {*}$outside -min 0 [concat $data_inputs $test_inputs]
  set_input_delay {*}$outside -max 2500 [concat $data_inputs $test_inputs]
  set_output_delay {*}$outside -min 0 [concat $data_outputs $test_outputs]
  set_output_delay {*}$outside -max 2500 [concat $data_outputs $test_outputs]
}
