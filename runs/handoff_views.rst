==================================================
Hand-off views read as chip integration reads them
==================================================

The hand-off views of release 1.2 come from the layouts in ``build/pnr`` at
003c77f, whose final DEFs have the SHA-256 prefixes ``de64d4f9`` for
``prach_lane`` and ``266f2a1f`` for ``merlin_prach``. ``make handoff``
(4 threads) wrote them to ``build/handoff``, and each view was then read once
from there as chip integration would read it. The die is 515.754 um by
368.28 um and the lane 250.83 um by 149.31 um (538.704 um by 384.75 um and
224.37 um by 165.24 um in releases 1.0 and 1.1). The RTL and the constraints
are those of release 1.1. Timing, parasitics and Liberty are the router's,
not the sign-off extraction's, and no figure below comes from a sign-off run.
The scripts and their outputs are in ``build/handoff-check``.

Constraints by mode
===================

The SDC copies choose their mode from ``SIGNOFF_MODE`` and source
``/opt/signoff/sdc.tcl``, which places every port budget on the register
nearest the mean clock arrival. Without that installation the chip cannot
read them. ``make handoff`` therefore also writes ``LEVEL_func.sdc`` and
``LEVEL_scan_shift.sdc``. For each of them a router session loads the
level's ``eco.odb`` and hand-off SPEF at SS, reads the SDC copy in that mode
with ``::clock_tree_built 1``, propagates the clocks and writes the
constraints with ``write_sdc``. The target fails when one of the four is
missing or empty, or holds a ``source`` line. The SDC copies are still
delivered, since the integration notes describe them.

The SPEF is read before the SDC. Read after it, the reference register is
chosen on unrouted clock nets, where the lane's mean arrival reads 176.5 ps
against 262.2 ps, and the register picked there lies 4.8 ps after the routed
mean.

.. list-table:: Reference registers of the written SDC (both modes)
   :header-rows: 1

   * - Level
     - Clock
     - Register clock pin
     - Mean arrival at SS
     - Mean arrival at SS, release 1.0
   * - ``prach_lane``
     - ``core_clk``
     - ``u_engine_0.u_delay16.words[3][1]$_DFF_P_/CLK``
     - 262.2 ps
     - 229.4 ps
   * - ``merlin_prach``
     - ``core_clk``
     - ``u_sched.end_carrier[4]$_DFFE_PP_/CLK``
     - 384.8 ps
     - 373.6 ps
   * - ``merlin_prach``
     - ``hclk``
     - ``u_regs.root_4_7[1][27]$_SDFFE_PP0P_/CLK``
     - 187.2 ps
     - 189.9 ps

Each written SDC was read into a fresh router session of the hand-off
netlist and SPEF with the SS libraries and LEF, and so was the SDC copy in
the same mode. Worst slacks and the delays of the ports below (external
delay, launch clock, arrival, required time and slack) were compared.

.. list-table:: Ports compared
   :header-rows: 1

   * - Level
     - Inputs
     - Outputs
   * - ``prach_lane``
     - ``in_valid``, ``in_data[0]``, ``in_addr[0]``, ``cmd_valid``,
       ``cmd_k[0]``, ``clk_en``, ``rst_n``, ``drain_start``
     - ``drain_valid``, ``drain_data[0]``, ``stat_done``,
       ``stat_noise_sum[0]``
   * - ``merlin_prach``
     - ``prach_valid``, ``prach_data[0]``, ``prach_first``,
       ``prach_occasion[0]``, ``report_ready``, ``hsel``, ``haddr[2]``,
       ``hwdata[0]``, ``hresetn``, ``scan_in[0]``, ``scan_in[8]``
     - ``prach_ready``, ``report_valid``, ``report_data[0]``,
       ``report_last``, ``hrdata[0]``, ``hreadyout``, ``irq``

The router adds delay where several inputs of one gate switch together,
which neither OpenSTA nor the sign-off timer does, and the project's own
timing checks turn that term off (``tools/README.rst``). The slacks below
are read without it. None of the 64 figures differs, with the term or
without it:

