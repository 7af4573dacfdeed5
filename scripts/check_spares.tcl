set level $::env(LEVEL)
set kit_dir $::env(KIT_DIR)
set max_distance 25.0
if {[info exists ::env(SPARES_MAX_DISTANCE)]} { set max_distance $::env(SPARES_MAX_DISTANCE) }
set pair_distance 2.0
if {[info exists ::env(SPARES_PAIR_DISTANCE)]} { set pair_distance $::env(SPARES_PAIR_DISTANCE) }
set failures 0
set shown 0

# After a metal change the spares that it used are wired into logic. They
# are judged as used, and the rest as spares.
set used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  if {[catch {set handle [open $::env(SPARES_USED)]} message]} {
    puts "check_spares: cannot read the used spares: $message"
    exit 2
  }
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^spares used: (.*)$} $line -> names]} { set used $names }
  }
  close $handle
  if {![llength $used]} { puts "check_spares: $::env(SPARES_USED) names no used spare"; exit 2 }
}

if {[catch {
  set report [open $::env(REPORT_FILE) w]
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} { read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  foreach file $::env(LEF_FILES) { read_lef $file }
  if {![file readable $::env(DEF_FILE)]} { error "no DEF $::env(DEF_FILE)" }
  read_def $::env(DEF_FILE)
  source flow/common/scan.tcl
  set block [ord::get_db_block]
  if {$block eq "NULL"} { error "$::env(DEF_FILE) holds no design" }
} message]} {
  puts "check_spares: cannot read the design: $message"
  exit 2
}

proc note {text} { puts $::report $text }
proc pass {text} { puts $::report "ok   $text"; puts "ok   $text" }
proc fail {text} {
  incr ::failures
  puts $::report "FAIL $text"
  if {[incr ::shown] <= 12} { puts "FAIL $text" }
}

note "$level, $::env(DEF_FILE) of [clock format [file mtime $::env(DEF_FILE)] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
note ""
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }
proc box_of {object} {
  set box [$object getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}
}
proc gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
  expr {hypot($dx, $dy) / $::dbu}
}
proc point {x y} { format "(%.3f, %.3f) um" [microns $x] [microns $y] }

# cell function from the master: INVx2_ASAP7_75t_L is INV, every SDF* a scan flop
proc function_of {master} {
  set name [$master getName]
  if {[string match SDF* $name]} { return SDF }
  if {[regexp {^([A-Z]+[0-9]*)x} $name -> function]} { return $function }
  return $name
}
proc is_tie {inst} { expr {[function_of [$inst getMaster]] in {TIEHI TIELO}} }

proc net_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT}} { lappend drivers [list cell $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} { lappend drivers [list port $bterm] }
  }
  return $drivers
}
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] { if {[[$iterm getMTerm] getIoType] in {INPUT INOUT}} { incr loads } }
  foreach bterm [$net getBTerms] { if {[$bterm getIoType] in {OUTPUT INOUT}} { incr loads } }
  return $loads
}
proc driver_names {drivers} {
  lmap driver $drivers {
    lassign $driver kind object
    expr {$kind eq "port" ? "port [$object getName]" : "[[$object getInst] getName] ([[[$object getInst] getMaster] getName])"}
  }
}

# kept by net, since a clock net before the tree feeds thousands of flops
set clock_roots [dict create]
proc clock_root {iterm} {
  set first [$iterm getNet]
  if {$first ne "NULL" && [dict exists $::clock_roots $first]} { return [dict get $::clock_roots $first] }
  set root [trace_clock $iterm]
  if {$first ne "NULL"} { dict set ::clock_roots $first $root }
  return $root
}

