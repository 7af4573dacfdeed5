# openroad -exit scripts/check_floorplan.tcl, with LEVEL, DEF_FILE, KIT_DIR and LEF_FILES.
# Exits 1 when the placed design or the flow's settings miss a floorplan or
# scan target, and 2 when it can't read them.
set level $::env(LEVEL)
set kit_dir $::env(KIT_DIR)
set failures 0
proc fail {text} { incr ::failures; puts "FAIL $text" }
proc pass {text} { puts "ok   $text" }

if {[catch {
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} { read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  foreach file $::env(LEF_FILES) { read_lef $file }
  read_def $::env(DEF_FILE)
  source flow/common/scan.tcl
  set settings [read [open flow/$level/setup.tcl]][read [open flow/common/outline.tcl]]
  set limits [read [open signoff/$level.limits.toml]]
} message]} {
  puts "check_floorplan: cannot read the design: $message"
  exit 2
}

proc setting {name} {
  if {![regexp -line "^set $name (\\S+)" $::settings -> value]} {
    puts "check_floorplan: flow/$::level/setup.tcl sets no $name"
    exit 2
  }
  return $value
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }
set die [$block getDieArea]
# A DEF keeps no core box, and the rows cut under macros shrink theirs, so
# the core is the die less the flow's margin.
set margin [expr {round([setting die_margin] * $dbu)}]
set core [odb::Rect]
$core init [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]

# utilization: cells with taps plus macros over the core
set area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} { lappend macros $inst } elseif {![$master isFiller]} { lappend cells $inst }
}
set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
if {$level eq "prach_lane"} {
  set target [setting target_utilization]
  if {$utilization > $target} {
    fail [format "utilization %.1f%% is over the %.0f%% target" [expr {100 * $utilization}] [expr {100 * $target}]]
  } else {
    pass [format "utilization %.1f%% (target %.0f%% when routed)" [expr {100 * $utilization}] [expr {100 * $target}]]
  }
}

# routing layers against the specification's
regexp {top_layer = "(M\d)"} $limits -> top_layer
regexp {^M\d-(M\d)$} [setting signal_layers] -> flow_top
if {$flow_top ne $top_layer} {
  fail "signal layers end on $flow_top, the specification's top layer is $top_layer"
} else {
  pass "signal layers end on $top_layer"
}
set top_level [string index $top_layer 1]
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} { incr high; break }
  }
}
if {$high} { fail "$high signal nets routed above $top_layer" } else { pass "no signal wire above $top_layer" }

# pins by edge and layer
proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die $::die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
proc pin_layer {bterm} {
  foreach pin [$bterm getBPins] { foreach box [$pin getBoxes] { return [[$box getTechLayer] getName] } }
  return none
}
proc check_pins {rules} {
  set misses 0
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach {pattern sides layers span} $rules {
      if {![string match $pattern $name]} continue
      incr count
      set side [pin_side $bterm]
      set layer [pin_layer $bterm]
      set box [$bterm getBBox]
      set at [expr {$side in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
      if {$side ni $sides || $layer ni $layers || $at < [lindex $span 0] || $at > [lindex $span 1]} {
        if {$misses < 5} { fail "pin $name on the $side edge at [microns $at] um on $layer" }
        incr misses
      }
      break
    }
  }
  if {$misses} { fail "$misses of $count pins off their edge, span or layer" } else { pass "$count pins on their edges and layers" }
}

if {$level eq "prach_lane"} {
  # every pin at the interface corner (south-east)
  set south_span [expr {round([setting pin_span_south] * $dbu)}]
  set east_span [expr {round([setting pin_span_east] * $dbu)}]
  check_pins [list \
    scan_* {east} {M4} [list 0 $east_span] \
    test_mode {east} {M4} [list 0 $east_span] \
    * {south} {M5} [list [expr {[$die xMax] - $south_span}] [$die xMax]]]
} else {
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set half [expr {round([setting north_pin_span] * $dbu / 2)}]
  # report pins below the accumulator row
  set row_bottom [$die yMax]
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "prach_lane"} { set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}] }
  }
  check_pins [list \
    prach_* {west} {M4 M6} [list 0 [$die yMax]] \
    report_* {east} {M4 M6} [list 0 $row_bottom] \
    * {north} {M5 M7} [list [expr {$centre - $half}] [expr {$centre + $half}]]]
}

# macros and keep-outs
proc overlaps {box left bottom right top} {
  expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}
}
proc cells_in {left bottom right top} {
  set found 0
  foreach inst $::cells {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} continue
    if {[overlaps [$inst getBBox] $left $bottom $right $top]} {
      if {$found < 3} { puts "     [$inst getName] at [lmap value [$inst getLocation] { microns $value }]" }
      incr found
    }
  }
  return $found
}