.. list-table:: Read back at SS, router
   :header-rows: 1

   * - Level and mode
     - Setup WNS
     - Hold WNS
     - Figures compared
     - Differences
     - Release 1.0, setup and hold WNS
   * - ``prach_lane`` ``func``
     - +0.23 ps
     - +21.84 ps
     - 13
     - none
     - +1.19 ps, +32.50 ps
   * - ``prach_lane`` ``scan_shift``
     - +7177.68 ps
     - +21.84 ps
     - 13
     - none
     - +7176.73 ps, +32.50 ps
   * - ``merlin_prach`` ``func``
     - +11.33 ps
     - +33.24 ps
     - 19
     - none
     - +10.53 ps, +33.08 ps
   * - ``merlin_prach`` ``scan_shift``
     - +6806.63 ps
     - +33.24 ps
     - 19
     - none
     - +6431.82 ps, +33.08 ps

::

   project   merlin_prach func in  prach_valid    launch_clock_network 414.44 input_delay 280.00 arrival 694.44 slack 32.26
   resolved  merlin_prach func in  prach_valid    launch_clock_network 414.44 input_delay 280.00 arrival 694.44 slack 32.26
   project   merlin_prach func out report_valid   clock_networks 413.75/355.20 output_delay -380.00 required 663.61 slack 75.51
   resolved  merlin_prach func out report_valid   clock_networks 413.75/355.20 output_delay -380.00 required 663.61 slack 75.51
   project   prach_lane func out drain_data[0]    clock_networks 290.60/239.51 output_delay -310.32 required 617.46 slack 86.32
   resolved  prach_lane func out drain_data[0]    clock_networks 290.60/239.51 output_delay -310.32 required 617.46 slack 86.32

With the joint-input term left on, the lane misses setup in ``func`` by
16.56 ps in both files, on an adder path of
``second_engine.u_engine_1.u_stage2.rotate`` under the mode's case analysis.
The top's ``func`` setup WNS then reads +11.06 ps, and no other compared
slack moves by more than 6.5 ps. The lane's Liberty, written with the test ports free,
agrees with the reading without the term (minimum period 689.37 ps).

OpenSTA 3.1.0 (``sta``) reads the written files of both modes without an SDC
error or warning. Its only warnings concern the kit's Liberty and the fill,
decap and tap cells, which it takes as black boxes. In ``scan_shift`` it was
given the sequential Liberty without the clock gates' ``when`` condition, as
the flat timing check is. With the kit's own files it leaves the registers
behind the gates untimed once ``scan_en`` is held, and reads the top's setup
WNS as +8929.78 ps.

.. list-table:: Read back at SS, OpenSTA
   :header-rows: 1

   * - Level and mode
     - SDC
     - Setup WNS
     - Hold WNS
     - Reference register taken
   * - ``prach_lane`` ``func``
     - written
     - +0.26 ps
     - +21.86 ps
     - as written
   * - ``prach_lane`` ``func``
     - copy
     - +0.26 ps
     - +21.84 ps
     - ``u_engine_0.u_delay16.words[13][5]$_DFF_P_/CLK``
   * - ``prach_lane`` ``scan_shift``
     - written
     - +7203.39 ps
     - +21.86 ps
     - as written
   * - ``merlin_prach`` ``func``
     - written
     - +11.26 ps
     - +33.23 ps
     - as written
   * - ``merlin_prach`` ``func``
     - copy
     - +12.71 ps
     - +33.23 ps
     - ``core_clk`` ``u_cdc.take_held[1]$_DFF_P_/CLK``, ``hclk``
       ``u_regs.offset_0_3[1][10]$_SDFFE_PP0P_/CLK``
   * - ``merlin_prach`` ``scan_shift``
     - written
     - +6805.14 ps
     - +33.23 ps
     - as written

There the SDC copies resolve to other registers, because the script
measures the arrivals its own way where no database is loaded and counts the
memories' clock pins (in the top also the lanes') among the sinks. Its means
lie within 0.3 ps of the router's (lane 262.25 ps against 262.22 ps, top
``core_clk`` 384.54 ps against 384.82 ps), and another register is then the
nearest. The written files give the same reference in both timers.

The written files are exact at SS only. At TT and FF a session of its own
would choose another register, and the written one is off that corner's mean
by the amounts below.

.. list-table:: Reference register against the corner's mean arrival
   :header-rows: 1

   * - Level, clock
     - TT
     - FF
   * - ``prach_lane``, ``core_clk``
     - +0.39 ps
     - +0.86 ps
   * - ``merlin_prach``, ``core_clk``
     - +0.31 ps
     - +0.29 ps
   * - ``merlin_prach``, ``hclk``
     - -1.24 ps
     - -1.78 ps

