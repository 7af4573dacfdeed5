source flow/$::env(LEVEL)/setup.tcl

# The views take the committed constraints in func, read once, and not the
# flow's, which free the test inputs. block_views leaves out
# set_driving_cell, which the model would count into every arc.
read_db $pnr_dir/eco.odb
set ::clock_tree_built 1
set ::block_views 1
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
if {[info exists ::env(TIMING_HOOKS)]} { source $::env(TIMING_HOOKS) }
set_propagated_clock [all_clocks]
foreach corner $corners { read_spef -corner $corner $pnr_dir/final.spef }

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# One corner a session, since a second corner leaks the slow clock-to-output
# into the fast view.
if {[info exists ::env(TIMING_MODEL)]} {
  if {[llength $corners] != 1} { error "abstract.tcl: timing views need one corner a session, not $corners" }
  set name ${level}_[string tolower $kit_corner($corners)]
  write_timing_model -corner $corners -library_name $name $view_dir/$name.lib
}

if {[info exists ::env(ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
