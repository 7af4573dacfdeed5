proc give_up {text} {
  puts "read_netlist: cannot run: $text"
  exit 2
}

foreach name {LEVEL MODE CORNER HANDOFF_DIR KIT_DIR LIBERTY_DIR REPORT_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
set level $::env(LEVEL)
set mode $::env(MODE)
set corner [string toupper $::env(CORNER)]
set handoff $::env(HANDOFF_DIR)
if {$level ni {prach_lane merlin_prach}} { give_up "level $level, prach_lane or merlin_prach expected" }
if {$mode ni {func scan_shift}} { give_up "mode $mode, func or scan_shift expected" }
if {$corner ni {SS TT FF}} { give_up "corner $corner, SS, TT or FF expected" }
set run "$level $mode $corner"

# What check_setup may find in each mode. In func the lanes' views carry no
# arc from scan_out, so the scan data behind a lane has no arrival, and
# core_rst_n is bounded by set_max_delay instead of an input delay, which
# check_setup does not count. An unconstrained endpoint is accepted only
# when every start of its fan-in matches one of the patterns.
set intended {
  func {startpoints {*/scan_out* core_rst_n} inputs_without_delay {core_rst_n}}
  scan_shift {startpoints {} inputs_without_delay {}}
}
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Masters without Liberty that may stay black boxes (fill, decap, tap).
set physical_masters {FILLER* DECAP* TAPCELL*}

# files
# The cell libraries go first, because the first one read sets the units
# (ps and fF) and the memory views are in ns and pF.
set lib_dir $::env(KIT_DIR)/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  lappend libraries $::env(LIBERTY_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} { lappend libraries $lib_dir/$macro.lib }
set view [string tolower $corner]
if {$level eq "merlin_prach"} { lappend libraries $handoff/prach_lane/prach_lane_${mode}_$view.lib }
set netlist $handoff/$level/$level.v
set spef $handoff/$level/$level.spef
set sdc $handoff/$level/${level}_$mode.sdc
foreach file [concat $libraries [list $netlist $spef $sdc]] {
  if {![file readable $file]} { give_up "$file is missing" }
}

set failures {}
proc fail {text} { lappend ::failures $text }

# Output and errors of a command as text. An error ends the text as a line
# beginning with "Error:", since with_output_to_variable drops errors and
# runs its body outside the caller's variables.
proc captured {script} {
  sta::redirect_string_begin
  set status [catch { uplevel 1 $script } result]
  set text [sta::redirect_string_end]
  if {$status} { append text "\nError: $result" }
  return $text
}
proc errors_in {text} {
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^Error} $line]} { lappend lines $line }
  }
  return $lines
}
set started [clock milliseconds]
set stages {}
proc stage {name} { lappend ::stages $name [expr {([clock milliseconds] - $::started) / 1000.0}] }

# libraries
set library_warnings 0
foreach file $libraries {
  set messages [captured { read_liberty $file }]
  if {[llength [errors_in $messages]]} { give_up "reading $file: [lindex [errors_in $messages] 0]" }
  incr library_warnings [regexp -all -line {^Warning} $messages]
}
set units [captured { report_units }]
if {![regexp {time 1ps} $units] || ![regexp {capacitance 1fF} $units]} {
  give_up "library units are not ps and fF: [string trim $units]"
}
stage libraries

# netlist
set messages [captured { read_verilog $netlist }]
if {[llength [errors_in $messages]]} { give_up "reading $netlist: [lindex [errors_in $messages] 0]" }
set link_messages [captured { link_design $level }]
if {[llength [errors_in $link_messages]]} { give_up "linking $level: [lindex [errors_in $link_messages] 0]" }
set missing_masters {}
foreach line [split $link_messages \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {module (\S+) not found\. Creating black box} $line -> master]} {
    if {![matches_any $master $physical_masters]} { fail "link: $master has no Liberty" }
    lappend missing_masters $master
    continue
  }
  fail "link: [string trim $line]"
}