Note that the timers read an output delay with ``-reference_pin``
differently. The router captures at the reference register's early arrival
(355.20 ps on the top's ``core_clk`` at SS) and credits the reconvergence
pessimism of the launching register's path, while OpenSTA captures at its
late arrival (414.45 ps) without credit. The gap therefore varies by port
(``prach_ready`` +92.55 ps against +112.68 ps, ``report_valid`` +75.51 ps
against +114.90 ps). Inputs agree (``prach_valid`` +32.26 ps against
+32.09 ps). The files carry no ``set_units``. Their values are in ps and fF,
as in the kit's Liberty, and the memory derates name their library
(``fakeram7_256x32/fakeram7_256x32``).

LEF
===

Both outlines match the integration notes (515.754 um by 368.28 um and
250.83 um by 149.31 um). The top obstructs M1 to M9 over its outline and
the lane M1 to M6, and both also cover the threshold-voltage layers. Spans
below are pin centres.

.. list-table:: Top signal pins
   :header-rows: 1

   * - Pins
     - Count
     - Edge and span
     - Layers (pins)
     - Integration notes
   * - ``prach_*`` inputs and ``prach_ready``
     - 520
     - west, y 151.5 to 216.8 um (``prach_ready`` at 183.8 um)
     - M4 301, M6 219 (``prach_ready`` on M4)
     - 520, M4 and M6, y 151.5 to 216.8 um
   * - ``report_*``
     - 67
     - east, y 158.8 to 171.7 um
     - M4 43, M6 24
     - 67, M4 and M6, y 158.8 to 171.7 um
   * - AHB-Lite, ``irq``, ``hresetn``
     - 95
     - north, x 228.0 to 287.9 um
     - M5 54, M7 41
     - 95, M5 and M7
   * - ``core_clk``, ``hclk``, ``core_rst_n``
     - 3
     - north, x 272.0 to 285.0 um
     - ``core_clk`` M7, ``hclk`` and ``core_rst_n`` M5
     - 3, ``core_clk`` and ``core_rst_n`` on M7, ``hclk`` on M5
   * - scan and test
     - 20
     - north, x 227.9 to 264.0 um
     - M5 11, M7 9
     - 20, M5 and M7

The north pins span x 227.9 to 287.9 um, within 30 um of the die centre as
the notes give. ``core_rst_n`` is on M5, where the notes put it on M7. The
top's supply pins are M9 straps of 2.0 um over the die's height, 82 for
``VDD`` and 83 for ``VSS`` (85 of each in release 1.0).

The lane's 250 functional pins lie on the south edge on M5 (x 180.9 to
213.7 um, the notes round the east end to 213.6 um) and its 18 test pins on
the east edge on M4 (y 2.1 to 40.0 um). Its supply pins are 28 M6 straps of
each rail, 0.288 um wide across the core's 248.67 um. The integration notes
give 31 straps a rail, the count of the lane of releases 1.0 and 1.1.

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
     - SS minimum period, releases 1.0 and 1.1
   * - top ``core_clk``
     - 664.8 ps
     - 325.8 to 383.5 ps
     - 246.3 to 291.3 ps
     - 199.9 to 241.0 ps
     - 679.1 ps, 675.9 ps
   * - top ``hclk``
     - 1070.2 ps
     - 146.0 to 166.1 ps
     - 114.1 to 128.1 ps
     - 95.5 to 106.7 ps
     - 1133.0 ps, 1155.4 ps
   * - lane ``core_clk``
     - 689.4 ps
     - 223.1 to 274.4 ps
     - 166.6 to 204.2 ps
     - 135.1 to 166.3 ps
     - 688.4 ps, 687.7 ps

The minimum period of ``core_clk`` is its period less the block's worst
register-to-register setup slack in ``func`` (24.85 ps in the top, 0.23 ps
in the lane), so it already holds the uncertainty and the derates. The top's
worst setup slack (+11.33 ps) lies on the input ``report_ready``, which the
view carries as that port's setup arc.

Twelve top inputs have no arc in any corner: ``scan_en`` and ``test_mode``,
which ``func`` holds or leaves untimed, and ``haddr[1:0]``, ``hburst[2:0]``,
``hprot[3:0]`` and ``htrans[0]``, which drive nothing in the netlist.

