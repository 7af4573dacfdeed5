=========================
The whole sign-off target
=========================

``make signoff`` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on each, and runs the project's own checks. Each attempt
below was started with ``make signoff SIGNOFF_FLAGS=--record`` in a fresh
clone of main under ``/var/cache``, with ``build/`` a plain folder of that
clone. The rebuild took about 10 minutes each time, since the router repeats
its stages from identical inputs, and gave the same final DEFs as the
release runs of 38a14c6 (SHA-256 ``d3869c65...`` for the lane, ``4164f086...``
for the top).

Up to the release runs of 5ff1eda the idle-power check read the TT cell
views, so every idle-power figure in the sections of those runs is at TT.

Both runs beside the early checks (034914c)
===========================================

The target started both levels' runs together and ran the checks that read
only the layouts beside them. Twenty minutes in, the kernel stopped the
top's run for memory::

   Out of memory: Killed process 10701 (python3) ... anon-rss:13725972kB

The two runs alone reached 37.7 GB of the machine's 47 GB (sampled every
30 s), and the idle-power check adds two gate-level simulations of about
6 GB each. The target was stopped. The next commit ran the lane's run first
and the early checks after it, beside the top's run.

The top beside the lane (0cb24ef)
=================================

This attempt ran to its end in 126 minutes and failed::

   prach_lane: SIGNOFF PASS prach_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   merlin_prach: SIGNOFF FAIL merlin_prach (not signed off): 26 passed; failed: power, ir, levels; ...
   ERROR power  macro.report: there is no file build/signoff/prach_lane/report.json
   make signoff: FAIL: signoff:merlin_prach check-ir-rails

A sign-off run empties its folder when it starts and writes its report only
at its end, and the top's power, IR and level checks read the lane's report
(the lane's power, its drop and its verdict). In the earlier whole runs a
lane report was already in place, from an older run. From a clean checkout
the top's run must therefore follow the lane's. The check of IR per rail
failed for the same reason. Every other part passed: the lane's run, the
top's 26 other checks (setup +7.6 ps at SS, hold +12.1 ps at FF, port skew
10.4 ps, DRC with no judged marker), flat timing, SLVT share, the lane
floorplan, the withdrawn shape, the four-state check, every scan chain, idle
power (1.36% at TT) and the latency table.

Since 83760ef the target runs the lane's run beside the early checks, then
the top's run alone, both at 8 jobs, and then flat timing and IR per rail.

The lane first, then the top (83760ef)
======================================

``make signoff SIGNOFF_FLAGS=--record``, started at 12:52 and ended with
exit 0 after 5,735 s (96 minutes): about 10 for the rebuild, 30 for the
lane's run beside the early checks, 48 for the top's run and 2 for flat
timing and IR per rail. Memory peaked at 39.2 GB, with the lane's run
beside the idle-power simulations::

   prach_lane: SIGNOFF PASS prach_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   merlin_prach: SIGNOFF PASS merlin_prach: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
   PASS  levels  prach_lane: build/signoff/prach_lane/report.json says PASS
   ok   lane utilization 63.49% (target 63%), listed as floorplan_lane_utilization
   idle power: 1.36% of the workload's standard-cell power (limit 15%)
   450 cycles compared in 12 cases, 0 differ
   ir_rails: PASS
   make signoff: PASS

The clone lies outside the project's parent folder, so ``lock`` had nothing
to compare there; ``signoff lock`` passes in the working checkout. With
``--record`` the runs write their figures to ``runs/signoff.csv`` instead of
comparing them. Against the record of cc38d90 only the top's power moved,
from 797.873 to 797.852 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - setup func SS / TT / FF (ps)
     - +6.2 / +179.1 / +221.3
     - +7.6 / +105.5 / +143.2
   * - hold func SS / TT / FF (ps)
     - +32.9 / +20.4 / +12.2
     - +32.0 / +18.5 / +12.1
   * - setup scan_shift SS (ns)
     - +7.210
     - +6.453
   * - TNS
     - 0
     - 0
   * - port skew func SS (ps, at most 34.5)
     - 16.4
     - 10.4
   * - DRC, router violations, overflow
     - pass, 0, 0
     - pass (0 judged markers), 0, 0
   * - IR drop VDD / VSS
     - 0.975% / 0.916%
     - 1.519% / 1.297% (sums 2.494% / 2.213%)
   * - coverage lines / branches
     - 92.8% / 91.3%
     - 94.5% / 93.7%
   * - mutants all / control
     - 26 of 30 / 20 of 20
     - 27 of 30 / 19 of 20
   * - faults
     - 1 of 1
     - 4 of 4

