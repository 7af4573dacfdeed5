=====================
Lane area recovery
=====================

The lane signed off at 63.49% utilization against the specification's 63%:
16,359 um2 of standard cells (taps and ties included) and 6,648 um2 of
macros over a core of 36,238 um2. At that core 63% allows 22,830 um2, so
about 180 um2 of standard cells had to come out with the timing kept. Four
outlines had been tried before (``runs/closure_pass.rst``). This time the
area that the flow adds was measured stage by stage, and the changes went
to where it was spent.

Where the area goes
===================

``scripts/area_by_stage.py`` sorts the cells of the synthesized netlist
and of each stage's DEF into classes by master and by the names that
repair gives its cells, and counts the cells whose size (up, down) or
threshold voltage changed from one stage to the next. The lane of 46020f1,
as rebuilt by ``make signoff`` of 83760ef (um2):

.. list-table:: Standard-cell area by stage, before
   :header-rows: 1

   * - Class
     - Synthesis
     - Scan swap
     - Placement
     - Clock tree
     - Routing
     - ECO
   * - flip-flops
     - 3,520.2
     - 4,396.9
     - 4,396.9
     - 4,396.9
     - 4,396.9
     - 4,396.9
   * - logic of synthesis
     - 8,110.8
     - 8,110.8
     - 8,020.5
     - 7,163.4
     - 7,152.9
     - 7,154.0
   * - logic rebuilt by repair
     - 0
     - 0
     - 95.1
     - 1,912.6
     - 1,907.3
     - 1,907.1
   * - buffers and inverters of synthesis
     - 1,147.2
     - 1,147.2
     - 989.4
     - 916.7
     - 913.2
     - 913.8
   * - repair buffers
     - 0
     - 0
     - 513.7
     - 987.5
     - 959.2
     - 961.2
   * - repair inverters
     - 0
     - 0
     - 295.0
     - 476.5
     - 471.3
     - 470.5
   * - port buffers
     - 0
     - 0
     - 23.2
     - 19.9
     - 19.8
     - 19.8
   * - hold buffers
     - 0
     - 0
     - 5.4 (72)
     - 105.3 (1,347)
     - 160.2 (2,026)
     - 289.2 (3,763)
   * - clock tree
     - 0
     - 0
     - 0
     - 120.9 (514)
     - 120.9
     - 120.9
   * - clock gates, taps and ties
     - 28.2
     - 110.1
     - 125.6
     - 125.6
     - 125.6
     - 125.6
   * - standard cells
     - 12,806.3
     - 13,764.9
     - 14,464.8
     - 16,225.4
     - 16,227.3
     - 16,358.9

Cell counts are in parentheses. The repair steps' own counts, from the
router's logs of that layout:

.. list-table:: Repair steps, before
   :header-rows: 1

   * - Stage
     - Step
     - Cells
   * - placement
     - setup repair of every failing end (1,546, worst -37.1 ps)
     - 39,925 resized (4,450 up, 4,970 down, 30,505 Vt), 3,679 buffers
       removed, 2,474 inserted, 649 cones rebuilt; ends at -30.1 ps
   * - clock tree
     - 494 tree buffers and 20 macro clock buffers, all LVT
     - 514 cells, 120.9 um2
   * - clock tree
     - setup repair (1,270 failing ends at -51.8 ps under the new skew)
     - 144,608 resized (46,865 up, 27,459 down, 70,284 Vt), 8,102 buffers
       removed, 17,099 inserted, 10,794 cones rebuilt; ends at +1.5 ps
   * - clock tree
     - hold repair (1,001 ends under the 10 ps margin, worst -39.4 ps)
     - 1,258 buffers
   * - routing
     - setup repair on global routes (11 failing ends)
     - 4,367 resized (719 up, 2,448 down, 1,200 Vt)
   * - routing
     - hold repair (120 ends under the margin)
     - 644 buffers
   * - ECO
     - SLVT trim from 58.3% to 23.3% of cells, then setup repair and SLVT
       spending
     - 681 resized (211 up, 261 down, 209 Vt)
   * - ECO
     - hold repair (47 ends under the margin, worst +7.1 ps)
     - 1,737 buffers

The clock-tree stage adds 1,760 um2, almost all in its setup repair: the
tree's skew makes 1,270 ends fail, and the router sizes every cell together
for them (its message RSZ-9969 says that most of these cells lie on paths
that met). That repair is what closes the lane's deep butterfly stages, and
the trials below show that narrowing it costs far more slack than the area
it saves.

Hold repair is the part that outgrows its ends. After the clock tree it
pads ends that already meet the margin, against coupling still to come
(RSZ-9495, up to 0.6% of the area at each call): the ECO's 47 failing ends
took 1,737 buffers and 129 um2, and the routing stage's 120 took 644
buffers. The lane's sign-off hold was +12.2 ps at FF, above the 10 ps
margin that the flow asks for.

The ECO's SLVT spending walks the pins of each failing path, and a path's
pins begin at the clock source. It had swapped 141 clock-tree buffers to
SLVT in the signed-off lane, against the plan (flip-flops and clock buffers
are LVT), and each swap also moved the capture clock of every other
register on that branch.

Trials
======

Every trial starts from the same placement and runs the clock-tree,
routing and ECO stages. Slacks are the router's own, at the end of the ECO
with its extraction, and the ECO aims at +3 ps.

