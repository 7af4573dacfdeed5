=====================
Merlin-PRACH design
=====================

Merlin-PRACH detects reduced-capability (RedCap) random-access preambles on two
carriers. Each PRACH occasion delivers one frequency-domain symbol of 139
subcarriers for 16 antennas. For every configured root the detector multiplies
the symbol by the conjugate of the root's Zadoff-Chu reference, takes a
256-point inverse DFT per antenna, and sums the squared magnitudes over the
antennas into a 256-lag delay profile. Profiles of up to eight occasions are
aligned by each occasion's timing offset, weighted by the inverse of their
noise estimate and accumulated. After the last occasion of a repetition the
accumulated profile of every root is searched for a peak in each cyclic-shift
zone, and detections leave on a 64-bit report stream. The preamble itself is
defined in 3GPP TS 38.211, section 6.3.3.

The design is closed on ASAP7 at a core clock of 1.45 GHz (0.6896 ns) on the
memory release that withdrew the 256x64 single-port SRAM. Sign-off is at SS
(0.63 V, 100 C) with 5% OCV, hold also at FF.

Levels and units
================

.. list-table::
   :header-rows: 1

   * - Level
     - Placed
     - Contents
   * - ``prach_lane``
     - four times, hardened
     - four antennas; parameter ``IDFT_ENGINES`` (1 or 2, default 2)
   * - ``merlin_prach``
     - top
     - ingress, scheduler, combiner, noise weight, accumulators, peak
       search, report stream, registers and crossings

Lane n processes antennas 4n to 4n+3. With ``IDFT_ENGINES`` = 2 a root takes
two passes of 256 cycles (engine e transforms antenna e in pass 0 and antenna
e+2 in pass 1). With one engine a root takes four passes and 1,024 cycles.

.. list-table:: Lane units
   :header-rows: 1

   * - Unit
     - Function
   * - ``occasion_buffer``
     - two copies (ping and pong) of one occasion for four antennas, one
       ``sram_256x32`` per antenna and copy, and the symbol energy of each copy
   * - ``root_gen``
     - Zadoff-Chu reference for the current root at the subcarrier that the
       engines read
   * - ``conj_mult``
     - sample times the conjugate reference, one per engine
   * - ``idft256``
     - streaming 256-point inverse DFT, radix-2 single-path delay feedback,
       decimation in time, one sample per cycle
   * - ``power_sum``
     - squared magnitude of each engine output, summed over engines and
       passes, and the root's noise sum and count
   * - ``profile_store``
     - 256-lag profile of eight root slots in four word-pairs of
       ``sram_256x32``
   * - ``lane_ctrl``
     - pass sequencing, read addresses, drain port, lane clock gate

.. list-table:: Top units
   :header-rows: 1

   * - Unit
     - Function
   * - ``prach_ingress``
     - west-edge capture, length check, ``prach_ready``, two-stage fan-out
       to the lanes
   * - ``occasion_sched``
     - occasion queue, root starts, job queue of drains and searches, lane
       clock enables, wake-up
   * - ``lane_combiner``
     - sum of the four lanes' drained lags and of their noise sums and counts
   * - ``noise_weight``
     - per-root noise estimate and its reciprocal weight (serial divider)
   * - ``accumulator``
     - weighted, aligned read-modify-write of the accumulator SRAMs
   * - ``peak_search``
     - largest accumulated lag of every zone against the threshold
   * - ``report_stream``
     - report FIFO and the 64-bit report port
   * - ``ahb_regs``
     - AHB-Lite slave and register file in the ``hclk`` domain
   * - ``cfg_cdc``
     - configuration and status handshakes between ``hclk`` and ``core_clk``

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``sram_256x32`` (``fakeram7_256x32``), ``rf_128x64``
(``fakeregfile_128x64``), ``rf_64x64`` (``fakeregfile_64x64``),
``clock_gate`` (``ICGx*`` with test enable), ``sync_2ff`` and ``reset_sync``.

Size
====

The first synthesis of the lane (SS, 0.6896 ns, registers kept, before scan)
gave 92,692 cells with 12,026 flip-flops, against the plan's estimate of
65,000. Synthesized alone, one ``idft256`` takes about 38,000 cells, of
which about 28,000 are its six twiddle rotations (four 26x16 products each,
pipelined in two stages). The plan's estimate did not carry the full widths
that the number formats below need for an exact transform of 139 full-scale
subcarriers. ``IDFT_ENGINES`` stays at 2: with one engine a lane would be
near 55,000 cells, closer to the estimate, but a root would take 1,024
cycles against the required 512, so the throughput requirement sets the
parameter. The planned size of the design is therefore corrected to about
92,700 cells per lane and about 390,000 in all.

