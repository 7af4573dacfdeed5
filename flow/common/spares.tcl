# Spare cells for metal-only changes. Each cluster holds the mix below, with
# every logic input and flop D on the cluster's tie-low net and every output
# open. The spare flops are scan flops on a functional clock, so the scan
# stitch after the first placement threads them like any other flop. A spare
# tie cell drives a net of its own with no load, so that netlists written
# from the layout keep it and a later change only moves nets.

set spare_mix {
  inv INVx2_ASAP7_75t_L 2
  buf BUFx2_ASAP7_75t_L 2
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 2
  and2 AND2x2_ASAP7_75t_L 1
  or2 OR2x2_ASAP7_75t_L 1
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  ao22 AO22x1_ASAP7_75t_L 1
  oa22 OA22x2_ASAP7_75t_L 1
  xor2 XOR2x1_ASAP7_75t_L 1
  xnor2 XNOR2x1_ASAP7_75t_L 1
  flop SDFHx1_ASAP7_75t_L 2
  tiehi TIEHIx1_ASAP7_75t_L 1
  tielo TIELOx1_ASAP7_75t_L 1
}

# largest distance from a row site to a cluster centre
set spare_reach 25.0

proc microns_of {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc dbu_of {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

# row segments free of macros, blocks and placement blockages: {row xmin xmax}
proc free_row_segments {} {
  set block [ord::get_db_block]
  set covers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst isPlaced]} { lappend covers [$inst getBBox] }
  }
  foreach blockage [$block getBlockages] { lappend covers [$blockage getBBox] }
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach cover $covers {
      if {[$cover yMin] >= [$box yMax] || [$cover yMax] <= [$box yMin]} continue
      set next {}
      foreach piece $pieces {
        lassign $piece left right
        if {[$cover xMax] <= $left || [$cover xMin] >= $right} { lappend next $piece; continue }
        if {[$cover xMin] > $left} { lappend next [list $left [$cover xMin]] }
        if {[$cover xMax] < $right} { lappend next [list [$cover xMax] $right] }
      }
      set pieces $next
    }
    foreach piece $pieces { lappend segments [list $row {*}$piece] }
  }
  return $segments
}

# Cluster centres: the bounding box of the free rows is cut into cells of at
# most pitch x pitch, and each cell that holds free rows gets one cluster at
# the free point nearest its centre. A pitch of 34 um keeps every site within
# 24 um of its own cell's centre.
proc spare_centres {segments pitch} {
  set left Inf; set right -Inf; set bottom Inf; set top -Inf
  foreach segment $segments {
    lassign $segment row xmin xmax
    set box [$row getBBox]
    set left [expr {min($left, $xmin)}]; set right [expr {max($right, $xmax)}]
    set bottom [expr {min($bottom, [$box yMin])}]; set top [expr {max($top, [$box yMax])}]
  }
  set pitch [dbu_of $pitch]
  set columns [expr {int(ceil(($right - $left) / double($pitch)))}]
  set rows [expr {int(ceil(($top - $bottom) / double($pitch)))}]
  set width [expr {($right - $left) / double($columns)}]
  set height [expr {($top - $bottom) / double($rows)}]
  set centres {}
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set cell_left [expr {$left + $i * $width}]
      set cell_right [expr {$cell_left + $width}]
      set cell_bottom [expr {$bottom + $j * $height}]
      set cell_top [expr {$cell_bottom + $height}]
      set cx [expr {($cell_left + $cell_right) / 2}]
      set cy [expr {($cell_bottom + $cell_top) / 2}]

      # area-weighted centre of the free rows inside the cell
      set area 0.0; set sum_x 0.0; set sum_y 0.0
      foreach segment $segments {
        lassign $segment row xmin xmax
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {$y < $cell_bottom || $y >= $cell_top} continue
        set a [expr {max($xmin, $cell_left)}]
        set b [expr {min($xmax, $cell_right)}]
        if {$b <= $a} continue
        set length [expr {$b - $a}]
        set area [expr {$area + $length}]
        set sum_x [expr {$sum_x + $length * ($a + $b) / 2.0}]
        set sum_y [expr {$sum_y + $length * $y}]
      }
      if {$area < $width * 0.05} continue
      lappend centres [list [expr {round($sum_x / $area)}] [expr {round($sum_y / $area)}]]
    }
  }
  puts [format "spares: %d clusters on a grid of %d x %d cells of %.2f x %.2f um" \
    [llength $centres] $columns $rows [microns_of $width] [microns_of $height]]
  return $centres
}

# occupied x intervals of each row, placed cells and blocked spans alike
proc row_occupancy {segments} {
  set block [ord::get_db_block]
  set occupancy [dict create]
  foreach row [$block getRows] { dict set occupancy [$row getName] {} }
  set free [dict create]
  foreach segment $segments {
    lassign $segment row xmin xmax
    dict lappend free [$row getName] [list $xmin $xmax]
  }
  set placed {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    lappend placed [$inst getBBox]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set taken {}
    foreach cell $placed {
      if {[$cell yMin] >= [$box yMax] || [$cell yMax] <= [$box yMin]} continue
      lappend taken [list [$cell xMin] [$cell xMax]]
    }
    dict set occupancy [$row getName] $taken
  }
  list $occupancy $free
}

