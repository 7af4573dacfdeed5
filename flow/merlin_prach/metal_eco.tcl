source flow/merlin_prach/setup.tcl

# The change of release 1.5 is made on the signed-off database of 1.4 in
# metal and via layers alone: spare cells are wired in, the touched nets are
# routed again, and nothing is placed, sized, repaired or filled.
read_db $::env(START_DIR)/eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
read_spef $::env(START_DIR)/final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { error "metal eco: no instance $name" }
  return $inst
}

proc pin_net {name pin} {
  set net [[[find_inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} { error "metal eco: $name/$pin is not connected" }
  return $net
}

set touched [dict create]
proc touch {net} { dict set ::touched [$net getName] $net }

# spares, nearest the register file first
set sum_x 0; set sum_y 0; set count 0
foreach inst [$block getInsts] {
  if {![string match u_regs.* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  incr sum_x $x; incr sum_y $y; incr count
}
if {!$count} { error "metal eco: no register of u_regs" }
set register_x [expr {$sum_x / $count}]
set register_y [expr {$sum_y / $count}]
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_c\d+_} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  lappend spares [list [expr {hypot($x - $register_x, $y - $register_y)}] $inst]
}
set spares [lmap entry [lsort -real -index 0 $spares] { lindex $entry 1 }]

# Takes the nearest unused spare of a master, frees its inputs from the
# cluster's tie net and returns it.
set used {}
proc take_spare {master} {
  foreach inst $::spares {
    if {[$inst getName] in $::used || [[$inst getMaster] getName] ne $master} continue
    lappend ::used [$inst getName]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      touch [$iterm getNet]
      $iterm disconnect
    }
    return $inst
  }
  error "metal eco: no spare $master left"
}

# signals that the change reads, each where a register of the address or
# data phase takes it
set signal [dict create]
dict set signal address_2 [pin_net {u_regs.data_index[0]$_DFF_P_} D]
dict set signal address_3 [pin_net {u_regs.data_index[1]$_DFF_P_} D]
dict set signal address_4 [pin_net {u_regs.data_index[2]$_DFF_P_} D]
dict set signal global_space [pin_net {u_regs.data_global$_DFF_P_} D]
dict set signal carrier_space [pin_net {u_regs.data_carrier_space$_DFF_P_} D]
dict set signal write_next [pin_net {u_regs.data_write$_SDFF_PP0_} D]
dict set signal read_next [pin_net {u_regs.data_read$_SDFF_PP0_} D]
dict set signal error_next [pin_net {u_regs.error_first$_SDFF_PP0_} D]

# unmapped = !(global_space & !(a4 & a3 & a2) | carrier_space & !(a4 & a3))
# A transfer that reaches either data-phase register is refused instead when
# its address is unmapped, and then starts the ERROR response.
set gates {
  upper_pair   NAND2x1_ASAP7_75t_L {A address_4 B address_3}
  upper_both   INVx2_ASAP7_75t_L   {A upper_pair}
  global_word  NAND2x1_ASAP7_75t_L {A upper_both B address_2}
  mapped       AO22x1_ASAP7_75t_L  {A1 global_space A2 global_word B1 carrier_space B2 upper_pair}
  unmapped     INVx2_ASAP7_75t_L   {A mapped}
  write_mapped AND2x2_ASAP7_75t_L  {A write_next B mapped}
  read_mapped  AND2x2_ASAP7_75t_L  {A read_next B mapped}
  no_refusal   OAI21x1_ASAP7_75t_L {A1 write_next A2 read_next B unmapped}
  no_error     INVx2_ASAP7_75t_L   {A error_next}
  error_any    NAND2x1_ASAP7_75t_L {A no_error B no_refusal}
}
foreach {name master inputs} $gates {
  set inst [take_spare $master]
  foreach {pin source} $inputs {
    set net [dict get $signal $source]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set net [odb::dbNet_create $block eco_$name]
  [$inst findITerm Y] connect $net
  dict set signal $name $net
  puts "metal eco: $name on [$inst getName]"
}

# the three registers of the data phase take the new terms
foreach {register term} {
  {u_regs.data_write$_SDFF_PP0_} write_mapped
  {u_regs.data_read$_SDFF_PP0_} read_mapped
  {u_regs.error_first$_SDFF_PP0_} error_any
} {
  set data [[find_inst $register] findITerm D]
  touch [$data getNet]
  $data disconnect
  $data connect [dict get $signal $term]
}

# REVISION reads 1: bit 0 and the tie-high spare beside its tie cell swap
# nets, so the tie-low cell is left as the spare
set kept [find_inst {u_regs.revision_bit[0].u_tie.low.u_tie}]
set spare [find_inst spare_revision_0]
set bit_net [[$kept findITerm L] getNet]
set spare_net [[$spare findITerm H] getNet]
if {$bit_net eq "NULL" || $spare_net eq "NULL"} { error "metal eco: the revision tie cells are not connected as built" }
touch $bit_net
touch $spare_net
$kept setDoNotTouch 0
$spare setDoNotTouch 0
[$kept findITerm L] disconnect
[$spare findITerm H] disconnect
[$spare findITerm H] connect $bit_net
[$kept findITerm L] connect $spare_net
$kept setDoNotTouch 1
$spare setDoNotTouch 1
lappend used [$spare getName]

# routing of the touched nets
global_route -start_incremental
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $pnr_dir/metal_eco_drc.rpt {*}[tool_options detailed_route]

set out [open $pnr_dir/metal_eco.txt w]
puts $out "spares used: [join [lsort $used] { }]"
puts $out "nets routed again: [join [lsort [dict keys $touched]] { }]"
close $out
puts "metal eco: [llength $used] spares used, [dict size $touched] nets routed again"

write_db $pnr_dir/eco.odb
write_def $pnr_dir/final.def
write_verilog $pnr_dir/final.v
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $pnr_dir/final.spef
read_spef $pnr_dir/final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $pnr_dir/eco_limits.txt
report_checks -path_delay min_max -digits 1 -through [get_nets eco_*] > $pnr_dir/metal_eco_paths.txt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $pnr_dir/eco_setup.txt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $pnr_dir/eco_hold.txt