# the flow's clock_source passes any cell by its A pin, so a clock pin moved
# onto a data net could still reach core_clk. this trace passes only buffers,
# inverters and clock gates.
proc trace_clock {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
    set drivers [net_drivers $net]
    if {[llength $drivers] != 1} { return "" }
    set cell [[lindex $drivers 0 1] getInst]
    set function [function_of [$cell getMaster]]
    if {$function eq "ICG"} {
      set iterm [$cell findITerm CLK]
    } elseif {$function in {BUF INV CKINV CKINVDC HB1 HB2 HB3 HB4}} {
      set iterm [$cell findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# the port behind a scan enable, through buffers and an even count of inverters
set enable_roots [dict create]
proc enable_root {iterm} {
  set first [$iterm getNet]
  if {$first ne "NULL" && [dict exists $::enable_roots $first]} { return [dict get $::enable_roots $first] }
  set root [trace_enable $iterm]
  if {$first ne "NULL"} { dict set ::enable_roots $first $root }
  return $root
}

proc trace_enable {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [expr {$inverted ? "" : [$bterm getName]}] }
    }
    set drivers [net_drivers $net]
    if {[llength $drivers] != 1} { return "" }
    set cell [[lindex $drivers 0 1] getInst]
    set function [function_of [$cell getMaster]]
    if {$function in {INV CKINV}} {
      set inverted [expr {!$inverted}]
    } elseif {$function ni {BUF HB1 HB2 HB3 HB4}} {
      return ""
    }
    set iterm [$cell findITerm A]
  }
  return ""
}

