==================================================
Hand-off views read as chip integration reads them
==================================================

The hand-off views of ``prach_lane`` and ``merlin_prach`` were built by
``make handoff`` (4 threads) at 22389bc with the working tree's
``mk/signoff.mk`` and ``flow/common/handoff_sdc.tcl``, which were not yet
committed. They come from the layouts in ``build/pnr``: the lane of 46020f1,
which signed off, and the top's layout of the current RTL (written on
2026-12-25 at 04:22), which has not been signed off. Timing, parasitics and
Liberty are the router's, not the sign-off extraction's. Each view was then
read once from ``build/handoff`` as chip integration would read it.

Constraints by mode
===================

The SDC copies choose their mode from ``SIGNOFF_MODE`` and source
``/opt/signoff/sdc.tcl``, which places every port budget on the register
nearest the mean clock arrival. Without that installation the chip cannot
read them. ``make handoff`` now also writes ``LEVEL_func.sdc`` and
``LEVEL_scan_shift.sdc``. For each of them a router session loads the
level's ``eco.odb`` and hand-off SPEF at SS, reads the SDC copy in that mode
with ``::clock_tree_built 1``, propagates the clocks and writes the
constraints with ``write_sdc``. The target fails when one of the four is
missing or empty, or holds a ``source`` line. The SDC copies are still
delivered, since the integration notes describe them.

The SPEF is read before the SDC. Read after it, the reference register is
chosen on unrouted clock nets, where the lane's mean arrival reads 157 ps
against 229 ps, and the register picked there lies 3.2 ps before the routed
mean.

.. list-table:: Reference registers of the written SDC (both modes)
   :header-rows: 1

   * - Level
     - Clock
     - Register clock pin
     - Mean arrival at SS
   * - ``prach_lane``
     - ``core_clk``
     - ``second_engine.u_engine_1.u_delay32.words[21][33]$_DFF_P_/CLK``
     - 229.4 ps
   * - ``merlin_prach``
     - ``core_clk``
     - ``u_accumulator.product_middle[36]$_DFFE_PP_/CLK``
     - 373.6 ps
   * - ``merlin_prach``
     - ``hclk``
     - ``u_cdc.shadow_0[12]$_DFFE_PP_/CLK``
     - 189.9 ps

Each written SDC was read into a fresh router session of the hand-off
netlist and SPEF with the SS libraries and LEF, and so was the SDC copy in
the same mode. Worst slacks and the delays of 12 lane ports and 18 top
ports (external delay, launch clock, arrival, required time and slack) were
compared. None of the 64 figures differs:

.. list-table:: Read back at SS, router
   :header-rows: 1

   * - Level and mode
     - Setup WNS
     - Hold WNS
     - Figures compared
     - Differences
   * - ``prach_lane`` ``func``
     - +1.19 ps
     - +32.50 ps
     - 13
     - none
   * - ``prach_lane`` ``scan_shift``
     - +7176.73 ps
     - +32.50 ps
     - 13
     - none
   * - ``merlin_prach`` ``func``
     - +10.53 ps
     - +33.08 ps
     - 19
     - none
   * - ``merlin_prach`` ``scan_shift``
     - +6431.82 ps
     - +33.08 ps
     - 19
     - none

::

   project   merlin_prach func in  prach_valid   launch_clock_network 404.40 input_delay 280.00 arrival 684.40 slack 33.80
   resolved  merlin_prach func in  prach_valid   launch_clock_network 404.40 input_delay 280.00 arrival 684.40 slack 33.80
   project   merlin_prach func out report_valid  clock_networks 399.20/342.75 output_delay -380.00 required 647.96 slack 55.19
   resolved  merlin_prach func out report_valid  clock_networks 399.20/342.75 output_delay -380.00 required 647.96 slack 55.19
   project   prach_lane func out drain_data[0]   clock_networks 264.86/209.89 output_delay -310.32 required 585.32 slack 87.07
   resolved  prach_lane func out drain_data[0]   clock_networks 264.86/209.89 output_delay -310.32 required 585.32 slack 87.07

