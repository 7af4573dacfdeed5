=================
Integration notes
=================

``merlin_prach`` is delivered as a hardened top with four placed copies of
``prach_lane``. The baseband carries two of these detectors, one per carrier
group.

Pins
====

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layers
     - Note
   * - PRACH input (519 pins)
     - west, along the spine
     - M4 and M6
     - the front end sits next to the west edge; 280 ps input and ready budget
   * - reports
     - east
     - M4 and M6
     - to the L1 control cluster across the die; 380 ps budget
   * - AHB-Lite, ``irq``, ``hresetn``
     - north, around the centre channel
     - M5 and M7
     - 1.25 ns budget
   * - ``core_clk``, ``hclk``, ``core_rst_n``
     - north, at the centre channel
     - M5 and M7
     - clock roots at the hub
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - north
     - M5 and M7
     - 2.5 ns budget in ``scan_shift``

Port budgets count from the mean clock arrival at the port registers, so the
insertion delay of the clock tree does not enter them.

Clocks and resets
=================

``core_clk`` and ``hclk`` are asynchronous. ``core_rst_n`` may be asserted and
released at any time; it is synchronized on both edges inside. ``hresetn``
must be released in step with ``hclk`` (the AHB convention), since the
fabric domain uses it directly as a synchronous reset. The minimum reset
lengths are in the interface specification.

Floorplan
=========

The four lanes sit 2x2 around a horizontal spine, placed NW R0, NE MY, SW MX
and SE R180, so that the interface corner of every lane lies at the die
centre. The west pair is 12 um from the east pair, and that channel carries
routing only. The top routes signals on M2 to M7 and joins the lanes' pins
from M7. Lanes route on M1 to M6 and take supply from M6 straps.

Power
=====

The top's grid runs from the cell rails to M9, and M8 and M9 carry power
only. Each lane is joined at its M6 supply straps, and each accumulator
SRAM at its M4 rails.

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
     - 44.352 + 50i, i = 0 to 9
     - 17.375 + 50j, j = 0 to 7
     - 80
   * - VSS
     - 44.352 + 50i, i = 0 to 9
     - 42.375 + 50j, j = 0 to 6
     - 70

A pad lands on every M9 strap of its own rail that lies under it, which is
three straps under a VSS pad and two under a VDD pad. The sign-off
configuration feeds each of these straps at ten points 1.6 um apart along
the pad, as ``scripts/bump_sources.py`` writes them from the top's DEF. Ten
points read 0.5 mV less drop than five, and 1.2 mV less than two at the
pad's edges.

Budget
------

The static drop budget of 3% per rail is shared as 1.0% inside a lane and
2.0% (14 mV at 0.7 V) in the top, since the drops add. The SRAM power used
for IR analysis is 2 mW per ``fakeram7_256x32`` and 3 mW per 1R1W macro:
44 mW per lane and 32 mW in the top. These figures rest on the kit's
abstract SRAM models and are estimates.

A lane draws 174.5 mW, or 0.25 A per rail. The sign-off analysis takes a
hardened block's whole current at the point of each supply strap nearest
the block's centre. For a lane that is one column of 31 M6 straps per rail,
about 8 mA on each strap. An M6 strap of 0.288 um costs 1.32 ohm a micron,
so a via 1 um from the column would cost about 10 mV, and a V6 array of
4 by 7 cuts costs 0.29 ohm. The M7 straps over the column are therefore the
widest that M7 allows, and the pair next to the column stands 0.308 um from
it. In the analysis the nearest strap takes 56 to 65% of a lane's current
and the three nearest take 82 to 92%. The outer pairs carry the current
along the column to the M8 straps. Outside the column, M7 pairs every
10.8 um feed the lane's straps along their length, where the lane's cells
draw their current.

From M7 the current spreads to the pads through M8 across and M9 along the
column. Both are drawn at 2.0 um, the largest width the kit allows, with at
least 1.0 um between rails, so each rail has a sheet of about 1.2 ohm a
square on each layer. The pitch of M9, 6.25 um, divides the bump pitch, so
every column of pads sees the same straps. The lanes' centre columns lie
6.8 um from the middle of a pad column, inside the pads, and a VSS strap
under the pads runs about 0.6 um from each. The nearest VDD strap under a
pad is 3.7 um from a lane's column, but each lane has four VDD pad rows
along it against three VSS rows, because the outer VSS pads stand 42 um
from the die's north and south edges against 17 um for VDD. With M9 every
6.0 um, the nearest VSS strap under a pad stood 5.1 um from the column and
the lanes' VSS drop was 12.8 mV. The 6.25 um pitch and its phase bring it
to 7.2 mV.

An SRAM draws 5.7 mW (3.7 mW from Liberty and the 2 mW above) on 56 M4
rails per rail, taken at its centre. Three M5 pairs of 0.312 um every
2.09 um over each macro took the worst macro from 10.8 mV to 9.0 mV, but an
accumulator read path then missed setup by 17 ps at sign-off, so the
macros keep straps of 0.12 um every 4.18 um.

.. list-table:: Static drop in the sign-off analysis (TT, 0.7 V)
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
   * - the grid above, 16 um pads
     - 1.52% (10.6 mV)
     - 1.30% (9.1 mV)
     - ``u_accumulator.u_bank_1_0`` for VDD, ``u_accumulator.u_bank_7_1`` for VSS (top of 0d4d752)

With the lane's own 0.975% (VDD) and 0.916% (VSS), the rails drop 2.50% and
2.22% in all.
