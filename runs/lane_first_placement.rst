==========================================
Lane: first placement of the memory row
==========================================

The lane RTL did not exist yet, so the flow was brought up on a stand-in
netlist of the lane's ports, its 20 memories and a datapath of about the
lane's size (68,803 cells, 9,208 flip-flops, 9,926 um2 of cells). The
stand-in is not committed, and none of its timing speaks for the design.

Floorplan
=========

The outline came out at 222.21 x 134.73 um of core. The width is set by the
memory row (ten back-to-back pairs and eleven 5 um channels), the height by
63% of the core at 1.15 times the scan netlist's cell area plus the memories.

::

   floorplan: cells 9926 um2, scan swap 671, macros 6648; core 222.21 x 134.73 um (29938 um2) for 63%
   scan: 9208 flops swapped for scan flops, 17 clock gates joined to scan_en
   scan: 8 chains of 1151, 1151, 1151, 1151, 1151, 1151, 1151, 1151 flops

Cause and fix
=============

The first version blocked only half of each channel from either side. Where
a 42 um memory stands next to a shorter register file, the lower part of the
channel was open, and the floorplan check found cells in four pin channels
(404 beside the west register file). Each memory now blocks the whole
channel on its pin side, and the tap halo removes the rows there.

The floorplan check also lost the chains behind the repair buffers: a
counter bit feeds the next flop's SI through eleven buffers and a
``CKINVDC`` inverter. The chain trace now follows buffers and inverters of
every kind to a depth of 40.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - cells in pin channels
     - 835
     - 0
   * - scan flops found on chains by the check
     - 7,966 of 9,208
     - 9,208 of 9,208
   * - placed WNS / TNS
     - -218.6 ps / -169.5 ns
     - unchanged

The worst placed path starts at a memory's read data (240 ps clock to output
with the 10% derate on the typical view) and runs through a multiplier in the
same cycle. The lane RTL must register memory outputs before arithmetic.
