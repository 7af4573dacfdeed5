=================================
Lane: SLVT share after synthesis
=================================

On the stand-in lane netlist, synthesis at its default leakage price gave
28,132 SLVT cells of 68,803 (41%), against the specification's 25% of cells.
The clock was missed by 229 ps, and the missed clock had synthesis spend
SLVT on every late path.

The leakage price of the SLVT twins was raised from 0.04 to 0.3 in
``tools/synth.tcl``. The share fell to 21%, the estimate improved slightly
and the placed slack by 42 ps, since the next placement drew anew.

::

   before: 68803 cells, area 16438.9; the clock of 690 ps is missed by 229 ps
   after:  68299 cells, area 16398.1; the clock of 690 ps is missed by 220 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Leak price 0.04
     - Leak price 0.3
   * - SLVT / LVT / RVT cells
     - 28,132 / 26,077 / 14,574
     - 14,528 / 34,490 / 19,261
   * - SLVT share
     - 41%
     - 21%
   * - placed WNS / TNS
     - -218.6 ps / -169.5 ns
     - -176.3 ps / -126.9 ns

The same netlist then went through the clock tree and routing in 52 s: the
tree has 249 to 265 ps of latency and 15.9 ps of skew, and detailed routing
ended with no violation. Routed and extracted, WNS is -193.7 ps, TNS
-147.8 ns and hold +0.8 ps at the slow corner. Hold at the fast corner, the
memories' clock pins on the register tree and the scan-shift mode were not
checked.
