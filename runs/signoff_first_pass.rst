=============================================
First whole sign-off runs of the lane and top
=============================================

The lane of commit b16f1a8 (routed growth 1.18, M5 straps at 2.7 um, ECO trim
of SLVT to 24%) and the top of commit 7ee8b4e (with that lane's views) were
routed, streamed to GDS and signed off whole, the lane first and the top
with the lane's report. A clean clone of b16f1a8 rebuilt both layouts with
identical DEFs in CI (``make ci``, 39 minutes, exit 0).

Lane
====

``signoff run signoff/prach_lane.toml -j 4 --record``: SIGNOFF FAIL, 27
checks passed, ``clocks`` failed (``record`` failed only on a stale pending
row, since removed).

::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  clocks       9 of 10 items passed
         fail port_skew/func/SS/core_clk: 0.035325 ns (at most 0.03448), u_ctrl.clk_en_q$_DFF_P_/CLK at 0.2611, mean 0.2258; 2 of 257 port registers over

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
   * - setup, SS, func / scan_shift
     - +3.0 ps / +7,180 ps
   * - hold, FF / SS
     - +10.3 ps / +31.9 ps
   * - clock-pin slew, TT
     - 41.1 ps (limit 60)
   * - IR drop VDD / VSS
     - 0.975% / 0.916% (limit 1.0%), at the 64x64 register file of engine 0
   * - router violations, DRC, LVS
     - 0, pass, pass
   * - gate-level runs
     - 18 of 18 from three random starts and all ones
   * - coverage lines / branches
     - 92.4% / 90.8%
   * - mutants all / control
     - 26 of 30 / 20 of 20
   * - synthesized / placed cells
     - 93,417 / 120,714
   * - power
     - 174.3 mW

Top
===

``signoff run signoff/merlin_prach.toml -j 4 --record``: SIGNOFF FAIL, 21
checks passed (DRC among them, 0 violations beyond the stock markers, after
6,479 s), and equiv, rtl, structure, crossings, ir, slack, clocks and levels
failed. Register paths meet: setup +10.4 ps at SS, hold +10.1 ps at FF,
scan_shift setup +4,543 ps. Coverage of the top's bench reads 94.3% lines
and 93.3% branches; 18,854 synthesized and 34,973 placed cells; 798 mW with
the macros and lanes, 10.2 mW of it in the top's own cells.

``structure`` failed on ten AHB-Lite inputs that no logic reads
(``haddr[1:0]``, ``hburst``, ``hprot``, ``htrans[0]``). The register file
takes word-aligned 32-bit words alone and tells a transfer by ``htrans[1]``,
so these are now listed under ``[[allow]]`` with that reason, and
``--only structure`` passes (7 of 7). ``levels`` fails because the lane's
own run is FAIL. The other failing items:

::

   FAIL  equiv   fail macros: 32 of 1396 macro inputs differ from the synthesised netlist: u_lane3/scan_in[0], ...
   FAIL  crossings   fail reset/core_rst_n: core_rst_n to u_accumulator.align_offset[0]: stage 1 of 2 ... must feed one flip-flop of its own clock and nothing else
   FAIL  slack   fail min_period/func/SS: -0.000388 ns (at least 0), u_lane0/core_clk; 4 of 4 endpoints miss
   FAIL  clocks  fail slew/func/TT: 77.581 ps (at most 60), u_reset_sync.u_sync.stage2$_DFF_P_/CLK; 1 of 5400 pins over
   FAIL  rtl     fail macros: 32 of 1396 macro inputs differ from the RTL: u_lane3/scan_in[0], ...
   FAIL  ir      fail drop/VDD: 20.712 % (at most 2), 145 mV at u_lane0 (151.209, 301.425)
                 fail drop/VSS: 18.653 % (at most 2), 131 mV at u_lane2 (151.209, 83.751)

Diagnosis, as far as it went in this run:

- Scan inputs of the lanes. The RTL ties the lanes' ``scan_in`` low, and the
  layout joins them to the top's chain segments, so the lanes' inputs differ
  from both the RTL and the synthesized netlist. ``[[inserted]]`` takes only
  ports, and ``u_lane*/scan_in*`` was refused there. Wiring the lanes into
  the chains in the RTL, with the top segment after the lanes, would make the
  lane inputs the same in all three netlists. The equivalence checker proves the routed top
  equal to the RTL with ``scan_en`` at 0 (``make equiv-merlin_prach-layout``).
- Core reset crossing. Synthesis maps the test-mode bypass of
  ``reset_sync`` (``reset = test_mode ? !core_rst_n : !synced``) to an
  OA222 with the consensus term (``!core_rst_n | !synced``), so ``core_rst_n``
  stays in the cone of the core reset with ``test_mode`` held at 0, and the
  crossing check sees it reach the registers directly.
- Minimum period at the lanes' clock pins. The lane's timing view, written
  from the router's extraction, asks for 0.4 ps more than the period. The
  lane's own sign-off run reads +3.0 ps.
- Clock slew. The reset synchronizer's second stage is clocked one buffer
  early on purpose, and that branch's last buffer drives it at 77.6 ps.
- IR drop. The worst nodes lie at the exact centres of lanes 0 and 2, where
  each lane's 174 mW of its own run is put. The average drop is 29.9 mV
  (4.3%) on VDD and 22.5 mV on VSS, so the top's grid (M9 straps every 25 um,
  bumps every 50 um per rail) is also short of the 2.0% share at 0.80 W on
  0.207 mm2.

Flat timing and own checks
==========================

``make check-flat-timing`` on both final netlists with the sign-off runs'
parasitics (lanes by ``read_spef -path``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS
     - Hold WNS
   * - func, SS
     - -10.9 ps / -681 ps
     - +26.4 ps
   * - func, FF
     - +121.5 ps
     - +10.2 ps
   * - scan_shift, SS
     - +4,483 ps
     - +26.4 ps
   * - scan_shift, FF
     - +4,654 ps
     - +10.2 ps

The worst flat paths are the lanes' own twiddle products, which the lane's
run alone reads at +3.0 ps; the difference has not been traced. The paths
across the lane boundary keep at least 51.5 ps of setup at SS and 46.5 ps of
hold at FF.

Other own checks on the same layouts: SLVT 23.2% of the lane's cells, 20.5%
of the top's and 23.1% of the design's; scan shift through all nine chains;
idle power at TT 6.50 mW against 393.8 mW of standard-cell power in the workload
(1.65%); the latency table, 400 cycles in 11 cases with no difference; the
lane at 64.0% utilization (pending) with 11.99 um channels.

Not run: a second ECO round on either level, and a top-level run after the
fixes named above.
