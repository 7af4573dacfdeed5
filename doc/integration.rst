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

M8 and M9 carry power only. The top is fed at M9 points on an assumed bump
pitch of 50 um per rail. The static IR-drop budget of 3% per rail is shared
as 1.0% inside a lane and 2.0% in the top, since the drops add. The SRAM
power used for IR analysis is 2 mW per ``fakeram7_256x32`` and 3 mW per 1R1W
macro: 44 mW per lane and 32 mW in the top. These figures rest on the kit's
abstract SRAM models and are estimates.
