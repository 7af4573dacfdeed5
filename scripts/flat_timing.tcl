proc give_up {text} {
  puts "flat_timing: cannot run: $text"
  exit 2
}

foreach name {KIT_DIR LIBERTY_DIR CORNER SIGNOFF_MODE TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF TOP_SDC REPORT_DIR PENDING_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
if {$corner ni {SS FF}} { give_up "corner $corner, SS or FF expected" }
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set run "$mode $corner"

# libraries of the corner
# The clock gate's arcs carry a when condition that OpenSTA reads as no
# rising edge once SE or ENA is held at 1, which leaves every gated register
# unclocked in scan_shift. LIBERTY_DIR holds sequential views without it.
set lib_dir $::env(KIT_DIR)/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  lappend libraries $::env(LIBERTY_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
set typical_macros {fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64}
foreach macro $typical_macros { lappend libraries $lib_dir/$macro.lib }

set inputs [concat $libraries [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(LANE_NETLIST) $::env(LANE_SPEF) $::env(TOP_SDC)]]
foreach file $inputs {
  if {![file readable $file]} { give_up "$file is missing" }
}

set start [clock seconds]
if {[catch {
  foreach file $libraries { read_liberty $file }
  read_verilog $::env(LANE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design merlin_prach
} message]} { give_up "reading the netlists: $message" }

# timer settings of the tool in use, so that it reads as sign-off does
if {![info exists ::env(TIMING_HOOKS)] || ![file readable $::env(TIMING_HOOKS)]} {
  give_up "no timing hook (TIMING_HOOKS) to read"
}
source $::env(TIMING_HOOKS)

# lanes
set lanes {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "prach_lane"} { lappend lanes [get_full_name $inst] }
}
set lanes [lsort $lanes]
if {[llength $lanes] != 4} { give_up "[llength $lanes] lane instances in the top, 4 expected" }

# parasitics
if {[catch {
  foreach lane $lanes { read_spef -path $lane $::env(LANE_SPEF) }
  read_spef $::env(TOP_SPEF)
} message]} { give_up "reading the parasitics: $message" }

# constraints
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {[catch { read_sdc $::env(TOP_SDC) } message]} { give_up "reading $::env(TOP_SDC): $message" }
set_propagated_clock [all_clocks]

# The top's SDC derates only its own memory by 10%. The lane's register
# files have a typical view alone too, so they get the lane SDC's derate here.
set lane_macros [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeregfile_64x64}]
if {![llength $lane_macros]} { give_up "no register file in the libraries" }
set_timing_derate -early 0.90 -cell_delay $lane_macros
set_timing_derate -late 1.10 -cell_delay $lane_macros

# The SDC's set_load reaches the port nets only once their parasitics are
# read again, so the top's SPEF is read a second time.
if {[catch { read_spef $::env(TOP_SPEF) } message]} { give_up "reading $::env(TOP_SPEF) again: $message" }
puts "flat_timing: $run loaded in [expr {[clock seconds] - $start}] s, lanes $lanes"

# annotation
# Drivers whose net has no load (a full adder's spare carry, unread memory
# bits) have no parasitics and need none, so only loaded ones count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed_drivers]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  give_up "no count of unannotated drivers in report_parasitic_annotation"
}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  if {![llength $pin]} { give_up "report_parasitic_annotation names $name, which is no pin or port" }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
puts "flat_timing: $listed_drivers drivers without parasitics, [llength $unannotated] of them loaded, $partial in part"

# unclocked registers
with_output_to_variable unclocked { check_setup -no_clock }
set registers_without_clock 0
if {[regexp {Warning: There (?:is|are) (\d+) unclocked register} $unclocked -> count]} {
  set registers_without_clock $count
}

# slack
set results {}
foreach {kind side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  dict set results $kind [list $worst $total]
  report_checks -path_delay $side -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/$kind.rpt
}

# paths across the lane boundary, each way
set boundary {}
foreach lane $lanes {
  set into [get_pins -quiet -filter "direction == input" $lane/*]
  set out [get_pins -quiet -filter "direction == output" $lane/*]
  if {![llength $into] || ![llength $out]} { give_up "no hierarchical pins on $lane" }
  foreach {kind side} {setup max hold min} {
    foreach {way pins} [list into $into out_of $out] {
      set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 1]
      if {![llength $paths]} {
        lappend boundary [list $lane $kind $way {} - -]
        continue
      }
      set path [lindex $paths 0]
      lappend boundary [list $lane $kind $way [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      report_checks -path_delay $side -through $pins -group_path_count 5 -digits 1 >> $report_dir/boundary_$kind.rpt
    }
  }
}

# summary and verdict
set listed {}
if {[file readable $::env(PENDING_FILE)]} {
  set handle [open $::env(PENDING_FILE)]
  foreach line [split [read $handle] \n] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && ![string match #* $key] && [string first : $key] < 0} { lappend listed $key }
  }
  close $handle
}

set failures 0
set summary [open $report_dir/summary.txt w]
proc say {text} {
  puts $::summary $text
  puts $text
}
say [format "%-10s %-4s %-6s %10s %12s" mode corner check "WNS ps" "TNS ps"]
dict for {kind figures} $results {
  lassign $figures worst total
  say [format "%-10s %-4s %-6s %10.1f %12.1f" $mode $corner $kind $worst $total]
}
say ""
say [format "%-8s %-6s %-7s %9s  %s" lane check way "slack ps" "from -> to"]
foreach row $boundary {
  lassign $row lane kind way slack from to
  set shown [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
  say [format "%-8s %-6s %-7s %9s  %s -> %s" $lane $kind $way $shown $from $to]
}
say ""
dict for {kind figures} $results {
  set worst [lindex $figures 0]
  set key flat_${kind}_${mode}_$corner
  if {$worst >= 0} {
    say "ok   $kind $run: worst slack [format %.1f $worst] ps"
  } elseif {$key in $listed} {
    say "ok   $kind $run: worst slack [format %.1f $worst] ps, listed as $key in $::env(PENDING_FILE)"
  } else {
    incr failures
    say "FAIL $kind $run: worst slack [format %.1f $worst] ps, and $key is not in $::env(PENDING_FILE)"
  }
}
if {[llength $unannotated]} {
  incr failures
  say "FAIL $run: [llength $unannotated] loaded drivers without parasitics, [lindex $unannotated 0] first"
}
# A timer that cannot join a lane's SPEF to the top's at the lane's pins
# leaves the nets there annotated in part.
if {$partial > 0} {
  incr failures
  say "FAIL $run: $partial drivers with parasitics in part"
}
if {$registers_without_clock > 0} {
  incr failures
  say "FAIL $run: $registers_without_clock registers without a clock"
}
close $summary
puts [expr {$failures ? "flat_timing: FAIL, $failures findings" : "flat_timing: PASS"}]
exit [expr {$failures ? 1 : 0}]
