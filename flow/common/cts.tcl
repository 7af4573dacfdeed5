load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers

# macro clock pins
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers that they talk to. Their clock pins are taken off
# before the tree is built and joined to the nearest register leaf after it.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni $::macro_clock_pins} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend detached [list $iterm $net]
      $iterm disconnect
    }
  }
  return $detached
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [$master getName]]}
}

# nets of the tree below a net, through buffers alone, that reach registers
proc register_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set registers 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_register_clock $iterm]} { incr registers; continue }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      }
    }
    if {$registers} { lappend leaves $current }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc distance {first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  expr {abs(([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) / 2) + abs(([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax]) / 2)}
}

proc net_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# A macro clock pin loads 25 fF, which on a leaf beside 60 flops came 100 ps
# late. Each macro gets a buffer of its own at its clock pin instead, fed from
# the tree macro_clock_lead levels above the nearest register leaf, so that
# its clock leads the registers a little and hold on its inputs costs few buffers.
proc attach_macro_clocks {detached} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::macro_clock_buffer]
  set leaves [dict create]
  set taps [dict create]
  foreach entry $detached {
    lassign $entry iterm net
    set macro [$iterm getInst]
    if {[dict exists $taps [$macro getName]]} {
      $iterm connect [dict get $taps [$macro getName]]
      continue
    }
    if {![dict exists $leaves $net]} { dict set leaves $net [register_leaves $net] }
    set best ""
    foreach leaf [dict get $leaves $net] {
      set driver [net_driver $leaf]
      if {$driver eq "NULL"} continue
      set gap [distance $iterm [$driver getInst]]
      if {$best eq "" || $gap < $nearest} { set best $leaf; set nearest $gap }
    }
    if {$best eq ""} { error "cts: no register leaf of [$net getName] for [$macro getName]" }
    set source $best
    for {set level 0} {$level < $::macro_clock_lead} {incr level} {
      set driver [net_driver $source]
      set upper [net_input [$driver getInst]]
      if {$upper eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set source $upper
    }

    set name "clkbuf_macro_[llength [dict keys $taps]]"
    set buffer [odb::dbInst_create $block $master $name]
    set pin [$iterm getBBox]
    set box [$macro getBBox]
    $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {[$box yMin] - 3 * $dbu}]
    $buffer setPlacementStatus PLACED
    set tap [odb::dbNet_create $block "${name}_net"]
    $tap setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $tap
    $iterm connect $tap
    dict set taps [$macro getName] $tap
    puts "cts: [$macro getName] clocked by $name from [$source getName]"
  }
}

# tree
set macro_clocks [detach_macro_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  {*}[tool_options clock_tree_synthesis]
attach_macro_clocks $macro_clocks
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
run_hook clock_tree_built
report_clock_skew -digits 1

# Port budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again before repair.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[tool_options hold_repair]
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $pnr_dir/cts_limits.txt
report_checks -path_delay min_max -digits 1 > $pnr_dir/cts_paths.txt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $pnr_dir/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $pnr_dir/cts_hold.txt
save_stage cts