if {[catch {

# cells and spares
set cells 0
set spares {}
set used_cells {}
set used_by_cluster [dict create]
set clusters [dict create]
set revision_spares [dict create]
set by_master [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
  incr cells
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {$name in $used} {
    lappend used_cells $inst
    if {[regexp {^spare_c(\d\d+)_} $name -> cluster]} { dict lappend used_by_cluster $cluster $name }
    if {[regexp {^spare_revision_(\d+)$} $name -> bit]} { dict set revision_spares $bit $inst }
    continue
  }
  lappend spares $inst
  dict incr by_master $master_name
  if {[regexp {^spare_c(\d\d+)_(\w+)$} $name -> cluster kind]} {
    dict lappend clusters $cluster $inst
  } elseif {[regexp {^spare_revision_(\d+)$} $name -> bit]} {
    dict set revision_spares $bit $inst
  } else {
    fail "spare $name belongs to no cluster"
  }
}

note "spares by master"
dict for {master_name count} [lsort -stride 2 -index 0 $by_master] { note [format "  %-24s %6d" $master_name $count] }
set share [expr {$cells ? 100.0 * [llength $spares] / $cells : 0.0}]
if {[llength $used_cells] != [llength $used]} {
  fail "[llength $used] spares listed as used, [llength $used_cells] of them found"
}
if {![llength $spares]} {
  fail "no spare cells among the $cells standard cells"
} else {
  pass [format "%d spares in %d clusters and %d revision spares, %.2f%% of %d standard cells" \
    [llength $spares] [dict size $clusters] [dict size $revision_spares] $share $cells]
}

# mix by cluster
set mix {INV 1 BUF 1 NAND2 1 NOR2 1 AND2 1 OR2 1 AOI21 1 OAI21 1 AO22 1 OA22 1 XOR2 1 XNOR2 1 SDF 2 TIEHI 1 TIELO 1}
set centres {}
set short 0
note ""
note "cluster  cells  centre                    size (um)      clock     missing"
foreach cluster [lsort [dict keys $clusters]] {
  set members [dict get $clusters $cluster]
  set functions [dict create]
  set roots {}
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach inst $members {
    dict incr functions [function_of [$inst getMaster]]
    if {[function_of [$inst getMaster]] eq "SDF"} { lappend roots [clock_root [$inst findITerm CLK]] }
    lassign [box_of $inst] bx0 by0 bx1 by1
    set x0 [expr {min($x0, $bx0)}]
    set y0 [expr {min($y0, $by0)}]
    set x1 [expr {max($x1, $bx1)}]
    set y1 [expr {max($y1, $by1)}]
  }
  set missing {}
  foreach {function count} $mix {
    set have [expr {[dict exists $functions $function] ? [dict get $functions $function] : 0}]
    if {$have < $count} { lappend missing [expr {$count > 1 ? "$count $function (has $have)" : $function}] }
  }
  set cx [expr {($x0 + $x1) / 2.0}]
  set cy [expr {($y0 + $y1) / 2.0}]
  set roots [lsort -unique [lmap root $roots { expr {$root eq "" ? "none" : $root} }]]
  note [format "%-8s %5d  %-24s  %-13s  %-9s %s" $cluster [llength $members] [point $cx $cy] \
    [format "%.2f x %.2f" [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]] \
    [expr {[llength $roots] ? [join $roots ,] : "-"}] [expr {[llength $missing] ? [join $missing {, }] : "-"}]]
  if {[llength $missing] && [dict exists $used_by_cluster $cluster]} {
    note "cluster $cluster gave [join [dict get $used_by_cluster $cluster] {, }] to the change and now lacks [join $missing {, }]"
  } elseif {[llength $missing]} {
    incr short
    fail "cluster $cluster lacks [join $missing {, }], so it does not count for the spread"
  } else {
    lappend centres [list $cx $cy $cluster]
  }
}
if {[dict size $clusters] && !$short} { pass "[llength $centres] of [dict size $clusters] clusters hold the full mix" }

# free row sites: rows less macros, blocks and placement blockages
set covers {}
set blockages {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend covers [box_of $inst]; lappend macros [list [$inst getName] [box_of $inst]] }
}
foreach blockage [$block getBlockages] { lappend covers [box_of $blockage]; lappend blockages [box_of $blockage] }

set rows {}
set row_spans [dict create]
set free_sites 0
foreach row [$block getRows] {
  if {[$row getDirection] ne "HORIZONTAL"} { error "row [$row getName] is not horizontal" }
  set site [$row getSite]
  set width [$site getWidth]
  set height [$site getHeight]
  lassign [$row getOrigin] ox oy
  set spacing [$row getSpacing]
  set count [$row getSiteCount]
  dict lappend row_spans $oy [list $ox $spacing $width $count]
  set taken {}
  foreach cover $covers {
    lassign $cover cx0 cy0 cx1 cy1
    if {$cy0 >= $oy + $height || $cy1 <= $oy} continue
    set first [expr {max(0, int(floor(double($cx0 - $width - $ox) / $spacing)) + 1)}]
    set last [expr {min($count - 1, int(ceil(double($cx1 - $ox) / $spacing)) - 1)}]
    if {$first <= $last} { lappend taken [list $first $last] }
  }
  set free {}
  set next 0
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span first last
    if {$first > $next} { lappend free [list $next [expr {$first - 1}]] }
    set next [expr {max($next, $last + 1)}]
  }
  if {$next <= $count - 1} { lappend free [list $next [expr {$count - 1}]] }
  foreach span $free { incr free_sites [expr {[lindex $span 1] - [lindex $span 0] + 1}] }
  if {[llength $free]} { lappend rows [list [expr {$oy + $height / 2.0}] $ox $spacing [expr {$width / 2.0}] $free] }
}
note ""
note "$free_sites free row sites in [llength $rows] rows"
if {!$free_sites} { error "no free row site in [llength [$block getRows]] rows" }

# along a row the squared distance to the nearest centre is x^2 plus the
# lower envelope of one line a centre. between the envelope's breaks it is one
# parabola, so the farthest site is at a span's end or beside a break.
proc envelope {y} {
  set hull {}
  foreach centre $::centres {
    lassign $centre cx cy
    set a [expr {-2.0 * $cx}]
    set b [expr {double($cx) * $cx + (double($cy) - $y) ** 2}]
    if {[llength $hull] && [lindex $hull end 0] == $a} {
      if {[lindex $hull end 1] <= $b} continue
      set hull [lrange $hull 0 end-1]
    }
    while {[llength $hull] >= 2} {
      lassign [lindex $hull end-1] a1 b1
      lassign [lindex $hull end] a2 b2
      if {($b - $b1) * ($a1 - $a2) <= ($b2 - $b1) * ($a1 - $a)} { set hull [lrange $hull 0 end-1] } else break
    }
    lappend hull [list $a $b [lindex $centre 2]]
  }
  return $hull
}

set farthest {-1 0 0 ""}
if {[llength $centres]} {
  set centres [lsort -real -index 0 $centres]
  foreach row $rows {
    lassign $row y ox spacing half free
    set hull [envelope $y]
    set breaks {}
    for {set k 0} {$k < [llength $hull] - 1} {incr k} {
      lassign [lindex $hull $k] a1 b1
      lassign [lindex $hull [expr {$k + 1}]] a2 b2
      lappend breaks [expr {($b2 - $b1) / ($a1 - $a2)}]
    }
    foreach span $free {
      lassign $span first last
      set sites [list $first $last]
      foreach x $breaks {
        set index [expr {int(floor(($x - $ox - $half) / $spacing))}]
        if {$index >= $first && $index <= $last} { lappend sites $index }
        if {$index + 1 >= $first && $index + 1 <= $last} { lappend sites [expr {$index + 1}] }
      }
      set k 0
      foreach index [lsort -integer -unique $sites] {
        set x [expr {$ox + $index * $spacing + $half}]
        while {$k < [llength $breaks] && $x > [lindex $breaks $k]} { incr k }
        lassign [lindex $hull $k] a b cluster
        set squared [expr {$x * $x + $a * $x + $b}]
        if {$squared > [lindex $farthest 0]} { set farthest [list $squared $x $y $cluster] }
      }
    }
  }
  lassign $farthest squared x y cluster
  set distance [expr {sqrt(max(0.0, $squared)) / $dbu}]
  set where [format "the site at %s, nearest cluster %s" [point $x $y] $cluster]
  note [format "largest distance %.3f um from %s" $distance $where]
  if {$distance > $max_distance && [llength $used]} {
    pass [format "largest distance to an untouched full-mix cluster %.2f um after the change (limit %.1f um before it), at %s" $distance $max_distance $where]
  } elseif {$distance > $max_distance} {
    fail [format "largest distance to a full-mix cluster %.2f um is over %.1f um, at %s" $distance $max_distance $where]
  } else {
    pass [format "largest distance to a full-mix cluster %.2f um (limit %.1f um), at %s" $distance $max_distance $where]
  }
} else {
  fail "no full-mix cluster, so no row site has a spare within $max_distance um"
}

# spares on the rows and out of blockages
proc on_row {box} {
  lassign $box x0 y0 x1 y1
  if {![dict exists $::row_spans $y0]} { return 0 }
  foreach span [dict get $::row_spans $y0] {
    lassign $span ox spacing width count
    if {$x0 >= $ox && $x1 <= $ox + ($count - 1) * $spacing + $width && ($x0 - $ox) % $spacing == 0} { return 1 }
  }
  return 0
}
set misplaced 0
foreach inst $spares {
  set box [box_of $inst]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    incr misplaced; fail "spare $name is not placed ([$inst getPlacementStatus])"; continue
  }
  if {![on_row $box]} { incr misplaced; fail "spare $name at [point [lindex $box 0] [lindex $box 1]] is outside the rows" }
  foreach blockage $blockages {
    if {[overlap $box $blockage]} { incr misplaced; fail "spare $name at [point [lindex $box 0] [lindex $box 1]] is inside a placement blockage" }
  }
  foreach macro $macros {
    if {[overlap $box [lindex $macro 1]]} { incr misplaced; fail "spare $name overlaps [lindex $macro 0]" }
  }
}
if {[llength $spares] && !$misplaced} { pass "[llength $spares] spares on the rows, none in a blockage" }

