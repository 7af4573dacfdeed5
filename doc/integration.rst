=================
Integration notes
=================

``merlin_prach`` is delivered as a hardened top with four placed copies of
the hardened ``prach_lane``. The baseband carries two of these detectors, one
per carrier group. The block has one supply (``VDD`` and ``VSS``) and two
clocks, and it generates no clock of its own.

Floorplan and layers
====================

The die is 515.75 um by 368.28 um. The four lanes sit 2x2 around a
horizontal spine 67.5 um tall, placed NW R0, NE MY, SW MX and SE R180, so
that the interface corner of every lane lies at the die centre. The lanes
fill the core's corners, and the west pair stands 11.87 um from the east
pair; that channel carries routing only. The design plan (section
Floorplan) derives the outline.

.. list-table:: Lane placements (lower-left corner of each lane's box)
   :header-rows: 1

   * - Instance
     - Orientation
     - x (um)
     - y (um)
   * - ``u_lane0``
     - R0 (NW)
     - 1.104
     - 217.872
   * - ``u_lane1``
     - MY (NE)
     - 263.802
     - 217.872
   * - ``u_lane2``
     - MX (SW)
     - 1.104
     - 1.098
   * - ``u_lane3``
     - R180 (SE)
     - 263.802
     - 1.098

.. list-table:: Layers
   :header-rows: 1

   * - Level
     - Signal nets
     - Clock nets
     - Signal pins
     - Supply grid
     - Supply pins
   * - ``prach_lane``
     - M2 to M6
     - M4 to M6
     - M4 and M5
     - rails on M1 and M2, straps on M5 and M6
     - the 28 M6 straps of each rail
   * - ``merlin_prach``
     - M2 to M7
     - M4 to M7
     - M4 to M7
     - rails on M1 and M2, straps on M5 to M9
     - M9 straps

M8 and M9 carry power only. The lane's abstract obstructs M1 to M6 over its
whole outline and the top's obstructs M1 to M9, so no chip wiring on these
layers crosses the top. The top reaches the lanes' signal pins at their spine edges and joins
each lane's M6 straps from M7.

Pins
====

Positions are measured from the lower-left corner of the die. The abstracts
give every pin exactly.

.. list-table:: Top pins
   :header-rows: 1

   * - Interface
     - Pins
     - Edge
     - Layers
     - Note
   * - PRACH input (``prach_*``)
     - 520
     - west, within the spine (y 151.5 to 216.8 um)
     - M4 and M6
     - the front end sits next to the west edge
   * - reports (``report_*``)
     - 67
     - east, within the spine below the accumulator row (y 158.8 to
       171.7 um)
     - M4 and M6
     - to the L1 control cluster across the die
   * - AHB-Lite, ``irq``, ``hresetn``
     - 95
     - north, within 30 um of the centre (x 227.9 to 287.9 um)
     - M5 and M7
     -
   * - ``core_clk``, ``hclk``, ``core_rst_n``
     - 3
     - north, as above
     - ``core_clk`` on M7, ``hclk`` and ``core_rst_n`` on M5
     - the clock trees' roots are in the hub below
   * - ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 20
     - north, as above
     - M5 and M7
     -

.. list-table:: Lane pins, in the lane's own frame (250.83 um by 149.31 um)
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Layer
   * - ``core_clk``, ``rst_n``, ``clk_en``, ``in_*``, ``cmd_*``,
       ``stat_*``, ``drain_*``
     - 250
     - south, within 70 um of the east end (x 180.9 to 213.6 um)
     - M5
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - east, y 2 to 40 um
     - M4

Clocks
======

The chip supplies both clocks at the north pins. ``core_clk`` (1.45 GHz) is
the detector's core clock and ``hclk`` (400 MHz) is the clock of the
AHB-Lite fabric. They are asynchronous and may come from unrelated sources,
because every transfer between them is a four-phase handshake through
two-flop synchronizers (interface specification, section Crossings). Each
lane's clock is a branch of the top's ``core_clk`` tree, gated at the lane's
root gate while the lanes are idle. In ``scan_shift`` both clocks run at
100 MHz with the same waveform, and no chain mixes the two domains. Periods
and uncertainties are given in the design plan (section Clocks, resets and
modes).

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Kind
     - Minimum length
     - In reset
   * - ``core_rst_n``
     - asserted and released at any time, synchronized inside
     - 17 ``core_clk`` cycles and 4 ``hclk`` cycles
     - from ``core_clk`` edge F + 3, F being the first edge that samples it
       low, until three edges after the rise is sampled
   * - ``hresetn``
     - released in step with ``hclk``, used directly as the fabric
       domain's synchronous reset
     - 1 ``hclk`` cycle
     - while low

Both clocks must run during a core reset, since its length counts cycles of
each. A core reset alone drops the core's traffic, holds ``prach_ready`` and
``report_valid`` low, and then reloads both carriers' configurations from the
registers, which keep their values. A fabric reset alone returns the
registers to their reset values while the core goes on with its
configuration. The interface specification (section Resets) gives the full
effect of each. While ``test_mode`` is high, ``core_rst_n`` bypasses its
synchronizer.

Port budgets
============

A budget is the delay outside the block, counted from the mean clock
arrival at the port registers, so the insertion delay of the clock tree
does not enter it. The minimum is 0 at every port. Inputs are driven by
``BUFx4_ASAP7_75t_L`` and outputs are loaded with 4 fF.

.. list-table:: Top port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``scan_shift``
   * - ``prach_*`` inputs, ``prach_ready``
     - ``core_clk``
     - 280 ps
     - 2.5 ns
   * - ``report_ready``, ``report_*`` outputs
     - ``core_clk``
     - 380 ps
     - 2.5 ns
   * - AHB-Lite inputs and outputs, ``irq``, ``hresetn``
     - ``hclk``
     - 1.25 ns
     - 2.5 ns
   * - ``scan_in[7:0]``
     - ``core_clk``
     - 172.4 ps
     - 2.5 ns
   * - ``scan_in[8]``
     - ``hclk``
     - 625 ps
     - 2.5 ns
   * - ``scan_en``, ``test_mode``
     - both
     - 172.4 ps on ``core_clk``, 625 ps on ``hclk``
     - 2.5 ns
   * - ``scan_out[7:0]``, ``scan_out[8]``
     - ``core_clk``, ``hclk``
     - not timed
     - 2.5 ns
   * - ``core_rst_n``
     - ``core_clk`` in ``scan_shift`` only
     - at most 689.6 ps to the synchronizer, no hold check
     - 2.5 ns

.. list-table:: Mean clock arrival at the registers (sign-off extraction, no input drivers, release 1.4)
   :header-rows: 1

   * - Level, clock
     - SS
     - TT
     - FF
   * - top ``core_clk``
     - 379.28 ps
     - 283.94 ps
     - 229.71 ps
   * - top ``hclk``
     - 139.40 ps
     - 109.15 ps
     - 91.89 ps
   * - lane ``core_clk``
     - 263.32 ps
     - 198.51 ps
     - 162.77 ps

Every lane port is registered on both sides. The lane's own constraints
leave 45% of the ``core_clk`` period (310.3 ps) outside the lane on its data
ports and 25% (172.4 ps) on its test inputs in ``func``, and 2.5 ns on every
port in ``scan_shift``.

Power
=====

The block has one supply, so ``VDD`` and ``VSS`` each carry the whole
current. The figures come from the sign-off analysis at TT (0.7 V) on the
testbench's sustained workload.

.. list-table:: Power and static drop per rail
   :header-rows: 1

   * - Level
     - Power
     - Current per rail
     - Drop on ``VDD``
     - Drop on ``VSS``
     - Share of the 3% limit
     - Run
   * - ``prach_lane``, each
     - 169.2 mW
     - 0.24 A
     - 0.998% (7.0 mV)
     - 0.899% (6.3 mV)
     - 1.0%
     - release 1.4
   * - ``merlin_prach`` with its lanes
     - 777 mW
     - 1.11 A
     - 1.573% (11.0 mV)
     - 1.351% (9.5 mV)
     - 2.0%
     - releases 1.4 and 1.5
   * - both levels
     -
     -
     - 2.57%
     - 2.25%
     - 3.0%
     -

The drops of the two levels add, so the 3% limit is shared between them as
the table shows (the top's 2.0% is 14 mV at 0.7 V). The design plan (section Memory
plan) sets the macro power for IR analysis at 2 mW per ``fakeram7_256x32``
and 3 mW per register file. The top's analysis adds 2 mW to the Liberty
power of each accumulator macro, which draws 5.7 mW in all. The lane's
analysis adds nothing and takes the Liberty power alone, 3.7 mW per
``fakeram7_256x32`` and 7.3 mW per register file (88.1 mW a lane against
the plan's 44 mW). The top's analysis takes each lane at the 173.4 mW of its
own run.

The top's grid runs from the cell rails to M9. Each lane is joined at its M6
supply straps, and each accumulator SRAM at its M4 rails.

.. list-table:: Top supply grid
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch per rail (um)
     - Where
   * - M1, M2
     - 0.018
     - 0.54
     - cell rows
   * - M5
     - 0.12
     - 5.4
     - spine
   * - M5
     - 0.12
     - 4.18
     - over each ``fakeram7_256x32``
   * - M6
     - 0.288
     - 5.4
     - spine
   * - M7
     - 0.544
     - 10.8
     - spine, and across each lane
   * - M7
     - 0.544
     - 1.232, eight pairs
     - over each lane's centre column, VDD and VSS 0.308 um either side of it
   * - M8
     - 2.0
     - 6.0
     - whole die
   * - M9
     - 2.0
     - 6.25
     - whole die, a VSS strap under the middle of every bump column

Bumps
-----

The top is fed from pads of 16 um by 16 um on a 50 um pitch per rail. The
columns stand 25 um either side of the die centre and every 50 um from
there, and VDD and VSS pads alternate every 25 um up each column. The chip's
bump map must place the pads as below, measured from the die's lower-left
corner, or the top's drop must be analysed again.

.. list-table:: Pad centres
   :header-rows: 1

   * - Rail
     - x (um)
     - y (um)
     - Pads
   * - VDD
     - 32.877 + 50i, i = 0 to 9
     - 9.140 + 50j, j = 0 to 7
     - 80
   * - VSS
     - 32.877 + 50i, i = 0 to 9
     - 34.140 + 50j, j = 0 to 6
     - 70

A pad lands on every M9 strap of its own rail that lies under it, which is
three straps under a VSS pad and two under a VDD pad. The sign-off
configuration feeds each of these straps at ten points 1.6 um apart along
the pad, as ``scripts/bump_sources.py`` writes them from the top's DEF. Ten
points read 0.5 mV less drop than five, and 1.2 mV less than two at the
pad's edges.

Grid design
-----------

The sign-off analysis takes a hardened block's whole current at the point of
each supply strap nearest the block's centre. For a lane that is one column
of 28 M6 straps per rail, about 8.6 mA on each strap. An M6 strap of 0.288 um
costs 1.32 ohm a micron, so a via 1 um from the column would cost about
10 mV, and a V6 array of 4 by 7 cuts costs 0.29 ohm. The M7 straps over the
column are therefore the widest that M7 allows, and the pair next to the
column stands 0.308 um from it. In the analysis the nearest strap takes 56
to 65% of a lane's current and the three nearest take 82 to 92%. The outer
pairs carry the current along the column to the M8 straps. Outside the
column, M7 pairs every 10.8 um feed the lane's straps along their length,
where the lane's cells draw their current.

From M7 the current spreads to the pads through M8 across and M9 along the
column. Both are drawn at 2.0 um, the largest width the kit allows, with at
least 1.0 um between rails, so each rail has a sheet of about 1.2 ohm a
square on each layer. The pitch of M9, 6.25 um, divides the bump pitch, so
every column of pads sees the same straps. The lanes' centre columns lie
6.4 um from the middle of a pad column, inside the pads. On the die of
release 1.2 each lane has three VDD and three VSS pad rows along it, the
outer VDD pads standing 9 um and the outer VSS pads 34 um from the die's
north and south edges (four VDD rows a lane on the taller die of release
1.1). In release 1.0, with M9
every 6.0 um, the nearest VSS strap under a pad stood 5.1 um from the column and
the lanes' VSS drop was 12.8 mV. The 6.25 um pitch and its phase bring it
to 7.2 mV.

An accumulator SRAM draws its 5.7 mW on 56 M4 rails per rail, taken at its
centre. Three M5 pairs of 0.312 um every 2.09 um over each macro took the
worst macro from 10.8 mV to 9.0 mV, but an accumulator read path then missed
setup by 17 ps at sign-off, so the macros keep straps of 0.12 um every
4.18 um.

.. list-table:: Static drop of the top in the sign-off analysis (TT, 0.7 V)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst place
   * - M8 and M9 of 1.6 um every 25 um, one 1.6 um point a bump
     - 20.7% (145 mV)
     - 18.7% (131 mV)
     - lane centre columns
   * - the grid above with wider M5 over the macros, 16 um pads
     - 1.46% (10.2 mV)
     - 1.11% (7.8 mV)
     - ``u_lane3`` centre for VDD, ``u_accumulator.u_bank_7_1`` for VSS
   * - the grid above, 16 um pads (top of e290600)
     - 1.519% (10.6 mV)
     - 1.297% (9.1 mV)
     - ``u_accumulator.u_bank_1_0`` for VDD, ``u_accumulator.u_bank_7_1``
       for VSS
   * - the same grid, release 1.1
     - 1.518% (10.6 mV)
     - 1.298% (9.1 mV)
     - the same two macros
   * - the same grid on the die of release 1.2
     - 1.567% (11.0 mV)
     - 1.350% (9.5 mV)
     - from the sign-off run in ``make signoff`` of a8f342c

Scan
====

Full scan with clock gating has eight core chains and one fabric chain.
Core chain k enters at ``scan_in[k]``, runs through chain k of ``u_lane0`` to
``u_lane3`` in that order, and ends with a band of the top's core flops at
``scan_out[k]``. Shifting needs ``scan_en`` and ``test_mode`` high and both
clocks at 100 MHz or less. Only ``func`` and ``scan_shift`` are constrained,
so capture with ``test_mode`` high is not timed.

.. list-table:: Chains (releases 1.4 and 1.5)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each lane
     - Flops in the top
     - Length
     - ``scan_out`` polarity
   * - 0
     - ``core_clk``
     - 1,511
     - 581
     - 6,625
     - inverted
   * - 2, 4, 6
     - ``core_clk``
     - 1,511
     - 582
     - 6,626
     - true
   * - 1, 3, 5, 7
     - ``core_clk``
     - 1,512
     - 582
     - 6,630
     - true
   * - 8
     - ``hclk``
     - none
     - 802
     - 802
     - true

The spare flops (section Spare cells) are part of these chains: 66 in each
lane and 54 in the top, 4 of them on the ``hclk`` chain. Releases 1.0 to 1.3
had chains of 6,587 to 6,592 flops and a fabric chain of 798.

``make scan-shift`` shifts a pattern through all nine chains of these
layout netlists and checks every bit that leaves them.

Spare cells
===========

From release 1.4 both levels carry spare cells for changes made in metal
alone. They stand in clusters of 20 cells (two each of ``INVx2``,
``BUFx2``, ``NAND2x1`` and ``NOR2x1``, one each of ``AND2x2``, ``OR2x2``,
``AOI21x1``, ``OAI21x1``, ``AO22x1``, ``OA22x2``, ``XOR2x1`` and
``XNOR2x1``, two ``SDFHx1`` scan flops, a ``TIEHIx1`` and a ``TIELOx1``),
named ``spare_cNN_KIND``. Every logic input and both flops' D inputs are on
the cluster's tie-low net ``spare_cNN_low``, and the tie-high cell drives
the open net ``spare_cNN_high``. The flops are clocked by the functional
tree and are on the scan chains (section Scan), so an engineering change
that uses one needs no new clock or scan wiring.

.. list-table:: Spares (``make check-spares``, final layouts of release 1.4)
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Share of the level's standard cells
     - Farthest row site from a cluster
     - Spare flops
   * - ``prach_lane``
     - 33
     - 660
     - 0.61%
     - 21.88 um
     - 66 on the lane clock
   * - ``merlin_prach``
     - 27, and 8 tie cells of the revision field
     - 548
     - 1.63%
     - 23.64 um
     - 50 on ``core_clk``, 4 on ``hclk``

``doc/prach_lane_spares.png`` and ``doc/merlin_prach_spares.png`` mark the
clusters and their 25 um reach. No cluster stands in the channel between the
lanes. The top's two clusters nearest the AHB pins clock their flops from
``hclk``, beside the register file. ``REVISION`` bit b is driven by the tie
cell ``u_regs.revision_bit[b].u_tie.low.u_tie``, which abuts the tie-high
spare ``spare_revision_b``, so a bit is set by swapping the two cells' nets
in metal.

Release 1.5
-----------

Release 1.5 is release 1.4's top changed in metal and via layers alone, with
the lanes of 1.4 unchanged (plan, section Metal-only change). Its views are
written and read back like those of 1.4 into ``build/handoff-1.5``.

The change uses eleven spares, all beside the register file: from cluster
24, one of the two ``hclk`` clusters, two NAND2, two inverters, the AND2,
the AO22 and the OAI21; from its neighbour, cluster 23, a NAND2, an
inverter and the AND2; and ``spare_revision_0``, which now drives
``REVISION`` bit 0 while its former tie-low cell is the spare. No cell is
added, moved, resized or removed, and 19 nets are routed again.

A layer-by-layer comparison of the two top GDS files (``make
compare-masks``) finds the same 135,059 placed cells in both, and changes in
these layers only:

.. list-table:: Masks of release 1.5 against 1.4
   :header-rows: 1

   * - Layers
     - Change
   * - M1 to M7
     - new and removed wires of the 19 nets (0.04 to 7.6 um2 a layer)
   * - V1 to V6
     - their vias
   * - V0, M8, M9, V7 to V9, the pin and label layers and every base layer
     - none

A chip that holds release 1.4 therefore takes release 1.5 as new masks for
M1 to M7 and V1 to V6. The lanes are the same cells in both.

Views
=====

``make handoff`` writes the views of both levels to ``build/handoff/LEVEL``
once the sign-off runs have extracted both final layouts, and ``make
check-handoff`` reads them back (section Read-back). ``make signoff`` runs
both after the sign-off runs. Every file is named after its level, and a
Liberty view also after its mode and corner, so that a chip flow picks it by
both.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - How it is made
   * - GDS
     - ``LEVEL.gds``
     - KLayout streams the router's final DEF with the kit's layer map. Each
       standard cell comes once from the kit's cell GDS, and in the top each
       lane cell comes with its whole subtree from the lane's own GDS, so
       every cell is defined once and the lane's subtree equals the lane's
       GDS shape for shape. The kit holds no layout of the memories, so
       ``fakeram7_256x32``, ``fakeregfile_128x64`` and
       ``fakeregfile_64x64`` are placed but not defined in the stream, and
       the chip's merge must supply them. The top's file of release 1.4
       holds 297 structures and 138.7 million placed shapes, each lane 28.7
       million.
   * - LEF
     - ``LEVEL.lef``
     - Abstract of the final database, every used layer obstructed over the
       whole outline.
   * - Liberty
     - ``LEVEL_func_ss.lib``, ``LEVEL_func_tt.lib``, ``LEVEL_func_ff.lib``,
       ``LEVEL_scan_shift_ss.lib``, ``LEVEL_scan_shift_tt.lib``,
       ``LEVEL_scan_shift_ff.lib``
     - Timing model of the final database with the sign-off extraction and
       propagated clocks, one session for each mode and corner, because a
       second corner leaks the slow clock-to-output into the fast view. The
       input drivers are left out, so that the model does not count them
       into every arc. The cell area is the outline's (189,941.9 um2 for the
       top, 37,451.4 um2 for the lane).
   * - netlist
     - ``LEVEL.v``
     - The router's netlist after the ECO round. The top's holds the lanes
       as instances of ``prach_lane``.
   * - SPEF
     - ``LEVEL.spef``
     - The sign-off run's extraction of the final layout. The kit has one
       set of RC rules, so the run's SS, TT and FF files are identical, and
       ``make handoff`` fails if they ever differ. The top's SPEF holds its
       own nets. Timed with the lanes' Liberty views it needs nothing else;
       timed with the lanes' netlists, the lane's SPEF is read for each of
       ``u_lane0`` to ``u_lane3``.
   * - SDC by mode
     - ``LEVEL_func.sdc``, ``LEVEL_scan_shift.sdc``
     - Written by the router from the final database and the sign-off
       extraction, with the port budgets resolved to numbers against the
       register of the routed tree nearest the mean clock arrival at SS, so
       that they read in any timer. Each begins with
       ``set_units -time ps -capacitance fF``. The top's gives the lane
       instances no derate of their own, for the reason in section
       Derates.

The project's own constraints (``constraints/LEVEL.sdc``, one file for both
modes) are not handed off, because they source the sign-off command's helper
for the mean clock arrival and read only where that command is installed.

