namespace eval port_arcs {
  # Port exceptions of the committed constraints that a timing model can't
  # hold, by mode. A false-path port gets an exception line and is expected
  # to have no arc. A max-delay port gets the block's slack on an exception
  # line, and its setup arc is read as a plain setup check, as the view
  # carries it.
  variable exceptions {
    func {false_path {scan_out*} max_delay {core_rst_n}}
    scan_shift {}
  }

  variable conditions {
    a {driver {} load 4}
    b {driver {BUFx4_ASAP7_75t_L Y} load 10}
  }
}

proc port_arcs::clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend ports [get_full_name $source] }
  }
  return [lsort -unique $ports]
}

proc port_arcs::signal_ports {direction} {
  set clocks [clock_ports]
  set ports {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clocks || [get_property $port direction] ne $direction} continue
    lappend ports $name
  }
  return [lsort -dictionary $ports]
}

# The timer can't take a driving cell off a port again, so condition a
# must be applied before condition b. The clock ports stay ideal in both,
# since a chip drives them from its own tree.
proc port_arcs::apply_condition {condition inputs outputs} {
  variable conditions
  set setting [dict get $conditions $condition]
  set_input_transition 0 [get_ports [clock_ports]]
  if {[llength [dict get $setting driver]]} {
    lassign [dict get $setting driver] cell pin
    set_driving_cell -lib_cell $cell -pin $pin [get_ports $inputs]
  } else {
    set_input_transition 0 [get_ports $inputs]
  }
  set_load [dict get $setting load] [get_ports $outputs]
}

proc port_arcs::worst_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return {} }
  set slack [get_property [lindex $paths 0] slack]
  if {$slack eq "" || abs($slack) > 1e20} { return {} }
  return $slack
}

proc port_arcs::line {channel fields} {
  puts $channel [join $fields \t]
}

proc port_arcs::measure {channel condition clock inputs outputs bounded} {
  set period [get_property $clock period]
  set name [get_name $clock]

  # inputs
  set_input_delay 0 -clock $clock [get_ports $inputs]
  foreach port $inputs {
    if {$port in $bounded} {
      set slack [worst_slack -from [get_ports $port] -to $clock -path_delay max]
      if {$slack ne ""} {
        line $channel [list $condition $port input $name max_delay [format %.2f $slack] \
          "slack of the block's own set_max_delay, which the view can't hold"]
      }
      # A bound of one period from the port to the clock, with the clock
      # latency counted, outranks the block's bound from the port alone and
      # times the path as a plain setup check.
      set_max_delay $period -from [get_ports $port] -to $clock
    }
    set setup [worst_slack -from [get_ports $port] -to $clock -path_delay max]
    if {$setup ne ""} { line $channel [list $condition $port input $name S [format %.2f [expr {$period - $setup}]] {}] }
    set hold [worst_slack -from [get_ports $port] -to $clock -path_delay min]
    if {$hold ne ""} { line $channel [list $condition $port input $name H [format %.2f [expr {-$hold}]] {}] }
    if {$port in $bounded} { unset_path_exceptions -setup -from [get_ports $port] -to $clock }
  }
  unset_input_delay -clock $clock [get_ports $inputs]

  # outputs, the worst path to each in one search
  set_output_delay 0 -clock $clock [get_ports $outputs]
  foreach side {max min} {
    set paths [find_timing_paths -from $clock -to [get_ports $outputs] -path_delay $side \
      -group_path_count [expr {[llength $outputs] + 1}] -endpoint_path_count 1]
    set found {}
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack eq "" || abs($slack) > 1e20} continue
      dict set found [get_full_name [get_property $path endpoint]] $slack
    }
    foreach port $outputs {
      if {![dict exists $found $port]} continue
      set slack [dict get $found $port]
      if {$side eq "max"} {
        line $channel [list $condition $port output $name C_max [format %.2f [expr {$period - $slack}]] {}]
      } else {
        line $channel [list $condition $port output $name C_min [format %.2f $slack] {}]
      }
    }
  }
  unset_output_delay -clock $clock [get_ports $outputs]
}

proc port_arcs::mean_arrival {channel condition} {
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  foreach clock [all_clocks] {
    set name [get_name $clock]
    line $channel [list $condition - - $name L [format %.2f [mean_clock_arrival $name]] {}]
  }
}

# The session's port delays, drivers, loads and clock uncertainty are
# replaced, so this runs after everything else the session writes.
proc port_arcs {file {side block}} {
  if {$side ni {block view}} { error "port_arcs: side must be block or view, not $side" }
  set inputs [port_arcs::signal_ports input]
  set outputs [port_arcs::signal_ports output]
  if {![llength $inputs] || ![llength $outputs] || ![llength [all_clocks]]} {
    error "port_arcs: the design has no signal ports or no clocks"
  }

  set false_ports {}
  set bounded_ports {}
  if {$side eq "block"} {
    if {[info exists ::env(SIGNOFF_MODE)]} {
      set mode $::env(SIGNOFF_MODE)
    } elseif {[info exists ::SIGNOFF_MODE]} {
      set mode $::SIGNOFF_MODE
    } else {
      error "port_arcs: SIGNOFF_MODE is not set, so the block's exceptions are unknown"
    }
    set rules [dict get $port_arcs::exceptions $mode]
    if {[dict exists $rules false_path]} {
      foreach port [get_ports -quiet [dict get $rules false_path]] { lappend false_ports [get_full_name $port] }
    }
    if {[dict exists $rules max_delay]} {
      foreach port [get_ports -quiet [dict get $rules max_delay]] { lappend bounded_ports [get_full_name $port] }
    }
  }

  set channel [open $file.part w]
  port_arcs::line $channel {condition port direction clock kind value note}
  foreach port [lsort -dictionary $false_ports] {
    port_arcs::line $channel [list - $port output - false_path - "untimed by the block's own false path"]
  }

  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  set_propagated_clock [all_clocks]
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock [get_ports $inputs]
    unset_output_delay -clock $clock [get_ports $outputs]
  }

  foreach condition {a b} {
    port_arcs::apply_condition $condition $inputs $outputs
    if {$side eq "block"} { port_arcs::mean_arrival $channel $condition }
    foreach clock [all_clocks] {
      port_arcs::measure $channel $condition $clock $inputs $outputs $bounded_ports
    }
  }
  close $channel
  file rename -force $file.part $file
}
