# The placed top in the die of release 1.1 (538.70 x 384.75 um), which leaves
# core beside the east lanes and above the north ones. The north-east lane
# also stands 0.15 um further east, so that the north channel passes 12 um,
# and the south-west lane 24 nm lower, out of the core.
read_lef $::env(KIT_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $::env(KIT_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $::env(KIT_DIR)/lef/fakeram7_256x32.lef
read_lef build/views/prach_lane/prach_lane.lef
read_def $::env(PNR_DIR)/place.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set die [odb::Rect]
$die init 0 0 [expr {round(538.70 * $dbu)}] [expr {round(384.75 * $dbu)}]
$block setDieArea $die

proc move {name dx dy} {
  set inst [[ord::get_db_block] findInst $name]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus $status
}
move u_lane1 [expr {round(0.15 * $dbu)}] 0
move u_lane2 0 [expr {round(-0.024 * $dbu)}]

write_def $::env(PNR_DIR)/outline_faults.def
