source flow/merlin_prach/setup.tcl

read_verilog $::env(NETLIST)
link_design $level
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }

# lanes
set lanes [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "prach_lane" ? $inst : [continue]} }]]
set lanes [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $lanes]
if {[llength $lanes] != 4} { error "floorplan: [llength $lanes] prach_lane instances, 4 expected" }
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]

# outline
# The spine row sets the die's width (outline.tcl), and the lane's views must
# be of the outline derived from it.
set accumulator_width [microns [[[ord::get_db] findMaster fakeram7_256x32] getWidth]]
lassign [lane_outline $accumulator_width] expected_width expected_height
if {abs($lane_width - $expected_width) > 0.001 || abs($lane_height - $expected_height) > 0.001} {
  error [format "floorplan: the lane's views are %.3f x %.3f um, the outline wants %.3f x %.3f um" \
    $lane_width $lane_height $expected_width $expected_height]
}
lassign [die_outline $lane_width $lane_height] die_width die_height core_width core_height spine_height
puts [format "floorplan: lane %.3f x %.3f um, channel %.3f um, spine %.2f um; die %.3f x %.3f um (%.0f um2, %.4f:1)" \
  $lane_width $lane_height [expr {$core_width - 2 * $lane_width}] $spine_height $die_width $die_height [expr {$die_width * $die_height}] \
  [expr {$die_width / $die_height}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# Lanes stand in the core's corners, mirrored so that every lane's interface
# corner (south-east in its own frame) lies at the die centre.
set centre_x [expr {$die_width / 2.0}]
set west_x $die_margin
set east_x [expr {$die_margin + $core_width - $lane_width}]
set south_y $die_margin
set north_y [expr {$die_margin + $core_height - $lane_height}]

# Placement puts a lane's pins on the top's tracks (M5 in x, M4 in y) by the
# nearest move, which can take the lane out of the core by part of a track.
# Such a lane goes one track (48 nm) back in, so that it ends inside the core
# and the channel stays under its drawn width.
set core_box [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
foreach inst $lanes place {{west north R0} {east north MY} {west south MX} {east south R180}} {
  lassign $place column row orient
  set x [expr {$column eq "west" ? $west_x : $east_x}]
  set y [expr {$row eq "north" ? $north_y : $south_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set box [$inst getBBox]
  lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] left bottom right top
  lassign $core_box core_left core_bottom core_right core_top
  set dx [expr {$left < $core_left - 1e-6 ? 0.048 : $right > $core_right + 1e-6 ? -0.048 : 0}]
  set dy [expr {$bottom < $core_bottom - 1e-6 ? 0.048 : $top > $core_top + 1e-6 ? -0.048 : 0}]
  if {$dx != 0 || $dy != 0} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list [expr {$left + $dx}] [expr {$bottom + $dy}]] -orientation $orient
  }
}
set spine_bottom [tcl::mathfunc::max {*}[lmap inst $lanes { expr {[[$inst getBBox] yMin] < [[$block getDieArea] yMax] / 2 ? [microns [[$inst getBBox] yMax]] : [continue]} }]]
set spine_top [tcl::mathfunc::min {*}[lmap inst $lanes { expr {[[$inst getBBox] yMin] > [[$block getDieArea] yMax] / 2 ? [microns [[$inst getBBox] yMin]] : [continue]} }]]

# A lane that moves towards the spine covers the edge of the spine's outer
# row, whose rail and its vias to the grid then lie under the lane's
# obstruction (the router left 16 to 30 faults at the north lanes' pins). No
# row stands beside a lane at all, so the spine's rows start clear of the
# lanes and the channel between them has none either.
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $lanes {
    set lane [$inst getBBox]
    if {[$box yMin] < [$lane yMax] && [$box yMax] > [$lane yMin]} { odb::dbRow_destroy $row; break }
  }
}

# accumulators
# Pairs stand back to back on the spine's north side east of the hub, where
# the lanes' pins leave the spine edges free. Their pins face channels of
# routing, and each pair's address adder stands in the rows below it. The
# macros are flipped upside down (MX, R180), so that the clock pin at the top
# of the pin edge comes down to the rows.
proc accumulator_pairs {} {
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
    if {![regexp {u_bank_(\d+)_(\d+)} [$inst getName] -> pair half]} { error "floorplan: [$inst getName] is no accumulator bank" }
    dict set banks $pair $half $inst
  }
  lmap pair [lsort -integer [dict keys $banks]] { list [dict get $banks $pair 0] [dict get $banks $pair 1] }
}
set pairs [accumulator_pairs]
if {[llength $pairs] != $accumulator_pairs} { error "floorplan: [llength $pairs] accumulator pairs, the outline counts $accumulator_pairs" }
set x [expr {$centre_x + $hub_width / 2.0 + $accumulator_channel}]
# Flipped, the pins lie on the M4 tracks when y is 24 nm off the 48 nm grid.
# The halo keeps the macros' M4 blockage clear of the lanes'.
set macro_height [microns [[[lindex $pairs 0 0] getMaster] getHeight]]
set y [expr {floor(($spine_top - $macro_halo - $macro_height - 0.024) / 0.048) * 0.048 + 0.024}]
foreach pair $pairs {
  foreach inst $pair orient {MX R180} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set x [expr {$x + [microns [[$inst getMaster] getWidth]]}]
  }
  set x [expr {$x + $accumulator_channel}]
}
if {$x > $die_margin + $core_width + 0.001} { error "floorplan: the accumulator pairs do not fit the spine" }

# A row in a 5 um channel would get no tap cell, so the channels beside the
# memories have no rows.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $accumulator_channel -halo_width_y $macro_halo

# keep-outs
# The channel between the lane pairs is routing only.
set channel_left [expr {round(($centre_x - $lane_channel / 2.0) * $dbu)}]
set channel_right [expr {round(($centre_x + $lane_channel / 2.0) * $dbu)}]
foreach {bottom top} [list $die_margin $spine_bottom $spine_top [expr {$die_margin + $core_height}]] {
  odb::dbBlockage_create $block $channel_left [expr {round($bottom * $dbu)}] $channel_right [expr {round($top * $dbu)}]
}

# pins by edge
set spine_span [format "%.3f-%.3f" [expr {$spine_bottom + 1}] [expr {$spine_top - 1}]]
set north_span [format "%.3f-%.3f" [expr {$centre_x - $north_pin_span / 2}] [expr {$centre_x + $north_pin_span / 2}]]
set_io_pin_constraint -region left:$spine_span -pin_names [get_ports prach_*]
# Report pins keep below the accumulator row, beside the east units.
set report_span [format "%.3f-%.3f" [expr {$spine_bottom + 1}] [expr {$y - 1}]]
set_io_pin_constraint -region right:$report_span -pin_names [get_ports report_*]
set_io_pin_constraint -region top:$north_span -pin_names [get_ports {h* irq core_clk core_rst_n scan_* test_mode}]
# Neighbouring north pins one track apart broke the end-of-line rule at the
# die edge (hrdata), so they stand two tracks apart.
place_pins -hor_layers $prach_layers -ver_layers $north_layers -min_distance 2 -min_distance_in_tracks

# scan flops
swap_scan_flops scan_en

save_stage floorplan