if {$level eq "prach_lane"} {
  set channel [expr {round([setting pin_channel] * $dbu)}]
  set wrong 0
  set crowded 0
  set low 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$core yMax] - [$box yMax] > 0.1 * $dbu} { incr low; fail "macro [$inst getName] is not on the north edge" }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      incr low; fail "macro [$inst getName] reaches out of the core"
    }
    # the pin edge (west in R0 and MX, east in MY and R180) must face an empty channel
    set orient [$inst getOrient]
    if {$orient ni {R0 MY MX R180}} { incr wrong; fail "macro [$inst getName] is $orient"; continue }
    if {$orient in {R0 MX}} {
      set left [expr {[$box xMin] - $channel + $dbu / 10}]
      set right [$box xMin]
    } else {
      set left [$box xMax]
      set right [expr {[$box xMax] + $channel - $dbu / 10}]
    }
    foreach other $macros {
      if {$other ne $inst && [overlaps [$other getBBox] $left [$box yMin] $right [$box yMax]]} {
        incr crowded; fail "macro [$inst getName] has [$other getName] in its pin channel"
      }
    }
    set found [cells_in $left [$box yMin] $right [$box yMax]]
    if {$found} { incr crowded; fail "$found cells in the pin channel of [$inst getName]" }
  }
  if {!$wrong && !$crowded && !$low} { pass "[llength $macros] macros on the north edge, pin edges on empty channels" }
} else {
  set expected {}
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set lanes 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "prach_lane"} {
      incr lanes
      set west [expr {[$box xMax] <= $centre_x}]
      set north [expr {[$box yMin] >= $centre_y}]
      set want [dict get {11 R0 01 MY 10 MX 00 R180} "$west$north"]
      if {[$inst getOrient] ne $want} { fail "lane [$inst getName] is [$inst getOrient], $want expected there" }
    } elseif {[$inst getOrient] ni {R0 MY MX R180}} {
      fail "memory [$inst getName] is [$inst getOrient]"
    }
  }
  if {$lanes != 4} { fail "$lanes lanes placed, 4 expected" }

  # outline of release 1.2: the spine row sets the width, the lanes and the
  # channel span the core, and the specification's plain channel is at most
  # 12 um once the lanes sit on the top's tracks
  set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  if {$die_area > 192000.0} { fail [format "die area %.0f um2 is over 192,000 um2" $die_area] } else { pass [format "die area %.0f um2" $die_area] }
  if {$aspect < 1.39 || $aspect > 1.41} { fail [format "aspect %.4f:1 is outside 1.39 to 1.41" $aspect] } else { pass [format "aspect %.4f:1" $aspect] }
  set row_lanes [dict create]
  set outside 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "prach_lane"} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      incr outside
      fail [format "lane %s (%.3f %.3f %.3f %.3f um) reaches out of the core" [$inst getName] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
    dict lappend row_lanes [expr {[$box yMin] >= $centre_y ? "north" : "south"}] $box
  }
  if {!$outside} { pass "lanes inside the core" }
  # A gap narrower than a site holds no row.
  set site [expr {round([setting site_width] * $dbu)}]
  foreach row {north south} {
    if {![dict exists $row_lanes $row] || [llength [dict get $row_lanes $row]] != 2} { fail "the $row row does not hold two lanes"; continue }
    lassign [lsort -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} [dict get $row_lanes $row]] west east
    set west_gap [expr {[$west xMin] - [$core xMin]}]
    set east_gap [expr {[$core xMax] - [$east xMax]}]
    set gap [expr {[$east xMin] - [$west xMax]}]
    if {$west_gap >= $site || $east_gap >= $site} {
      fail [format "%s lanes leave %.3f and %.3f um of core beside them" $row [microns $west_gap] [microns $east_gap]]
    } else {
      pass [format "%s lanes and channel span the core (%.3f and %.3f um left)" $row [microns $west_gap] [microns $east_gap]]
    }
    if {$gap > 12.0 * $dbu || $gap < 0} { fail [format "%s channel is %.3f um, at most 12 um" $row [microns $gap]] } else { pass [format "%s channel %.3f um" $row [microns $gap]] }
  }

  # the plain channel between the lane pairs, beside the lanes (the spine crosses it)
  set channel [expr {round([setting lane_channel] * $dbu)}]
  set left [expr {$centre_x - $channel / 2}]
  set right [expr {$centre_x + $channel / 2}]
  set spine 0
  foreach inst $cells {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} continue
    lassign [flop_centre $inst] x y
    if {$x <= $left || $x >= $right} continue
    foreach lane $macros {
      if {[[$lane getMaster] getName] ne "prach_lane"} continue
      set box [$lane getBBox]
      if {$y > [$box yMin] && $y < [$box yMax]} {
        if {$spine < 3} { puts "     [$inst getName] at [lmap value [$inst getLocation] { microns $value }]" }
        incr spine
      }
    }
  }
  if {$spine} { fail "$spine cells in the channel between the lanes" } else { pass "lane channel holds no cell; lanes R0, MY, MX, R180" }
}

# scan chains: each scan_in reaches its scan_out, every scan flop on one chain,
# one clock a chain
set on_chains {}
set chains 0
foreach index [chain_indexes] {
  incr chains
  lassign [trace_chain $index] flops blocks end
  set clocks {}
  foreach flop $flops {
    dict set on_chains [$flop getName] $index
    dict set clocks [clock_source $flop] 1
  }
  if {$end ne "scan_out\[$index\]"} { fail "chain scan_in\[$index\] ends after [llength $flops] flops, not at scan_out\[$index\]" }
  if {[dict size $clocks] > 1} { fail "chain scan_in\[$index\] mixes the clocks [dict keys $clocks]" }
}
set scan_flops 0
set loose 0
foreach inst $cells {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {![dict exists $on_chains [$inst getName]]} { incr loose }
}
set plain 0
foreach inst $cells { if {[string match DFF* [[$inst getMaster] getName]]} { incr plain } }
set wanted [expr {$level eq "prach_lane" ? [setting scan_chains] : [setting core_chains] + 1}]
if {$chains != $wanted} { fail "$chains chains, $wanted expected" }
if {$loose || $plain} {
  fail "$loose scan flops on no chain and $plain flops without scan"
} else {
  pass "$chains chains hold all $scan_flops scan flops"
}

puts [expr {$failures ? "check_floorplan: FAIL, $failures findings" : "check_floorplan: PASS"}]
exit [expr {$failures ? 1 : 0}]