OpenSTA 3.1.0 (``sta``) reads the written ``func`` files without an SDC
error or warning. There the SDC copies resolve differently, because the script skips
memories only where a database is loaded. The lane's copy takes the clock
pin of ``u_profile.u_ram_2_0.u_macro`` as its reference and the top's takes
``u_accumulator.product_high[0]``, which moves the top's hold WNS from
+33.10 ps to +32.95 ps. The written files give the same reference in both
timers.

The written files are exact at SS only. At TT and FF a session of its own
would choose another register, and the written one is off that corner's mean
by the amounts below.

.. list-table:: Reference register against the corner's mean arrival
   :header-rows: 1

   * - Level, clock
     - TT
     - FF
   * - ``prach_lane``, ``core_clk``
     - +0.17 ps
     - +0.04 ps
   * - ``merlin_prach``, ``core_clk``
     - -1.51 ps
     - -1.57 ps
   * - ``merlin_prach``, ``hclk``
     - +1.14 ps
     - +1.76 ps

Note that the timers read an output delay with ``-reference_pin``
differently. The router captures at the reference register's early arrival
with reconvergence credit, and OpenSTA at its late arrival, 45 ps later on
the top's ``core_clk`` at SS (``prach_ready`` +98.67 ps against
+143.65 ps, ``report_valid`` +55.19 ps against +100.37 ps). Inputs agree
(``prach_valid`` +33.80 ps against +33.88 ps). The files carry no
``set_units``. Their values are in ps and fF, as in the kit's Liberty, and
the memory derates name their library (``fakeram7_256x32/fakeram7_256x32``).

LEF
===

Both outlines match the integration notes (538.704 um by 384.75 um and
224.37 um by 165.24 um). The top obstructs M1 to M9 over its outline and
the lane M1 to M6, and both also cover the threshold-voltage layers.

.. list-table:: Top signal pins
   :header-rows: 1

   * - Pins
     - Count
     - Edge and span
     - Layers (pins)
     - Integration notes
   * - ``prach_*`` inputs
     - 519
     - west, y 167.6 to 217.1 um
     - M4 299, M6 220
     - 519, M4 and M6
   * - ``prach_ready``
     - 1
     - west, y 185.7 um
     - M6
     - not listed
   * - ``report_*``
     - 67
     - east, y 167.3 to 178.3 um
     - M4 41, M6 26
     - 67, M4 and M6
   * - AHB-Lite, ``irq``, ``hresetn``
     - 95
     - north, x 239.4 to 299.4 um
     - M5 55, M7 40
     - 95, M5 and M7
   * - ``core_clk``, ``hclk``, ``core_rst_n``
     - 3
     - north, x 276.4 to 297.1 um
     - ``hclk`` M5, ``core_clk`` and ``core_rst_n`` M7
     - 3, M5
   * - scan and test
     - 20
     - north, x 239.4 to 275.5 um
     - M5 9, M7 11
     - 20, M5 and M7

The top's supply pins are 85 M9 straps for each of ``VDD`` and ``VSS``.
The lane's 250 functional pins lie on the south edge on M5 (x 154.4 to
203.3 um) and its 18 test pins on the east edge on M4 (y 2.1 to 40.0 um),
as the notes give, and its supply pins are the 31 M6 straps of each rail.

Liberty
=======

Each view has one cell, ``is_macro_cell``, with the same signal pins as its
LEF (705 and 268). The clock pins are ``core_clk`` and ``hclk`` in the top
and ``core_clk`` in the lane, at all three corners.

.. list-table:: Clock pins (insertion at 0 ps slew, rising)
   :header-rows: 1

   * - Clock
     - SS minimum period
     - SS insertion
     - TT insertion
     - FF insertion
   * - top ``core_clk``
     - 679.1 ps
     - 296.3 to 370.4 ps
     - 232.3 to 282.1 ps
     - 194.4 to 238.4 ps
   * - top ``hclk``
     - 1133.0 ps
     - 142.4 to 167.1 ps
     - 114.1 to 130.9 ps
     - 97.6 to 110.6 ps
   * - lane ``core_clk``
     - 688.4 ps
     - 194.7 to 253.1 ps
     - 150.7 to 193.9 ps
     - 124.3 to 162.2 ps

