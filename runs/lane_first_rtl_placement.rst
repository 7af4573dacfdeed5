===============================
Lane: first placement of the RTL
===============================

The first synthesis of the lane RTL gave 92,692 cells with 12,026
flip-flops, 12,707 um2 of cells and 12.8% SLVT. By the synthesis estimate the
clock was missed by 87 ps, on a twiddle rotation of engine 0's stage 6.

The floorplan found no memory at first: it looked for the stores under
``u_occasion_buffer`` and ``u_profile_store``, and the RTL names them
``u_buffer`` and ``u_profile``. The patterns in ``flow/prach_lane/setup.tcl``
now follow the RTL.

::

   floorplan: cells 12707 um2, scan swap 877, macros 6648; core 222.21 x 159.30 um (35398 um2) for 63%
   scan: 12026 flops swapped for scan flops, 106 clock gates joined to scan_en
   scan: 8 chains of 1503, 1503, 1503, 1504, 1503, 1503, 1503, 1504 flops
   worst slack max -3.5
   tns max -3.5

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core
     - 222.21 x 159.30 um
   * - utilization after placement
     - 60.0%
   * - placed WNS / TNS at 0.6896 ns
     - -3.5 ps / -3.5 ps
   * - floor plan check
     - pass
   * - floorplan, grid and placement
     - 42 s

The core is 29 um taller than the first estimate of 130 um, because the cell
area is 38% above it. Clock tree, routing and hold were not run on this
netlist.
