source flow/prach_lane/setup.tcl
set view_stage place
if {[info exists ::env(VIEW_STAGE)]} { set view_stage $::env(VIEW_STAGE) }
set block_views 1
load_stage $view_stage

set_routing_layers -signal $signal_layers -clock $clock_layers
if {$view_stage in {place}} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}

foreach corner $corners {
  write_timing_model -corner $corner -library_name ${level}_$corner $pnr_dir/${level}_$corner.lib
}
write_abstract_lef -bloat_occupied_layers $pnr_dir/$level.lef