proc span_is_free {row left right occupancy free} {
  set inside 0
  foreach piece [dict get $free [$row getName]] {
    lassign $piece xmin xmax
    if {$left >= $xmin && $right <= $xmax} { set inside 1; break }
  }
  if {!$inside} { return 0 }
  foreach taken [dict get $occupancy [$row getName]] {
    lassign $taken xmin xmax
    if {$left < $xmax && $right > $xmin} { return 0 }
  }
  return 1
}

# Places a cell at the free site nearest (x, y), one site clear of its
# neighbours so that the spares keep their pin access, and returns the row.
# Extra keeps that much room free to the cell's right.
proc place_spare {inst x y rows occupancy_name free {extra 0}} {
  upvar $occupancy_name occupancy
  set master [$inst getMaster]
  set width [expr {[$master getWidth] + $extra}]
  set best ""
  foreach row $rows {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$best ne "" && $dy >= $best_cost} continue
    set origin [lindex [$row getOrigin] 0]
    set start [expr {$origin + round(($x - $width / 2.0 - $origin) / double($site)) * $site}]
    for {set step 0} {$step < 800} {incr step} {
      foreach sign {1 -1} {
        set left [expr {$start + $sign * $step * $site}]
        set cost [expr {hypot($left + $width / 2.0 - $x, $dy)}]
        if {$best ne "" && $cost >= $best_cost} continue
        if {[span_is_free $row [expr {$left - $site}] [expr {$left + $width + $site}] $occupancy $free]} {
          set best [list $row $left]
          set best_cost $cost
        }
      }
      if {$best ne "" && $step * $site > $best_cost} break
    }
  }
  if {$best eq ""} { error "spares: no free site near [microns_of $x] [microns_of $y] for [$inst getName]" }
  lassign $best row left
  if {$extra} { puts "spares: [$inst getName] at [microns_of $left] [microns_of [[$row getBBox] yMin]]" }
  $inst setOrient [$row getOrient]
  $inst setLocation $left [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  dict lappend occupancy [$row getName] [list $left [expr {$left + $width}]]
  return $row
}

proc rows_near {y count} {
  set rows [lsort -real -index 0 [lmap row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    list [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}] $row
  }]]
  lmap entry [lrange $rows 0 [expr {$count - 1}]] { lindex $entry 1 }
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { lappend inputs $iterm }
  }
  return $inputs
}

# One cluster at (x, y); its flops clock from clock_net. Returns its cells.
proc insert_spare_cluster {index x y clock_net enable_net occupancy_name free} {
  upvar $occupancy_name occupancy
  global spare_mix
  set block [ord::get_db_block]
  set db [ord::get_db]
  set prefix [format "spare_c%02d" $index]
  set rows [rows_near $y 6]
  set low [odb::dbNet_create $block ${prefix}_low]
  set cells {}
  foreach {kind master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    for {set n 0} {$n < $count} {incr n} {
      set name [expr {$count > 1 ? "${prefix}_${kind}_$n" : "${prefix}_$kind"}]
      set inst [odb::dbInst_create $block $master $name]
      place_spare $inst $x $y $rows occupancy $free
      lappend cells $inst
    }
  }
  foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if {[string match TIELO* $master_name]} {
      [$inst findITerm L] connect $low
      $inst setDoNotTouch 1
      continue
    }
    if {[string match TIEHI* $master_name]} {
      [$inst findITerm H] connect [odb::dbNet_create $block ${prefix}_high]
      $inst setDoNotTouch 1
      continue
    }
    if {[string match SDF* $master_name]} {
      [$inst findITerm D] connect $low
      [$inst findITerm SE] connect $enable_net
      [$inst findITerm CLK] connect $clock_net
      continue
    }
    foreach iterm [signal_inputs $inst] { $iterm connect $low }
    $inst setDoNotTouch 1
  }
  return $cells
}

# The tie cells of the revision field stand in one column beside a cluster,
# each with a spare tie of the other value abutting it.
proc place_revision_ties {pattern x y occupancy_name free} {
  upvar $occupancy_name occupancy
  set block [ord::get_db_block]
  set db [ord::get_db]
  set rows [rows_near $y 10]
  set placed 0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName] -> bit]} continue
    set value [string match TIEHI* [[$inst getMaster] getName]]
    set other [$db findMaster [expr {$value ? "TIELOx1_ASAP7_75t_L" : "TIEHIx1_ASAP7_75t_L"}]]
    set spare [odb::dbInst_create $block $other "spare_revision_$bit"]
    set row [place_spare $inst $x $y $rows occupancy $free [$other getWidth]]
    $spare setOrient [$row getOrient]
    $spare setLocation [[$inst getBBox] xMax] [[$row getBBox] yMin]
    $spare setPlacementStatus FIRM
    [$spare findITerm [expr {$value ? "L" : "H"}]] connect [odb::dbNet_create $block spare_revision_${bit}_value]
    $inst setDoNotTouch 1
    $spare setDoNotTouch 1
    incr placed
  }
  return $placed
}

proc report_spares {file} {
  set counts [dict create]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    dict incr counts [[$inst getMaster] getName]
    incr total
  }
  set out [open $file w]
  foreach master [lsort [dict keys $counts]] { puts $out [format "%-24s %5d" $master [dict get $counts $master]] }
  puts $out [format "%-24s %5d" total $total]
  close $out
  puts "spares: $total cells"
}
