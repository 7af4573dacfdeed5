foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design merlin_prach

source constraints/merlin_prach.sdc
set_propagated_clock [all_clocks]

read_spef $::env(TOP_SPEF)
foreach instance $::env(LANE_INSTANCES) {
  read_spef -path $instance $::env(LANE_SPEF)
}

# Slews stay as they are between windows, so only the activity is read again.
foreach window {workload idle} {
  puts "window $window"
  read_saif -scope $::env(SCOPE) $::env(SAIF_[string toupper $window])
  report_activity_annotation
  report_power -digits 6
}
