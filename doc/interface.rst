======================
Merlin-PRACH interface
======================

This is what is seen at the ports and registers of ``merlin_prach``. Times are
``core_clk`` edges unless ``hclk`` is named.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.45 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, low active
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 400 MHz, asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, low active, released in step with ``hclk``
   * - ``prach_valid``
     - in
     - 1
     - core
     - beat valid
   * - ``prach_ready``
     - out
     - 1
     - core
     - beat ready (registered)
   * - ``prach_data``
     - in
     - 512
     - core
     - one subcarrier of 16 antennas, antenna a in bits ``32a+31:32a``, I in
       the low 16 bits, Q in the high 16 bits
   * - ``prach_first``
     - in
     - 1
     - core
     - first beat (subcarrier 0) of an occasion
   * - ``prach_last``
     - in
     - 1
     - core
     - last beat (subcarrier 138) of an occasion
   * - ``prach_carrier``
     - in
     - 1
     - core
     - carrier of the occasion, read on the first beat
   * - ``prach_occasion``
     - in
     - 3
     - core
     - occasion index within the repetition, read on the first beat
   * - ``report_valid``
     - out
     - 1
     - core
     - report beat valid (registered)
   * - ``report_ready``
     - in
     - 1
     - core
     - report beat ready
   * - ``report_data``
     - out
     - 64
     - core
     - report beat (registered)
   * - ``report_last``
     - out
     - 1
     - core
     - final beat of a repetition (registered)
   * - ``hsel`` ``haddr[11:0]`` ``htrans[1:0]`` ``hwrite`` ``hsize[2:0]``
       ``hburst[2:0]`` ``hprot[3:0]`` ``hready`` ``hwdata[31:0]``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]`` ``hreadyout`` ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - interrupt, high while an enabled interrupt status bit is set
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; clock gate test enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode: reset synchronizer bypassed (the core reset registers
       after it stay, as scan flip-flops)
   * - ``scan_in[8:0]`` ``scan_out[8:0]``
     - in, out
     - 9
     -
     - chains 0 to 7 on ``core_clk``, chain 8 on ``hclk``

``haddr[1:0]``, ``htrans[0]``, ``hburst`` and ``hprot`` are not used
(section Registers). ``scan_en`` and ``test_mode`` are low in functional
operation. In test, ``test_mode`` is high throughout, and ``scan_en`` is high
while the chains shift and low for each capture cycle.

PRACH input
===========

The input follows valid/ready rules: once ``prach_valid`` is high it stays
high with stable data until the beat is accepted. ``prach_ready`` may change
without regard to ``prach_valid``.

Length check
------------

* A beat with ``prach_first`` starts an occasion and latches
  ``prach_carrier`` and ``prach_occasion``. If an occasion was still open, that
  one is rejected.
* A beat without ``prach_first`` while no occasion is open is accepted and
  dropped.
* An occasion is taken when its beat with ``prach_last`` is its 139th.
  With ``prach_last`` on any other beat it is rejected. Beats after the 139th
  are accepted and dropped until ``prach_last``.
* An occasion whose index is not below the carrier's ``OCCASIONS`` is
  rejected and opens no repetition.
* An occasion for a carrier with ``ROOTS`` = 0 is accepted and dropped. It
  is neither taken nor rejected and opens no repetition.

A rejected occasion counts in ``REJECTED`` and sets ``IRQ_STATUS.REJECT``. Its
copy is free again at once.

Ready
-----

``prach_ready`` is high only while all of these hold:

* the core is out of reset and both carriers' configurations have been
  loaded since the core reset ended;
* the lane clocks run and have run for ``WAKE`` cycles (see below);
* a copy of the occasion buffer is free or is being filled;
* at most eight jobs and at most one rejected last occasion wait (see
  below).

After the accept of a taken occasion's last beat, ``prach_ready`` stays high
only if the other copy is free. The copy of an occasion becomes free 517
cycles after its last root started.

