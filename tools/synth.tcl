# gatesyn tools/synth.tcl LEVEL KIT_DIR SDC OUT_DIR BLACKBOXES INCLUDE_DIRS FILE..
# BLACKBOXES and INCLUDE_DIRS are comma-separated and may be empty.
lassign $argv level kit_dir sdc_file out_dir blackboxes include_dirs
set sources [lrange $argv 6 end]
if {![llength $sources]} { error "synth.tcl: no source file for $level" }

set threads 8
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set_thread_count $threads
file mkdir $out_dir

# libraries at the slow corner
# LVT comes first and alone holds the flip-flops and clock gates, so every
# register and gate is LVT. Macros come last, since the first file sets the units.
set lib_dir $kit_dir/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  if {$vt eq "LVT"} { lappend libraries $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib }
}
set macros {fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64}
foreach macro $macros { lappend libraries $lib_dir/$macro.lib }
foreach library $libraries { read_liberty $library }

read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
read_lef $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros { read_lef $kit_dir/lef/$macro.lef }
flow_source $kit_dir/setRC.tcl

# cells kept out
# DFFHQx4 and DFFLQx4 have no scan twin and DFFASRHQNx1 has no scan flop at
# all, so the scan swap after the floorplan could not replace them. Scan flops
# come in only at that swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* ICGx*DC*}

# sources
set read_options [list -top $level]
foreach box [split $blackboxes ,] { if {$box ne ""} { lappend read_options -blackbox $box } }
foreach dir [split $include_dirs ,] { if {$dir ne ""} { lappend read_options -include $dir } }
read_rtl {*}$read_options {*}$sources

# registers
# Registers stay as written, even where constant or equal from reset, so that
# the sign-off's register check can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4

# SLVT is held to a quarter of the cells by a higher price on leakage: at the
# default of 0.04 a lane came out 41% SLVT, at 0.3 it was 21%.
set_layout_estimate -figures {leak_price 0.3}

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_results
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$level.v

# hints on gated and kept registers for the equivalence checker
write_hints $out_dir/hints
