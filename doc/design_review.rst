=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. They worked concrete
cases through it, recomputed its budgets, and reported only faults they could
show with a failing case. A second review of the corrected plan added the
cases S1 to S5. The plan and the specification were corrected for every row
marked fixed. The core reset's third register stage, added after the RTL
freeze, was reviewed the same way from the requirements, the plan and the
change alone (rows C1 to C4). The outline of release 1.2, which derives the
die from the spine row, was reviewed the same way from the requirements and
the plan alone (rows D1 to D8). The spare cells and the metal-only change
of releases 1.4 and 1.5 were reviewed from the requirements, the plan, the
register file, the flow's stage scripts and the sign-off configuration
(rows E1 to E4). Lane utilization with the spares, the register decode and
the ``hclk`` budget of the error path were recomputed and found right.

Bench runs are named by their plusargs (``test=NAME``); cases are the
generated test cases of the same name.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Throughput. The weight needed every root of the occasion, the drain
       needed the weight, and the next occasion waited for the drain, so an
       occasion cost at least 544 cycles a root with eight roots and 768 with
       one.
     - high
     - Each root's noise estimate comes from that root alone, with a
       threshold known from the symbol energy before the first root. Profile
       slots are used in turn across occasions, a root drains as soon as it
       is complete, and roots start back to back.
     - runs ``test=workload`` (eight roots) and ``test=one_root``, both
       carriers; ``FIGURE root_cycles`` at most 512; accept and report cycles
       equal to the model's
   * - R2
     - Zadoff-Chu reference. The phase index v·k(k+1)/2 holds only for
       u = 1. For u = 2 a preamble at zero delay peaks at lag 192, and 111 of
       138 roots land a zone or more away.
     - high
     - Phase index ``70·k·(ũk+1) mod 139``, ``ũ = u⁻¹ mod 139`` by table. The
       model builds its reference by a DFT of the time-domain sequence.
     - ``make model`` (all 138 roots against a direct DFT); case
       ``zero_delay`` in run ``test=directed``; fault ``fault_root_without_inverse`` in sign-off
   * - R3
     - Kit memory models OR a write into the old word (0x0F00 overwritten by
       0x1000 reads 0x1F00), and the 1R1W models have single-port pins that
       match neither LEF nor Liberty.
     - medium
     - The project supplies its own model of each shape behind the wrappers.
     - case ``overwrite`` in run ``test=directed``; gate-level runs of the
       sign-off on the synthesized and final netlists
   * - R4
     - Noise estimate. The mean over all lags and roots is the received
       power, signal included. A +10 dB device cut a −10 dB device's test
       value from 13.1 to 1.34, below the noise-only limit of 2.13.
     - medium
     - Per root, the mean of the final lag powers at or below ``K·E/2^24``,
       so the peaks of strong preambles are left out.
     - case ``strong_weak`` in run ``test=directed``; the model's noise
       study
   * - R5
     - Profile-store port phase. With one occasion's first pass and the
       previous drain on one word-pair, an input completing one cycle after
       the drain start gave 114 cycles with two accesses on one single-port
       SRAM.
     - low
     - The drain of slot s never shares a pair with the writer, and a root
       waits for the drain of root g−4 (see S2).
     - RTL assertion of at most one access per cycle at every SRAM, active
       in every bench run
   * - R6
     - Wake-up. With the lane clocks stopped, the first one or two
       subcarriers of every occasion reached the lane before its clock ran
       and were lost.
     - high
     - ``prach_ready`` is low while the lanes are stopped and rises a fixed
       8 cycles after a valid beat wakes them. Lanes are clocked during
       reset.
     - case ``from_idle`` in run ``test=directed``; the wake latency in
       every case's accept cycles
   * - R7
     - Single-domain reset with toggle crossings. ``hresetn`` alone after an
       odd number of commits made the core load defaults in mid-repetition,
       and ``core_rst_n`` alone after an even number of status updates left
       a carrier busy.
     - high
     - Four-phase request and acknowledge handshakes. A reset of either side
       returns its handshake to idle, status is sent continually, and
       configuration is sent again after a core reset.
     - runs ``test=fabric_reset`` and ``test=core_reset``
   * - R8
     - First AHB transfer after reset. A two-stage synchronizer on
       ``hresetn`` kept the slave in reset for the first address phase, and
       the write was lost with an OKAY response.
     - high
     - ``hresetn`` is released in step with ``hclk`` and used directly as the
       fabric domain's synchronous reset.
     - run ``test=registers``
   * - R9
     - Ready during reset. With synchronous-reset port flip-flops,
       ``prach_ready`` stayed high for one edge after ``core_rst_n`` fell, so
       the front end counted a beat that the ingress dropped.
     - medium
     - Superseded by S5. The reset enters through ``reset_sync`` on both
       edges and the port flip-flops fall on the edge the logic behind them
       enters reset, so every accepted beat reaches logic that is running.
     - run ``test=core_reset`` (reset in each cycle of a transfer, with a
       front-end model)
   * - R10
     - Report and ready budgets against a clock entering at the north centre:
       380 ps output failed by 118 ps when measured from the clock pin.
     - none
     - No change. Port budgets count from the mean clock arrival at the
       registers. Port registers must sit within 30 ps of the mean arrival.
     - whole sign-off run of ``merlin_prach`` in ``func`` and ``scan_shift``
       (timing group: ports against the mean clock arrival, clocks); record
       ``runs/signoff_first_pass.rst``
   * - R11
     - Lane SRAM placement. A 256x32 has all its signal pins on one 42 um
       side, so 16 macros flush with the outer edges cannot face the logic.
     - medium
     - Eight back-to-back pairs in one row along the lane's outer edge,
       starting at the interface corner, with about 5 um pin channels.
     - placed lane picture and the floorplan check
   * - R12
     - Lane boundary budget. The top's registers launch after the lane's
       insertion delay, so inputs reach the lane at about 44% of the period,
       not 40%.
     - low
     - 45% of the period outside the lane.
     - ``make check-flat-timing`` on both levels' sign-off parasitics, SS and FF,
       both modes; record ``runs/signoff_first_pass.rst``
   * - R13
     - Pin count claim. Two 256x32 have 150 signal pins against 139 for one
       256x64, about 4.5% more per lane, and each macro needs its own M5
       straps.
     - low
     - Claim corrected; M5 straps over macros at under 8 um pitch.
     - global route of ``make prach_lane-route`` (no overflow, no router
       violation) and the routing check of the lane's whole sign-off run;
       record ``runs/lane_slvt_and_grid.rst``
   * - S1
     - Back-to-back drains after a report stall. A drain of offset 250 read
       lags 250 to 255 before the previous drain wrote them back, losing that
       update; on the other carrier the read and the write-back hit one
       single-port macro in one cycle.
     - high
     - Jobs (drains and searches) run strictly one at a time. A drain starts
       only after the previous job's last write-back.
     - run ``test=backpressure``; the SRAM assertion; fault ``fault_drain_before_write_back`` in sign-off
   * - S2
     - Root start checked only the slot. After a long report stall, slot 4
       could start while slot 0, in the same word-pair, was still draining.
     - high
     - Any root g starts only after the drain of root g−4 has finished
       reading the lanes.
     - run ``test=backpressure`` (stall above 2,000 cycles with occasions
       queued); the SRAM assertion; fault ``fault_root_start_slot_only`` in sign-off
   * - S3
     - A repetition that lost its first occasion to a reset or the length
       check added its other occasions to stale sums, and a rejected last
       occasion left the search waiting.
     - high
     - The first taken occasion of a carrier after a core reset or a
       repetition's end overwrites. The threshold scales by occasions taken.
       The repetition ends on its last index, taken or rejected.
     - case ``lengths`` in run ``test=directed``; run ``test=core_reset``
   * - S4
     - After a reset of one domain the configuration and status copies
       disagreed: software read an idle carrier that the core was running,
       or the core ran on defaults that software had not written.
     - high
     - Status is sent continually and shows not valid (both carriers busy)
       until fresh status arrives. After a core reset the fabric sends both
       configurations again, and ``prach_ready`` stays low until they are
       loaded. A fabric reset leaves the core's configuration alone.
     - runs ``test=fabric_reset`` and ``test=core_reset``
   * - S5
     - The asynchronously asserted reset forced ``prach_ready`` and
       ``report_valid`` low between clock edges, inside the receivers' setup
       window.
     - medium
     - ``core_rst_n`` is synchronized on both edges. The port flip-flops and
       the logic behind them enter reset on the same edge, and the minimum
       reset length counts the synchronizer.
     - run ``test=core_reset`` (outputs sampled before every edge); fault ``fault_ready_reset_unregistered`` in sign-off
   * - C1
     - The layout still fixed the synchronizer 143 um east of the centre and
       clocked its second stage one buffer early, for port paths that now
       start at the copies, so the early clock that the change removes would
       have stayed.
     - medium
     - Fixed. The fixed placement and the early clock were taken out of the
       top's flow; the copies are ordinary leaves placed by the placer.
     - the top's whole sign-off run (``clocks``, port skew at
       ``ready_reset`` and ``report_reset``)
   * - C2
     - The added stage moves reset entry and exit by one edge each but does
       not change the reset's width: at 15, 16 and 17 cycles the top and
       every lane see exactly as many reset edges as before, and the fabric
       handshakes recover from 4 cycles on in both versions.
     - low
     - None. The minimum is 17 ``core_clk`` cycles, one more than before,
       so that the stated length still counts every register stage between
       ``core_rst_n`` and the logic.
     - runs ``test=core_reset`` and ``test=both_resets`` at 17 cycles
   * - C3
     - From a random power-up state the three copies differ for one edge,
       so ``prach_ready`` or ``report_valid`` can be high while the logic
       behind them is in reset, before any reset has been applied.
     - low
     - The interface specification states that both ports are undefined
       until the core enters its first reset.
     - gate-level runs from random starts (the bench's port checks start at
       the first reset)
   * - C4
     - In test mode the logic's reset follows ``core_rst_n`` one edge later,
       through a scan flip-flop.
     - none
     - None. The copies are scan flip-flops, so ATPG loads the reset by
       shift; the bypass still keeps ``core_rst_n`` out of the functional
       reset cone.
     - sign-off ``crossings`` and the scan shift simulation
   * - D1
     - East-end logic. In release 1.1 the report stream, the peak search and
       the last accumulator pair use the east side column, which the new
       outline gives to the lanes. At 1.45:1 the rows under the accumulator
       row are 11.1 um tall (1,981 um2) for east units of 1,227 um2
       synthesized, about 1,450 to 2,010 um2 routed (73% to 102% full). At
       1.40:1 they are 23.8 um tall (4,249 um2, 34% to 47%).
     - medium
     - The die stays at 1.40:1. The east units stand under the accumulator
       row, with any overflow in the east part of the hub, and the report
       pins on the east edge below the row; the path from ``report_ready``
       into the final-beat flags keeps its M6 and M7 rule.
     - top placement and global-route congestion of the east end; the top's
       sign-off timing of the report ports
   * - D2
     - Bump map. The eight VDD pad rows need a die at least 366 um tall. At
       355.9 um (1.45:1) the outer rows fall off, 60 VDD pads remain of 80,
       each carries 18.8 mA instead of 14.1, and the top's VDD drop rises
       from 1.518% to about 2.02% of its 2.0% share.
     - medium
     - The 1.40:1 outline (368.28 um). The pad list is regenerated from the
       new die's DEF, and the integration notes give the counts.
     - the top's sign-off IR and ``make check-ir-rails``; the pad counts in
       the integration notes
   * - D3
     - Pin-track shift. The top moves each lane by up to one M5 track to
       put its pins on the top's tracks. With lanes filling the core
       exactly and a 12 um channel, a west lane leaves the core or the
       channel passes 12 um.
     - low
     - The channel is drawn under 12 um (11.93 um), and the top moves every
       lane towards the centre, never outwards.
     - ``make check-floorplan`` in CI (channel width, lanes inside the core
       and spanning it), seen failing on ``tests/cases/top_outline_faults.tcl``
   * - D4
     - Pad columns. Eleven columns of 16 um pads on a 50 um pitch, centred
       on the die, need 516.00 um, so a 515.77 um die would lose a column
       per rail (88 to 80 VDD pads).
     - none
     - None. The bump map's columns stand 25 um either side of the die
       centre and every 50 um from there, so both the 538.70 um die of
       release 1.1 and the 515.75 um die hold ten columns per rail (80 VDD
       and 70 VSS pads), the outer ones 32.9 um from the edges.
     - the pad counts that ``scripts/bump_sources.py`` prints for the top's
       DEF; the top's sign-off IR
   * - D5
     - The RTL freeze section still named the 538.70 x 384.75 um die as the
       layout of the frozen RTL, against the new outline.
     - low
     - The section names the new die and keeps the old one as release 1.1's.
       The specification's outline limits (212,000 um2, 1.35 to 1.45:1)
       hold both dies, so they need no change.
     - the top's sign-off ``goals`` check (die area and aspect)
   * - D6
     - The core was 9,511.3 sites wide, so its rows ended 16 nm short of the
       east lanes, whose origin lay off the site grid.
     - low
     - The core is rounded down to whole sites (513.59 um), and the channel
       is drawn 11.93 um wide.
     - ``make check-floorplan`` in CI (lanes inside the core)
   * - D7
     - The text gave 12.02 um as the channel of lanes sized to a 12 um
       channel; the site grid gives 12.06 um or lanes past the core.
     - low
     - Text corrected: such lanes pass 12 um, or leave the core, by up to a
       track.
     - none needed (text)
   * - D8
     - The lane height rests on the 37,500 um2 lane area, which the plan
       did not state, and leaves 259 um2 (1.6% of the routed cells) between
       the estimate and 63%. The routed-to-scanned ratio of 1.18 was
       measured on the first outline's shape; 1.199 reaches 63%.
     - low
     - The plan states the specification's lane and die limits next to the
       derivation. The routed lane's utilization is measured, not
       estimated, at sign-off, and the release record gives its ratio.
     - ``make check-lane-floorplan`` on the routed lane (``make signoff``)
   * - E1
     - ECO sources changed in place. With the 1.5 RTL, testbench and model
       edited in the tree, the synthesis netlist that is both the
       floorplan's input and the sign-off's synthesized netlist becomes
       1.5's. The 1.4 top rebuilt under the ECO is then 1.5 placed again,
       the patch has nothing to rewire, the frozen check compares the new
       layout with itself, and 1.4's own sign-off runs the changed
       testbench against 1.4's behaviour and fails.
     - high
     - The RTL, testbench, model and scripts of 1.4 stay. The 1.5 changes
       are patches in ``eco/`` that make applies to a copy, which is
       synthesized to its own netlist. That netlist and the copy's
       testbench are the ECO configuration's synthesized netlist and bench.
     - ``make signoff`` judges 1.4's top and the ECO's top side by side
       (frozen against 1.4's final database, equivalence against the
       copy's netlist)
   * - E2
     - Wrong start database. The signed-off DEF and GDS come from the timing
       ECO stage after routing, which repairs, resizes, swaps threshold
       voltages, places and fills. A patch inside that stage adds and moves
       cells, so the base layers change. A patch on the routed database
       before it loses 1.4's repairs, and the 1.5 base then differs from
       1.4's masks while a frozen check started from the same database
       cannot see it.
     - high
     - The start and the frozen check's start are 1.4's final database. The
       patch is a stage of its own after it, in its own build folder, that
       only reconnects spare pins and routes the touched nets again, with
       no repair, placement, threshold-voltage swap or filler removal.
     - frozen in the ECO's sign-off (base layers, pins, outline, ports) and
       its figures cells_added, cells_moved and nets_rerouted in the
       record
   * - E3
     - Spare flops outside the scan chains. The floorplan check fails on
       any flop that is not on a chain, so some 60 spare flops a level fail
       it. Creating them after the checked placement would only hide them.
     - medium
     - Spare flops are scan flops, created before the first placement and
       stitched into their own domain's chains with the other flops.
     - ``make check-floorplan`` in CI, unchanged; ``make scan-shift``
       through every chain at the new lengths; ``make check-spares``
   * - E4
     - No mux cell. The installed ASAP7 libraries have no 2:1 mux, so the
       cluster mix could not be built as written.
     - low
     - The mix holds AO22 and OA22 (a mux is an AO22 with an inverter).
     - the spare count by type per level in ``make check-spares``
