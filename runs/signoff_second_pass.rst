=========================
Second whole sign-off pass
=========================

The first pass (``runs/signoff_first_pass.rst``) left one lane item and
eight top items open. The lane was taken up first (``runs/lane_placement_and_ports.rst``),
then the top's RTL and flow, with each fix judged by a partial run before
the whole one.

Lane, commit 46020f1
====================

::

   PASS  clocks  port_skew/func/SS/core_clk  0.016375 ns (at most 0.03448)
   PASS  slack   setup_slack_func_SS 0.006244 ns, hold_slack_func_FF 0.012183 ns
   PASS  ir      drop/VDD 0.975 % (at most 1), drop/VSS 0.916 %
   PASS  mutants all 26 of 30 caught, control 20 of 20
   SIGNOFF PASS prach_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first attempt of this run was stopped after its clocks check, which
failed only because ``signoff/pending`` still held the port skew row. The
whole run was repeated after the row was removed, and recorded
(``runs/signoff.csv``).

Top, commit 0d4d752
===================

.. list-table::
   :header-rows: 1

   * - Item of the first pass
     - Cause
     - Fix
     - Second pass
   * - equiv and rtl, 32 lane scan inputs
     - RTL tied them low, the layout stitched them
     - lanes chained in the RTL, top band after the lanes (44732f3)
     - pass (1396 of 1396 lane pins)
   * - crossings, ``core_rst_n``
     - bypass mapped to one OA222 with a consensus term
     - functional and test terms on kept wires (44732f3)
     - pass
   * - minimum period at the lane pins, -0.39 ps
     - lane view 0.2 ps short without a clock driver
     - lane ECO margin of 3 ps (46020f1)
     - pass
   * - clock slew at ``u_reset_sync.u_sync.stage2``, 77.6 ps
     - bare tap 140 um from its driver
     - repeater of its own (e39271d)
     - pass, but see port skew below
   * - IR drop 20.7% and 18.7%
     - thin M8 and M9, point feeds, lane load at its centre column
     - new top grid (b2e7b68, df47c55)
     - 1.52% and 1.30%
   * - levels
     - lane FAIL
     - lane PASS
     - pass

Two whole runs of the top were stopped early for setup. On b2e7b68, wider
M5 straps over the accumulator SRAMs gave -17.4 ps on a read path
(``u_bank_1_1`` ``rd_out[12]`` to ``data_odd[12]``); the straps went back to
the old width (df47c55), which still gave -9.5 ps on two read paths
(``u_bank_4_0`` ``rd_out[26]`` to ``data_even[26]``) that the router read at
+0.2 ps. The top's ECO now keeps 10 ps in hand (0d4d752), and the whole run
of that commit reads::

   PASS  slack    setup +1.0 ps (u_bank_4_1 rd_out[5] to data_even[5]), hold +13.3 ps
   PASS  ir       VDD 1.52 % (10.6 mV), VSS 1.30 % (9.1 mV)
   PASS  equiv, rtl, crossings, lvs, routing, sdc, constrained, exceptions, power
   FAIL  clocks   port_skew/func/SS/core_clk: 0.057313 ns (at most 0.03448),
                  u_reset_sync.u_sync.stage2$_DFF_P_/CLK at 0.2953, mean 0.3526
   FAIL  gatesim  synth/test=both_resets,seed=1 and seed=2: fails from seed2:
                  profile_store.v:125: Assertion failed in ...u_lane3.u_profile

The lead for the reset synchronizer climbs the tree until the estimated
arrival is 25 ps ahead of its own leaf. On the tree of an earlier top
(``build/flowdev`` trial of e39271d) that took two levels and the clocks
check passed; on this tree it took three and came 57 ps ahead of the port
registers' mean once routed. A trial that aimed the repeater 15 ps ahead of
the estimated port-register mean (at most 25 ps) came 61.9 ps ahead once
routed, with setup +14.6 ps (``--only slack,clocks`` on a trial layout, not
committed): at the tree stage the estimates of this branch differ from the
routed arrivals by 60 to 100 ps, so the lead has to be set in the ECO stage
on routed arrivals, as the lane's port registers are. The
gate-level failure is one start state of one run, 30 cycles after the start,
and has not been diagnosed. Both are listed in ``signoff/pending``.

The run's mutant check passed. Its DRC and level checks had not finished
when the run was stopped to land the work, so it wrote no verdict and no
row in ``runs/signoff.csv``; the top's last DRC pass is that of the first
pass (7ee8b4e), on the old grid. Not run again on
these layouts: idle power (last figure on b16f1a8 and 7ee8b4e).

Own checks on these layouts: scan shift passes through all nine chains
(``make scan-shift``), no withdrawn shape in any netlist or GDS
(``make check-withdrawn``), SLVT 23.6% lane, 11.5% top, 22.7% in all
(``make check-slvt-share``), lane utilization 63.5% (pending), and flat
timing -14.8 ps setup at SS (pending, ``make check-flat-timing``).
