# SLVT share
# Twins of one function have the same footprint, so a swap needs no
# placement or routing change. Registers and clock gates stay LVT.
proc vt_twin {master flavor} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$flavor" twin
  return $twin
}

proc vt_swappable {master} {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master]} { return 0 }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP|TIE)} $master]} { return 0 }
  return 1
}

# Cells of the clock tree stay LVT too. A path's pins run from the clock
# source, so without this the spending swapped 95 tree buffers, which moved
# the capture clocks of other paths as well.
proc on_clock_network {cell} {
  set inst [[ord::get_db_block] findInst [get_name $cell]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

proc slvt_count {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master]} { continue }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { continue }
    incr cells
    if {[string match *_SL $master]} { incr slvt }
  }
  return [list $cells $slvt]
}

proc report_slvt {label} {
  lassign [slvt_count] cells slvt
  puts [format "vt: %s, %d of %d cells SLVT (%.1f%%), worst slack %.1f ps" \
    $label $slvt $cells [expr {100.0 * $slvt / $cells}] [worst_slack -max]]
}

proc recover_slvt {spare_ps} {
  set recovered 0
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![string match *_SL $master] || ![vt_swappable $master]} { continue }
    set worst 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    if {$worst > $spare_ps} {
      replace_cell $cell [vt_twin $master L]
      incr recovered
    }
  }
  return $recovered
}

# SLVT cells go back to LVT, those with the most slack first, until the share
# is under the limit. The steps are coarse where much slack is left, and the
# slack is timed again after each.
proc trim_slvt {share_limit} {
  report_slvt "before the trim"
  foreach spare_ps {80 60 45 35 25 20 16 12 9 6 4 2} {
    lassign [slvt_count] cells slvt
    if {$slvt <= $share_limit * $cells} { break }
    set recovered [recover_slvt $spare_ps]
    report_slvt "$recovered back to LVT above $spare_ps ps"
  }
}

# Cells of paths under the target slack go to SLVT, worst paths first, while
# the share stays under the limit.
proc spend_slvt {share_limit {target_ps 0}} {
  lassign [slvt_count] cells slvt
  set budget [expr {int(floor($share_limit * $cells)) - $slvt}]
  for {set round 1} {$round <= 12 && $budget > 0} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max $target_ps -sort_by_slack]
    if {![llength $ends]} { break }
    set swapped 0
    foreach path_end $ends {
      foreach pin [[$path_end path] pins] {
        if {$budget <= 0} { break }
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} { continue }
        set master [get_property $cell ref_name]
        if {[string match *_SL $master] || ![vt_swappable $master] || [on_clock_network $cell]} { continue }
        replace_cell $cell [vt_twin $master SL]
        incr swapped
        incr budget -1
      }
    }
    report_slvt "round $round, [llength $ends] ends under $target_ps ps, $swapped cells to SLVT"
    if {!$swapped} { break }
  }
}
