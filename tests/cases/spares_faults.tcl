read_lef $::env(KIT_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $::env(KIT_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach file $::env(LEF_FILES) { read_lef $file }
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_c(\d+)_tielo$} [$inst getName] -> cluster]} { lappend clusters $cluster }
}
set clusters [lsort $clusters]
if {[llength $clusters] < 3} { error "spares_faults: [llength $clusters] spare clusters, 3 needed" }
lassign $clusters floating clocked short
proc spare {cluster kind} {
  set inst [[ord::get_db_block] findInst spare_c${cluster}_$kind]
  if {$inst eq "NULL"} { error "spares_faults: no spare_c${cluster}_$kind" }
  return $inst
}

# one fault a cluster
[[spare $floating nand2_0] findITerm A] disconnect

set data ""
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL"} break
}
set clock [[spare $clocked flop_0] findITerm CLK]
$clock disconnect
$clock connect $data

odb::dbInst_destroy [spare $short xor2]

if {$::env(LEVEL) eq "merlin_prach"} {
  set moved [$block findInst spare_revision_3]
  if {$moved eq "NULL"} { error "spares_faults: no spare_revision_3" }
  lassign [$moved getLocation] x y
  $moved setPlacementStatus PLACED
  $moved setLocation [expr {$x + 10800}] $y
  $moved setPlacementStatus FIRM
}

puts "spares_faults: clusters $floating, $clocked and $short changed"
write_def $::env(FAULTS_DEF)
