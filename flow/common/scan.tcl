# Scan insertion on the database: flops are swapped for their scan twins after
# the floorplan and stitched by location after a first global placement.

set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
  DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L
  DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc is_constant_net {net} {
  if {$net eq "NULL"} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# replaces each flop by its scan twin, in place, and joins SE to scan_en
proc swap_scan_flops {scan_enable} {
  global scan_twins
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [port_net $scan_enable]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} continue
    set twin [$db findMaster [dict get $scan_twins $master_name]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    $scan_flop setLocation $x $y
    $scan_flop setOrient $orient
    $scan_flop setPlacementStatus $status
    foreach {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
  }

  # The clock gates that synthesis inferred have SE tied low, so their
  # registers would not shift. They take scan_en like the gates in the RTL.
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    if {![is_constant_net [$enable getNet]]} continue
    $enable disconnect
    $enable connect $enable_net
    incr gates
  }
  puts "scan: $swapped flops swapped for scan flops, $gates clock gates joined to $scan_enable"
  return $swapped
}

# the port that a register's clock comes from, through buffers, inverters and gates
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal] || [[$candidate getMTerm] getIoType] eq "OUTPUT"} { set driver $candidate; break }
    }
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$cell findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

proc scan_flops {{clock ""}} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni [dict values $::scan_twins]} continue
    if {$clock ne "" && [clock_source $inst] ne $clock} continue
    lappend flops $inst
  }
  return $flops
}

proc flop_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders the flops of one chain as a U: west along the lower half of its band
# and back east along the upper half, so that it starts and ends at the east.
proc chain_order {flops} {
  set placed [lmap flop $flops { concat [flop_centre $flop] $flop }]
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set lower [lsort -integer -decreasing -index 0 [lrange $placed 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 0 [lrange $placed $half end]]
  lmap entry [concat $lower $upper] { lindex $entry 2 }
}

# wires previous -> SI of each flop in turn; returns the last flop's QN net
proc thread_segment {previous flops} {
  foreach flop [chain_order $flops] {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
      [$flop findITerm QN] connect $previous
    }
  }
  return $previous
}

# Splits the flops into bands of equal count from south to north, one a chain.
proc scan_bands {flops count} {
  set placed [lsort -integer -index 1 [lmap flop $flops { concat [flop_centre $flop] $flop }]]
  set total [llength $placed]
  set bands {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend bands [lmap entry [lrange $placed $first $last] { lindex $entry 2 }]
  }
  return $bands
}

# scan_in -> band of flops -> scan_out for each chain; the chain inverts at every QN
proc stitch_scan_chains {flops inputs outputs} {
  set lengths {}
  foreach band [scan_bands $flops [llength $inputs]] input $inputs output $outputs {
    connect_scan_output $output [thread_segment [port_net $input] $band]
    lappend lengths [llength $band]
  }
  puts "scan: [llength $lengths] chains of [join $lengths {, }] flops"
  return $lengths
}

# Moves an output port onto the last flop's net. The tie, and the buffer that
# synthesis put behind it, go when they drive nothing else.
proc connect_scan_output {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set drivers [$old getITerms]
    if {[llength $drivers] == 1} {
      set cell [[lindex $drivers 0] getInst]
      if {[regexp {^(TIE|BUF)} [[$cell getMaster] getName]]} { odb::dbInst_destroy $cell }
    }
    if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
  }
  $bterm connect $net
}

# The next element of a chain behind a net, through the buffers and inverters
# that repair and the port buffers put in: {flop INST}, {block INST}, {port NAME}
# or {} at a dead end.
proc scan_next {net index {depth 0}} {
  if {$net eq "NULL" || $depth > 40} { return {} }
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set cell [$iterm getInst]
    if {$pin eq "SI"} { return [list flop $cell] }
    if {[[$cell getMaster] isBlock] && $pin eq "scan_in\[$index\]"} { return [list block $cell] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$index\]"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB)} [[$cell getMaster] getName]]} continue
    set found [scan_next [[$cell findITerm Y] getNet] $index [expr {$depth + 1}]]
    if {[llength $found]} { return $found }
  }
  return {}
}

# the flops, blocks and end port of chain k, from its scan_in port
proc trace_chain {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set blocks {}
  set end ""
  while {[llength $flops] < 1000000} {
    lassign [scan_next $net $index] kind item
    if {$kind eq "flop"} {
      lappend flops $item
      set net [[$item findITerm QN] getNet]
    } elseif {$kind eq "block"} {
      lappend blocks $item
      set net [[$item findITerm "scan_out\[$index\]"] getNet]
    } else {
      if {$kind eq "port"} { set end $item }
      break
    }
  }
  list $flops $blocks $end
}

proc chain_indexes {} {
  set indexes {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { lappend indexes $index }
  }
  lsort -integer $indexes
}

# one line a chain: its input, flop count, output, the blocks it passes and its flops in order
proc report_chains {file} {
  set out [open $file w]
  foreach index [chain_indexes] {
    lassign [trace_chain $index] flops blocks end
    puts $out "scan_in\[$index\] [llength $flops] $end blocks=[join [lmap block $blocks { $block getName }] ,] [join [lmap flop $flops { $flop getName }] { }]"
  }
  close $out
}