# inputs tied, outputs open
set loose 0
foreach inst $spares {
  set name [$inst getName]
  set function [function_of [$inst getMaster]]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$function eq "SDF" && $pin in {CLK SI SE}} continue
      if {$net eq "NULL"} { incr loose; fail "input $name/$pin is floating"; continue }
      set drivers [net_drivers $net]
      if {![llength $drivers]} {
        incr loose; fail "input $name/$pin is floating (net [$net getName] has no driver)"
      } elseif {[llength $drivers] > 1 || [lindex $drivers 0 0] ne "cell" || ![is_tie [[lindex $drivers 0 1] getInst]]} {
        incr loose; fail "input $name/$pin is driven by [join [driver_names $drivers] {, }], not a tie cell"
      }
    } elseif {$net ne "NULL" && !($function eq "SDF" && $pin eq "QN") && ![regexp {^spare_(c\d+_tielo|revision_)} $name]} {
      set loads [net_loads $net]
      if {$loads} { incr loose; fail "output $name/$pin is not open but drives [$net getName]" }
    }
  }
}
if {[llength $spares] && !$loose} { pass "every spare input on a tie cell, every spare output but the flops' and ties' open" }

# used spares: every input off the tie nets and the output read
set unwired 0
foreach inst $used_cells {
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL"} { incr unwired; fail "used spare input $name/[$mterm getName] is floating"; continue }
      set drivers [net_drivers $net]
      if {[llength $drivers] == 1 && [lindex $drivers 0 0] eq "cell" && [is_tie [[lindex $drivers 0 1] getInst]]} {
        incr unwired; fail "used spare input $name/[$mterm getName] is still tied"
      }
    } elseif {$net eq "NULL" || ![net_loads $net]} {
      incr unwired; fail "used spare output $name/[$mterm getName] drives nothing"
    }
  }
}
if {[llength $used_cells] && !$unwired} { pass "[llength $used_cells] used spares wired in: [join [lsort $used] {, }]" }

