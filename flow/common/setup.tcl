set level $::env(LEVEL)
set kit_dir $::env(KIT_DIR)
set pnr_dir $::env(PNR_DIR)
set sdc_file $::env(SDC_FILE)
set threads 8
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set_thread_count $threads
file mkdir $pnr_dir

# libraries
set lib_dir $kit_dir/lib/NLDM
proc cell_libraries {corner} {
  global lib_dir
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# A view of a block is written in a session with its one corner (CORNERS=fast),
# since a second corner leaks the slow clock-to-output into the fast view.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} { set corners $::env(CORNERS) }
array set kit_corner {slow SS fast FF}
define_corners {*}$corners
foreach corner $corners {
  foreach file [cell_libraries $kit_corner($corner)] { read_liberty -corner $corner $file }
  foreach macro $memory_masters { read_liberty -corner $corner $lib_dir/$macro.lib }
  foreach file $block_libraries($corner) { read_liberty -corner $corner $file }
}

read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $memory_masters { read_lef $kit_dir/lef/$macro.lef }
foreach file $block_lefs { read_lef $file }

proc read_constraints {} {
  global sdc_file
  set ::env(SIGNOFF_MODE) func
  read_sdc $sdc_file
  source $::kit_dir/setRC.tcl
}

proc load_stage {stage} {
  global pnr_dir
  read_db $pnr_dir/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  global pnr_dir
  write_db $pnr_dir/$stage.odb
  write_def $pnr_dir/$stage.def
}

# cells kept out
# The platform's smallest drive strengths crowd the pins, and SDF* come in
# only through the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* ICG*}
