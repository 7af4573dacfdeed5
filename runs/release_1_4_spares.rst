=============================
Release 1.4: spares in layout
=============================

Release 1.4 adds spare clusters to both levels and the ``REVISION``
register, whose bits are kept tie cells, to the top (plan, section Spare
cells). The outline, floorplan, pins, clocks, constraints, grid and every
layout setting are those of release 1.3. The spares are created firm at the
start of the placement stage, so placement, the tree, repair and routing
work around them and their flops join the scan stitch.

Runs
====

Both levels were laid out in the working checkout (lane 1.5 minutes to
place, 7 minutes to the final database; top 4 minutes), and each level's
whole sign-off run followed with ``--record`` (lane 1,720 s, top 2,346 s),
both SIGNOFF PASS. ``make signoff`` from a clean checkout rebuilt the same
layouts (runs/make_signoff.rst, section Releases 1.4 and 1.5).

The first layout left the cluster tie-high cells and the revision field's
spare ties with no net. A netlist written from such a layout leaves those
cells out, so the ECO's frozen check counted the one spare that the change
connects as added and the tie cell that it frees as removed
(``cells_added`` 1, ``cells_removed`` 1) although the base layers were the
same. Each spare tie cell now drives a net of its own with no load, and the
layouts were made again. The lane's partial sign-off run on the first
layout (setup +5.64 ps, hold +8.27 ps, VDD 0.998%) is superseded.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (``make signoff`` of aa26dea)
     - Release 1.4 (sign-off runs with ``--record``)
   * - lane standard cells (taps, fill and decaps left out)
     - 107,317
     - 108,145, of them 660 spares
   * - lane cell area
     - 15,270.6 um2
     - 15,457.3 um2
   * - lane utilization
     - 60.14%
     - 60.65%
   * - lane setup SS / hold FF
     - +4.6 / +5.3 ps
     - +5.3 / +8.3 ps
   * - lane static drop VDD / VSS
     - 0.998% / 0.899%
     - 0.998% / 0.899% (0.99814% and 0.89871%)
   * - lane power
     - 168.5 mW
     - 169.2 mW
   * - lane port skew SS, clock slew TT
     - 16.5 ps, 40.1 ps
     - 14.5 ps, 38.2 ps
   * - top standard cells
     - 32,025
     - 33,558, of them 548 spares
   * - top setup SS / hold FF
     - +17.6 / +12.3 ps
     - +13.3 / +13.1 ps
   * - top static drop VDD / VSS
     - 1.567% / 1.350%
     - 1.573% / 1.351%
   * - top power
     - 773.6 mW
     - 776.6 mW
   * - top port skew SS (core_clk), clock slew TT
     - 10.4 ps, 41.1 ps
     - 21.3 ps, 39.1 ps
   * - SLVT share lane / top / design
     - 22.9% / 15.1% / 22.4%
     - 22.39% / 14.15% / 21.80%
   * - scan chains (core, fabric)
     - 6,587 to 6,592, 798
     - 6,625 to 6,630, 802
   * - synthesized cells lane / top
     - 93,417 / 18,026
     - 93,417 / 18,141

The lane's VDD drop, the figure most at risk, did not move: the spare flops
add clock pins on the lane clock, but the drop is set at the register files
of the first engine (``u_engine_0.u_delay64``), at the west end, where the
rows gained no current. Hold at FF rose by 3 ps and setup by 0.7 ps, within
the spread of earlier layouts of the same lane. The top's port skew at SS
doubled to 21.3 ps of its 34.5 ps, as the tree now also reaches the 50
spare flops on ``core_clk`` along the spine, and stays within its limit.

Not run
=======

The layouts were not tried at other spare counts or grids; the grid of at
most 34 um follows from the 25 um reach alone.