# black boxes by master
set masters {}
foreach inst [get_cells *] { dict incr masters [get_property $inst ref_name] }
set black_boxes {}
dict for {master count} $masters {
  if {![llength [get_lib_cells -quiet */$master]]} { dict set black_boxes $master $count }
}
foreach master [dict keys $black_boxes] {
  if {$master ni $missing_masters} { fail "link: $master has no Liberty and was not reported" }
}
if {$level eq "merlin_prach"} {
  set lanes [expr {[dict exists $masters prach_lane] ? [dict get $masters prach_lane] : 0}]
  if {$lanes != 4 || [dict exists $black_boxes prach_lane]} {
    fail "link: $lanes prach_lane instances with a view, 4 expected"
  }
}
stage netlist

# parasitics
set spef_messages [captured { read_spef $spef }]
foreach line [split $spef_messages \n] {
  if {[regexp {^(Warning|Error)} $line]} { fail "spef: $line" }
}
stage parasitics

# constraints
set handle [open $sdc]
set sdc_text [read $handle]
close $handle
if {![regexp -line {^\s*set_units\s.*-time\s+ps} $sdc_text]} {
  fail "sdc: [file tail $sdc] holds no set_units -time ps"
}
set sdc_messages [captured { read_sdc $sdc }]
set sdc_findings {}
foreach line [split $sdc_messages \n] {
  if {[regexp {^(Warning|Error)} $line]} { lappend sdc_findings $line }
}
foreach line $sdc_findings { fail "sdc: $line" }
stage constraints

# annotation
# A driver without a load (spare adder carry, unread memory bit) needs no
# parasitics, so only loaded drivers count against the SPEF.
set annotation [captured { report_parasitic_annotation -report_unannotated }]
if {[llength [errors_in $annotation]]} { give_up "report_parasitic_annotation: [lindex [errors_in $annotation] 0]" }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
  give_up "no count of unannotated drivers in report_parasitic_annotation"
}
# A pin on no net reads back as the net NULL. A port is on the net of its
# own name.
set unannotated_loaded {}
set unconnected 0
set unannotated_listed 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name] || [string match Report* $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    give_up "report_parasitic_annotation names $name, which is no pin or port"
  }
  incr unannotated_listed
  if {$net in {"" NULL}} {
    incr unconnected
  } elseif {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend unannotated_loaded $name
  }
}
if {$unannotated_listed != $unannotated_count} {
  give_up "report_parasitic_annotation counts $unannotated_count drivers but lists $unannotated_listed"
}
set drivers [llength [get_pins -quiet -of_objects [get_cells *] -filter "direction == output"]]
incr drivers [llength [get_ports -quiet -filter "direction == input"]]
if {[llength $unannotated_loaded]} {
  fail "parasitics: [llength $unannotated_loaded] loaded nets without parasitics, [lindex $unannotated_loaded 0] first"
}
if {$partial_count > 0} { fail "parasitics: $partial_count nets with parasitics in part" }
stage annotation

# constraint coverage
set setup_check [captured { check_setup -verbose }]
if {[llength [errors_in $setup_check]]} { give_up "check_setup: [lindex [errors_in $setup_check] 0]" }
set findings {}
set counts {}
set heading ""
foreach line [split $setup_check \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count heading]} {
    regsub {^(\S+) ports} $heading {\1 port} heading
    regsub {endpoints$} $heading endpoint heading
    dict set findings $heading {}
    dict set counts $heading $count
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  if {$heading eq "" || [string match Warning* $line]} {
    give_up "check_setup printed a line outside any finding: $line"
  }
  dict lappend findings $heading $name
}
set untimed {}
set unintended {}
dict for {heading names} $findings {
  switch -- $heading {
    "unconstrained endpoint" {
      set untimed $names
      foreach name $names {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { set pin [get_ports -quiet $name] }
        if {![llength $pin]} { give_up "check_setup names $name, which is no pin or port" }
        set starts [get_fanin -flat -startpoints_only -to $pin]
        set cut [llength $starts]
        foreach origin $starts {
          if {![matches_any [get_full_name $origin] [dict get $intended $mode startpoints]]} { set cut 0 }
        }
        if {!$cut} { lappend unintended $name }
      }
    }
    "input port missing set_input_delay" {
      foreach name $names {
        if {![matches_any $name [dict get $intended $mode inputs_without_delay]]} {
          fail "check_setup: input $name has no set_input_delay"
        }
      }
    }
    default { fail "check_setup: [dict get $counts $heading] $heading [lindex $names 0]" }
  }
}
if {[llength $unintended]} {
  fail "check_setup: [llength $unintended] unconstrained endpoints the mode does not cut, [lindex $unintended 0] first"
}
stage coverage