# spare flops: clock, scan enable, chain
set clocks [expr {$level eq "merlin_prach" ? "core_clk hclk" : "core_clk"}]
set chain_of [dict create]
set chain_clocks [dict create]
set chain_end [dict create]
foreach index [chain_indexes] {
  lassign [trace_chain $index] flops chain_blocks end
  dict set chain_end $index $end
  # a chain's clock is its own flops', or its spares' when it holds only spares
  set own {}
  set spare {}
  foreach flop $flops {
    dict set chain_of [$flop getName] $index
    set root [clock_root [$flop findITerm CLK]]
    if {$root eq ""} continue
    if {[string match spare_* [$flop getName]]} { lappend spare $root } else { lappend own $root }
  }
  dict set chain_clocks $index [lsort -unique [expr {[llength $own] ? $own : $spare}]]
}
set flops_by_clock [dict create]
foreach clock $clocks { dict set flops_by_clock $clock 0 }
set wrong 0
foreach inst $spares {
  if {[function_of [$inst getMaster]] ne "SDF"} continue
  set name [$inst getName]
  set clock [clock_root [$inst findITerm CLK]]
  if {$clock ni $clocks} {
    incr wrong
    set net [[$inst findITerm CLK] getNet]
    fail "spare flop $name has CLK on [expr {$net eq "NULL" ? "no net" : [$net getName]}], which does not trace back to [join $clocks { or }]"
    continue
  }
  dict incr flops_by_clock $clock
  if {[enable_root [$inst findITerm SE]] ne "scan_en"} { incr wrong; fail "spare flop $name has SE off scan_en" }
  if {![dict exists $chain_of $name]} { incr wrong; fail "spare flop $name ($clock) is on no scan chain"; continue }
  set index [dict get $chain_of $name]
  if {[dict get $chain_end $index] ne "scan_out\[$index\]"} {
    incr wrong; fail "spare flop $name is on chain scan_in\[$index\], which does not reach scan_out\[$index\]"
  }
  set domain [dict get $chain_clocks $index]
  if {$domain ne $clock} { incr wrong; fail "spare flop $name ($clock) is on chain $index, whose flops run on [join $domain { and }]" }
}
set counts [join [lmap clock $clocks { format "%d on %s" [dict get $flops_by_clock $clock] $clock }] {, }]
note "spare flops: $counts"
foreach clock $clocks {
  if {![dict get $flops_by_clock $clock]} { incr wrong; fail "no spare flop on $clock" }
}
if {!$wrong} { pass "spare flops $counts, each on scan_en and a chain of its clock" }

