=============================
Hand-off views of release 1.3
=============================

Release 1.3 keeps the layouts of release 1.2 and changes how their views
are written, how the top's GDS is merged and how both are read back. The
RTL, the constraints, the floorplan and the layout settings are those of
1.2, and the final DEFs are byte-identical to 1.2's (SHA-256 prefixes
``de64d4f9`` for ``prach_lane`` and ``266f2a1f`` for ``merlin_prach``).
The read-back of the 1.2 views found the faults in the first table.
Each fault was fixed where the view is written, and ``make check-handoff``
now reads every view back and fails on each of them. ``make signoff`` runs
it after the sign-off runs, whose extraction the views are written from.

The figures below come from ``make handoff`` and ``make check-handoff`` at
aa26dea, run on the layouts and the sign-off extraction of release 1.2,
and ``make signoff`` of aa26dea reproduced them line for line
(``runs/make_signoff.rst``, section Release 1.3).
The 1.2 figures come from ``make check-handoff-case``, which reads the views
of release 1.2 through the same check. ``make handoff`` wrote them from the
1.2 layouts with the scripts of 651b7e4 (the only later change before that
commit was a comment).

Faults and fixes
================

.. list-table::
   :header-rows: 1

   * - View
     - Fault in 1.2
     - 1.2
     - 1.3
     - Fix
   * - Liberty, derates
     - setup and hold arcs derated, clock-to-output and clock-tree arcs not
     - ``prach_ready`` 626.06 ps in the view, 653.68 ps in the block (SS,
       0 ps, 4 fF); lane ``drain_valid`` 512.75 against 530.40 ps
     - 654.49 against 653.68 ps; 531.13 against 530.40 ps; every
       clock-to-output arc within 0.81 ps
     - ``scripts/adjust_view.py`` scales the clock-to-output and clock-tree
       delay tables by 1.05 (late groups) and 0.95 (early groups); every arc
       then carries the block's derates, and chip timing applies none to the
       view
   * - Liberty, area
     - the cells' area
     - 97,183.8 um2 (top), 21,783.4 um2 (lane)
     - 189,941.9 um2, 37,451.4 um2
     - the same script writes the LEF outline's area
   * - Liberty, modes
     - ``func`` only, so scan timing had no arc of the scan ports or
       ``scan_en``
     - 3 views a level
     - 6 views a level, ``LEVEL_MODE_CORNER.lib``
     - one writer session a mode and corner; in ``scan_shift`` ``scan_en``
       and ``test_mode`` are left free, so they have arcs
   * - Liberty, scan outputs
     - arcs on the scan outputs in ``func``, which the block's false path
       leaves untimed
     - 18 groups (top), 16 (lane)
     - none
     - removed by ``scripts/adjust_view.py`` in the ``func`` views
   * - SDC
     - no ``set_units``
     - 4 files without
     - ``set_units -time ps -capacitance fF`` in all 4
     - ``flow/common/handoff_sdc.tcl`` inserts it after writing
   * - SDC, lanes
     - the top's written SDC derated the lane instances as cells
     - 5% on ``u_lane0`` to ``u_lane3``
     - 1.0 on them
     - the lane's hand-off views carry the lane's own derates
   * - Liberty, SPEF, SDC, extraction
     - the router's extraction
     - lane SPEF 97.2 MB (router)
     - lane SPEF 150.5 MB, top 44.8 MB (sign-off run's, SS, TT and FF
       identical)
     - written from ``build/signoff/LEVEL/parasitics``
   * - untimed inputs
     - 12 top inputs without an arc and no reason given
     - ``scan_en``, ``test_mode`` in ``func``; ``haddr[1:0]``,
       ``hburst[2:0]``, ``hprot[3:0]``, ``htrans[0]``
     - the 10 AHB inputs have no arc in either mode; ``scan_en`` and
       ``test_mode`` have arcs in ``scan_shift``
     - reasons in the interface specification (section Registers) and the
       integration notes (section Views, Modes)
   * - GDS
     - 261 of the 270 cells that the top shares with the lane's GDS hold
       every shape twice
     - 253.51 million placed shapes in the top, 53.36 million under each
       lane against 28.56 million in the lane's GDS
     - 138.10 million, 28.56 million under each lane, no cell doubled
     - ``scripts/merge_gds.py`` fills each standard cell once from the
       kit's GDS and takes each lane with its whole tree from the lane's
       GDS; ``scripts/check_gds.py`` reads the result back in the GDS rule
   * - record
     - open items named integration-note differences corrected in da782fd
     - 
     - this record
     - written again

