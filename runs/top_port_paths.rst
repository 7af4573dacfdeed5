==================================
Top: reset paths to the edge ports
==================================

``report_stream`` and ``prach_ingress`` force ``report_valid`` and
``prach_ready`` low with ``core_reset`` through one gate each, so a single
flip-flop, ``u_reset_sync.u_sync.stage2``, drives a port at each edge of the
528 um die. The path runs from that flop through the ``reset_sync`` output
multiplexer (``OA222x2``) and a ``NOR2`` to the port, with 288.6 ps for
``report_valid`` (380 ps outside) and 388.6 ps for ``prach_ready`` (280 ps
outside). After the placer had drawn the flop to the hub, the path ran on M2
to M4 at about 0.8 ps a micron and missed by up to 118 ps.

Four changes closed it at placement and after the clock tree:

* The nets of the two reset paths, and of ``report_ready`` into the
  final-beat flags, keep to M6 and M7 (``set_net_routing`` in the router's
  settings for the top). The placed WNS went from -33.0 ps to +6.9 ps.
* The synchronizer and the gate that forms ``core_reset`` are fixed 143 um
  east of the centre, where both port paths keep equal slack (half the
  100 ps between the budgets at about 0.35 ps a micron).
* The lane's tree settings skewed the top's registers on purpose (80 ps), and
  put the synchronizer 68 ps after the mean arrival. The top's tree is now
  built with a 25 ps skew bound and no useful skew.
* The synchronizer's second stage is clocked one buffer above its leaf,
  about 24 ps before the mean arrival and within the 30 ps allowed to port
  registers.

The memory row first abutted the north lanes, and the router found 14 M4
spacing faults between the macros' and the lanes' blockages:

::

   violation type: Metal Spacing
   	srcs: inst:u_accumulator.u_bank_0_0.u_macro inst:u_lane1
   	bbox = (347.0600, 214.6320) - (355.4200, 214.6560) on Layer M4

The macros now stand one halo (1 um) below the lane edge.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
     - DRC
   * - place, before
     - -33.0 ps
     - -0.153 ns
     -
     -
   * - place, after
     - +6.9 ps
     - 0.0 ns
     -
     -
   * - clock tree, lane's skew settings
     - -27.7 ps
     - -0.069 ns
     - +10.0 ps
     -
   * - route, macros abutting the lanes
     - -41.5 ps
     - -0.069 ns
     - +10.0 ps
     - 14
   * - ECO round after routing
     - -22.6 ps
     - -0.101 ns
     - +14.0 ps
     - 0

The lane's flow then left ``scan_en`` and ``test_mode`` free for repair.
Free, ``test_mode`` opened the reset bypass to every reset pin and both port
paths, and ``scan_en``, which has an input delay on both clocks, was timed
from ``hclk`` into ``core_clk`` registers: the placed WNS fell to -1,434 ps.
The top now leaves only ``scan_en`` free and cuts its paths in the flow;
sign-off holds both by case analysis. With the netlist synthesized from the
present SDC the ECO round ended at -15.3 ps, -0.023 ns and +14.1 ps hold, with
no routing fault. All of this ran on the views of the placed lane.
