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
# Two lanes side by side with the plain channel between them, and two rows of
# lanes around the spine. The lanes set the height; columns of rows beside
# them widen the die to the outline's aspect ratio.
set core_height [expr {ceil((2 * $lane_height + $spine_height) / 0.27) * 0.27}]
set die_height [expr {$core_height + 2 * $die_margin}]
set core_width [expr {ceil(($aspect_ratio * $die_height - 2 * $die_margin) / 0.108) * 0.108}]
set side_column [expr {($core_width - 2 * $lane_width - $lane_channel) / 2}]
if {$side_column < 0} { error "floorplan: the lanes are wider than a die of $aspect_ratio:1" }
set die_width [expr {$core_width + 2 * $die_margin}]
puts [format "floorplan: lane %.2f x %.2f um, side columns %.2f um; die %.2f x %.2f um (%.3f:1)" \
  $lane_width $lane_height $side_column $die_width $die_height [expr {$die_width / $die_height}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# Lanes stand beside the channel at the centre, mirrored so that every lane's
# interface corner (south-east in its own frame) lies at the die centre.
set centre_x [expr {$die_width / 2.0}]
set west_x [expr {$centre_x - $lane_channel / 2.0 - $lane_width}]
set east_x [expr {$centre_x + $lane_channel / 2.0}]
set south_y $die_margin
set north_y [expr {$die_margin + $core_height - $lane_height}]
set spine_bottom [expr {$south_y + $lane_height}]
set spine_top $north_y

# a lane's pins on the top's tracks: M5 in x, M4 in y
proc track_offset {value offset pitch} {
  set residual [expr {fmod($value - $offset, $pitch)}]
  if {$residual > $pitch / 2} { set residual [expr {$residual - $pitch}] }
  return $residual
}
proc pin_centre {inst layer} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach pin [[$iterm getMTerm] getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] ne $layer} continue
        set shape [$iterm getBBox]
        return [list [microns [expr {([$shape xMin] + [$shape xMax]) / 2}]] [microns [expr {([$shape yMin] + [$shape yMax]) / 2}]]]
      }
    }
  }
  error "floorplan: [$inst getName] has no pin on $layer"
}

foreach inst $lanes place {{west north R0} {east north MY} {west south MX} {east south R180}} {
  lassign $place column row orient
  set x [expr {$column eq "west" ? $west_x : $east_x}]
  set y [expr {$row eq "north" ? $north_y : $south_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set x [expr {$x - [track_offset [lindex [pin_centre $inst M5] 0] 0.012 0.048]}]
  set y [expr {$y - [track_offset [lindex [pin_centre $inst M4] 1] 0.012 0.048]}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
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
if {$x > $die_margin + $core_width} { error "floorplan: the accumulator pairs do not fit the spine" }

# A row in a 5 um channel would get no tap cell, so the channels beside the
# memories have no rows.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $accumulator_channel -halo_width_y $macro_halo

# keep-outs
# The channel between the lane pairs is routing only. Its short rows keep no
# tap or end cap either.
set channel_left [expr {round(($centre_x - $lane_channel / 2.0) * $dbu)}]
set channel_right [expr {round(($centre_x + $lane_channel / 2.0) * $dbu)}]
foreach {bottom top} [list $die_margin $spine_bottom $spine_top [expr {$die_margin + $core_height}]] {
  set bottom [expr {round($bottom * $dbu)}]
  set top [expr {round($top * $dbu)}]
  odb::dbBlockage_create $block $channel_left $bottom $channel_right $top
  foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box xMin] >= $channel_left && [$box xMax] <= $channel_right && [$box yMin] >= $bottom && [$box yMax] <= $top} {
      odb::dbInst_destroy $inst
    }
  }
}

# pins by edge
set spine_span [format "%.3f-%.3f" [expr {$spine_bottom + 1}] [expr {$spine_top - 1}]]
set north_span [format "%.3f-%.3f" [expr {$centre_x - $north_pin_span / 2}] [expr {$centre_x + $north_pin_span / 2}]]
set_io_pin_constraint -region left:$spine_span -pin_names [get_ports prach_*]
set_io_pin_constraint -region right:$spine_span -pin_names [get_ports report_*]
set_io_pin_constraint -region top:$north_span -pin_names [get_ports {h* irq core_clk core_rst_n scan_* test_mode}]
place_pins -hor_layers $prach_layers -ver_layers $north_layers -min_distance 1 -min_distance_in_tracks

# scan flops
swap_scan_flops scan_en

save_stage floorplan
