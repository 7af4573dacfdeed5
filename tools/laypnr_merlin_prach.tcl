# top-level settings for the router, on top of the lane's in laypnr.tcl

# report_ready enters at the east edge for the final-beat flags that the
# scheduler reads at the hub, and the accumulator's read and write data span
# the east half of the spine. On M2 to M4 such a span costs about 0.8 ps a
# micron, so these nets keep to M6 and M7, where repeated wire costs about
# 0.33 ps a micron. New buffers on them take the rule over.
set long_port_paths {
  {report_ready} {u_reports.final_taken*}
  {u_accumulator.u_bank_*} {u_accumulator.data_even* u_accumulator.data_odd*}
  {u_accumulator.write_data*} {u_accumulator.u_bank_*}
}

proc long_port_nets {} {
  set nets {}
  foreach {from to} $::long_port_paths {
    set sources [concat [get_cells -quiet $from] [get_ports -quiet $from]]
    foreach end $to {
      set sinks [concat [get_cells -quiet $end] [get_ports -quiet $end]]
      foreach path_end [find_timing_paths -from $sources -to $sinks -group_path_count 4 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
          if {[get_property $pin direction] eq "output"} { lappend nets [get_nets -of_objects $pin] }
        }
      }
    }
  }
  return [lsort -unique $nets]
}

proc hook_design_loaded {} {
  set_opt_config -area_per_period 20 -close_reachable 1
  set nets [long_port_nets]
  if {[llength $nets]} { set_net_routing -layers M6-M7 $nets }
}

# Port budgets count from the mean clock arrival, and the port registers must
# stay within 30 ps of it, so the top's tree spends no skew on purpose.
dict set tool_options clock_tree_synthesis {-max_skew 25 -max_slew 60 -no_inverters}

proc hook_clock_tree_built {} {
  repair_clock_tree -max_skew 25 -max_slew 60
}