The minimum period of ``core_clk`` is its period less the block's worst
setup slack in ``func`` (10.53 ps in the top, 1.19 ps in the lane), so it
already holds the uncertainty and the derates.

The arcs were read at 0 ps slew and 4 fF, taking the worse of rise and fall.
The budgets are those of the integration notes (section Port budgets), since
the design plan gives none. A budget B counts from the registers' mean
arrival L, measured at SS without an input driver (top ``core_clk``
339.5 ps, ``hclk`` 154.7 ps, lane ``core_clk`` 212.9 ps). An input's setup
arc S fits when S is at most T - U - B - L, and a clock-to-output arc C
when C is at most T + L - U - B. The last column is the block's own slack
with the written ``func`` SDC. It is smaller, because that SDC launches
inputs at the reference register's late arrival and captures outputs at its
early one, with the input driver on the clock port.

.. list-table:: Port arcs against the budgets (T 689.6 ps and U 21 ps on core_clk, 2500 ps and 75 ps on hclk)
   :header-rows: 1

   * - Port
     - Arc
     - SS
     - TT
     - FF
     - Allowed at SS
     - Margin
     - Block slack
   * - ``prach_valid``
     - setup, 280 ps
     - -30.0
     - -32.9
     - -31.1
     - 49.2
     - 79.2
     - 33.80
   * - ``prach_data[0]``
     - setup, 280 ps
     - -99.8
     - -93.3
     - -88.1
     - 49.2
     - 149.0
     - 95.90
   * - ``report_ready``
     - setup, 380 ps
     - -116.2
     - -100.4
     - -86.6
     - -50.8
     - 65.4
     - 28.21
   * - ``prach_ready``
     - clock to output, 280 ps
     - 584.5
     - 437.1
     - 352.7
     - 728.0
     - 143.5
     - 98.67
   * - ``report_valid``
     - clock to output, 380 ps
     - 530.6
     - 388.6
     - 308.4
     - 628.0
     - 97.4
     - 55.19
   * - ``report_data[0]``
     - clock to output, 380 ps
     - 517.4
     - 378.7
     - 300.4
     - 628.0
     - 110.6
     - 68.83
   * - ``haddr[2]``
     - setup to ``hclk``, 1.25 ns
     - 231.7
     - 148.6
     - 102.4
     - 1020.3
     - 788.6
     - 730.61
   * - ``hwdata[0]``
     - setup to ``hclk``, 1.25 ns
     - 454.0
     - 294.9
     - 205.8
     - 1020.3
     - 566.3
     - 504.75
   * - ``hrdata[0]``
     - clock to output, 1.25 ns
     - 717.4
     - 496.4
     - 373.5
     - 1329.7
     - 612.3
     - 531.00
   * - lane ``in_valid``
     - setup, 310.3 ps
     - -11.9
     - -15.4
     - -15.9
     - 145.4
     - 157.3
     - 131.97
   * - lane ``in_data[0]``
     - setup, 310.3 ps
     - -27.7
     - -38.4
     - -42.3
     - 145.4
     - 173.1
     - 146.86
   * - lane ``drain_start``
     - setup, 310.3 ps
     - -7.8
     - -15.2
     - -19.6
     - 145.4
     - 153.2
     - 127.70
   * - lane ``drain_valid``
     - clock to output, 310.3 ps
     - 420.6
     - 303.0
     - 236.9
     - 571.2
     - 150.6
     - 117.78
   * - lane ``drain_data[0]``
     - clock to output, 310.3 ps
     - 449.7
     - 329.4
     - 263.2
     - 571.2
     - 121.5
     - 87.07

Every arc read fits its budget at SS. Against the minimum budget of 0, the
hold arcs of these inputs leave 61.6 ps or more (``report_ready``,
269.8 ps).