.. list-table:: Cells at the first synthesis (units synthesized alone by ``make synth-units``)
   :header-rows: 1

   * - Level or unit
     - Cells
     - Registers
   * - ``prach_lane`` (flat)
     - 92,692
     - 12,026
   * - ``idft256``, each of 2
     - 37,216
     - 4,572
   * - ``conj_mult``, each of 2
     - 3,113
     - 192
   * - ``root_gen``
     - 1,574
     - 112
   * - ``occasion_buffer``
     - 5,204
     - 892
   * - ``power_sum``
     - 6,378
     - 1,016
   * - ``profile_store``
     - 1,028
     - 318
   * - ``lane_ctrl``
     - 411
     - 162
   * - ``prach_ingress``
     - 2,928
     - 1,096
   * - ``occasion_sched``
     - 3,302
     - 978
   * - ``lane_combiner``
     - 2,097
     - 585
   * - ``noise_weight``
     - 919
     - 317
   * - ``accumulator``
     - 4,462
     - 650
   * - ``peak_search``
     - 1,583
     - 306
   * - ``report_stream``
     - 1,728
     - 598
   * - ``ahb_regs``
     - 1,583
     - 411
   * - ``cfg_cdc``
     - 965
     - 424

The top's own units come to about 19,600 cells against the estimate of
28,000, and the four lanes to about 370,800, so the design holds about
390,000 cells against the 290,000 planned.

Number formats
==============

All values are two's complement (signed) or unsigned integers. Rounding is
round-half-up by an arithmetic shift, ``(x + 2^(n-1)) >>> n``. No stage
saturates unless the table says so. The widths are chosen so that no stage
can overflow for any input.

.. list-table::
   :header-rows: 1

   * - Signal
     - Format
     - Definition
   * - input sample x
     - I and Q, 16-bit signed each
     - antenna a is ``prach_data[32a+31:32a]``, I in the low half
   * - reference R(k)
     - c and s, 16-bit signed
     - ``c = ZC_COS[p]``, ``s = ZC_SIN[p]``, ``p = 70·k·(ũ·k+1) mod 139``;
       ``ZC_COS[m] = round(32767·cos(2πm/139))``, ``ZC_SIN[m] =
       round(32767·sin(2πm/139))``
   * - product z
     - 18-bit signed I and Q
     - ``zI = (xI·c + xQ·s + 2^14) >>> 15``, ``zQ = (xQ·c − xI·s + 2^14) >>>
       15``; z = 0 for k ≥ 139
   * - engine stage s output (s = 0..7)
     - (19+s)-bit signed I and Q
     - see the inverse DFT below
   * - engine output y
     - 26-bit signed I and Q
     - output of stage 7
   * - antenna power
     - 32-bit unsigned
     - ``(yI² + yQ²) >> 20`` (at most 2^28)
   * - lag power P (profile)
     - 32-bit unsigned
     - sum over the lane's four antennas (at most 2^30)
   * - lane energy E
     - 41-bit unsigned
     - sum of ``xI² + xQ²`` over the 139 subcarriers and the lane's four
       antennas of one occasion
   * - noise threshold T
     - 25-bit unsigned
     - ``(K·E) >> 24``, K the carrier's 8-bit factor
   * - lane noise sum, count
     - 40-bit, 9-bit unsigned
     - sum and number of the lane's final lag powers with P ≤ T
   * - combined lag power C
     - 34-bit unsigned
     - sum of the four lanes' P at one lag
   * - noise sum S, count N
     - 42-bit, 11-bit unsigned
     - sums of the four lanes' noise sums and counts
   * - weight w
     - 24-bit unsigned
     - ``min(2^24−1, floor(N·2^32 / S))``; ``2^24−1`` when S = 0
   * - weighted value v
     - 32-bit unsigned
     - ``(C·w) >> 24`` (below 2^32)
   * - accumulator A
     - 32-bit unsigned, saturating
     - ``A = v`` for the first taken occasion of a repetition, else
       ``min(2^32−1, A + v)``

By Parseval's theorem the mean of P over the 256 lags of any root equals
``E / 2^20`` up to rounding, so ``K = 16`` sets the noise threshold at the
mean lag power. ``S/N`` is the mean noise lag power of one lane, and C sums
four lanes, so the value ``v`` of a noise-only lag is near 1,024 for large K
(about 1,560 at ``K = 16``, where the largest noise lags are left out of the
estimate). The weight stays below its clamp while ``S/N`` is at least 256,
which input noise of about 650 RMS per component gives at ``K = 16``. Accumulator
saturation needs more than 64 taken occasions in one repetition, so it is
not reached in normal operation.

Zadoff-Chu reference
--------------------

The reference is the DFT of the time-domain root sequence
``x_u(n) = exp(−jπ·u·n(n+1)/139)`` of TS 38.211, section 6.3.3.1, divided by
its value at subcarrier 0. For prime length 139 this is ``exp(+j2π·p/139)``
with ``p = 70·k·(ũ·k+1) mod 139``, where ``ũ`` is the inverse of u modulo 139
and 70 is the inverse of 2. ``root_gen`` takes ``ũ`` from a 139-entry table
and computes p by modular arithmetic. u is 1 to 138; a root value of 0 or
above 138 is treated as 1.

Inverse DFT
-----------

