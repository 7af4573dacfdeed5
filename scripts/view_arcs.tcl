set level $::env(LEVEL)
set mode $::env(VIEW_MODE)
set corner [string toupper $::env(CORNER)]
set view_file $::env(VIEW_FILE)
set arc_file $::env(ARC_FILE)
set lib_dir $::env(KIT_DIR)/lib/NLDM

set periods {
  func {core_clk 689.6 hclk 2500}
  scan_shift {core_clk 10000 hclk 10000}
}
if {![dict exists $periods $mode]} { error "view_arcs: unknown mode $mode" }
if {$corner ni {SS TT FF}} { error "view_arcs: unknown corner $corner" }
foreach file [list $view_file $lib_dir/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz] {
  if {![file readable $file]} { error "view_arcs: $file can't be read" }
}

# libraries
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz
read_liberty $view_file
set cell [get_lib_cells -quiet */$level]
if {[llength $cell] != 1} { error "view_arcs: $view_file holds no single cell $level" }

# wrapper with every pin on a port of the same name
set declarations {}
set connections {}
set names {}
set clock_pins {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} continue
  set name [get_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output}} { error "view_arcs: pin $name has direction $direction" }
  set range ""
  if {[$port is_bus]} {
    set members [$port member_iterator]
    set indices {}
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [get_name [$members next]] -> index
      lappend indices $index
    }
    $members finish
    set range "\[[lindex $indices 0]:[lindex $indices end]\] "
  }
  if {[get_property $port is_clock]} { lappend clock_pins $name }
  lappend declarations "  $direction $range$name;"
  lappend connections ".$name\($name\)"
  lappend names $name
}
$ports finish

set wrapper [file rootname $arc_file]_wrap.v
set channel [open $wrapper w]
puts $channel "module ${level}_wrap ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $level u_view ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $wrapper
link_design ${level}_wrap

# clocks of the mode
set clocks [dict get $periods $mode]
foreach name [lsort $clock_pins] {
  if {![dict exists $clocks $name]} { error "view_arcs: clock pin $name has no period in $mode" }
  create_clock -name $name -period [dict get $clocks $name] [get_ports $name]
}
if {![llength $clock_pins]} { error "view_arcs: $view_file has no clock pin" }
set_propagated_clock [all_clocks]

source [file dirname [info script]]/port_arcs.tcl
port_arcs $arc_file view
