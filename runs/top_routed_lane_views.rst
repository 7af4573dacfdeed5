======================================
Top: routed on the routed lane's views
======================================

The top was laid out again on the hand-off views of the routed lane
(``build/views/prach_lane``: LEF, SS, TT and FF Liberty). The lane's pins
moved by up to 0.9 um, and its clock pin now carries an insertion delay of
268 to 297 ps at SS, so the top's tree reaches the lanes about 270 ps before
its own registers:

::

   [INFO CTS-0901]  Latency 157.7 - 445.8 ps, skew 288.1 ps, largest slew at a register 60.4 ps, wire 11722 um
   [WARNING CTS-0928] By the timer the registers of core_clk lie 93.2 ps apart, over all ways and edges, derates included.

The deeper tree costs the top's own paths some 50 ps of latency and the 5%
derate on it. The placer had also moved the gate that forms ``core_reset``
back to the hub, 120 um from the synchronizer, which cost the reset port
paths 60 ps; that gate is now fixed beside the synchronizer, and the placed
WNS came to -1.0 ps. After routing, the reads of the accumulator memories
failed by up to 100 ps: their output nets ran as chains of 12 to 15 buffers
on M2 to M4 (344 to 432 ps of buffers over 70 to 180 um). Their nets, and the
write data into the memories, now keep to M6 and M7 as the reset paths do.

.. list-table::
   :header-rows: 1

   * - Stage
     - Gate of ``core_reset`` fixed
     - Memory nets on M6 and M7 as well
   * - place (WNS / TNS)
     - -1.0 ps / -0.001 ns
     - -42.8 ps / -1.681 ns
   * - clock tree (WNS / TNS / hold)
     - -62.2 ps / -1.024 ns / +5.6 ps
     - -41.9 ps / -0.120 ns / +2.0 ps
   * - route (WNS / TNS / hold)
     - -118.7 ps / -0.892 ns / +7.3 ps
     - -69.1 ps / -0.074 ns / +8.8 ps
   * - ECO round (WNS / TNS / hold)
     - -99.7 ps / -0.543 ns / +13.7 ps
     - -183.7 ps / -0.229 ns / +13.6 ps
   * - router DRC, global-route overflow
     - 0, none
     - 0, none

The second column is the layout that the flow now builds. After routing
three endpoints fail:

::

   u_search.odd_exceeds$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1036.9 1106.0  -69.1 (VIOLATED)
   u_accumulator.u_bank_2_0.u_macro/addr_in[5] (fakeram7_256x32)  995.5  999.2   -3.8 (VIOLATED)
   u_search.threshold[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1013.3 1014.5   -1.1 (VIOLATED)

The ECO round then repaired a long net on the read of
``u_accumulator.u_bank_4_0`` with a chain of weak buffers, and
``data_even[0]`` ended 184 ps late; the memory's clock also arrives 51 ps
after the register's there, since the memory clock buffers hang two levels
above the nearest register leaf of a tree whose shape the lanes changed.

Paths that the RTL sets:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Logic
   * - ``u_sched.job_head``
     - ``u_search.threshold``
     - the job queue's carrier selects ``THRESHOLD`` from the configuration,
       multiplied by the 4-bit occasion count in the same cycle (about
       490 ps of gates)
   * - ``u_search.threshold``
     - ``u_search.odd_exceeds``, ``even_exceeds``
     - 32-bit compare of the accumulated lag with the threshold, 240 um
       from the threshold register (about 390 ps of gates)
   * - ``u_reset_sync.u_sync.stage2``
     - ``prach_ready``, ``report_valid``
     - ``core_reset`` through one gate to a port at each edge, 528 um apart;
       closes only with the synchronizer fixed, its nets on M6 and M7 and an
       early clock

Not run: the whole sign-off (timing on extracted parasitics, crossings,
IR drop, DRC and LVS). The slack figures are the router's, with its own
extraction. SLVT is 25.3% of the logic cells of the final netlist (20.5%
with the tap cells counted), against the 25% limit.