Flat timing: func SS setup +6.2 ps and hold +17.2 ps, FF setup +144.6 ps
and hold +11.9 ps; scan_shift SS setup +6,453 ps, FF hold +11.9 ps. SLVT
share 23.54% of the design's cells. Every scan chain shifts (6,587 to 6,592
flops, fabric 798). The withdrawn-shape check read 22 netlists, DEFs, LEFs
and GDS files of the build (the hand-off views are not part of this
target). The lane's utilization of 63.49% stays listed in
``signoff/pending``, so the design is not signed off.

Release 1.1 (cb0b8e1)
=====================

After the lane's area recovery (``runs/lane_area_recovery.rst``), the same
command ran once in a fresh clone of cb0b8e1. It took 5,404 s (90 minutes):
the rebuild 8, the lane's run beside the early checks 36, the top's
run 45 and the last checks 2. Memory peaked at 37.6 GB, sampled every 30 s,
while the lane's run and the idle-power simulations ran together. The
rebuilt final DEFs are those of the working checkout (SHA-256
``6ac0ff61...`` for the lane, ``e57537d6...`` for the top)::

   prach_lane: SIGNOFF PASS prach_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   merlin_prach: SIGNOFF PASS merlin_prach: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
   ok   lane utilization 62.94% (target 63%)
   make signoff: PASS

Every own check passed with ``signoff/pending`` gone, so nothing is listed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - setup func SS / TT / FF (ps)
     - +4.3 / +182.2 / +220.2
     - +16.2 / +102.8 / +141.4
   * - hold func SS / TT / FF (ps)
     - +24.1 / +15.1 / +8.6
     - +33.4 / +21.4 / +13.4
   * - setup scan_shift SS / TT / FF (ns)
     - +7.189 / +7.282 / +7.336
     - +6.659 / +6.894 / +7.022
   * - TNS
     - 0
     - 0
   * - port skew func SS / TT / FF (ps, at most 34.5)
     - 11.8 / 9.7 / 9.3
     - 9.5 / 8.5 / 8.8
   * - clock slew TT (ps, at most 60)
     - 38.1
     - 40.3
   * - DRC, router violations, overflow
     - pass, 0, 0
     - pass (0 judged markers in 422 of 2,106 windows), 0, 0
   * - IR drop VDD / VSS
     - 0.975% / 0.916%
     - 1.518% / 1.298% (sums 2.493% / 2.215%)
   * - power
     - 173.4 mW
     - 793.3 mW
   * - standard-cell area (sign-off, without taps)
     - 16,079 um2
     - 4,713 um2
   * - coverage lines / branches
     - 92.8% / 91.3%
     - 94.5% / 93.7%
   * - mutants all / control
     - 26 of 30 / 20 of 20
     - 27 of 30 / 19 of 20
   * - faults
     - 1 of 1
     - 4 of 4

Hold at FF is 3.6 ps lower in the lane than before, since hold repair no
longer pads the ends that meet its 10 ps margin. Flat timing: func SS setup
+4.2 ps and hold +24.2 ps, FF setup +142.6 ps and hold +8.6 ps; scan_shift
SS setup +6,642 ps, FF hold +8.6 ps. SLVT share 23.84% in each lane, 19.00%
in the top and 23.51% of the design's cells. Idle power at TT 5.15 mW against
388.33 mW (1.33%). Every scan chain shifts (6,587 to 6,592 flops, fabric
798), the four-state check and the latency comparison (450 cycles in 12
cases) pass, and the withdrawn-shape check read 22 files. The accumulator's
read path, on the typical-only SRAM views and so an estimate, is at
+57.2 ps (``data_even[15]``).

The release runs (``signoff run --release -j 8``) followed in the working
checkout at 18992f2, which adds this run's records to cb0b8e1, the lane's
first and then the top's, on layouts byte for byte those above. During them
the working tree also held the README, the integration notes and the two
layout pictures of the next commit, which no check reads::

   SIGNOFF PASS prach_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS merlin_prach: 31 passed; not applicable: frozen, antenna, rebuilt

The lane's release run took 1,662 s and the top's 2,763 s, and both passed
the lock and record checks.

Release 1.2 (a8f342c)
=====================

