# A placed lane with four floorplan faults: a memory turned so that its pins
# face its neighbour, a data pin moved to the north edge, a cell pushed into a
# pin channel, and a scan flop cut out of its chain.
read_lef $::env(KIT_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $::env(KIT_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} { read_lef $::env(KIT_DIR)/lef/$macro.lef }
read_def $::env(PNR_DIR)/place.def
set block [ord::get_db_block]

set turned [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeram7_256x32" && [$inst getOrient] eq "R180" ? [$inst getName] : [continue]}
}]]
set memory [$block findInst [lindex $turned 0]]
set neighbour [$block findInst [lindex $turned 1]]
set corner [$memory getBBox]
set corner [list [$corner xMin] [$corner yMin]]
$memory setPlacementStatus PLACED
$memory setOrient MX
$memory setLocation {*}$corner
$memory setPlacementStatus FIRM

set pin [lindex [[$block findBTerm {in_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set die [$block getDieArea]
odb::dbBox_create $pin $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] - 24}] [expr {[$die xMax] / 2 + 24}] [$die yMax]

set memory_box [$neighbour getBBox]
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$memory_box xMax] + 500}] [expr {[$memory_box yMin] + 2160}]
    break
  }
}

foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

write_def $::env(PNR_DIR)/faults.def