Tolerance
=========

The tolerance was set before any view was compared. A view arc must lie
within max(2 ps, 0.5% of the block's value) of the block's own arc, because
the view is a table model that interpolates between index points and
rounds to 0.01 ps, and the derate scaling is exact where every element of a
path carries 5%. No port path of either level starts or ends at a memory,
whose arcs carry 10%.

The first comparison with the budget's driver on the inputs then failed on
the top's AHB inputs by up to 14.37 ps (``haddr[9]``, hold, SS) and
13.81 ps (``hwdata[16]``, setup, SS). Their port nets are 21.5 and 23.3 fF
of mostly wire from the north pins to the fabric registers. The view
hangs that whole capacitance on the outside driver, while the block's timer
shields part of it behind the wire's resistance, so the driver's delay
differs between the two. At 0 ps input slew the same ports agree within
0.01 ps. Under the driver, an input's tolerance was therefore widened by the
driver's load-dependent delay into the view pin's capacitance, read from the
kit's ``BUFx4_ASAP7_75t_L`` table (27.3 ps at 22.1 fF at SS). This is the
only tolerance that was changed after a comparison. In that first
comparison the clock ports were also driven by ``BUFx4_ASAP7_75t_L``, which
moved the top's mean ``core_clk`` arrival by 33 ps; they are ideal in both
conditions now, as a chip drives them from its own tree.

Read-back of the Liberty views
==============================

Worst view-against-block difference over every port, in ps, at 0 ps and
4 fF (a) and under ``BUFx4_ASAP7_75t_L`` with 10 fF (b):

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - S (a / b)
     - H (a / b)
     - C_max (a / b)
     - C_min (a / b)
   * - lane ``func`` SS
     - +0.05 / +0.26
     - 0.00 / -1.07
     - +0.76 / +0.77
     - -0.35 / -0.38
   * - lane ``func`` TT
     - +0.04 / +0.46
     - 0.00 / -0.87
     - +0.55 / +0.63
     - -0.33 / -0.27
   * - lane ``func`` FF
     - +0.02 / +0.44
     - +0.01 / -0.75
     - +0.39 / +0.41
     - -0.25 / -0.26
   * - lane ``scan_shift`` SS, TT, FF
     - +0.05 / +0.46
     - +0.01 / -1.07
     - +0.76 / +0.77
     - -0.35 / -0.38
   * - top ``func`` SS
     - 0.00 / +13.81
     - 0.00 / -14.37
     - +0.81 / +0.71
     - -0.44 / -0.63
   * - top ``func`` TT
     - +0.01 / +9.61
     - 0.00 / -10.55
     - +0.38 / +0.51
     - -0.32 / -0.42
   * - top ``func`` FF
     - -0.01 / +7.14
     - 0.00 / -7.84
     - +0.32 / +0.44
     - -0.24 / -0.29
   * - top ``scan_shift`` SS, TT, FF
     - +0.04 / +13.81
     - 0.00 / -14.37
     - +0.81 / +0.71
     - -0.44 / -0.63

The arcs compared are 174 inputs and 83 outputs of the lane in ``func``
(176 and 91 in ``scan_shift``), and 580 and 102 of the top (583 and 111),
at each corner and in both conditions. The 8 lane and 9 top scan outputs
have no arc in ``func``, as the block's false path requires. Least budget
margins, judged with the smaller of the view's and the block's value, inputs
under the driver and outputs at 4 fF:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Input setup
     - Input hold
     - Clock to output, late
     - Clock to output, early
   * - lane ``func``
     - 119.31 ps (``in_valid``, SS)
     - 19.23 ps (``in_data[30]``, FF)
     - 63.70 ps (``drain_data[28]``, SS)
     - 34.19 ps (``stat_noise_count[2]``, FF)
   * - lane ``scan_shift``
     - 7,063.53 ps (``scan_en``, SS)
     - 19.23 ps (``in_data[30]``, FF)
     - 7,184.42 ps (``drain_data[28]``, SS)
     - 31.43 ps (``scan_out[2]``, FF)
   * - top ``func``
     - 48.45 ps (``report_ready``, SS)
     - 29.76 ps (``report_ready``, FF)
     - 80.02 ps (``report_valid``, SS)
     - 35.12 ps (``report_data[47]``, FF)
   * - top ``scan_shift``
     - 6,373.55 ps (``scan_en``, SS)
     - 29.76 ps (``report_ready``, FF)
     - 6,901.25 ps (``hrdata[0]``, SS)
     - 35.12 ps (``report_data[47]``, FF)

``core_rst_n`` in ``func`` is bounded by the block to one core period
without a clock, which a timing model cannot hold. The view gives it a
plain setup arc (-169.34 ps at SS in both view and block), and the block's
own bound leaves 498.25 ps.

Read-back of the netlists, SPEF and SDC
=======================================

Each level's netlist, SPEF and written SDC were read in OpenSTA with the
kit's Liberty and, for the top, the lane's hand-off views, in each mode at
SS, TT and FF (``scripts/read_netlist.tcl``, 51 s a lane session and 18 s a
top session). Every SDC read without an error or a warning, every loaded net
had parasitics, and no endpoint was unconstrained beyond the 33 of the top
in ``func`` that start at the lanes' scan outputs or at ``core_rst_n``.
Against the sign-off runs:

.. list-table:: Worst slack, read-back against sign-off (ps)
   :header-rows: 1

   * - Level, mode
     - SS setup
     - SS hold
     - TT setup
     - FF setup
     - FF hold
   * - lane ``func``
     - 4.60 (0.00)
     - 21.86 (+0.99)
     - 161.49 (-0.52)
     - 204.79 (-1.22)
     - 5.34 (0.00)
   * - lane ``scan_shift``
     - 7,205.68 (-0.91)
     - 21.86 (+0.99)
     - 7,282.21 (-0.52)
     - 7,325.51 (-1.22)
     - 5.34 (0.00)
   * - top ``func``
     - 15.60 (-2.00)
     - 32.61 (0.00)
     - 99.43 (-0.36)
     - 140.05 (-0.21)
     - 11.21 (-1.09)
   * - top ``scan_shift``
     - 6,826.53 (-1.98)
     - 32.61 (0.00)
     - 7,031.89 (-0.34)
     - 7,144.48 (-0.20)
     - 11.21 (-1.09)

Every difference lies on a port path. The sign-off run resolves each port
budget against the register nearest the mean clock arrival at each corner,
while the written SDC names one register chosen at SS: the top's worst
setup path, ``report_ready`` into ``u_reports.fill[1]``, is launched at
418.12 ps in the read-back and 416.1 ps in the sign-off run. None lies at
a lane boundary.

GDS
===

::

   build/handoff/merlin_prach/merlin_prach.gds: 297 structures, 1322009 shapes stored, 138104869 shapes placed (138.10 M) under merlin_prach
   538 cells compared with their source GDS, 0 differ, 0 hold every shape twice
   block prach_lane u_lane0: 28559383 shapes (28.56 M), build/handoff/prach_lane/prach_lane.gds 28559383 (28.56 M)
   check_gds: PASS

The same check on the 1.2 top read 253,510,979 placed shapes, 53,356,342
under each lane, and failed 261 cells that hold every shape twice. The 261
are 252 standard cells and 9 via cells that both the top's DEF and the
lane's GDS define. The new top GDS was judged by the sign-off command's
decks on its own before the whole run (``--only drc,lvs -j 4``): LVS passed
(7 of 7 items, 0 shorts, 0 of 34,067 nets open) and DRC passed (3 of 3
items, 0 violations, 2,637 s; 416,833 markers in the 15 rules that the
kit's own blocks also break, which the command does not judge). The memories
are placed but not defined in either file, as before, since the kit has no
layout of them.

Seen failing
============

``make check-handoff-case`` reads the 1.2 views through the same check and
must fail each fault:

::

   scan_shift_ss.lib is missing: 4 FAIL lines
   area 21783: 3 FAIL lines
   area 97183: 3 FAIL lines
   holds no set_units: 4 FAIL lines
   C_max drain_data.*difference: 192 FAIL lines
   C_max prach_ready.*difference: 6 FAIL lines
   scan_out.*false path: 204 FAIL lines
   check_views: FAIL, 4543 failures
   cells with every shape twice: 513 FAIL lines

``scripts/read_netlist.tcl`` failed a missing SPEF (exit 2), a written SDC
without ``set_units`` and one with ``set_units -time ns -capacitance pF``
(exit 1), and a SPEF without one loaded net. ``scripts/check_gds.py`` failed
a structure defined twice in the stream, a doubled cell, a moved shape, a
block cell of other contents than its own GDS, a missing block, an empty
cell and a truncated file. ``scripts/merge_gds.py`` stopped on a lane GDS
whose cell of a kit name had other contents, on a missing block and on an
unreadable file.

Releases 1.4 and 1.5
====================

The views of release 1.4 (``build/handoff``) and of release 1.5, the metal
ECO's top with 1.4's lanes (``build/handoff-1.5``), were written and read
back by the same targets, first in the working checkout on the layouts of the
sign-off runs with ``--record`` and then in ``make signoff`` (runs/make_signoff.rst),
on byte-identical layouts. Every check passed on both:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
     - Release 1.5
   * - worst view minus block, condition a
     - 0.81 ps
     - 0.81 ps (top ``report_data[37]``, C_max)
     - 0.81 ps (top ``report_data[26]``, C_max)
   * - worst under ``BUFx4_ASAP7_75t_L``, condition b
     - 14.37 ps
     - 14.05 ps (top ``hwdata[9]``, H)
     - 14.06 ps (top ``hwdata[9]``, H)
   * - least budget margin, lane
     - 19.23 ps (``in_data[30]``, H, FF)
     - 26.93 ps (``in_data[83]``, H, FF)
     - 26.93 ps
   * - least budget margin, top
     - 29.76 ps (``report_ready``, H, FF)
     - 35.53 ps (``core_rst_n``, H)
     - 35.52 ps (``core_rst_n``, H)
   * - netlist, SPEF and SDC in OpenSTA against the sign-off WNS
     - within 2.00 ps
     - within 3.94 ps (top ``func`` FF setup, 135.68 against 139.62 ps)
     - within 2.18 ps (top ``func`` TT setup)
   * - top GDS
     - 297 structures, 138.1 M placed shapes
     - 297 structures, 138.7 M placed shapes
     - same cells; wiring as the ECO's

The difference of 3.94 ps was not traced. The written SDC resolves the port
budgets against the register of the routed tree nearest the mean clock
arrival at SS, which at the other corners stands a few ps from their own
mean, and that is the likely cause. ``scripts/netlist_summary.py`` reports
the comparison but holds it to no bound, and no negative slack was read.

Not checked
===========

* The minimum-period and pulse-width figures of the views, and the clock
  pin's insertion arcs other than through the clock-to-output arcs. The
  scaling of the clock-tree arcs was checked once against the lane's own
  register arrivals at SS (223.88 ps and 275.43 ps underated, 212.69 ps and
  289.20 ps derated, against 212.69 ps and 289.14 ps in the view).
* Input slews and loads other than the two conditions, and any timer other
  than OpenSTA and the router.
* OpenSTA reads SDC numbers in the units of the first Liberty it loads and
  only warns where ``set_units`` differs, so the units line serves timers
  that honour it; none was at hand.
* The LEF pin positions and layers were read in release 1.2. Releases 1.4
  and 1.5 keep the pins (the ECO's frozen check compares them), and they were
  not read again.
* The budgets in ``scripts/check_views.py`` are copied from the integration
  notes by hand.