After the die area recovery (``runs/die_area_recovery.rst``), the command
ran once in a fresh clone of a8f342c. It took 5,203 s (87 minutes), and
the rebuilt final DEFs are those of the working checkout (SHA-256
``de64d4f9...`` for the lane, ``266f2a1f...`` for the top)::

   prach_lane: SIGNOFF PASS prach_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   merlin_prach: SIGNOFF PASS merlin_prach: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
   ok   lane utilization 60.14% (target 63%)
   ok   north lanes 11.868 um apart (channel at most 12 um)
   ok   prach_lane VDD 0.998% (at most 1%)
   make signoff: PASS

Every own check passed with nothing listed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - setup func SS / TT / FF (ps)
     - +4.6 / +162.0 / +206.0
     - +17.6 / +99.8 / +140.3
   * - hold func SS / TT / FF (ps)
     - +20.9 / +15.1 / +5.3
     - +32.6 / +21.1 / +12.3
   * - setup scan_shift SS / TT / FF (ns)
     - +7.207 / +7.283 / +7.327
     - +6.829 / +7.032 / +7.145
   * - TNS
     - 0
     - 0
   * - port skew func SS (ps, at most 34.5)
     - 16.5
     - 10.4
   * - clock slew (ps, at most 60)
     - 40.1
     - 41.1
   * - DRC, router violations, overflow
     - pass (0 judged markers in 78 of 390 windows), 0, 0
     - pass (0 judged markers in 385 of 1,924 windows), 0, 0
   * - IR drop VDD / VSS
     - 0.998% / 0.899%
     - 1.567% / 1.350% (sums 2.565% / 2.249%)
   * - power
     - 168.5 mW
     - 773.6 mW
   * - utilization
     - 60.14% (15,360 um2 of cells with taps, 6,648 um2 of macros)
     -
   * - standard-cell area (sign-off, without taps)
     - 15,271 um2
     - 4,547 um2
   * - die
     - 250.83 x 149.31 um (37,451 um2)
     - 515.754 x 368.28 um (189,942 um2, 1.4004:1)
   * - coverage lines / branches
     - 92.8% / 91.3%
     - 94.5% / 93.7%
   * - mutants all / control
     - 26 of 30 / 20 of 20
     - 27 of 30 / 19 of 20
   * - faults
     - 1 of 1
     - 4 of 4

The lane's VDD drop, 0.998% of its 1.0% share, is the figure nearest its
limit; the lane's M6 straps are 249 um long now against 222 um, 28 a rail
against 31. Hold at FF in the lane is +5.3 ps (was +8.6 ps); the flow's
hold margin is 10 ps in the router's own timing. Flat timing: func SS setup
+4.6 ps and hold +21.9 ps, FF setup +138.1 ps and hold +5.4 ps; scan_shift
SS setup +6,834 ps, FF hold +5.4 ps. SLVT share 22.93% in each lane, 15.14%
in the top and 22.39% of the design's cells. Idle power at TT 4.90 mW against
366.12 mW (1.34%). Every scan chain shifts (6,587 to 6,592 flops, fabric
798), the four-state check and the latency comparison (450 cycles in 12
cases) pass, and the withdrawn-shape check read 22 files. The accumulator's
read path, on the typical-only SRAM views and so an estimate, is at
+84.7 ps (``data_odd[2]`` from ``u_bank_7_1``).

The release runs (``signoff run --release -j 8``) followed in the working
checkout at 651b7e4, which adds this run's records to a8f342c, the lane's
first and then the top's, on layouts byte for byte those above. During the
top's run the working tree also held the README of the next commit, which
no check reads::

   SIGNOFF PASS prach_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS merlin_prach: 31 passed; not applicable: frozen, antenna, rebuilt

The lane's release run took 1,607 s and the top's 2,490 s, and both passed
the lock and record checks (record 22 of 22 at the top).

Release 1.3 (aa26dea)
=====================

Release 1.3 changes the hand-off views, the GDS merge and their read-back
(``runs/handoff_views.rst``), and ``make signoff`` now writes the views from
the sign-off runs' extraction and reads them back after the runs. The
command ran once in a fresh clone of aa26dea and took 5,124 s (85 minutes).
The rebuilt final DEFs, netlists and the lane's views are byte for byte
those of release 1.2 (SHA-256 ``de64d4f9...`` and ``266f2a1f...``), and both
GDS files are byte for byte those that the same rule writes in the working
checkout::

   prach_lane: SIGNOFF PASS prach_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   merlin_prach: SIGNOFF PASS merlin_prach: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
   check_views: PASS, 0 failures
   netlist_summary: PASS
   check_gds: PASS
   check_withdrawn: PASS, 28 files hold no fakeram_256x64
   make signoff: PASS

