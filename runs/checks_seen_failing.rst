============================
Checks seen failing on cases
============================

Each check below was run on a bad input before it was used.

Withdrawn shape
===============

``make check-withdrawn-case`` runs ``scripts/check_withdrawn.py`` on
``tests/cases/withdrawn_shape.v``, a profile word-pair built on the withdrawn
shape. The check exits 1:

::

   tests/cases/withdrawn_shape.v:11: fakeram_256x64: fakeram_256x64 u_macro (
   check_withdrawn: FAIL, 1 withdrawn instances or cells, 0 unread files

A GDS with a cell of that name failed the same way, as did a missing file.

Floorplan and scan
==================

``make check-floorplan-case`` applies ``tests/cases/floorplan_faults.tcl`` to
the placed lane: one memory turned to face its neighbour, one data pin moved
to the north edge, one buffer moved into a pin channel and one scan flop cut
from its chain. ``scripts/check_floorplan.tcl`` found all four:

::

   FAIL pin in_data[0] on the north edge at 112.197 um on M5
   FAIL macro ob_copy\[0\].antenna\[0\].u_macro has ob_copy\[1\].antenna\[0\].u_macro in its pin channel
   FAIL 1 cells in the pin channel of ob_copy\[0\].antenna\[1\].u_macro
   FAIL chain scan_in[4] ends after 998 flops, not at scan_out[4]
   check_floorplan: FAIL, 7 findings

The first fault script turned the memory about its origin, which moved it
out of the core and past the channel checks. The check now also fails a
memory that reaches out of the core.

Hand-off views
==============

``make check-handoff-case`` reads the views of release 1.2, which
``make handoff`` wrote from the 1.2 layouts with the scripts of 651b7e4 and
which are kept in ``build/handoff-1.2``, through the read-back of release
1.3. It must fail
each fault that 1.3 fixes, and did (``runs/handoff_views.rst``):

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

``scripts/check_gds.py`` also failed small cases written for it (a structure
defined twice, a doubled cell, a moved shape, a block cell with an extra
shape, a missing block, an empty cell, a truncated and a missing file), and
``scripts/read_netlist.tcl`` failed a missing SPEF, a written SDC without
``set_units``, one in ns and pF, and a SPEF without one loaded net.

Spare cells
===========

``make check-spares-case`` applies ``tests/cases/spares_faults.tcl`` to the
routed lane and top of release 1.4. In each level one NAND2 input is left
floating, one spare flop is clocked from a data net and one cluster loses its
XOR2. At the top the spare tie beside revision bit 3 is also moved 10.8 um
along its row. ``scripts/check_spares.tcl`` rejected every fault:

::

   FAIL cluster 02 lacks XOR2, so it does not count for the spread
   FAIL largest distance to a full-mix cluster 34.71 um is over 25.0 um, at the site at (78.759, 1.215) um, nearest cluster 01
   FAIL input spare_c00_nand2_0/A is floating
   FAIL spare flop spare_c01_flop_0 has CLK on _034260_, which does not trace back to core_clk
   check_spares: prach_lane FAIL, 4 findings
   FAIL spare flop spare_c01_flop_0 has CLK on net11216, which does not trace back to core_clk or hclk
   FAIL spare_revision_3 stands 10.800 um from revision bit 3's tie, over 2.0 um
   check_spares: merlin_prach FAIL, 5 findings

The layouts of release 1.3, which hold no spares, failed ``make check-spares``
on both levels, the top also on each revision bit:

::

   FAIL no spare cells among the 107317 standard cells
   FAIL no full-mix cluster, so no row site has a spare within 25.0 um
   FAIL no spare flop on core_clk
   check_spares: prach_lane FAIL, 3 findings
   FAIL no spare flop on hclk
   FAIL revision bit 0 has no u_regs.revision_bit[0].u_tie.low.u_tie or .high.u_tie
   check_spares: merlin_prach FAIL, 12 findings

A spare flop cut from its chain, a scan enable on the tie net, an hclk spare flop
clocked from core_clk, a spare in the channel blockage, a spare half a row
off its row, a spare output that drives logic and a revision tie without a
load also failed, each by its own line.

The first run on a top with revision ties failed all eight bits. The netlist
names keep the DEF's escapes (``revision_bit\[0\]``), so the check now
compares names without them. The farthest site found by the row envelope
matched a search over every free site on four layouts.

Mask comparison
===============

``scripts/compare_masks.py`` (``make compare-masks``) compares two GDS files
of the top: the placed cells must be the same, and only metal, via, pin and
label layers may change. Run on the top of release 1.3 against that of
release 1.4, whose base layers differ by the spares and everything that
moved for them, with the pin layers left out of the list of metals, it
failed:

::

   FAIL placed cells differ: 105898 gone, 107115 new, for example ('DECAPx6_ASAP7_75t_SL', 'r0 *1 1029456,602640', 0, 0)
   FAIL layer 40/251, no metal or via layer, changes by 0.242 um2
   FAIL layer 50/251, no metal or via layer, changes by 0.038 um2
   FAIL layer 60/251, no metal or via layer, changes by 0.185 um2
   FAIL layer 70/251, no metal or via layer, changes by 0.033 um2

Survivor proofs
===============

``make proofs-case`` runs each proof of ``make proofs`` on a bad input or
without a rule that it needs, and each run ends on a counterexample: the
scheduler proof on a copy whose roots start off the frame grid, the copy
proof on an ingress that fills copy 0 whether it is held or not (with
occasions of three beats, so that the fault shows within 40 edges), the stop
proof with lane noise sums at any time, and the lane proof with resets
shorter than 17 edges and without the copy rule. The frame-window runs fail
on a restart 300 edges into F's window and on an invalid sample inside F:

::

   failed assertion lane_commands._witness_.check_1020 at lane_commands.sv:181.9-181.73 step 29
   failed assertion copy_rule._witness_.check_1434 at copy_rule.sv:270.9-270.51 step 32
   failed assertion stop_rule._witness_.check_1372 at stop_rule.sv:298.7-298.77 step 24
   failed assertion lane_frames._witness_.check_3992 at lane_frames.sv:160.7-160.45 step 30
   failed assertion lane_frames._witness_.check_4818 at lane_frames.sv:421.9-421.91 step 27
   FRAME WINDOW FAIL: output 44 of F at cycle 323 has valid 0 first 0
   FRAME WINDOW FAIL: output 0 of F is unknown

In order: the scheduler's frame count no longer follows the command count,
an open fill lands on a held copy, the counts of noise sums in flight leave
their bounds, an engine sees a first sample without valid, and a beat into
the root's copy changes its energy.