The setup and hold arcs were read at 0 ps slew, taking the worse of rise and
fall. The clock-to-output arcs were read by OpenSTA with the view as the one
instance of a netlist, the clock propagated at 0 ps slew and 4 fF on the
output, which the timer adds to the pin's own capacitance in the view
(0.16 fF on most outputs, 22.6 fF on ``hrdata[0]``). The budgets are those
of the integration notes (section Port budgets), since the design plan gives
none. A budget B counts from the registers' mean arrival L, measured at SS
without an input driver (top ``core_clk`` 352.8 ps, ``hclk`` 155.4 ps, lane
``core_clk`` 243.8 ps). An input's setup arc S fits when S is at most
T - U - B - L, and a clock-to-output arc C when C is at most T + L - U - B.
The last column is the block's own slack with the written ``func`` SDC. It
is smaller, because that SDC launches inputs at the reference register's
late arrival and captures outputs at its early one, with the input driver on
the clock port.

.. list-table:: Port arcs against the budgets (T 689.6 ps and U 21 ps on core_clk, 2500 ps and 75 ps on hclk)
   :header-rows: 1

   * - Port
     - Arc
     - SS
     - TT
     - FF
     - Allowed at SS
     - Margin
     - Margin, release 1.0
     - Block slack
   * - ``prach_valid``
     - setup, 280 ps
     - -46.1
     - -44.0
     - -41.5
     - 35.8
     - 81.9
     - 79.2
     - 32.26
   * - ``prach_data[0]``
     - setup, 280 ps
     - -102.3
     - -98.0
     - -92.5
     - 35.8
     - 138.1
     - 149.0
     - 92.37
   * - ``report_ready``
     - setup, 380 ps
     - -120.7
     - -104.1
     - -89.5
     - -64.2
     - 56.5
     - 65.4
     - 11.33
   * - ``prach_ready``
     - clock to output, 280 ps
     - 626.1
     - 463.9
     - 370.7
     - 741.4
     - 115.4
     - 143.5
     - 92.55
   * - ``report_valid``
     - clock to output, 380 ps
     - 528.4
     - 392.0
     - 315.3
     - 641.4
     - 113.1
     - 97.4
     - 75.51
   * - ``report_data[0]``
     - clock to output, 380 ps
     - 510.5
     - 372.0
     - 293.4
     - 641.4
     - 130.9
     - 110.6
     - 94.33
   * - ``haddr[2]``
     - setup to ``hclk``, 1.25 ns
     - -14.7
     - -17.9
     - -19.7
     - 1019.6
     - 1034.3
     - 788.6
     - 974.41
   * - ``hwdata[0]``
     - setup to ``hclk``, 1.25 ns
     - 258.7
     - 164.4
     - 112.0
     - 1019.6
     - 760.9
     - 566.3
     - 710.07
   * - ``hrdata[0]``
     - clock to output, 1.25 ns
     - 645.8
     - 466.2
     - 365.9
     - 1330.4
     - 684.6
     - 612.3
     - 646.87
   * - lane ``in_valid``
     - setup, 310.3 ps
     - -6.4
     - -16.3
     - -16.2
     - 114.5
     - 120.9
     - 157.3
     - 91.65
   * - lane ``in_data[0]``
     - setup, 310.3 ps
     - -102.0
     - -84.5
     - -72.3
     - 114.5
     - 216.5
     - 173.1
     - 186.93
   * - lane ``drain_start``
     - setup, 310.3 ps
     - -22.4
     - -28.6
     - -30.2
     - 114.5
     - 136.9
     - 153.2
     - 98.16
   * - lane ``drain_valid``
     - clock to output, 310.3 ps
     - 512.8
     - 362.5
     - 276.6
     - 602.1
     - 89.3
     - 150.6
     - 60.04
   * - lane ``drain_data[0]``
     - clock to output, 310.3 ps
     - 487.8
     - 353.9
     - 277.2
     - 602.1
     - 114.3
     - 121.5
     - 86.32

Every arc read fits its budget at SS, and the tightest is the setup arc of
``report_ready`` (56.5 ps). Against the minimum budget of 0, an input's hold
arc H fits when H is at most L less the 8 ps hold uncertainty. The hold arcs
of these inputs leave 46.1 ps or more (lane ``drain_start``, whose arc is
189.7 ps).