Derates
-------

Every arc of every Liberty view holds the block's own on-chip variation, as
the block's sign-off timing does: 5% early and late on cells and nets, and
10% on the memory arcs, whose views are typical only. The model writer
derates the setup, hold and minimum-period figures but leaves the
clock-to-output and clock-tree delays underated, so ``scripts/adjust_view.py``
scales those tables by 1.05 where they hold late times and by 0.95 where they
hold early times (the groups with an ``sdf_cond``, and
``min_clock_tree_path``). Transition tables are not scaled, since the
derates apply to delays only.

Chip timing must apply no derate of its own to a view's arcs. In OpenSTA
this is ``set_timing_derate -cell_delay -early 1.0`` and ``-late 1.0`` on the
view's instance. The chip's derates still apply to its own wires and to the
clock path up to the view's clock pin. With this, chip timing of a view
reproduces the block's own timing of each port within the read-back's
tolerance.

Note that the top's own flow and sign-off read the lane through other views,
``build/views/prach_lane``, written from the router's extraction with the
clock-to-output arcs underated, because the top's constraints derate every
cell, the lanes included, by 5%. Those views are not handed off.

Modes
-----

The ``func`` views are written with the ``func`` constraints. They give the
scan outputs no arc, because ``func`` does not observe them. The
``scan_shift`` views are written with the ``scan_shift`` constraints except
that ``scan_en`` and ``test_mode`` are left free, so that the chip times them
through shift and capture at the scan clock. Their other arcs then also
include the capture paths at the 10 ns period.