The engine reads the occasion buffer in bit-reversed order: input i (0..255)
of a pass is subcarrier ``k = bitrev8(i)``. Stage s (s = 0..7) combines
blocks of ``2D`` samples, ``D = 2^s``. For sample j (0..D−1) of the second
half of a block, with ``u`` the sample D positions earlier and ``b`` the
current sample::

    t = b·W,  W = exp(+j2π·j / 2D)
    first output  = u + t     (position j of the block)
    second output = u − t     (position j + D, leaves D cycles later)

Stage 0 uses W = 1. Stage 1 uses W = 1 and W = +j exactly
(``t = (−bQ, bI)``). Stages 2 to 7 multiply::

    m  = j · 128 / D
    tI = (bI·TW_COS[m] − bQ·TW_SIN[m] + 2^14) >>> 15
    tQ = (bI·TW_SIN[m] + bQ·TW_COS[m] + 2^14) >>> 15
    TW_COS[m] = round(32767·cos(2πm/256)),  TW_SIN[m] = round(32767·sin(2πm/256))

t keeps the width of b. The outputs of stage 7 are the lags 0 to 255 in
natural order. The delay of stage 7 (128 words) is held in ``rf_128x64`` and
that of stage 6 (64 words) in ``rf_64x64``; the shorter delays are
flip-flops.

Noise estimate and weight
-------------------------

In the last pass of a root each lane compares every final lag power P with
its threshold T and adds the powers with ``P ≤ T`` to the root's noise sum,
counting them. The top adds the four lanes' sums and counts and computes
``w``. Because the threshold is known from the symbol energy before the
first root starts, the estimate of a root is complete when that root is, and
lags that carry a strong preamble are left out of it.

Noise estimate margin
---------------------

The model's noise study (``model/noise_study.py``) puts a weak device
(−10 dB) and a strong one (+10 dB) on root 25 over four occasions, with
``K = 16``, zone width 32 and input noise of 2,000 RMS, in 300 trials. The
test value is the weak zone's peak over n times the mean noise-only value
(median, with the 5th percentile in parentheses).

.. list-table::
   :header-rows: 1

   * - Case
     - Mean over all lags
     - Lags at or below K·E/2^24 (as built)
   * - noise-only limit (99.9%)
     - 1.58
     - 1.58
   * - weak device alone
     - 13.54 (11.17)
     - 13.94 (11.44)
   * - weak device with the strong one
     - 1.37 (1.02)
     - 6.43 (5.13)

An estimate over all lags loses the weak device under the strong one. The
estimate as built keeps it at about four times the noise-only limit.

Occasion pipeline
=================

Cycle numbers below are ``core_clk`` rising edges. A beat is accepted at an
edge where ``prach_valid`` and ``prach_ready`` are both high.

1. The front end sends 139 beats per occasion, subcarriers 0 to 138, with
   ``prach_first`` on the first and ``prach_last`` on the last.
   ``prach_carrier`` and ``prach_occasion`` are taken from the first beat.
   The ingress writes each beat into the free copy of every lane's occasion
   buffer, and each lane sums its energy E.
2. The occasion is taken when its last beat is accepted and it had exactly
   139 beats with ``prach_first`` only on the first. Otherwise it is rejected
   (see the length check in the interface specification) and its copy is
   free again.
3. A taken occasion is complete ``C_IN`` cycles after its last beat's accept.
   The scheduler then starts its roots in configured order, one root every
   512 cycles. Root g (g counts roots from reset) uses profile slot
   ``g mod 8``.
4. A root starts only at a frame boundary, that is at an edge where
   ``(cycle − wake) mod 256 = 0``, ``wake`` being the edge at which the lane
   clocks were last started. It also waits until the engines are free (the
   previous root started at least 512 cycles earlier) and until the drain of
   root g−4, which shares its word-pair of the profile store, has finished
   reading the lanes.
5. The copy of an occasion is free again ``C_FREE`` cycles after its last
   root started, so the front end can send the occasion after next. The
   lanes read a copy until 519 cycles after the start, and a beat reaches
   the copy three edges after its accept.
6. A root's noise sums reach the top ``C_ROOT`` cycles after its start, and
   its weight is ready ``C_DIV`` cycles later.
7. Jobs run in the order in which their roots started: the drain of every
   root, and the search that ends a repetition. A drain starts when its
   weight is ready and the previous job has finished. It reads the four
   lanes' slot at one lag per cycle and updates the accumulators of its
   carrier and root at the aligned lag ``(lag + offset) mod 256``. Its lane
   reads are finished ``C_DRAIN_LANE`` cycles after its start and its last
   accumulator write ``C_DRAIN`` cycles after its start; the next job starts
   no earlier than the cycle after that write.
8. A repetition of carrier c ends with the occasion whose index is the
   carrier's last (``OCCASIONS − 1``), taken or rejected. Its search job
   follows the drains of the carrier's last taken occasion. It reads the
   carrier's accumulators of every configured root, two lags per cycle, and
   sends a detection beat for every zone whose peak exceeds
   ``THRESHOLD × n``, n being the number of occasions taken in the
   repetition, and then the final beat of the repetition. With n = 0 only
   the final beat is sent.

