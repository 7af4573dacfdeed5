======================
Closure of both levels
======================

The second pass (``runs/signoff_second_pass.rst``) left the top with a port
skew miss at the reset synchronizer, one gate-level start that failed, an
unchecked DRC on the new grid, a flat setup miss inside the lanes, and the
lane's utilization above 63%. Each was traced to its cause before anything
was changed.

Port skew at the core reset
===========================

::

   FAIL  clocks  port_skew/func/SS/core_clk  0.0573 ns (at most 0.03448)
         u_reset_sync.u_sync.stage2: clock 295 ps, port-register mean 353 ps

The synchronizer's second stage drove ``prach_ready`` at the west edge and
``report_valid`` at the east edge, about 270 um apart, so it needed an early
clock, and three attempts to set that lead at the tree stage missed. The
reset is now registered once more in three kept copies: one for the logic,
one that gates ``prach_ready`` only and one that gates ``report_valid`` only.
Each port register is an ordinary leaf near its own edge, and the flow no
longer fixes the synchronizer's place or leads its clock. The core enters
reset one edge later (F + 3) and the minimum length is 17 cycles. The change
was reviewed from the requirements, the plan and the change alone (design
review rows C1 to C4); the review found the flow's old placement and lead
still in place (C1), which was then removed.

Gate-level start seed2
======================

The waveform of the failing start showed that lane 3's own reset register
came up low, so the lane saw one reset edge at 0.69 ns and the profile
store's one-access check armed. The unreset root generator and multiplier
stages still held random requests, which a single edge cannot flush, and 30
cycles later they met a random drain slot in word-pair 3. The first full
reset, at 464 ns, cleared everything, and nothing fired after it. This is
the check arming too early, not a design fault: the checks of the occasion
buffer and the profile store now arm on the first reset of at least 12
consecutive lane edges (a minimum core reset gives 17). A drain injected into
the slot being written after the full reset still fires the check, from the
seed2 and all-ones starts. The synthesized lane netlist is unchanged.

Flat setup inside the lanes
===========================

The flat check read -14.8 ps (TNS -1,062 ps) on the lanes' twiddle adders,
which the lane's sign-off run reads at +6.2 ps. The clock paths are not the
cause: the effective skew of the worst pair is 11.6 ps both flat and alone,
since the top's extra insertion delay lies on the common path. The router's
timer, which the flat check runs in, adds a delay term where several inputs
of one gate switch together (15.6 ps on one full-adder arc before derating),
and sign-off's timer has no such term. With the term off the lane alone
reads +6.2 ps, as sign-off does. The flat check now sources a timing hook of
the tool that turns it off, and fails without it.

Lane utilization
================

A fourth outline, the tallest core that the locked lane die area of
37,500 um2 allows (growth 1.20, 224.37 x 167.13 um), routed at 63.02% with
-11.8 ps (TNS -0.19 ns) after the router ECO: the repair spent the added
rows on speed, as at 1.15, 1.18 and 1.25. The signed-off 1.18 outline stays,
and the item stays listed.

Accumulator read select
=======================

The top's worst sign-off path (+1.0 ps) ran from ``u_bank_4_1`` ``rd_out[5]``
through five buffers across the spine to its select gate and then four more
to ``data_even[5]``. Each pair now selects its half beside its own macros
(kept wires), so one word per pair crosses the spine.

Pictures
========

The routed lane (``doc/prach_lane_routed.png``) shows the 20 macros in one
row along the north edge of its own frame, the register files at the west
end and the sixteen 256x32 macros as eight flipped pairs towards the
interface corner, with the empty pin channels between the pairs. The pins
sit at the east end of the south edge and on the east edge, which is the
corner that each copy turns to the die centre. The top
(``doc/merlin_prach_routed.png``) shows the lanes 2x2, the input pipeline
along the west half of the spine, the hub under the north pins, the
accumulator row in the east half and the report logic at the east end. The
global router left no overflow at either level, so no congestion map was
needed.

Results
=======
The lane's layout is that of 46020f1 (its synthesized netlist is unchanged,
since the RTL change in the lane touches only the checks). The top was laid
out from the RTL and flow of e290600; a clean-clone CI of 5d3a4f9 rebuilt
both layouts with DEFs identical to these. Both whole runs were started on
cc38d90 and recorded in ``runs/signoff.csv``.

::

   PASS  clocks  port_skew/func/SS/core_clk  0.010376 ns (at most 0.03448), 0 of 622 port registers over
   PASS  slack   setup/func/SS 0.007614 ns, u_lane1/scan_out[7] to u_lane2/scan_in[7]
   PASS  slack   hold/func/FF 0.012066 ns, report_ready to u_reports.fill[2]
   PASS  gatesim 18 of 18 items passed
   PASS  drc     ran 258 rules (422 of 2106 windows)
   FAIL  levels  prach_lane: report.json says PASS, but changed since: rtl/occasion_buffer.v, ...
   SIGNOFF FAIL merlin_prach (not signed off): 29 passed; failed: levels
   SIGNOFF PASS prach_lane: 29 passed

The top's ``levels`` failure is the order of the runs: the top's run read
the lane's report of 46020f1, made before the lane's check-arming change,
while the lane's new run was still going. The release runs of 38a14c6 then
judged both levels again with the new lane report in place, and compared
their figures with the record::

   PASS  levels       1 of 1 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS merlin_prach: 31 passed; not applicable: frozen, antenna, rebuilt
   PASS  record       20 of 20 items passed
   SIGNOFF PASS prach_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The command refuses ``--record`` together with ``--release``, so the figures
in ``runs/signoff.csv`` are those of the whole runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass (top 0d4d752)
     - This pass
   * - top port skew, SS
     - 57.3 ps (FAIL)
     - 10.4 ps
   * - top setup SS / hold FF
     - +1.0 ps / +13.3 ps
     - +7.6 ps / +12.1 ps
   * - accumulator read path
     - +1.0 ps
     - +29.6 ps
   * - top gate-level runs
     - 16 of 18
     - 18 of 18
   * - top DRC on the new grid
     - not finished
     - pass, 0 judged markers
   * - flat setup func SS / hold FF
     - -14.8 ps / +11.1 ps
     - +6.2 ps / +11.9 ps
   * - IR per rail, top (VDD / VSS)
     - 1.52% / 1.30%
     - 1.519% / 1.297%
   * - idle power (TT)
     - 1.65% (older layouts)
     - 1.36%
   * - SLVT share, design
     - 22.7%
     - 23.5%
   * - lane utilization
     - 63.5%
     - 63.49% (fourth outline 63.02% at -11.8 ps)
   * - faults of the design
     - none listed
     - lane 1 of 1, top 4 of 4 caught

Not run here: ``make signoff`` as one invocation (its parts ran separately
on the same commit; it ran whole later, ``runs/make_signoff.rst``); a DRC of
the windows that the deck did not draw.