The limit on waiting work holds at edge e when, after edge e − 2, no more than
eight jobs and no more than one rejected last occasion wait. A rejected last
occasion is a rejected occasion whose index is its carrier's last
(``OCCASIONS`` − 1). It ends the repetition, and a search job for it joins
the job queue (see the design plan, section Occasion pipeline). It waits
from the edge after the accept that rejects it, which is the accept of its
last beat or of the next first beat, up to the edge before its search joins.
A job waits after each edge from the one at which it joins to the one
before it starts, and it starts one edge after it joins at the earliest.

At most one job joins per edge. The drain of a root joins at the edge at
which the root starts, and the search of a taken last occasion one edge
after its last root starts. The search of a rejected last occasion that is
rejected by the accept at edge a joins at the first edge from a + 5 at which

* no drain and no search of a taken last occasion joins,
* every older rejected last occasion has joined, and
* every root of the youngest occasion of its carrier taken before it has
  started at an earlier edge.

The ingress passes on one closed occasion per edge. A beat with both
``prach_first`` and ``prach_last`` that is accepted while an occasion is open
closes both at one edge, the open one first. The second, and every rejected
occasion that closes at one of the edges directly after it, reaches the
scheduler one edge late, so a rejected last occasion among them joins from
a + 6.

For example, rejected last occasions of 5 beats sent back to back, with
nothing queued, never have two waiting. With 3 beats, last beats accepted at
a and a + 3 both wait after edge a + 4, so ``prach_ready`` is low at edge
a + 6. Since the search of a repetition with n = 0 takes 8 cycles, a long run
of such occasions also fills the job queue.

Wake-up
-------

When the lanes are stopped, ``prach_ready`` is low. If ``prach_valid`` is
sampled high at edge t while the lanes are stopped, the lane clocks start
and ``prach_ready`` is high at edge t + 8 at the earliest, so the first beat
of an occasion that arrives from idle is accepted at edge t + 8. The lanes
stop when no occasion is open or buffered, no root is in process and no job
is waiting. A ``prach_valid`` sampled high at the edge at which they stop
counts as sampled while they are stopped.

Reports
=======

``report_valid``, ``report_data`` and ``report_last`` are registered. Once
``report_valid`` is high, the beat stays unchanged until it is accepted.

A repetition of carrier c produces its detection beats, in the order of
root index and then zone, followed by one final beat with ``report_last``
high. Reports of two repetitions never interleave.

.. list-table:: Detection beat (``report_last`` low)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - 01
   * - 61
     - carrier
   * - 60:58
     - root index j (position in ``ROOT_*``)
   * - 57:50
     - zone index
   * - 49:42
     - lag of the peak (aligned lag, 0 to 255)
   * - 41:38
     - n, occasions taken in the repetition
   * - 37:32
     - 0
   * - 31:0
     - accumulated value at the peak

.. list-table:: Final beat (``report_last`` high)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - 10
   * - 61
     - carrier
   * - 60:49
     - detection beats sent for this repetition
   * - 48:45
     - n, occasions taken in the repetition
   * - 44:37
     - repetition number of the carrier since core reset, modulo 256, 0
       for the first
   * - 36:0
     - 0

Order of repetitions
--------------------

Taken occasions start their roots in the order in which they are taken,
whatever their carriers, and every root of one occasion starts before the
first root of the next. Jobs start in the order in which they join, and each
job runs to its end before the next one starts. Searches, and with them the
reports of their repetitions, therefore follow the join order given under
Ready. Rejected last occasions are searched in the order in which they
close. The search of a repetition reads the accumulators after the last drain
of its occasions has written them and before the first drain of the
carrier's next repetition overwrites them.

Where jobs could join at the same edge, the join rule under Ready orders them
as follows.