.. list-table:: Inputs without an arc
   :header-rows: 1

   * - Level
     - Inputs
     - ``func``
     - ``scan_shift``
     - Reason
   * - top
     - ``haddr[1:0]``, ``htrans[0]``, ``hburst[2:0]``, ``hprot[3:0]``
     - no arc
     - no arc
     - they drive nothing, because word transfers are aligned, a transfer is
       marked by ``htrans[1]`` alone, and bursts and protection types are
       served alike (interface specification, section Registers)
   * - top, lane
     - ``scan_en``, ``test_mode``
     - no arc
     - arcs to ``core_clk`` (both) and ``hclk`` (top ``scan_en``)
     - low in functional operation (interface specification, section Ports)

``core_rst_n`` has a setup arc to ``core_clk`` in both modes. In ``func`` the
block bounds that path to one core period without a clock and checks no hold
on it, since the reset is asserted asynchronously. In ``scan_shift``
``test_mode`` bypasses the synchronizer, and the port is timed as a plain
input with a hold arc.

Extraction
----------

The Liberty views, the SPEF and the written SDC come from the extraction that
the sign-off run judged, read from ``build/signoff/LEVEL/parasitics``. The
router's own extraction, which the flow times with, is not handed off.

Read-back
---------

``make check-handoff`` reads every Liberty view as a chip team would, in
OpenSTA with only the kit's cell views beside it: the view is instantiated
once in a wrapper with each pin on a port of its name, the clocks are
created at the mode's periods and propagated, and no derate is set. Every
port is then timed against each clock it relates to, with no clock
uncertainty and a port delay of 0 ps, exactly as the block's own timing is
measured at the end of the session that writes the view (committed
constraints of the mode, sign-off extraction, the block's derates):

* input setup arc S, the period less the setup slack
* input hold arc H, the hold slack negated
* clock-to-output arcs C_max and C_min, the period less the setup slack and
  the hold slack of the output

Both are read under two conditions, with the clock ports ideal in both:

* a: inputs at 0 ps slew, outputs loaded with 4 fF
* b: inputs driven by ``BUFx4_ASAP7_75t_L``, the budget's driver, and
  outputs loaded with 10 fF, a chip-typical load of about 50 um of wire and
  a few pins

A view arc must lie within max(2 ps, 0.5% of the block's value) of the
block's. The view is a table model that interpolates between its index
points and rounds to 0.01 ps, and the block's derates are exact in it
otherwise. Under the driver an input's tolerance grows by the driver's
load-dependent delay into the view pin's capacitance (from the kit's
``BUFx4_ASAP7_75t_L`` table), because the view hangs the port net's whole
capacitance on the driver while the block's timer shields part of it behind
the net's resistance. A port with an arc in one and not the other fails, as
does an arc that misses its budget (section Port budgets), judged with the
smaller of the two values: inputs under condition b and outputs under
condition a, as the budgets are defined. With L the mean clock arrival at
the block's registers at that corner, T the period and U the setup
uncertainty, S must be at most T - U - B - L, C_max at most T + L - U - B,
H at most L - 8 ps and C_min at least L + 8 ps.

The check also fails on a missing view, a Liberty area other than the LEF
outline's, Liberty pins other than the LEF's, a written SDC without
``set_units``, and a GDS with a structure defined twice, a cell that differs
from its source in the kit's or the lane's GDS, or a lane whose tree differs
from the lane's own GDS.

Kit set-up
==========

``make kit`` runs the kit set-up script (``scripts/kit_setup.sh``) before any
step that reads the kit. It copies the ASAP7 platform of the installed flow
(``$FLOW_HOME/platforms/asap7``, or ``KIT_SOURCE``) to ``build/kit/asap7``
and leaves out every file whose name holds a withdrawn shape followed by a
dot or an underscore. ``WITHDRAWN_SHAPES`` names the shapes and defaults to
``fakeram_256x64``. For this release the script drops three views, and lists
them in ``build/kit/asap7.dropped``:

* ``lef/fakeram_256x64.lef``
* ``lib/NLDM/fakeram_256x64.lib``
* ``verilog/fakeram_256x64.v``

The platform has no GDS of any memory shape. Before the copy is used, the
script checks that no file in it is named after the shape and that no file,
gzipped ones included, names the shape as a whole word. It then compares the
copy with the platform and fails unless every other file is there and
identical. The copy is built beside the old one and moved into place only
when these checks pass, so a failed set-up leaves the previous kit as it
was. A shape that the platform does not hold fails the set-up as a wrong
platform. The set-up runs again only when the script changes, so a new
platform or list of shapes needs ``build/kit`` removed first.

Nothing else in the kit changes, because the release withdraws this shape
alone and the sign-off command reads the installed platform. A copy that
differed in any other file would let the flow and the sign-off read
different views. ``make check-withdrawn`` then fails on any netlist, DEF or
GDS of the build that names a withdrawn shape.

Estimates and open items
========================

The kit has one typical Liberty view of each memory shape, used at every
corner with its delays derated by 10% each way. Every figure that rests on
it is an estimate:

* setup and hold of each path that starts or ends at a memory pin, such as
  the accumulator's read path (``data_odd[2]``, +84.7 ps at SS)
* every power figure above, and the static drops that rest on them

The figures above come from the whole sign-off runs of ``make signoff`` of
999c4b9 (releases 1.4 and 1.5), which gave SIGNOFF PASS for the lane, 1.4's
top and 1.5's top with every own check passing on both releases. The
hand-off views in ``build/handoff`` (1.4) and ``build/handoff-1.5`` are
written and read back in the same run.
