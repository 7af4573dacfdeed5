source flow/prach_lane/setup.tcl

read_verilog $::env(NETLIST)
link_design $level
read_constraints

# area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins $name]]
    set scan_area [expr {$scan_area + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# memory row
# Pairs stand back to back with their pin edges outward, so every pin edge
# faces a channel. From the interface corner (east end): occasion buffer,
# profile store, then the transform delays of the engines.
proc indexes {name} { regexp -all -inline {\d+} $name }

proc memories {master {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  lsort -command {apply {{a b} {
    set left [indexes [$a getName]]
    set right [indexes [$b getName]]
    foreach l $left r $right { if {$l ne $r} { return [expr {$l eq "" ? -1 : $r eq "" ? 1 : $l - $r}] } }
    return 0
  }}} $found
}

# The occasion buffer pairs the ping and pong copy of an antenna, so its
# macros are paired by their last index.
proc pair_by_last_index {insts} {
  set groups {}
  foreach inst $insts { dict lappend groups [lindex [indexes [$inst getName]] end] $inst }
  set pairs {}
  foreach key [lsort -integer [dict keys $groups]] { lappend pairs [dict get $groups $key] }
  return $pairs
}

proc pair_in_order {insts} {
  set pairs {}
  foreach {first second} $insts { lappend pairs [list $first $second] }
  return $pairs
}

set occasion [memories fakeram7_256x32 $occasion_pattern]
set profile [memories fakeram7_256x32 $profile_pattern]
set all_rams [memories fakeram7_256x32]
if {[llength $occasion] + [llength $profile] != [llength $all_rams]} {
  error "floorplan: [llength $all_rams] fakeram7_256x32, but $occasion_pattern and $profile_pattern find [llength $occasion] and [llength $profile]"
}
set long_delays [memories fakeregfile_128x64]
set short_delays [memories fakeregfile_64x64]
if {[llength $long_delays] != [llength $short_delays]} { error "floorplan: transform delays do not pair up" }

set pairs [concat [pair_by_last_index $occasion] [pair_in_order $profile] \
  [lmap long $long_delays short $short_delays { list $long $short }]]
foreach pair $pairs {
  if {[llength $pair] != 2} { error "floorplan: memory pair [lmap inst $pair { $inst getName }] is not two macros" }
}

set row_width 0.0
set row_height 0.0
foreach pair $pairs {
  foreach inst $pair {
    set master [$inst getMaster]
    set row_width [expr {$row_width + [$master getWidth] / double($dbu)}]
    set row_height [expr {max($row_height, [$master getHeight] / double($dbu))}]
  }
}
set macro_row_width $row_width
set row_width [expr {$row_width + ([llength $pairs] + 1) * $pin_channel}]

# outline
# The lane's width is the spine row's share of the die, and its height the
# most rows that keep the lane within the specification's area.
set accumulator_width [expr {[[[ord::get_db] findMaster fakeram7_256x32] getWidth] / double($dbu)}]
lassign [lane_outline $accumulator_width] die_width die_height
set core_width [expr {$die_width - 2 * $die_margin}]
set core_height [expr {$die_height - 2 * $die_margin}]
if {$row_width > $core_width} { error "floorplan: the memory row is [format %.2f $row_width] um, the core [format %.2f $core_width] um" }
set routed_area [expr {($cell_area + $scan_area) * $routed_growth + $macro_area}]
set estimate [expr {$routed_area / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, scan swap %.0f, macros %.0f; core %.2f x %.2f um (%.0f um2), %.1f%% estimated when routed" \
  $cell_area $scan_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] [expr {100 * $estimate}]]
if {$estimate > $target_utilization} { error "floorplan: the lane would route at [format %.1f [expr {100 * $estimate}]]%" }

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# Macro tops touch the core's north edge; their y is on the 48 nm M4 grid so
# that the pins fall on tracks. The macros are flipped upside down (MX, R180)
# because the clock pins lie at the top corner of the pin edge, and would
# otherwise take a 40 um wire up the channel with the macro's 25 fF at its end.
# The core is wider than the row, and the spare width stands as rows at the
# interface corner's end, so the row's west end with the register files
# keeps the first outline's geometry. Each pair moves west by less than a
# track below, which the start allows for.
set spare [expr {$core_width - $row_width - [llength $pairs] * 0.048}]
if {$spare < 0} { error "floorplan: the memory row does not fit the core" }
puts [format "floorplan: memory row %.2f um of macros, %.2f um of rows at the east end" $macro_row_width $spare]
set core_right [expr {$die_margin + $core_width}]
set core_top [expr {$die_margin + $core_height}]
set x [expr {$core_right - $spare - $pin_channel}]

# A register file's pins are 24 nm squares at its edge. Where an M5 track
# crossed the middle of one (10 to 12 nm in from the edge), the via's M4
# enclosure reached the macro's obstruction, and the router left 360 to 390
# spacing faults at that edge. Each pair therefore moves west, by less than
# a track, until an M5 track lies 22 nm in from its east macro's pin edge,
# as at the register files of the first outline.
set pin_track 0.022
foreach pair $pairs {
  lassign $pair east west
  set x [expr {$x - fmod($x - 0.012 - $pin_track, 0.048)}]
  foreach inst [list $east $west] orient {R180 MX} {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set x [expr {$x - $width}]
    # Placement snaps a flipped macro's pins to the tracks, which can lift it
    # 24 nm, so it starts one grid step lower to stay inside the core.
    set y [expr {floor(($core_top - $height) / 0.048) * 0.048 - 0.048}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  }
  set x [expr {$x - $pin_channel}]
}
if {$x < $die_margin - 0.001} { error "floorplan: the memory row leaves the core" }

# keep-outs
# A 5 um row between two macros would get no tap cell, so the channels carry
# routing only: no rows, and a blockage over each macro and the channel on its
# pin side. Hold buffers for the macro pins stand at the channel mouths.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $pin_channel -halo_width_y $macro_halo
set channel [expr {round($pin_channel * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
foreach pair $pairs {
  foreach inst $pair {
    set box [$inst getBBox]
    set left [$box xMin]
    set right [$box xMax]
    if {[$inst getOrient] in {R0 MX}} { set left [expr {$left - $channel}] } else { set right [expr {$right + $channel}] }
    odb::dbBlockage_create $block $left [expr {[$box yMin] - $halo}] $right [$box yMax]
  }
}

# pins at the interface corner
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$die_width - $pin_span_south}] [expr {$die_width - 2}]] \
  -pin_names [get_ports {in_* cmd_* clk_en rst_n core_clk drain_* stat_*}]
set_io_pin_constraint -region [format "right:%.3f-%.3f" 2 $pin_span_east] \
  -pin_names [get_ports {scan_* test_mode}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# scan flops
swap_scan_flops scan_en

save_stage floorplan
