source flow/merlin_prach/setup.tcl
load_stage pdn

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# spare cells
# Most clusters clock their flops from core_clk. The ones nearest the AHB
# pins, beside the register file, take hclk, and the revision field's tie
# cells stand beside the nearest of them.
source flow/common/spares.tcl
set segments [free_row_segments]
lassign [row_occupancy $segments] occupancy free
set centres [spare_centres $segments $spare_pitch]
set pin [[lindex [[[ord::get_db_block] findBTerm hclk] getBPins] 0] getBBox]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
set by_distance [lsort -real -index 0 [lmap centre $centres { list [expr {hypot([lindex $centre 0] - $pin_x, [lindex $centre 1] - $pin_y)}] $centre }]]
set fabric_centres [lmap entry [lrange $by_distance 0 [expr {$fabric_clusters - 1}]] { lindex $entry 1 }]
set index 0
foreach centre $centres {
  lassign $centre x y
  set clock [port_net [expr {$centre in $fabric_centres ? "hclk" : "core_clk"}]]
  insert_spare_cluster $index $x $y $clock [port_net scan_en] occupancy $free
  incr index
}
lassign [lindex $fabric_centres 0] x y
set ties [place_revision_ties {^u_regs\.revision_bit\\?\[(\d+)\\?\]\.u_tie\.(?:low|high)\.u_tie$} $x [expr {$y - [dbu_of 4.0]}] occupancy $free]
if {$ties != 8} { error "spares: $ties revision tie cells, 8 expected" }
global_connect
report_spares $pnr_dir/spares.txt

# first placement, for the scan order
global_placement -density 0.55 -pad_left 1 -pad_right 1

# Every chain enters and leaves the spine at the centre, where the scan ports
# come down the lane channel and the lanes have their scan pins. A band is
# threaded as a loop: west along its lower half and back, then east along its
# upper half and back.
set centre_x [expr {[[[ord::get_db_block] getDieArea] xMax] / 2}]
proc centre_loop {flops centre_x} {
  set placed [lsort -integer -index 1 [lmap flop $flops { concat [flop_centre $flop] $flop }]]
  set half [expr {[llength $placed] / 2}]
  set lower [lrange $placed 0 [expr {$half - 1}]]
  set upper [lrange $placed $half end]
  set order {}
  foreach {part side direction} [list $lower west -decreasing $upper west -increasing \
      $upper east -increasing $lower east -decreasing] {
    set chosen [lmap entry $part { expr {(([lindex $entry 0] < $centre_x) == ($side eq "west")) ? $entry : [continue]} }]
    lappend order {*}[lsort -integer $direction -index 0 $chosen]
  }
  lmap entry $order { lindex $entry 2 }
}

proc thread_in_order {previous flops} {
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
      [$flop findITerm QN] connect $previous
    }
  }
  return $previous
}

# The synchronizers' first stages lead their band, so that no chain ends on
# one.
proc band_order {flops centre_x} {
  set first_stages {}
  set others {}
  foreach flop $flops {
    if {[string match *_sync.stage1* [$flop getName]]} { lappend first_stages $flop } else { lappend others $flop }
  }
  concat $first_stages [centre_loop $others $centre_x]
}

# Core chain k runs through chain k of every lane, as the RTL wires them, and
# then through a band of the top's core flops to scan_out[k]. The fabric chain
# holds the hclk flops alone.
set lanes [lsort [lmap inst [get_cells -filter "ref_name == prach_lane" *] { get_name $inst }]]
set last_lane [[ord::get_db_block] findInst [lindex $lanes end]]
set bands [scan_bands [scan_flops core_clk] $core_chains]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  # Synthesis leaves the last lane's output on the port's own net. That net
  # takes the lane's name, since the port moves to the band's last flop.
  set net [[$last_lane findITerm "scan_out\[$chain\]"] getNet]
  if {[llength [$net getBTerms]]} { $net rename "[$last_lane getName]_scan_out$chain" }
  set net [thread_in_order $net [band_order [lindex $bands $chain] $centre_x]]
  connect_scan_output "scan_out\[$chain\]" $net
}

set net [thread_in_order [port_net "scan_in\[$fabric_chain\]"] [band_order [scan_flops hclk] $centre_x]]
connect_scan_output "scan_out\[$fabric_chain\]" $net
report_chains $pnr_dir/scan_chains.txt

# timing-driven placement
global_placement -density 0.55 -pad_left 1 -pad_right 1 -timing_driven -routability_driven -incremental
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 50
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_checks -path_delay max -group_path_count 5 -format end > $pnr_dir/place_setup.txt
report_checks -path_delay max -digits 1 > $pnr_dir/place_worst.txt
save_stage place
