source flow/merlin_prach/setup.tcl
load_stage floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }
set core_left [microns [[$block getCoreArea] xMin]]
set die_centre [microns [expr {[[$block getDieArea] xMax] / 2}]]

# bumps
# Pads of 16 um stand on a 50 um pitch per rail in columns 25 um either side
# of the die centre, VDD and VSS alternating every 25 um up each column. The
# M9 pitch divides the bump pitch, so every column sees the same straps, and a
# VSS strap runs under the middle of each column.
set bump_pitch 50.0
set bump_column [expr {$die_centre + $bump_pitch / 2}]
set top_width 2.0
set top_pitch [expr {$bump_pitch / 8}]
set top_offset [expr {fmod($bump_column - $core_left, $top_pitch)}]

# cell grid
# M8 and M9 carry power alone, at their maximum width of 2 um. M7 straps reach
# down to the spine's M6 straps and the memory grids.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing 1.0 -pitch 6.0 -offset 1.0
# With -starts_with GROUND the offset places the centre of the first VSS strap.
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing [expr {$top_pitch / 2 - $top_width}] \
  -pitch $top_pitch -offset $top_offset -starts_with GROUND
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7, and M8 and M9, break the via
# spacing rules of the kit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# lane grid
# A lane is joined at its M6 supply straps. Across the lane M7 pairs stand at
# 10.8 um as in the spine, and over the lane's centre column eight pairs of
# M7 straps stand side by side, VDD and VSS 0.3 um either side of the centre.
# The sign-off analysis draws the whole lane current at that column, 8 mA on
# every M6 strap, and M6 costs 1.3 ohm a micron, so the vias must sit right at
# the column.
set lane_master [lindex [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "prach_lane" ? [$inst getMaster] : [continue]} }] 0]
set lane_centre [expr {[microns [$lane_master getWidth]] / 2}]
set band_pairs 8
set band_pitch 1.232
set band_start [expr {$lane_centre - $band_pitch * ($band_pairs / 2) + $band_pitch / 4}]
set column_pitch 10.8
set column_pairs [expr {int(($lane_centre - 1.5 * $column_pitch) / $column_pitch) + 1}]
set column_west [expr {$lane_centre - 1.5 * $column_pitch - ($column_pairs - 1) * $column_pitch - 0.32}]
set column_east [expr {$lane_centre + 1.5 * $column_pitch - 0.32}]
# The spine's M5 straps end half a micron short of the lanes' spine edges.
# Run up to the edges, their ends stood among the top's wires into the lanes'
# pins, and the router left 19 to 33 spacing faults there.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells prach_lane -halo {0 0.5 0 0.5}
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.072 -pitch $band_pitch -offset $band_start \
  -number_of_straps $band_pairs -starts_with GROUND
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.096 -pitch $column_pitch -offset $column_west \
  -number_of_straps $column_pairs -starts_with GROUND
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.096 -pitch $column_pitch -offset $column_east \
  -number_of_straps $column_pairs -starts_with GROUND
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8}

# memory grid
# Wider M5 straps every 2.09 um over the macros took the worst macro from
# 10.8 to 9.0 mV, but an accumulator read path then missed setup by 17 ps at
# sign-off, as such straps had cost the lane's memory paths 20 ps, so the
# straps stay thin.
define_pdn_grid -name memory -voltage_domains CORE -macro -cells fakeram7_256x32 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 4.18 -offset 1.0
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
