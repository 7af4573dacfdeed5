source flow/$::env(LEVEL)/setup.tcl

# final layout
read_db $pnr_dir/eco.odb
foreach corner $corners { read_spef -corner $corner $::env(SPEF_FILE) }

# The SPEF is read before the SDC, so that the port budgets take their
# reference register from the routed tree. Without it the lane's mean clock
# arrival at SS reads 176.5 ps instead of 262.2 ps.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The hand-off views of a hardened block carry its own derates, so its
# instances take none here. The flow's views of the block leave its
# clock-to-output underated, which the derates above cover in the flow.
foreach file $block_lefs {
  set blocks [get_cells -quiet -filter "ref_name == [file rootname [file tail $file]]" *]
  if {[llength $blocks]} {
    set_timing_derate -cell_delay -early 1.0 $blocks
    set_timing_derate -cell_delay -late 1.0 $blocks
  }
}

write_sdc -no_timestamp $::env(HANDOFF_SDC)

# The values are in the kit's units, ps and fF, which the written file does
# not state, so a chip timer with other library units would misread them.
set file [open $::env(HANDOFF_SDC)]
set lines [split [read $file] \n]
close $file
set first [lsearch -regexp $lines {^[^#]}]
set lines [linsert $lines $first "set_units -time ps -capacitance fF"]
set file [open $::env(HANDOFF_SDC) w]
puts -nonewline $file [join $lines \n]
close $file
