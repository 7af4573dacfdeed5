# options that OpenROAD's own commands lack

# The tree builder and repair may skew registers on purpose only within
# -max_skew. 80 ps lets repair lend time across the deep butterfly stages,
# which miss by up to 30 ps on a balanced tree. A slew of 60 ps at the slow
# corner keeps the typical corner well under its 60 ps.
dict set tool_options clock_tree_synthesis {-max_skew 80 -useful_skew 40 -max_slew 60 -no_inverters}

# The macro clock buffers load the upper levels of the tree, so the tree is
# evened out again once they stand.
proc hook_clock_tree_built {} {
  repair_clock_tree -max_skew 80 -max_slew 60
}

# At normal effort the lane of the spine-derived outline missed by 9 to 27 ps
# after the clock tree, its engines' multiplier paths short of time, even with
# speed priced at 20% of area for 1% of period. High effort places again on
# new logic and repairs setup further: it met timing with +21 ps after the
# tree, and at the default price (1% of period for about 3% of area) still
# met it at the ECO with 15,360 um2 of cells, against 16,926 um2 at a price
# of 20. The ends behind the worst one are closed too.
proc hook_design_loaded {} {
  set_opt_config -area_per_period 3 -close_reachable 1
  set_effort high
}

# Hold repair pads ends that already meet the margin, for coupling to come
# (RSZ-9495), by up to 0.6% of area at each call. In the lane's ECO 47 ends
# under the margin took 1,737 buffers. The lane's ends keep the margin alone.
if {$level eq "prach_lane"} {
  dict set tool_options hold_repair {-hold_missed_only}
}

# top
if {$level eq "merlin_prach"} { source tools/laypnr_merlin_prach.tcl }