The first occasion taken for a carrier after a core reset or after the end of
that carrier's previous repetition writes the accumulators in place of adding
to them.

.. list-table:: Pipeline latencies (core cycles)
   :header-rows: 1

   * - Name
     - Value
     - From, to
   * - ``WAKE``
     - 8
     - edge t at which ``prach_valid`` is sampled high while the lanes are
       stopped (or stop at t), to the first edge with ``prach_ready`` high
   * - frame grid
     - t + 256·i
     - root starts after a wake at edge t fall on these edges
   * - ``C_IN``
     - 6
     - accept of an occasion's last beat, to the first edge at which one of
       its roots can start
   * - ``C_FREE``
     - 517
     - start of an occasion's last root, to the first edge at which a beat
       can be accepted into its copy
   * - ``C_ROOT``
     - 810
     - root start, to its combined noise sum at the divider
   * - ``C_DIV``
     - 27
     - combined noise sum, to weight ready; a drain can start 837 cycles
       after its root started
   * - ``C_DRAIN_LANE``
     - 258
     - drain start D, to its last lane read; root g+4 may start at D + 258
       at the earliest
   * - ``C_DRAIN``
     - 273
     - drain start D, to its last accumulator write; the next job starts at
       D + 274 at the earliest
   * - search
     - 7 + 129·R
     - search start G, to the push of its final beat into the report FIFO, R
       being the roots searched (0 when n = 0); the next job starts at
       G + 8 + 129·R at the earliest. A zone that closes on the search's
       first read is pushed at G + 7. A beat pushed at edge f is on the port
       from edge f + 2.

The search reads one lag pair per cycle and spends one more cycle per root
to close the root's last zone, so a root costs 129 cycles.

Stopping and starting the lanes
-------------------------------

The lanes stop at edge e if they run, ``prach_valid`` was low at edge e−1,
no beat was accepted at edge e−2, and after edge e−2 nothing is open,
buffered, closing (a taken or rejected occasion, from the edge of its last
beat to four edges later, five when the ingress passes it on one edge
late), queued, running as a job (from its start edge to the edge before its
last accumulator write, or before the push of its final beat), or a started
root whose drain has not finished reading the lanes. ``prach_ready`` is
then low at e. They start
again at the edge after ``prach_valid`` is sampled high, and the frame grid
restarts from that sample edge.

``prach_ready`` is high at edge e if, after edge e−1, the lanes run, have
run for ``WAKE`` cycles, and a copy is free or being filled, no stop happens
at e, and, after edge e−2, both configurations are loaded, at most eight
jobs wait and at most one rejected last occasion waits. The interface
specification (section Ready) gives the edges at which a job or a rejected
last occasion waits. The two queue limits are only reached by traffic that
is mostly rejected, such as back-to-back occasions shorter than six beats.

Throughput
----------

A root costs 512 cycles in the engines, its drain 274 cycles and its
divider 27, so with enough input the engines start a root every 512
cycles and the occasions of R roots each arrive 512·R cycles apart. The
bench prints this spacing divided by R as ``FIGURE root_cycles``; the
specification's bound is 512.

Wake-up and idle
----------------

When no occasion is buffered or in process, no root is in the lanes and no
job waits, the scheduler stops the lane clocks at each lane's root gate and
``prach_ready`` goes low. A valid beat restarts them, and ``prach_ready``
rises ``WAKE`` cycles after the first edge at which ``prach_valid`` was
sampled high, so that no beat reaches a stopped lane. What stays clocked in
idle is the ingress handshake, the scheduler, the register file and the
crossings. The top's datapath units sit behind their own clock gates, and
synthesis infers leaf gates for enables. SRAM chip enables are low when
idle.

Memory plan
===========

The release withdrew the 256x64 single-port shape. Each of its 40 planned
instances is built from two ``fakeram7_256x32`` with the same one-cycle
read, and the two-clock 1R1W transform delays keep their shapes, so every
store keeps its latency. The kit set-up drops the withdrawn shape's views
(integration notes, section Kit set-up), and ``make check-withdrawn`` finds
it in no netlist, DEF or GDS of the build.