.. list-table::
   :header-rows: 1

   * - Jobs at one edge
     - Outcome
   * - drain of a root of either carrier, search of a rejected last occasion
     - the drain joins, the search at a later edge
   * - search of a taken last occasion, search of a rejected last occasion
     - the taken one joins, the rejected one at a later edge
   * - searches of two rejected last occasions
     - the one that closed first joins
   * - drain, search of a taken last occasion
     - cannot meet, since roots start at least 512 edges apart

The last root of an occasion that ends a repetition thus delays a rejected
last occasion that meets its start by two edges, one for its drain and one
for its search. With
no older rejected last occasion and no root of its own carrier left to
start, the search of a rejected last occasion whose rejecting accept is at
edge a goes ahead of the drain of every root started at edge a + 6 or later,
or a + 7 or later when it reaches the scheduler one edge late. It goes behind
the drain of every root started earlier and behind the search of a
repetition that such a root ends.

Zones and detection
-------------------

The zone width W is ``ZONE_WIDTH`` for values 2 to 255 and 256 for 0 and 1.
Zone z holds lags ``z·W`` to ``min(255, z·W + W − 1)``. The peak of a zone is
its largest accumulated value; on a tie the lowest lag wins. A zone is
reported when its peak is greater than ``THRESHOLD × n`` (unsigned, 36-bit
product). n counts the occasions taken in the repetition up to 15 and stays
at 15 beyond, in ``THRESHOLD × n`` and in both beats. Only roots 0 to
``ROOTS − 1`` are searched.

Back-pressure
-------------

The search issues a read only while at most one beat waits in its
eight-beat report FIFO, since up to seven beats can still be in flight
behind the read. Only the search pauses. A drain that has started completes,
but the jobs queued behind a paused search wait, and once four roots wait to
be drained the root starts wait too. When both copies of the occasion buffer
are then full, ``prach_ready`` falls. No beat or accumulator update is lost,
however long ``report_ready`` stays low. With ``report_ready`` held high the
report cycles are those of the model.

Registers
=========

The registers are 32 bits wide on the AHB-Lite slave, with zero wait states.
Only word transfers (``hsize`` = 2) are served; any other size gets a
two-cycle ERROR response and has no effect. A word transfer is aligned, so
``haddr[1:0]`` are not decoded. A transfer is taken when ``hsel``,
``htrans[1]`` and ``hready`` are high, so NONSEQ and SEQ are served alike
and ``htrans[0]`` is not used. The slave serves each beat of a burst as a
single transfer and treats every protection type alike, so ``hburst`` and
``hprot`` are not used either. Unmapped addresses read as zero
and ignore writes, with an OKAY response. A write to a read-only register is
ignored with an OKAY response. ``COMMIT`` and every reserved bit read as
zero. A read directly behind a write to the same register returns the new
value.

``REVISION`` gives the revision of the layout's metal layers. It is 0 in
release 1.4 and is raised by each change that is made in the metal and via
layers alone, on the same base layers.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D505243
     -
   * - 0x004
     - ``COMMIT``
     - WO
     - 0
     - bit c: commit carrier c's configuration
   * - 0x008
     - ``STATUS``
     - RO
     - 0x03
     - bit 0, 1: carrier 0, 1 busy; bit 2, 3: carrier 0, 1 commit pending;
       bit 4: status valid
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - bit 0, 1: repetition of carrier 0, 1 ended; bit 2: occasion rejected
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bits 2:0, as ``IRQ_STATUS``
   * - 0x014
     - ``COUNTS``
     - RO
     - 0
     - bits 7:0, 15:8: repetitions ended for carrier 0, 1; bits 23:16:
       ``REJECTED``, occasions rejected; all modulo 256, since core reset
   * - 0x018
     - ``REVISION``
     - RO
     - 0
     - bits 7:0: metal revision; bits 31:8: zero
   * - 0x100 + 0x40·c
     - ``CONFIG``
     - RW
     - 0x00104001
     - bits 3:0 ``ROOTS`` (0 to 8, 0 disables the carrier, above 8 reads as
       written and counts as 8); bits 7:4 ``OCCASIONS`` (1 to 8, 0 counts
       as 1, above 8 as 8); bits 15:8 ``K``; bits 23:16 ``ZONE_WIDTH``
   * - 0x104 + 0x40·c
     - ``THRESHOLD``
     - RW
     - 0x00000800
     - detection threshold per occasion, accumulator units
   * - 0x108 + 0x40·c
     - ``ROOT_0_3``
     - RW
     - 0x01010101
     - byte j: root u of root index j
   * - 0x10C + 0x40·c
     - ``ROOT_4_7``
     - RW
     - 0x01010101
     - byte j−4: root u of root index j
   * - 0x110 + 0x40·c
     - ``OFFSET_0_3``
     - RW
     - 0
     - byte i: timing offset in lags of occasion index i
   * - 0x114 + 0x40·c
     - ``OFFSET_4_7``
     - RW
     - 0
     - byte i−4: timing offset of occasion index i

