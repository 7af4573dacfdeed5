set level $::env(LEVEL)
set kit_dir $::env(KIT_DIR)
set pnr_dir $::env(PNR_DIR)
set sdc_file $::env(SDC_FILE)
set threads 8
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set_thread_count $threads
file mkdir $pnr_dir

# options that only the router in use takes, from the tool folder
set tool_options [dict create]
if {[info exists ::env(PNR_HOOKS)]} { source $::env(PNR_HOOKS) }
proc tool_options {command} {
  if {[dict exists $::tool_options $command]} { return [dict get $::tool_options $command] }
  return {}
}
proc run_hook {name} {
  if {[info procs ::hook_$name] ne ""} { ::hook_$name }
}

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
array set kit_corner {slow SS typical TT fast FF}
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
  # The flow leaves the test inputs free, so that repair buffers the scan
  # enable for slew and sees the shift paths. Sign-off holds them per mode.
  foreach port $::test_ports { unset_case_analysis [get_ports $port] }
  source $::kit_dir/setRC.tcl
  # The platform prices clock wires at 51 ohm/um, while the tree is routed
  # on M5 at 19 ohm/um.
  set_wire_rc -clock -layer M5
  run_hook constraints_read
}

proc load_stage {stage} {
  global pnr_dir
  read_db $pnr_dir/$stage.odb
  read_constraints
  run_hook design_loaded
}

proc save_stage {stage} {
  global pnr_dir
  write_db $pnr_dir/$stage.odb
  write_def $pnr_dir/$stage.def
}

set test_ports {scan_en test_mode}

# clock tree and repair
# Both corners are loaded, so hold is repaired at the fast one. The margin
# covers the few ps that flat timing of a block finds beyond its own.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set macro_clock_pins {clk wclk rclk}
set macro_clock_buffer BUFx6f_ASAP7_75t_L
set macro_clock_lead 2
set hold_margin 10
set setup_margin 0

# fill
set filler_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}

# cells kept out
# The platform's smallest drive strengths crowd the pins, and SDF* come in
# only through the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* ICG*}

# Repair takes SLVT freely and swapped the lane from 15% to 58% SLVT cells,
# against a limit of 25% of cells. The ECO stage brings the share back under
# 24% (vt.tcl).
set slvt_share_limit 0.24
source flow/common/vt.tcl