The setup and hold arcs carry the block's 5% derates, but the
clock-to-output arcs do not. ``prach_valid`` reads -30.0 ps of setup and
227.0 ps of hold in the view and in the block's own timing without drivers. ``prach_ready`` reads 584.5 ps
in the view, 613.3 ps in the block and 584.1 ps with the derates turned
off. Chip timing must therefore derate the views' delay arcs by 5% as it
does its own cells. With that, the smallest output margin above is 70.9 ps
(``report_valid``). The 10% on the memories inside becomes 5%.

Netlist, SPEF and GDS
=====================

.. list-table::
   :header-rows: 1

   * - View
     - ``prach_lane``
     - ``merlin_prach``
   * - netlist
     - one module, ``prach_lane``: 16 ``fakeram7_256x32``, 2
       ``fakeregfile_128x64``, 2 ``fakeregfile_64x64``
     - one module, ``merlin_prach``: 4 ``prach_lane``, 16
       ``fakeram7_256x32``
   * - SPEF
     - ``*DESIGN "prach_lane"``, 129,915 nets
     - ``*DESIGN "merlin_prach"``, 36,565 nets
   * - SPEF units
     - ns, pF, ohm, henry
     - ns, pF, ohm, henry
   * - GDS top cell
     - ``prach_lane``, 224.37 x 165.24 um
     - ``merlin_prach``, 538.704 x 384.75 um, 4 ``prach_lane``
   * - empty GDS cells
     - the three memory shapes
     - the three memory shapes

Both netlists also hold the fill, decap and tap cells, which have no
Liberty, so a timer takes them as black boxes. No file holds a 256x64
memory. ``make check-withdrawn`` read the hand-off netlists, GDS and LEF with
the rest of the build:

::

   check_withdrawn: PASS, 30 files hold no fakeram_256x64

Open items for integration
==========================

* The integration notes list 519 west pins and leave out ``prach_ready``,
  which is a 520th on M6. They put ``core_clk`` and ``core_rst_n`` on M5,
  but both are on M7. Their Views table still describes one SDC for both
  modes.
* The views' clock-to-output arcs are underived, as described above.
* The Liberty area is the cell area (101,626 um2 for the top, 22,790 um2
  for the lane), not the outline (207,266 um2 and 37,075 um2).
* In the top's GDS, 271 of the 279 cells that it shares with the lane's GDS
  hold every shape twice, because the lane's GDS is merged over the kit's
  cell GDS. No geometry differs, but the lane's hierarchy holds 55.0 million
  shapes against 29.4 million in its own GDS.

Not checked: the written SDC at TT and FF beyond the offsets above,
``scan_shift`` in OpenSTA, output hold arcs, and the Liberty arcs at other
slews and loads. No DRC, LVS or sign-off timing was run on these views, and
the figures that rest on the memories' typical-only views are estimates.

Views of release 1.1
====================

``make handoff`` (4 threads, 15 s) wrote the views again at cb0b8e1 from
the layouts of that commit, the recovered lane (``runs/lane_area_recovery.rst``)
and the top laid out with its views. Both final DEFs equal those that
``make signoff`` rebuilt from a clean checkout of cb0b8e1. What was read back:

.. list-table:: Views of 1.1 against those read above
   :header-rows: 1

   * - Figure
     - Above
     - 1.1
   * - outlines (LEF)
     - 538.704 x 384.75 um, 224.37 x 165.24 um
     - unchanged
   * - pins (LEF, signal and supply)
     - 707 top, 270 lane
     - unchanged
   * - minimum period at SS, top ``core_clk`` and ``hclk``
     - 679.1 ps, 1133.0 ps
     - 675.9 ps, 1155.4 ps
   * - minimum period at SS, lane ``core_clk``
     - 688.4 ps
     - 687.7 ps
   * - reference registers of the written ``func`` SDC
     - as listed above
     - lane ``u_engine_0.u_delay32.words[11][46]``, top ``core_clk``
       ``u_ingress.w_data[451]``, top ``hclk`` ``u_cdc.shadow_1[73]``

The port arcs, the read-back in a fresh session and the OpenSTA reading
were not repeated on the 1.1 views.
