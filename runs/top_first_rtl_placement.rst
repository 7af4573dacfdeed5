=============================================
Top: first synthesis and placement of the RTL
=============================================

The first synthesis of the top RTL, with the lanes as black boxes, gave
18,820 cells with 5,367 flip-flops, 16 accumulator memories and 2,830 um2 of
standard cells. A separate run with every module kept apart counted the
units:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - ``accumulator`` (16 macros aside)
     - 4,186
     - 597
   * - ``occasion_sched``
     - 3,397
     - 517
   * - ``prach_ingress``
     - 2,496
     - 424
   * - ``lane_combiner``
     - 2,187
     - 337
   * - ``peak_search``
     - 1,622
     - 229
   * - ``ahb_regs``
     - 1,310
     - 203
   * - ``report_stream``
     - 1,084
     - 243
   * - ``cfg_cdc``
     - 934
     - 158
   * - ``noise_weight``
     - 874
     - 158
   * - wrappers, synchronizers, top glue
     - 63
     - 5
   * - total
     - 18,153
     - 2,871

That is 65% of the 28,000 cells planned for the top's own logic.

The die follows from the lane abstract (224.37 x 161.46 um): two lanes and
the 12 um channel give 460.74 um, two lanes and the 52 um spine 374.92 um.
Side columns of 32.61 um beside the lanes bring the die to 528.12 x
377.19 um (1.400:1). The eight accumulator pairs need them too: from the
edge of the 156 um hub to the east edge they take 178.8 um, and a die of
1.25:1 without side columns stopped in the floorplan with the last pair
outside the core.

The first placement missed by 118 ps:

::

   [INFO RSZ-9960] The target was taken to be out of reach: at the pace of the first steps over 10 % of the period would stay missed.
   [INFO LPN-0116] The worst path runs from scan_in[6] to u_reports.entry\[0\]\[0\]$_DFFE_PP_/SI, with slack -117.799.

Two kinds of path that carry no function stopped the repair early. The
scan chains were threaded as a U from the east end of each band, so that
``scan_in`` at the north centre reached its first flop across 400 um. The
top's bands are now threaded as loops that start and end at the centre,
where the scan ports come down the lane channel and the lanes have their
scan pins. The second kind ran from ``core_rst_n`` through the test bypass
of ``reset_sync`` to ``prach_ready`` and ``report_valid``; OpenSTA does not
cut a mapped multiplexer by case analysis on its select. The SDC now holds a
false path from ``core_rst_n`` to these two ports, with the reason that the
bypass is off in func.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - placed WNS / TNS at 0.6896 ns
     - -117.8 ps / -4.653 ns
     - -33.0 ps / -0.153 ns
   * - worst path
     - ``scan_in[6]`` to a shift input
     - ``u_reset_sync.u_sync.stage2`` to ``report_valid``

The views of the lane at this point came from its placement, with no clock
insertion delay. The early sign-off passed on this placement (PARTIAL, with
nothing failing).