.. list-table:: Memories
   :header-rows: 1
   :widths: 10 12 20 18 9 16 15

   * - Store
     - Planned
     - Built
     - Organisation
     - Power for IR
     - Latency kept
     - Shown by
   * - occasion buffer
     - 4 x 256x64 SP a lane, 16 in all
     - 8 x ``fakeram7_256x32`` a lane, 32 in all. Planned instance a
       (antenna a) becomes ``u_buffer.u_ram_0_a`` and ``u_buffer.u_ram_1_a``.
     - one macro per copy and antenna (``u_ram_C_A`` for copy C and antenna
       A), one sample a word, words 0 to 138
     - 2 mW each, 16 mW a lane
     - one subcarrier a cycle in, one a cycle to each engine, so a root
       takes 512 cycles
     - run ``test=workload`` (``FIGURE root_cycles`` 512), and the
       assertion in ``occasion_buffer`` (one access per copy and cycle)
   * - profile store
     - 4 x 256x64 SP a lane, 16 in all
     - 8 x ``fakeram7_256x32`` a lane, 32 in all. Planned instance p
       becomes ``u_profile.u_ram_p_0`` and ``u_profile.u_ram_p_1``.
     - word-pair ``s mod 4`` holds slot s at word ``{s[2], lag[7:1]}``, even
       lag in ``u_ram_p_0``, odd lag in ``u_ram_p_1``
     - 2 mW each, 16 mW a lane
     - one lag a cycle per root in both passes and in the drain
       (``C_DRAIN_LANE``)
     - assertions in ``profile_store`` (one access per word-pair and
       cycle), and run ``test=directed`` (accept and report cycles equal to
       the model's)
   * - accumulators
     - 8 x 256x64 SP in the top
     - 16 x ``fakeram7_256x32``. Planned instance p becomes
       ``u_accumulator.u_bank_p_0`` and ``u_accumulator.u_bank_p_1``.
     - pair ``{root[1:0], alag[0]}``, macro ``root[2]`` within the pair,
       word ``{carrier, alag[7:1]}``
     - 2 mW each, 32 mW
     - read to write-back in 7 cycles, with the macro of the pair selected
       in the read cycle, and one lag a cycle per drain (``C_DRAIN``)
     - assertions in ``accumulator`` (one access per pair and cycle), and
       run ``test=directed`` (reported values and cycles equal to the
       model's)
   * - stage-7 delay
     - 2 x 128x64 1R1W a lane, 8 in all
     - unchanged, ``fakeregfile_128x64`` (``u_delay128`` of each engine)
     - 128 words of one engine, both ports on ``core_clk``
     - 3 mW each, 6 mW a lane
     - 128 cycles at one sample a cycle
     - runs ``test=directed`` and ``test=workload``
   * - stage-6 delay
     - 2 x 64x64 1R1W a lane, 8 in all
     - unchanged, ``fakeregfile_64x64`` (``u_delay64`` of each engine)
     - 64 words of one engine, both ports on ``core_clk``
     - 3 mW each, 6 mW a lane
     - 64 cycles at one sample a cycle
     - runs ``test=directed`` and ``test=workload``
   * - all
     - 56 (40 single-port, 16 1R1W)
     - 96 (20 a lane, 16 in the top)
     -
     - 44 mW a lane, 32 mW in the top, 208 mW in all
     -
     -

The profile store writes one word every other cycle in the first pass and
alternates read and write in the last pass, and a drain reads one word every
other cycle. The accumulator reads a word at an aligned lag and writes it
back exactly seven cycles later. The select of the macro within the pair is
registered with the read and applied to the macro outputs in the read cycle,
so it adds no cycle to the loop. Each pair applies its own select beside its
macros, and one word per pair reaches the read registers. A select one cycle
late fails run ``test=directed`` (sign-off fault
``fault_read_select_late``). Within one drain, lags read seven cycles
apart differ in parity, so the read and the write-back fall in different
pairs. An even loop length would put them in one pair and fire the
assertion. No single-port macro sees two accesses in one cycle, and the
assertions of every store check it from the first reset of at least 12
edges on.

The latencies that these stores set (``C_DRAIN_LANE`` of 258 cycles,
``C_DRAIN`` of 273 and the root spacing of 512) reach the ports through the
occasion and report cycles, which run ``test=directed`` compares with the
model's. The generated document Occasion-pipeline latency lists every such
cycle beside the model's, case by case (``make latency-compare``): 450 cycles
in 12 cases, none differing, on the RTL of 38a14c6, and ``FIGURE
root_cycles`` 512. The read cycle's
timing rests on the kit's typical-only memory views and is an estimate
(integration notes, section Estimates and open items).

The power for IR analysis is 4 mW per 256x64 single-port macro, pro rata by
bits for other shapes, and 3 mW per 1R1W macro. How each level's analysis
applies it is given in the integration notes (section Power).

The kit's simulation models of these shapes OR each write into the old word,
and its 1R1W models have single-port pins, so the project supplies its own
model of each shape: plain write, registered read, unknown data when the
macro is not enabled, Liberty pin names. ``rf_128x64`` and ``rf_64x64`` tie
``wmask_in`` high.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Uncertainty setup / hold
   * - ``core_clk``
     - ``core_clk``
     - 0.6896 ns (1.45 GHz)
     - 21 / 8 ps
   * - ``hclk``
     - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``core_clk``
     - 75 / 8 ps
   * - both, mode ``scan_shift``
     - same ports
     - 10 ns (100 MHz)
     - as above

The modes are ``func`` and ``scan_shift``. Constraints are written in ps and
fF.

``core_rst_n`` is synchronized on both edges by ``reset_sync`` (two
flip-flops on ``core_clk``) and registered once more in three copies: one
for the logic, one beside the west ports for ``prach_ready`` and one beside
the east ports for ``report_valid``. The core therefore enters and leaves
reset on a clock edge, the ports fall on the same edge as the logic behind
them, and each port register is an ordinary leaf of the clock tree near its
own edge. A single register driving both edges would need its clock well
ahead of the other port registers, which breaks the port skew limit.
Functional flip-flops have no asynchronous reset, because ASAP7's scan
flip-flops have none. The lanes take a registered synchronous reset from the
top, with their clocks forced on during reset. In test mode ``test_mode``
bypasses the synchronizer, and the three copies are ordinary scan flip-flops,
so the core reset is loaded by shift like any other register.

``hresetn`` follows the AHB convention: it is released in step with
``hclk``, and the fabric domain uses it directly as a synchronous reset, so a
transfer in the first cycle after its release is served.

What each reset does on its own, its minimum length, and the crossings are
given in the interface specification.

Scan
====

Full scan with clock gating. There are eight core chains and one fabric
chain. Each core chain threads a segment of the top and one chain of every
lane; no chain mixes clock domains or ends on a synchronizer's first stage.
Clock gates take ``scan_en`` as their test enable. In ``func`` the scan
outputs are not observed.

Floorplan
=========

The four lanes stand 2x2 around a horizontal spine, placed NW R0, NE MY, SW
MX and SE R180, so that each lane's interface corner (the east end of its
spine-facing edge in its own frame) lies at the die centre. The channel
between the west and the east pair holds routing only. Utilization is
standard cells with taps plus macros over the lane's core, on the routed
lane. The outline is derived from the spine's data flow, in the order below
(``flow/common/outline.tcl`` computes it from the macro views and the
specification's lane area, and both levels' floorplans use it):

.. list-table:: Outline
   :header-rows: 1
   :widths: 18 22 60

   * - Item
     - Figure
     - Derivation
   * - spine row
     - 256.76 um east of the centre
     - half the 156 um hub, then eight accumulator pairs of 16.72 um (two
       ``fakeram7_256x32`` of 8.36 um), each behind a 5 um pin channel, and
       one channel after the last pair
   * - die width
     - 515.75 um
     - two lanes and the 11.95 um channel, down to whole sites (513.59 um of
       core, which holds the spine row), and a 1.08 um margin
   * - lane width
     - 250.83 um (4,645 sites)
     - the spine row less half the channel, rounded up to the site
   * - lane height
     - 149.31 um (545 rows of core)
     - the most rows whose lane stays within the specification's lane area
       of 37,500 um2 (37,451 um2)
   * - die height
     - 368.28 um
     - the width over 1.40 less the margins (366.24 um), to the nearest row
       (1,356 rows, 366.12 um), and the margins
   * - spine height
     - 67.50 um
     - the core's height less two lanes
   * - die
     - 515.75 x 368.28 um (189,942 um2), 1.4004:1
     - 8.4% under the 207,265 um2 of release 1.1

The channel is drawn 11.93 um wide. Placement moves each lane by less than
one track to put the lane's pins on the top's tracks (M5 in x, M4 in y), and
a lane that this takes out of the core goes one track (48 nm) back in, so
the channel ends between 11.84 and 11.93 um (11.87 um), within the 12 um
that the specification allows, and no lane leaves the core. Lanes sized to fill
the core with a 12 um channel would have passed 12 um, or left the core, by
up to a track. With the lanes in the core's corners no rows stand beside
them, and the spine's rows stop at the lanes. The spine's M5 straps end
0.5 um short of the lanes' spine edges, clear of the top's wires into the
lanes' pins.

The lane's core is 248.67 x 147.15 um (36,592 um2). Synthesis gives 12,806
um2 of standard cells, 877 um2 of scan swap and 6,648 um2 of macros (16
``fakeram7_256x32`` and 4 register files). At 1.18 times its scanned cells,
the growth that release 1.1's routed lane showed, the lane is estimated at
22,795 um2, 62.3% of the core, and its routed cells can grow to 16,405 um2
before 63%, 259 um2 more than the estimate. Placed and repaired at high
effort the routed lane holds 1.12 times its scanned cells (15,360 um2, 60.1%). The specification limits the lane to 37,500
um2 and the die to 212,000 um2 at 1.35 to 1.45:1 (set at RTL freeze), so the
lane can grow no taller. The floorplan stops with an error if the estimate
passes 63%.

The die stays at 1.40:1 and not nearer 1.45:1. At 1.45:1 the rows under the
accumulator row would be 11 um tall for the east units, and the eight VDD
rows of the bump map need a die at least 366 um tall (integration notes,
section Power).

Release 1.1 derived the die the other way round, from the lane: a lane of
224.37 x 165.24 um set the height (384.75 um) and 1.40:1 the width (538.70
um), which left columns of rows 37.9 um wide beside the lanes, about 25,000
um2 of which only the spine's east end held logic.

The spine holds the top's logic. The lanes' pins leave the spine edges within
76 um of the centre, and the hub there (156 um wide) holds the lane fan-out
registers, the combiner, the scheduler, the clock roots and the fabric
domain under the north pins. The input pipeline runs from the west edge to
the hub, 180 um. East of the hub the sixteen accumulator macros stand as
eight pairs in one row on the spine's north side, one halo (1 um) below the
north lanes, flipped (MX and R180) so that their clock pins face the rows
below. The pairs are back to back in the order of their index, so the pairs
of one root group are neighbours, and their pins face 5 um channels that
hold routing only. The last pair ends at the core's east edge less one
channel. Each pair's address adder stands in the rows below it. Those rows,
24.5 um tall under the accumulator row, also hold the east units (noise
weight, peak search, report stream and the accumulator's control), with any
overflow in the east part of the hub. The report pins lie on the east edge
below the accumulator row, beside the report stream.

Inside a lane the sixteen SRAMs and four register files stand as ten
back-to-back pairs in one 42 um row along the outer edge (north in the
lane's own frame), with 5 um pin channels. From the interface corner's end
come the occasion buffer, the profile store and the engines' transform
delays, as in the first outline. The lane's core is 26.0 um wider than the
row, and those 26.0 um stand as rows at the interface corner's end, beside
the occasion buffer, so that the row's west end with the register files
keeps the geometry that routed clean in the first outline. Pin channels
widened to 7.3 um, or the rows put at the west end beside the register
files, gave 17 to 21 ps more setup miss after the clock tree
(``runs/die_area_recovery.rst``). Each pair sits
where an M5 track lies 22 nm in from its east macro's pin edge: a register
file's pins are 24 nm squares at the edge, and a track through their middle
put the via's M4 enclosure on the macro's obstruction.

The reset synchronizer is placed freely. Its copies for ``prach_ready`` and
``report_valid`` are ordinary registers that the placer pulls towards their
ports, so no reset register clocks ports at both edges. The path from
``report_ready`` into the final-beat flags and the accumulator memories' data
nets are routed on M6 and M7.

.. list-table:: Pins
   :header-rows: 1

   * - Interface
     - Edge
     - Layers
   * - PRACH input
     - west, along the spine
     - M4 and M6
   * - reports
     - east, along the spine below the accumulator row
     - M4 and M6
   * - AHB-Lite, clocks, core reset and test
     - north, within 30 um of the centre
     - M5 and M7

The top routes signals on M2 to M7 and joins the lanes' pins from M7; M8 and
M9 carry the grid alone. M8 and M9 straps are 2 um wide, every 6.0 um and
6.25 um for each rail, and eight M7 pairs stand over each lane's centre
column. Sign-off feeds M9 at 16 um bump pads on a 50 um pitch per rail, with
VSS 25 um from VDD in y (``doc/integration.rst``). Scan has eight core chains and one fabric chain of the
``hclk`` flops. Core chain k runs through chain k of every lane, as the RTL
connects them, and then through a band of the top's core flops as a loop from
the centre to ``scan_out[k]``. Every band begins at its synchronizers' first
stages, so that no chain ends on one.

Spare cells
===========

From release 1.4 both levels carry spare cells in their base layers, so that
a functional fix can later be made in the metal and via layers alone. The
spares stand in clusters of one fixed mix:

.. list-table:: Spare cluster
   :header-rows: 1

   * - Cells
     - Count
   * - ``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``
     - 2 each
   * - ``AND2x2``, ``OR2x2``, ``AOI21x1``, ``OAI21x1``, ``AO22x1``,
       ``OA22x2``, ``XOR2x1``, ``XNOR2x1``
     - 1 each
   * - ``SDFHx1`` scan flip-flops
     - 2
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each

That is 20 cells, all LVT. The kit has no 2:1 multiplexer, so a multiplexer
is an ``AO22x1`` with an inverter on its select. The cluster's tie-low cell
drives every logic input of the cluster and both flops' D inputs, and every
other output is open. A spare that an ECO uses is taken off the tie net and
wired to its new nets. The spare flops are scan flops on a functional clock
tree, stitched into their own domain's scan chains like every other flop,
because a flop outside the tree cannot be clocked by a change in metal. In
the lane they take the lane clock behind ``u_lane_gate``, which every lane
register but the clock-enable and reset port registers runs on. In the top
they take ``core_clk`` at the root, except in the two clusters nearest the
AHB pins, beside the register file, whose flops take ``hclk``.

Clusters stand on a regular grid over each level's rows, less the macros,
the lanes and the placement blockages, so that no cluster stands in the
channel between the lanes. The bounding box of those rows is cut into cells
of at most 34 x 34 um, and each cell that holds rows gets one cluster at the
centre of its rows. A site is then never more than 24 um from the centre of
its own cell, and the design keeps every site within 25 um of a cluster.
The layout flow creates the clusters at the start of the placement stage,
before the first global placement, as firm cells one site apart, so that
the scan stitch after that placement threads their flops and no later stage
moves, sizes or removes them.

.. list-table:: Spares by level
   :header-rows: 1

   * - Level
     - Grid
     - Clusters
     - Spare cells
     - Share of the level's cells
   * - ``prach_lane``
     - 8 x 5 cells of 31.08 x 29.43 um
     - 33
     - 660
     - 0.61% of 108,145
   * - ``merlin_prach``
     - 16 x 2 cells of 32.10 x 33.48 um
     - 27
     - 548 (27 clusters and 8 revision spares)
     - 1.63% of 33,558

The lane's spares take 0.6% of its cells. The spine is a strip of rows
67.5 um tall and 514 um long, so the 25 um reach, not the cell count, sets
the number of the top's clusters, and they take 1.6% of the top's own cells
(0.1% of the cells under the top). The east half of the spine has one row
of clusters under the accumulator row. The counts are those of ``make
check-spares`` on the final layouts of release 1.4.

``REVISION`` (integration notes and interface specification) is built for a
change in metal. Each of its eight bits is driven by a tie cell of its own
(``metal_tie``), which synthesis keeps and the read multiplexer reads as a
signal. The layout flow places the eight tie cells in a column beside the
register file's nearest cluster and puts a spare tie cell of the other value
(``spare_revision_b``) against each one. Setting a bit is then the move of
one net from its tie cell to the spare beside it.

``make check-spares`` counts the spares of each level by type, finds the
largest distance from any row site to the nearest cluster of the full mix,
and confirms that every spare's inputs are tied, every spare flop is on a
functional clock and a scan chain, and every revision bit has its spare of
the other value beside it.

Metal-only change
=================

Release 1.5 changes the register file in the metal and via layers of release
1.4's top: an access to an unmapped address is refused with the two-cycle
ERROR response, and ``REVISION`` reads 1 (interface specification, section
Release 1.5). The RTL, testbench, model and scripts of 1.4 stay in the tree,
so make still builds 1.4. The change is held as ``eco/rtl.patch`` and
``eco/tb.patch``, which ``make eco-source`` applies to a copy in
``build/eco/src``. The copy is synthesized to its own netlist (``make
eco-synth``), and that netlist, the copy's RTL and the copy's testbench are
what the change is judged against (``signoff/merlin_prach_eco.toml``).

The metal ECO stage (``make merlin_prach-metal-eco``,
``flow/merlin_prach/metal_eco.tcl``) starts from 1.4's final top database,
the output of the timing ECO stage, and writes to ``build/eco/pnr``. In RTL
the change widens ``refuse`` by the unmapped term. At gate level the three
registers that ``refuse`` feeds take new D terms:

.. list-table:: Gate-level change
   :header-rows: 1

   * - Register
     - Old D
     - New D
   * - ``data_write``
     - w
     - w and mapped
   * - ``data_read``
     - r
     - r and mapped
   * - ``error_first``
     - e
     - e or ((w or r) and not mapped)

Here w, r and e are the nets that drove the three D pins, and mapped is
``data_global``'s D and not (a4 and a3 and a2), or ``data_carrier_space``'s
D and not (a4 and a3), where a4 to a2 are the D nets of ``data_index``. A
transfer that is taken and not otherwise refused reaches w or r, so the
terms refuse exactly the unmapped ones. Ten spares of the two clusters
nearest the register file build them (three NAND2, three inverters, an
AO22, two AND2 and an OAI21). ``REVISION`` bit 0 and its tie-high spare
swap nets. The stage frees the spares' inputs from their tie nets, wires
them, destroys the wires of every touched net and routes those again
incrementally. It runs no repair, placement, threshold-voltage swap or
filler removal, so no cell is added, moved, resized or removed, and the
lanes are not touched.

RTL freeze
==========

The RTL is frozen at commit 7a2ac9b, after the changes that the first whole
sign-off runs asked for: the lane's root clock gate takes ``test_mode``
(structure check, lane port read by nothing) and the one-access checks of the
memories start at the first reset (gate-level runs from the all-ones start).
A later RTL change needs a reason from a report, a review or a failing test,
and that reason goes into its commit. Since the freeze, two failing cases
changed the ingress: ``release_edge`` (a first beat in the edge of a copy's
release pulse went into the copy still being read) and ``double_close`` (two
rejected last occasions closed by one first beat were counted as one
against the end queue). Two items of the top's first whole sign-off run
changed the top. The lanes' scan inputs are chained in the RTL as the layout
stitches them, because the equivalence and RTL checks compare every lane
input. The test bypass of ``reset_sync`` is written as two kept terms, a
functional one gated by ``test_mode`` low and a test one gated by it high,
because synthesis had merged the bypass into one gate whose consensus term
kept ``core_rst_n`` in the reset cone in ``func`` (crossings). The core
reset gained its third register stage, copied for the west ports, the east
ports and the logic, because the top's whole sign-off run read 57.3 ps of
port skew at the synchronizer's second stage (clock 295 ps against a port
register mean of 353 ps at SS), which drove ports at both edges and needed
an early clock. The derived
outline above (die 515.75 x 368.28 um, 189,942 um2) is the one that the
layout of this RTL holds from release 1.2 on. Release 1.1 held a die of
538.70 x 384.75 um (207,265 um2), within the same limits.

Release 1.4 adds the read-only ``REVISION`` register at 0x018 and the
``metal_tie`` wrapper behind its bits, because that release puts spare cells
into the base layers and needs a revision field that a change in metal can
set (section Spare cells). The RTL of release 1.5 is not in the tree: it is
``eco/rtl.patch``, applied to a copy (section Metal-only change).