# slack per clock
set slacks {}
foreach {kind side} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    set name [expr {$clock eq "" ? "none" : [get_name $clock]}]
    set slack [get_property $path slack]
    if {![dict exists $slacks $kind $name] || $slack < [lindex [dict get $slacks $kind $name] 0]} {
      dict set slacks $kind $name [list $slack 0.0]
    }
  }
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set clock [get_property $path endpoint_clock]
    set name [expr {$clock eq "" ? "none" : [get_name $clock]}]
    lassign [dict get $slacks $kind $name] worst total
    dict set slacks $kind $name [list $worst [expr {$total + [get_property $path slack]}]]
  }
  set worst [worst_slack -$side]
  if {$worst < 0} { fail "$kind: worst slack [format %.2f $worst] ps" }
  dict set slacks $kind all [list $worst [total_negative_slack -$side]]
}
stage slack

# worst paths, for the log
report_checks -path_delay max -fields {slew cap} -digits 2
report_checks -path_delay min -fields {slew cap} -digits 2

# report
set channel [open $::env(REPORT_FILE) w]
puts $channel "run $run"
puts $channel "netlist $netlist"
puts $channel "spef $spef"
puts $channel "sdc $sdc"
puts $channel ""
puts $channel [format "%-6s %-10s %12s %12s" check clock "WNS ps" "TNS ps"]
foreach kind {setup hold} {
  dict for {clock figures} [dict get $slacks $kind] {
    lassign $figures worst total
    puts $channel [format "%-6s %-10s %12.2f %12.2f" $kind $clock $worst $total]
  }
}
puts $channel ""
puts $channel "driver pins $drivers"
puts $channel "nets annotated [expr {$drivers - $unannotated_count}]"
puts $channel "drivers without parasitics $unannotated_count"
puts $channel "  on no net $unconnected"
puts $channel "  on a net without load [expr {$unannotated_count - $unconnected - [llength $unannotated_loaded]}]"
puts $channel "  on a loaded net [llength $unannotated_loaded]"
puts $channel "nets annotated in part $partial_count"
puts $channel "unconstrained endpoints [llength $untimed] ([llength $unintended] not cut by the mode)"
set total 0
foreach count [dict values $black_boxes] { incr total $count }
puts $channel "black boxes $total"
foreach master [lsort [dict keys $black_boxes]] {
  puts $channel [format "  %-24s %7d" $master [dict get $black_boxes $master]]
}
puts $channel "library warnings $library_warnings"
puts $channel ""
puts $channel "sdc messages [llength $sdc_findings]"
foreach line $sdc_findings { puts $channel "  $line" }
puts $channel ""
foreach {name seconds} $stages { puts $channel [format "time %-12s %7.1f s" $name $seconds] }
puts $channel ""
if {[llength $failures]} {
  foreach text $failures { puts $channel "FAIL $text" }
  puts $channel "read_netlist: FAIL, [llength $failures] findings"
} else {
  puts $channel "read_netlist: PASS"
}
close $channel

set handle [open $::env(REPORT_FILE)]
puts -nonewline [read $handle]
close $handle
exit [expr {[llength $failures] ? 1 : 0}]