Configuration and status
------------------------

Software writes a carrier's ``CONFIG`` to ``OFFSET_4_7`` and then writes 1 to
its bit of ``COMMIT``. The commit is pending (``STATUS``) until the core has
taken the configuration. The core takes it only at an edge at which the
carrier is idle, that is no repetition of the carrier is open and no
occasion of the carrier is being received. A repetition is open from the
first beat of its first occasion until its final beat is accepted.

* A write to a carrier's registers while its commit is pending gets an ERROR
  response and has no effect. Software waits for the pending bit to clear.
  This already holds for the transfer directly behind the ``COMMIT`` write,
  and a read of ``STATUS`` there shows the commit pending.
* A commit to a busy carrier stays pending until the carrier's open
  repetitions have ended; occasions that arrive meanwhile use the old
  configuration. A repetition can open before the final beat of the one
  before it, so a carrier whose occasions arrive without a pause can hold
  its commit pending indefinitely.
* An occasion uses the configuration in force after the edge at which its
  first beat is accepted. A configuration taken at that edge applies to it.
* Writing 1 to ``COMMIT`` for a carrier whose commit is already pending has
  no further effect.

Status (busy bits, counts, repetition ends and rejects) is sent from the
core continually, at most 8 ``hclk`` cycles apart, and ``STATUS.status
valid`` is set once the first status since the last reset of either side
has arrived. Until then both busy bits read 1. ``IRQ_STATUS`` bits 0 to 2 are
set when the status shows a change of the corresponding count. The first
status after a reset of either side is taken as a new baseline and sets no
bit, so counts that restart at zero after a core reset raise no interrupt.

An AHB read of ``STATUS`` or ``COUNTS`` returns the last status received; a
status arriving in the same ``hclk`` cycle as the read is seen by the next
read. A ``COMMIT`` write and a write to ``IRQ_STATUS`` in the same cycle as
a status arrival both take effect; a W1C clear wins over a new setting of
the same bit only if they fall in different cycles (a set in the same cycle
wins).

Release 1.5
-----------

Release 1.5 changes the register file of release 1.4 in two ways, both made
in the metal and via layers alone.

.. list-table::
   :header-rows: 1

   * - Access
     - Release 1.4
     - Release 1.5
   * - word transfer to an unmapped address (0x01C to 0x0FC, 0x118 to
       0x13C, 0x158 to 0xFFC)
     - OKAY; a read returns zero, a write is ignored
     - two-cycle ERROR response, as for a transfer that is not a word; no
       effect
   * - read of ``REVISION``
     - 0
     - 1

