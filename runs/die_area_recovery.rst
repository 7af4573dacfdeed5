=================
Die area recovery
=================

Release 1.1 derived the die from the lane. Two lanes of 165.24 um and a
52 um spine set the height (384.75 um), and 1.40:1 then set the width
(538.70 um), which left columns of rows 37.9 um wide beside the lanes,
about 25,000 um2 of which only the spine's east end held logic. Release 1.2
derives the die from the spine row instead (design plan, section
Floorplan): the hub and the eight accumulator pairs set the width, two
lanes and the channel fill it, the specification's lane area sets the
lane's height, and 1.40:1 sets the die's height, of which the spine takes
the rest. The RTL, the constraints and every limit are those of 1.1.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Release 1.1 (18992f2)
     - Release 1.2
   * - die
     - 538.70 x 384.75 um, 207,265 um2, 1.400:1
     - 515.75 x 368.28 um, 189,942 um2, 1.4004:1
   * - lane
     - 224.37 x 165.24 um, 37,075 um2
     - 250.83 x 149.31 um, 37,451 um2
   * - lane core
     - 222.21 x 163.08 um, 36,238 um2
     - 248.67 x 147.15 um, 36,592 um2
   * - spine
     - 52.1 um
     - 67.5 um
   * - side columns
     - 37.9 um each
     - none (lanes 0.024 and 0.042 um from the core's edges)
   * - channel
     - 11.99 um
     - 11.87 um
   * - lane standard cells (taps and ties in)
     - 16,161 um2
     - 15,360 um2
   * - lane utilization
     - 62.94%
     - 60.14%
   * - top standard cells
     - 4,952 um2
     - 4,616 um2
   * - pads (VDD, VSS)
     - 80, 70
     - 80, 70
   * - lane ECO end, setup / hold (router)
     - +3.0 / +10.1 ps
     - +3.1 / +10.0 ps
   * - top ECO end, setup / hold (router)
     - +10.9 / +13.8 ps
     - +10.9 / +13.0 ps
   * - lane sign-off setup SS / hold FF
     - +4.3 / +8.6 ps
     - +4.6 / +5.3 ps
   * - top sign-off setup SS / hold FF
     - +16.2 / +13.4 ps
     - +17.6 / +12.3 ps
   * - flat timing setup SS / hold FF
     - +4.2 / +8.6 ps
     - +4.6 / +5.4 ps

The sign-off figures of release 1.2 in this table come from timing-only
runs (``signoff run --only timing``) and a flat timing run on the
layouts of 848d5da; the whole runs are in ``runs/make_signoff.rst``.

Lane
====

The lane is 26.5 um wider than the memory row. Three places for that width
were laid out at the same netlist, at normal effort:

.. list-table:: Lane trials at normal effort (router, ECO end)
   :header-rows: 1

   * - Trial
     - Clock tree stage
     - ECO end
     - Router faults
     - Standard cells
   * - A, pin channels of 7.3 um
     - -33.1 ps
     - -14.3 ps
     - 394
     -
   * - B, rows at the west end beside the register files
     - -18.5 ps
     - -18.6 ps
     - 360
     -
   * - C, rows at the interface corner's end
     - -21.3 ps
     - not reached (two shorts stopped extraction)
     - 367
     -
   * - A, register-file pin edges off the M5 tracks
     - -26.7 ps
     - -17.8 ps, TNS -5.9 ns
     - 0
     - 15,515 um2
   * - B, as above
     - -31.5 ps
     - -26.7 ps, TNS -7.1 ns
     - 42
     - 15,639 um2
   * - C, as above
     - -10.0 ps
     - -8.7 ps, TNS -1.0 ns
     - 0
     - 16,355 um2

All faults of the first three stood at one register file's pin edge, for
example::

   violation type: Metal Spacing
       srcs: net:net14838 inst:u_engine_0.u_delay128.u_macro
       bbox = (44.4200, 117.4080) - (44.4850, 117.4320) on Layer M4

A register file's pins are 24 nm squares at its edge. In all three trials an
M5 track crossed that macro's pins 10 to 12 nm in from the edge, so the
via's M4 enclosure reached the macro's obstruction. In release 1.1 the track
lay 22 nm in. Each pair now moves west, by less than a track, until an M5
track lies 22 nm in from its east macro's pin edge. C then routed clean; A
and B did not, and both missed timing by more.

The setup misses were the engines' multiplier paths, from a rotation's
sine and cosine registers to its product registers. The router's path
report at the clock tree stage of C (88 registers within 15 ps) and of the
1.1 lane (54 registers) gave the same picture: about 470 ps of logic, 26 to
31 ps of wire, and a clock skew of -19 to -22 ps on average against these
paths, so the wider lane missed by the same kind of path that 1.1 had met by
1.5 ps. Repair at normal effort stopped there ("further steps gained less
than they cost"). At high effort, which places again on new logic and
repairs setup further, C met timing with +21.3 ps after the tree and +12.7
ps at the ECO, but with 16,926 um2 of cells (64.4%), at the price of speed
that the lane had kept from 1.1 (1% of period for 20% of area). The price
was then lowered:

.. list-table:: Lane C at high effort (router, ECO end)
   :header-rows: 1

   * - Price of 1% of period
     - ECO end setup
     - Hold
     - Standard cells
     - Utilization
   * - 20% of area
     - +12.7 ps
     - +10.0 ps
     - 16,926 um2
     - 64.4%
   * - 10%
     - +3.0 ps
     - +10.1 ps
     - 16,278 um2
     - 62.7%
   * - 6%
     - +3.8 ps
     - +10.0 ps
     - 15,919 um2
     - 61.7%
   * - 3% (the default, taken)
     - +3.1 ps
     - +10.0 ps
     - 15,360 um2
     - 60.1%

At the default price the lane keeps the ECO's 3 ps margin with 800 um2
fewer cells than 1.1's lane. By stage (um2): 12,806 synthesized, 14,613
placed, 15,380 after the tree, 15,356 routed, 15,360 at the ECO, so the
routed lane holds 1.12 times its scanned cells, against 1.18 in 1.1.

Top
===

The top is laid out on the new lane views. Placement puts each lane's pins
on the top's tracks by the nearest move, which took the north and east
lanes out of the core by 6 to 30 nm. Such a lane now goes one track back
in, and the channel ends at 11.87 um.

The first top routes left 16 to 33 faults at the north lanes' pins, for
example::

   violation type: Lef58EolKeepOut
       srcs: net:_05705_ net:_05706_
       bbox = (185.0330, 217.8240) - (185.0770, 217.8240) on Layer M4
   violation type: Corner Spacing
       srcs: net:VSS net:net16711
       bbox = (190.2960, 217.7370) - (190.3200, 217.7650) on Layer M5

The router's own repair of the markers gave up on all of them. The spine's
M5 straps ran up to the lanes' edges, and a lane moved towards the spine
covered the edge of the spine's outer row. Four fixes were laid out side by
side from the same lane views:

.. list-table:: Top trials (router)
   :header-rows: 1

   * - Trial
     - Route faults
     - ECO end setup / hold
   * - rows beside the lanes removed
     - 27
     - +18.0 / +11.6 ps, 29 faults
   * - as above, and M4 kept clear for 0.12 um along the lanes' edges
     - 30
     - +15.1 / +13.8 ps, 42 faults
   * - as above without the M4 strip, spine M5 straps ending 0.5 um short
       of the lanes (taken)
     - 0
     - +10.9 / +13.0 ps, 0 faults
   * - both
     - 0
     - +9.0 / +10.6 ps, 0 faults

Lane pins three tracks apart instead of two were tried first, for the
M4 end-of-line faults: the top still had 33 faults and the lane's ECO then
ended at -2.0 ps, so the lane keeps its pins two tracks apart.

The east units stand in the 24.5 um of rows under the accumulator row, about
half full, and the report pins on the east edge below the row (y 158.8 to
171.7 um). The spine's rows hold 4,616 um2 of standard cells against 4,952
um2 in 1.1.

Floorplan check
===============

``make check-floorplan`` holds the placed top to the new outline: die area
at most 192,000 um2, aspect 1.39 to 1.41, lanes inside the core, the lanes
and the channel spanning the core's width (less than a site left on either
side), and the channel at most 12 um. ``make check-floorplan-case`` puts the
placed top into the die of release 1.1 and moves two lanes, and the check
rejects it::

   FAIL die area 207265 um2 is over 192,000 um2
   FAIL lane u_lane2 (1.104 1.074 251.934 150.384 um) reaches out of the core
   FAIL north lanes leave 0.024 and 22.838 um of core beside them
   FAIL north channel is 12.018 um, at most 12 um
   FAIL south lanes leave 0.024 and 22.988 um of core beside them

Not checked here
================

The whole sign-off runs, IR, DRC, LVS, idle power and the hand-off views of
release 1.2 are recorded in ``runs/make_signoff.rst`` and
``runs/handoff_views.rst``.