.. list-table:: Trials from one placement
   :header-rows: 1

   * - Change
     - Standard cells
     - Utilization
     - Setup, TNS
     - Hold
   * - none (the signed-off lane)
     - 16,358.9 um2
     - 63.49%
     - +1.2 ps, 0
     - +13.1 ps
   * - A: hold repair keeps the margin alone (``-hold_missed_only``)
     - 16,163.6 um2
     - 62.95%
     - -1.9 ps, -0.011 ns
     - +6.6 ps
   * - A, and setup repair gives spare slack for area (``-spend_slack 1``)
     - 15,832.2 um2
     - 62.03%
     - -8.9 ps, -0.237 ns
     - +8.5 ps
   * - B: A, and the clock tree kept LVT by the SLVT spending
     - 16,161.0 um2
     - 62.94%
     - +3.0 ps, 0
     - +10.1 ps
   * - B, and the tree stage's setup repair on failing paths alone
       (``-few_cells``)
     - 15,661.4 um2
     - 61.56%
     - -18.2 ps, -2.978 ns
     - +10.1 ps
   * - B, and speed priced at 10% of area for 1% of the period (was 20%)
     - 16,159.0 um2
     - 62.94%
     - +3.0 ps, 0
     - +10.1 ps

In trial A the ECO ended 1.9 ps short: after its repair reached -0.5 ps,
the first round of SLVT spending fell to -10.2 ps, because 95 of the cells
that it swapped were tree buffers. With the tree left out (B) the same round
reached +1.4 ps and the third +3.0 ps. Spare slack given for area and the
narrow tree-stage repair each saved more area but left setup failing by
8.9 and 18.2 ps, beyond what the ECO can close. A lower price of speed gave
the same area with 22.3% SLVT instead of 23.9%; it would also change the
placement, which the other trials keep, and was not taken. The router's
power recovery (``repair_timing -recover_power``) was run on the routed lane
as well and changed no cell, since it gives slack away only above the
setup margin.

Result
======

B was taken: the lane's hold repair keeps the margin alone (an option in
``tools/laypnr.tcl``), and ``flow/common/vt.tcl`` leaves every cell that
drives a clock net LVT. The same change applies to the top's SLVT spending.
Rebuilt at eight threads the lane is byte for byte the trial's DEF.

.. list-table:: Standard-cell area by stage, after
   :header-rows: 1

   * - Class
     - Placement
     - Clock tree
     - Routing
     - ECO
   * - logic of synthesis
     - 8,020.5
     - 7,163.4
     - 7,148.9
     - 7,149.5
   * - logic rebuilt by repair
     - 95.1
     - 1,912.6
     - 1,904.4
     - 1,904.2
   * - repair buffers and inverters
     - 808.7
     - 1,464.0
     - 1,414.3
     - 1,416.9
   * - hold buffers
     - 5.4 (72)
     - 93.7 (1,198)
     - 108.2 (1,385)
     - 114.9 (1,473)
   * - clock tree
     - 0
     - 120.9 (514, all LVT)
     - 120.9
     - 120.9
   * - standard cells
     - 14,464.8
     - 16,213.7
     - 16,151.1
     - 16,161.0

The stages up to placement are unchanged. The routed lane holds 1.181 times
its scanned cells, which is the growth of 1.18 from which the outline was
derived (``doc/plan.rst``, Floorplan), so the outline stays:

::

   lane core 222.21 x 163.08 um (36238.0 um2), 116747 cells, 2809 taps, 20 macros, 22808.9 um2
   ok   lane utilization 62.94% (target 63%)

The lane's die stays 224.37 x 165.24 um (37,075 um2) and the top's 538.70 x
384.75 um (207,266 um2). The sign-off figures of both levels are in
``runs/make_signoff.rst``.

Runs table
==========

The area column of ``runs/runs.csv`` had held the router's design area
(cells and macros, at the top also the lanes), the sign-off's cell area
without taps and the die area, by row. It now holds the level's
standard-cell area, taps and ties included, as the lane's utilization
counts it. Lane design areas were converted by taking off the 6,647.9 um2
of the lane's 20 macros, and the sign-off rows of the 46020f1 lane take the
16,358.9 um2 measured above. Figures that could not be converted were
taken out:

.. list-table:: Area figures taken out of the runs table
   :header-rows: 1

   * - Rows
     - Figure
     - Meaning
   * - ``lane_first_placement``, ``lane_slvt_share`` (place)
     - 17,731 and 17,718 um2
     - design area of the flow stand-in, whose macros are not on record
   * - ``top_channel_taps``, ``top_first_rtl_placement``,
       ``top_port_paths``, ``top_routed_lane_views``,
       ``signoff_second_pass`` (place and ECO)
     - 130,565 to 158,491 um2
     - the top's design area, lanes and macros included
   * - ``top_first_rtl_placement`` (synthesis)
     - 8,450 um2
     - synthesized area, not kept by class
   * - ``lane_clock_and_route`` (ECO and sign-off)
     - 16,080 um2
     - sign-off cell area without taps, on an earlier outline
   * - ``closure_pass`` and ``make_signoff`` (sign-off)
     - 207,266 and 37,075 um2
     - die areas of the top and the lane, given above