Mapped addresses are 0x000 to 0x018 and 0x100 to 0x114 and 0x140 to 0x154.
Everything else in this section holds for both releases, including the
ERROR response to a write to a carrier's registers while its commit is
pending. As in release 1.4, the transfer directly behind an ERROR response
is served normally.

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n`` alone
     - 17 ``core_clk`` cycles and 4 ``hclk`` cycles
     - If edge F is the first to sample ``core_rst_n`` low, the core is in
       reset from edge F + 3 up to and including edge R + 2, where edge R
       is the first to sample ``core_rst_n`` high.
       Occasions, roots, jobs and reports in flight are dropped,
       ``prach_ready`` and ``report_valid`` are low from the edge the core
       enters reset, counts restart at zero, and the next taken occasion of
       each carrier starts a new repetition. The fabric side sees the reset
       through a synchronizer, shows status as not valid, and once the core
       has left reset sends both carriers' configurations again from the
       registers (both commits show pending meanwhile). ``prach_ready``
       stays low until both have been loaded. The lanes leave reset
       stopped, so ``prach_valid`` sampled high at edge R + 3 or later wakes
       them.
   * - ``hresetn`` alone
     - 1 ``hclk`` cycle
     - Registers return to their reset values and the interrupt clears. The
       core keeps running its configuration; an open repetition completes
       and its reports are sent. A configuration transfer cut by the reset
       is taken by the core completely or not at all. Status shows not
       valid until fresh status arrives. The first transfer after the
       release is served.
   * - both
     - the longer of the two
     - as both of the above

After power-up ``prach_ready`` and ``report_valid`` are undefined until the
core enters its first reset (edge F + 3), so the front end and the report
sink must not count a transfer before then.

A transfer in the first ``hclk`` cycle after ``hresetn`` rises is served
normally. After ``core_rst_n`` rises, AHB accesses are served at once;
configuration loads start after the core has left reset.

Crossings
=========

Configuration crosses from ``hclk`` to ``core_clk`` on one four-phase
request and acknowledge handshake per carrier. The data is copied into a
shadow register one ``hclk`` cycle before the request rises and held there
until the acknowledge, because a fabric reset returns the registers to
their reset values at once while the core may still see the old request.
After its own reset the core takes only a request that it has first seen
low, so the first load after a core reset is always the resend. A commit
that is pending at a core reset is served by the resend. A fabric reset
leaves an outstanding resend in place, and it then carries the registers'
reset values. No transfer starts in the three ``hclk`` cycles after
``hresetn`` is released. Status crosses from ``core_clk`` to ``hclk`` on its
own four-phase handshake, whose data the core holds while the request is
high. Each request and acknowledge passes a ``sync_2ff``. A reset of either
side drives its own handshake signals to idle; the other side completes or
abandons the transfer by the four-phase rules, so the outcome never depends
on earlier traffic.

Lane boundary
=============

The lane ports, all registered on both sides:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``rst_n``
     - in
     - 1
     - lane clock; synchronous reset, low active, low for at least 17
       cycles
   * - ``clk_en``
     - in
     - 1
     - lane clock enable at the lane's root gate; ``in_*``, ``cmd_*`` and
       ``drain_*`` are sampled only at an edge after one that sampled
       ``clk_en`` high
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, out
     - 1, 1, 8, 8
     - scan
   * - ``in_valid``, ``in_copy``, ``in_first``, ``in_addr``, ``in_data``
     - in
     - 1, 1, 1, 8, 128
     - one subcarrier of four antennas into copy ``in_copy`` at word
       ``in_addr``; ``in_first`` restarts the copy's energy sum
   * - ``cmd_valid``, ``cmd_copy``, ``cmd_slot``, ``cmd_root``, ``cmd_k``
     - in
     - 1, 1, 3, 8, 8
     - start one root: copy, profile slot, root u, noise factor K. A
       command comes 256·k edges after the previous one, k at least 2 with
       two engines and 4 with one, or at any edge after the previous root's
       ``stat_done``.
   * - ``stat_done``, ``stat_noise_sum``, ``stat_noise_count``
     - out
     - 1, 40, 9
     - root complete, with its noise sum and count
   * - ``drain_start``, ``drain_slot``
     - in
     - 1, 3
     - start reading a profile slot
   * - ``drain_valid``, ``drain_data``
     - out
     - 1, 32
     - one lag power per cycle, lags 0 to 255 in order
