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
