source flow/prach_lane/setup.tcl

# The SDC leaves out set_driving_cell here, because a timing view would
# count the clock port's driver into every arc.
set block_views 1
load_stage eco
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner $corners { read_spef -corner $corner $pnr_dir/final.spef }

# One corner a session, as a second corner would leak the slow clock-to-output
# into the fast view.
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
foreach corner $corners {
  set name ${level}_[string tolower $kit_corner($corner)]
  write_timing_model -corner $corner -library_name $name $view_dir/$name.lib
}

if {[info exists ::env(ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