Every other arc of both views was then set against its budget at SS in the
same way, 1,362 arcs in the top and 518 in the lane, with the scan outputs
and ``core_rst_n`` left out because they have no budget in ``func``. An
output's early clock-to-output arc meets the minimum budget when it is at
least L plus the 8 ps hold uncertainty. All fit.

.. list-table:: Least margins over every arc at SS
   :header-rows: 1

   * - Arc
     - Port
     - Arc value
     - Margin
   * - input setup
     - ``report_ready``
     - -120.7 ps
     - 56.5 ps
   * - clock to output
     - lane ``drain_data[9]``
     - 515.3 ps
     - 86.7 ps
   * - input hold
     - lane ``in_data[57]``
     - 194.8 ps
     - 41.0 ps
   * - output hold
     - lane ``stat_noise_sum[38]``
     - 356.4 ps
     - 104.6 ps

The setup and hold arcs carry the block's 5% derates, but the
clock-to-output arcs do not. ``prach_valid`` reads -46.1 ps of setup and
235.3 ps of hold in the view and in the block's own timing without drivers.
``prach_ready`` reads 626.1 ps in the view, 656.5 ps in the block and
625.3 ps with the derates turned off. Chip timing must therefore derate the
views' delay arcs by 5% as it does its own cells. With that, the smallest
output margin in the port table is 63.7 ps (lane ``drain_valid``), and over
every output 61.0 ps (lane ``drain_data[9]``). No output's worst path starts
at a memory.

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
     - ``*DESIGN "prach_lane"``, 116,864 nets
     - ``*DESIGN "merlin_prach"``, 34,049 nets
   * - SPEF units
     - ns, pF, ohm, henry
     - ns, pF, ohm, henry
   * - GDS top cell
     - ``prach_lane``, 250.83 x 149.31 um
     - ``merlin_prach``, 515.754 x 368.28 um, 4 ``prach_lane``
   * - empty GDS cells
     - the three memory shapes
     - the three memory shapes

Both netlists also hold the fill, decap and tap cells (110,484 in the lane
and 101,797 in the top), which have no Liberty, so a timer takes them as
black boxes. No file holds a 256x64 memory. ``make check-withdrawn`` read
the hand-off netlists, GDS and LEF with the rest of the build:

::

   check_withdrawn: PASS, 33 files hold no fakeram_256x64

Open items for integration
==========================

* The integration notes differ from the views in three places. They give
  the lane 31 M6 supply straps a rail (Layers table and section Grid
  design), but the lane has 28. They put ``core_rst_n`` on M7, but it is on
  M5. Their last paragraph says the hand-off views are written from the
  layouts of release 1.1, but these come from the release 1.2 layouts
  named above.
* The views' clock-to-output arcs are underated, as described above.
* Twelve top inputs have no arc in the views (section Liberty), so chip
  timing leaves them untimed.
* The Liberty area is the cell area (97,184 um2 for the top, 21,783 um2
  for the lane), not the outline (189,942 um2 and 37,451 um2).
* In the top's GDS, 261 of the 270 cells that it shares with the lane's GDS
  hold every shape twice, because the lane's GDS is merged over the kit's
  cell GDS. The other nine (the lane's own cell, five via cells and the
  three memory shapes) are identical. No geometry differs, but the lane's
  hierarchy holds 53.4 million shapes against 28.6 million in its own GDS.
* Read in the router with its joint-input term on, the lane's ``func``
  setup WNS is -16.56 ps. A chip that times the lane in that router must
  turn the term off, as the project's own checks do.

Not checked: the written SDC at TT and FF beyond the offsets above, the port
arcs against their budgets at TT and FF, and the Liberty arcs at other slews
and loads. No DRC, LVS or sign-off timing was run on these views, and the
figures that rest on the memories' typical-only views are estimates.

Views of release 1.1
====================

The views of release 1.1 were written at cb0b8e1 from the layouts of that
commit, and only their outlines, pins, minimum periods and reference
registers were read. Their minimum periods stand in the clock pin table
above, and their outlines and pins were those of release 1.0. The port
arcs, the read-back in a fresh session and the OpenSTA reading were not
repeated on them, so the release 1.0 columns above are the comparison for
those figures.
