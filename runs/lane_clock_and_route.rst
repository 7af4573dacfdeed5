======================================
Lane: clock tree, routing and sign-off
======================================

The lane of the first RTL synthesis (92,692 cells, 12,026 flip-flops, 20
macros) was taken from placement through the clock tree, routing and one ECO
round, then streamed to GDS and signed off whole. Both corners (SS and FF,
macros by their typical views with 10% derate) are loaded in every repair.

Macro clocks
============

With the macro clock pins hung on the nearest register leaf, a leaf with
60 flip-flops and a 25 fF pin at the end of a 40 um wire clocked the register
files 100 ps after the registers that feed them. Hold repair then put ten
buffers on their write data, and those paths missed setup:

::

   u_engine_0.u_delay128.u_macro/wdata_in[32]  clock network delay 271.8 (macro) against 153.4 (launch), fast
   Inserted 2789 hold buffers ... Inserted 4574 hold buffers
   worst slack max -27.0

Each macro now gets a buffer of its own at its clock pin, fed two levels
above the nearest register leaf, so that it leads the registers slightly.
The clock pins of both macro shapes lie at the top corner of the pin edge,
against the core's north edge, so the macros were flipped (MX and R180, pin
edges still on the channels) to bring the pins down to the rows. Hold
buffers fell to about 1,100.

Skew bound
==========

The remaining setup misses were the butterfly adders of the engine stages,
which synthesis built as ripple carry chains (15 MAJ cells, about 400 ps at
SS). On a tree held to 20 ps of skew they missed by 28 to 31 ps after
routing, and repair could not touch a tree that had been changed after it was
built. With the skew bounded at 80 ps and 40 ps of it allowed for timing, and
speed priced higher in repair, setup closed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Skew 20 ps
     - Skew 80 ps
   * - WNS / TNS after the tree
     - -27.9 ps / -1.93 ns
     - +1.4 ps / 0
   * - WNS / TNS routed
     - -31.4 ps / -6.87 ns
     - +0.9 ps / 0
   * - hold after the tree (FF, margin 10 ps)
     - +9.8 ps
     - +10.0 ps

Sign-off measured 32.8 ps of register skew and 23.6 ps at the port
registers, under the 30 ps that port registers may lie from the mean.

Electrical fixes
================

The first sign-off timing run failed slew on the scan enable tree (17 pins
at 351 ps against 320 ps at SS): the flow read the SDC with ``scan_en`` held
by case analysis, so repair left the constant net alone. The flow now lifts
the case analysis on the test inputs. A second run failed ``port_buffers`` on
``in_valid``, whose input buffer repair had folded into three clock gate
enables. The port nets are now set dont_touch after the port buffers go in.

Final figures
=============

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS / TT / FF (sign-off, extracted)
     - +7.1 / +180.8 / +221.5 ps
   * - hold slack, SS / TT / FF
     - +29.9 / +20.8 / +12.5 ps
   * - clock latency, skew, slew at TT
     - 260 ps, 32.8 ps, 40.3 ps
   * - global route overflow, router DRC
     - 0, 0
   * - placed cells, cell area, utilization
     - 117,121, 16,080 um2, 79.5%
   * - power (workload)
     - 176 mW
   * - static IR drop VDD / VSS
     - 1.07% / 1.41% (limit 1.0%)
   * - equivalence, synthesized and final netlists
     - proved by the sign-off's own check

Each stage ran in one to four minutes on eight threads. The whole sign-off
took 55 minutes.

Open
====

The IR drop misses the lane's 1.0% share. The worst point is the macro clock
buffer below the engine 0 register files, where the grid is fed only from the
lane's M6 strap pins. The bench, mutant and gate-level runs fail in the top's
bench (a missing case file and the accumulator assertion), and ``test_mode``
is read by nothing in the lane. These stand in ``signoff/pending``. The
layout equivalence target of the tool folder ended without an answer
(exit 2) after 50 minutes, because its job names no reset.