Every own check passed with nothing listed, and the 38 figures that the
runs recorded are those of release 1.2, so ``runs/signoff.csv`` came out
unchanged; every figure of the 1.2 table above stands. The top's DRC and
LVS now judge the GDS with each cell once: DRC passed (3 of 3 items, 1,983 s,
on 385 of 1,924 windows; 416,833 markers in the 15 rules that stock blocks
break too, which the command does not judge) and LVS passed (7 of 7 items). The hand-off read-back matched the
one recorded in ``runs/handoff_views.rst`` line for line. The withdrawn-shape
check read 22 files before the hand-off and 28 after it.

The release runs (``signoff run --release -j 8``) followed in the working
checkout at c3bc89f, which adds this run's records to aa26dea, the lane's
first and then the top's, on layouts and GDS files byte for byte those
above. The working tree also held the README of the next commit, which no
check reads::

   SIGNOFF PASS prach_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS merlin_prach: 31 passed; not applicable: frozen, antenna, rebuilt

The lane's release run took 1,702 s and the top's 2,128 s, and both passed
the lock and record checks (record 22 of 22 at the top).

Releases 1.4 and 1.5 (5ff1eda)
===============================

Release 1.4 adds the spare cells and ``REVISION``, and release 1.5 is the
metal ECO on 1.4's final top, judged by its own configuration
(``signoff/merlin_prach_eco.toml``). ``make signoff`` now builds both: after
the two levels it synthesizes the patched copy, runs the metal ECO stage and
streams its GDS; it runs the lane's sign-off beside the own checks of 1.4
and then of 1.5 (on the ECO's top, the copy's RTL and 1.4's lanes) and the
mask comparison, then the sign-off of 1.4's top and of 1.5's, the late
checks of both, and writes and reads back the hand-off views of both
(``build/handoff`` and ``build/handoff-1.5``).

The sign-off records came first, from whole runs with ``--record`` in the
working checkout (runs/release_1_4_spares.rst). ``make signoff
SIGNOFF_FLAGS=--release`` then ran once in a fresh clone of 5ff1eda, placed
where the lock check can run, so that the lock and record checks were
judged. The first
attempt, at 6c4122c, was stopped 23 minutes in: its idle-power check failed
on both releases because the RTL run that marks the workload's windows did
not read the tie cells' models that the revision field needs (fixed in
5ff1eda). The rebuilt final DEFs, the top's synthesized netlist and the
copy's netlist were byte for byte those of the working checkout::

   prach_lane: SIGNOFF PASS prach_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   merlin_prach: SIGNOFF PASS merlin_prach: 31 passed; not applicable: frozen, antenna, rebuilt
   merlin_prach_eco: SIGNOFF PASS merlin_prach_eco: 31 passed; not applicable: antenna, rebuilt, faults
   check-spares: PASS
   masks that change: M1, M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
   idle power: 1.46% of the workload's standard-cell power (limit 15%)
   check_views: PASS, 0 failures
   netlist_summary: PASS
   check_gds: PASS
   check_withdrawn: PASS, 38 files hold no fakeram_256x64
   make signoff: PASS

The command took 11,330 s (189 minutes): 12 for the rebuild, 79 for the
own checks of both releases and the mask comparison, beside which the lane's
run took 30 (each release's idle-power simulations took 36 minutes), 39 for
1.4's top, 35 for 1.5's top, and 24 for the late checks and the two
releases' views and their read-back. Every sign-off run passed the lock and
record checks, so the figures of ``runs/signoff.csv`` stand unchanged. Every
own check passed on both releases with nothing listed:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.4
     - Release 1.5
   * - flat timing, func SS setup / FF hold
     - +5.3 / +8.2 ps
     - +5.3 / +8.2 ps
   * - static drop VDD / VSS, both levels
     - 2.571% / 2.249%
     - 2.571% / 2.249%
   * - SLVT share, design
     - 21.80%
     - 21.80%
   * - lane utilization
     - 60.65%
     - 60.65%
   * - spares
     - 33 + 27 clusters, 21.88 / 23.64 um
     - 11 used, the rest as in 1.4
   * - scan chains
     - 6,625 to 6,630, fabric 802
     - the same
   * - idle power (TT)
     - 5.41 mW against 369.33 mW (1.46%)
     - the same
   * - latency, four-state check
     - 450 cycles in 12 cases equal; pass
     - the same, on the copy's RTL

The top's DRC passed on 385 of 1,924 windows (418,914 markers in 15 rules
that stock blocks break too, not judged), the lane's on 78 of 390 windows,
and the ECO's top in its own run; LVS passed at every level. These runs are
the release runs of 1.4 and 1.5: each ran with ``--release`` in a clean
checkout with the lock check judged, and none was repeated in the working
checkout.


