source flow/$::env(LEVEL)/setup.tcl

# final layout with the sign-off extraction
read_db $pnr_dir/eco.odb
if {[llength $corners] != 1} { error "handoff_views.tcl: one corner a session, not $corners" }
read_spef -corner $corners $::env(SPEF_FILE)

# The committed constraints of the mode, without input drivers, which the
# model would count into every arc. In scan_shift the test inputs are left
# free, so that the chip can time scan_en and test_mode through shift and
# capture.
set mode $::env(VIEW_MODE)
set ::clock_tree_built 1
set ::block_views 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $sdc_file
if {[info exists ::env(TIMING_HOOKS)]} { source $::env(TIMING_HOOKS) }
if {$mode eq "scan_shift"} {
  foreach port {scan_en test_mode} { unset_case_analysis [get_ports $port] }
}
set_propagated_clock [all_clocks]

# One corner and one mode a session, since a second corner leaks the slow
# clock-to-output into the fast view.
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
set name ${level}_${mode}_[string tolower $kit_corner($corners)]
write_timing_model -corner $corners -library_name $name $view_dir/$name.raw.lib

if {[info exists ::env(ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}

# the block's own port timing, for the read-back
if {[info exists ::env(ARCS_FILE)]} {
  source scripts/port_arcs.tcl
  port_arcs $::env(ARCS_FILE)
}