# revision bits at the top
if {$level eq "merlin_prach"} {
  set bad 0
  set pairs {}
  note ""
  note "bit  driver  spare  distance"
  # names from the netlist keep the DEF's escapes (revision_bit\[0\])
  set revision_ties [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_regs\.revision_bit\[(\d+)\]\.u_tie\.(low|high)\.u_tie$} $name -> bit]} { dict lappend revision_ties $bit $inst }
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    set drivers [expr {[dict exists $revision_ties $bit] ? [dict get $revision_ties $bit] : {}}]
    if {![llength $drivers]} { incr bad; fail "revision bit $bit has no u_regs.revision_bit\[$bit\].u_tie.low.u_tie or .high.u_tie"; continue }
    if {[llength $drivers] > 1} { incr bad; fail "revision bit $bit has both a low and a high tie"; continue }
    set kept [lindex $drivers 0]
    if {![dict exists $revision_spares $bit]} { incr bad; fail "revision bit $bit has no spare_revision_$bit"; continue }
    set other [dict get $revision_spares $bit]

    # the bit's driver is whichever of the pair drives logic; a metal change
    # swaps the two
    set reading {}
    foreach inst [list $kept $other] {
      set function [function_of [$inst getMaster]]
      if {$function ni {TIEHI TIELO}} { incr bad; fail "revision bit $bit has [$inst getName], a [[$inst getMaster] getName]"; continue }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]]} { lappend reading $inst }
      }
    }
    if {[llength $reading] != 1} {
      incr bad; fail "revision bit $bit: [llength $reading] of [$kept getName] and [$other getName] drive logic, one expected"; continue
    }
    set driver [lindex $reading 0]
    set spare [expr {$driver eq $kept ? $other : $kept}]
    set function [function_of [$driver getMaster]]
    set want [expr {$function eq "TIELO" ? "TIEHI" : "TIELO"}]
    if {[function_of [$spare getMaster]] ne $want} {
      incr bad; fail "[$spare getName] is [[$spare getMaster] getName], $want expected beside a $function"
    }
    set distance [gap [box_of $driver] [box_of $spare]]
    note [format "%3d  %-6s  %-6s %6.3f um" $bit $function [function_of [$spare getMaster]] $distance]
    if {$distance > $pair_distance} {
      incr bad; fail [format "spare_revision_%d stands %.3f um from revision bit %d's tie, over %.1f um" $bit $distance $bit $pair_distance]
    }
    lappend pairs [format "%d %s %.2f" $bit [expr {$function eq "TIEHI" ? 1 : 0}] $distance]
  }
  if {!$bad} { pass "revision bits 0 to 7 each have a spare tie of the other value beside them (bit, value, um: [join $pairs {; }])" }
}

} message]} {
  puts "check_spares: cannot check $::env(DEF_FILE): $message"
  note "check_spares: cannot check $::env(DEF_FILE): $message"
  close $report
  exit 2
}

if {$shown > 12} { puts "     [expr {$shown - 12}] more FAIL lines in $::env(REPORT_FILE)" }
set verdict [expr {$failures ? "check_spares: $level FAIL, $failures findings" : "check_spares: $level PASS"}]
note $verdict
close $report
puts $verdict
exit [expr {$failures ? 1 : 0}]
