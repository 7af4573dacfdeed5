set memory_masters {fakeram7_256x32}
set lane_dir build/views/prach_lane
set block_lefs [list $lane_dir/prach_lane.lef]
array set block_libraries [list slow $lane_dir/prach_lane_ss.lib typical $lane_dir/prach_lane_tt.lib \
  fast $lane_dir/prach_lane_ff.lib]
source flow/common/setup.tcl
source flow/common/scan.tcl

# test inputs
# test_mode stays held low: free, it opens the reset synchronizer's bypass to
# every reset pin and to both edges' ports. scan_en is left free for repair,
# but it reaches both clock domains, so its paths carry no timing in the flow.
set test_ports {scan_en}
proc hook_constraints_read {} {
  set_false_path -from [get_ports scan_en]
}

# floorplan
set lane_channel 12.0
set spine_height 52.0
set die_margin 1.08
set aspect_ratio 1.4
set hub_width 156.0
set accumulator_channel 5.0
set macro_halo 1.0
set reset_offset [expr {(380 - 280) / 2 / 0.35}]
set reset_row_offset 3.0

# pins
set prach_layers {M4 M6}
set report_layers {M4 M6}
set north_layers {M5 M7}
set north_pin_span 60.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# scan
set core_chains 8
set fabric_chain 8


# clock tree
# The reset synchronizer's second stage drives prach_ready and report_valid
# through two gates each, across half the die, so it is clocked about 25 ps
# ahead of its leaf, within the 34 ps that port registers may stand off the
# mean arrival. Its clock comes through a repeater of its own, halfway to the
# tree net that gives that lead: a bare tap on a net 140 um away gave the clock
# pin 77.6 ps of slew at TT against 60 ps, and one tap above the leaf alone
# came 34 ps late through the repeater.
set lead_clock_cells {u_reset_sync.u_sync.stage2*}
set lead_clock_ps 25
set lead_clock_buffer BUFx6f_ASAP7_75t_L

proc net_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc clock_arrival {inst} {
  get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] arrival_max_rise
}

proc place_between {cell first second} {
  lassign [$first getLocation] first_x first_y
  lassign [$second getLocation] second_x second_y
  $cell setLocation [expr {($first_x + $second_x) / 2}] [expr {($first_y + $second_y) / 2}]
  $cell setPlacementStatus PLACED
}

proc lead_clocks {patterns} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::lead_clock_buffer]
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      set inst [$block findInst [get_name $cell]]
      set clock_pin [$inst findITerm CLK]
      set target [expr {[clock_arrival $inst] - $::lead_clock_ps}]
      set name "clkbuf_lead_[$inst getId]"
      set repeater [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      set source [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $net
      [$repeater findITerm Y] connect $net

      # one tree level up at a time, until the lead is reached
      while {1} {
        set driver [net_source $source]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { break }
        set source [[$driver findITerm A] getNet]
        set tap [$repeater findITerm A]
        if {[$tap getNet] ne "NULL"} { $tap disconnect }
        $tap connect $source
        set upper [net_source $source]
        if {$upper eq ""} { break }
        place_between $repeater $upper $inst
        estimate_parasitics -placement
        set arrival [clock_arrival $inst]
        puts [format "cts: %s clocked from %s through %s at %.1f ps, aiming at %.1f ps" [$inst getName] [$source getName] $name $arrival $target]
        if {$arrival <= $target} { break }
      }
      if {[[$repeater findITerm A] getNet] eq "NULL"} { error "cts: no buffer above the clock leaf of [$inst getName]" }
    }
  }
}

# eco
# Sign-off extraction reads the accumulator's SRAM read paths some 10 ps
# slower than the router's (-9.5 ps at sign-off against +0.2 ps in the
# flow), so the ECO repair keeps that much in hand.
set eco_setup_margin 10