Idle power at SS (598f7b4)
==========================

The idle-power check now reads the SS cell views (runs/idle_power_ss.rst).
The machine had been replaced and held no build, so ``make signoff
SIGNOFF_FLAGS=--release`` ran once in a fresh clone of 598f7b4 with an
empty ``build/``, where the lock check can run. Its design, constraints and
flow are those of 5ff1eda but for comment text. Every sign-off run passed
the lock and record checks (record 22 of 22 at both tops), so the sign-off
figures are 5ff1eda's; every own check gave 5ff1eda's figures but idle
power, which now reads the slow corner::

   prach_lane: SIGNOFF PASS prach_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   merlin_prach: SIGNOFF PASS merlin_prach: 31 passed; not applicable: frozen, antenna, rebuilt
   merlin_prach_eco: SIGNOFF PASS merlin_prach_eco: 31 passed; not applicable: antenna, rebuilt, faults
   idle power at SS: 5.23% of the workload's standard-cell power (limit 15%)
   check_views: PASS, 0 failures
   netlist_summary: PASS
   check_withdrawn: PASS, 38 files hold no fakeram_256x64
   make signoff: PASS

The final DEFs have the SHA-256 prefixes ``a106a392...`` (lane),
``95d0d0c9...`` (1.4's top) and ``8dc1ccb4...`` (1.5's top). The command
took 17,458 s (291 minutes): 17 for the rebuild, 130 for the own checks of
both releases and the mask comparison beside the lane's run (each
release's idle-power simulations took about 60 minutes), 54 for 1.4's top,
54 for 1.5's top, and 36 for the late checks and both releases' views. Two
clean-clone CI runs (821448f and 922ccba) ran beside parts of it, which
slowed it against the 189 minutes of 5ff1eda.


Testbench with the commit test (999c4b9)
========================================

Commit 999c4b9 adds a test to run ``test=registers`` of both releases'
testbench and a fifth design fault to the top's sign-off
(runs/commit_inside_repetition.rst). Its design, constraints and flow are
598f7b4's, and the machine again held no build, so ``make signoff
SIGNOFF_FLAGS=--release`` ran once in a fresh clone with an empty
``build/``::

   prach_lane: SIGNOFF PASS prach_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   merlin_prach: SIGNOFF PASS merlin_prach: 31 passed; not applicable: frozen, antenna, rebuilt
   merlin_prach_eco: SIGNOFF PASS merlin_prach_eco: 31 passed; not applicable: antenna, rebuilt, faults
   idle power at SS: 5.23% of the workload's standard-cell power (limit 15%)
   check_views: PASS, 0 failures
   netlist_summary: PASS
   check_withdrawn: PASS, 38 files hold no fakeram_256x64
   make signoff: PASS

The final DEFs have the SHA-256 prefixes of 598f7b4's run (``a106a392...``,
``95d0d0c9...``, ``8dc1ccb4...``), every sign-off run passed the lock and
record checks, and every own check passed. Of the own checks' figures, idle
power (5.23% in both releases), lane utilization (60.65%), the withdrawn
shape (38 files) and the views (0 failures) were compared and equal
598f7b4's; the slacks of the sign-off runs equal them too. The new test
passed on RTL in every configuration's ``bench``, on the synthesized and
final netlists in ``gatesim`` (18 of 18 at both tops), and the top's
``faults`` caught 5 of 5. Coverage and mutants are unchanged (lane 92.8%
and 91.3%, 26 of 30 and 20 of 20; top 94.5% and 93.7%, 27 of 30 and 19 of
20, the same survivors). The command exited 0 after 20,318 s (339 minutes). A clean-clone CI of
999c4b9 ran beside its first 33 minutes, and one of fd5dceb beside the
next 38.
