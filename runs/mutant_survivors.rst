=================
Mutant survivors
=================

The mutation draws of this RTL (whole and release runs on 38a14c6) left
four survivors of the lane's 30 (26 caught), one of its 20 control mutants,
three of the top's 30 (27 caught) and one of its control mutants. Each was
applied to its own instance in a copy of the RTL of 38a14c6 and run through
all nine bench runs and 38 more seeds of ``test=both_resets``, and each of
the first eight still passes. No test was added for them, because none of
them changes the top's ports under the interface specification as far as
was found. The lane's control survivor is now caught by the regenerated
``threshold_edges`` case. The equivalence checker's commands and verdict
lines are kept in ``tools/`` beside the other log excerpts.

Read enable of the 128-word delay (lane 10, top 28)
---------------------------------------------------

``rtl/rf_128x64.v`` was compared alone, with the project's model of
``fakeregfile_128x64`` read as logic, against the same module with
``ren_in`` tied high. The model returns unknown data on a cycle with
``ren_in`` low, and the check lets that unknown take any value, so the tied
enable returns one of the values that the design allows. The check passed in
4 s. With the unknown held free it gave no answer after 300 s, as expected,
since the design's own read data is then undefined.

Second queue entry in the end wait (top 5)
------------------------------------------

The equivalence checker gave no answer on the top with the lanes as boxes
(2,247 s) or on the ingress and scheduler joined as in the top, with every
other input free (617 s). SymbiYosys then proved on that same cut, by
k-induction at depth 8 in 4 s, that a rejected last occasion never arrives
while the second queue entry is valid. The dropped term is read only in that
case, so the mutant and the design take the same states. The proof rests on
lemmas that are proved with it: every buffered copy has exactly one token on
its way to the queue, in the queue or in its release timer, an open occasion
fills a free copy, and ``prach_ready`` is low while both copies are taken.
With ``copy_available`` tied high in a copy of the ingress the induction
fails, as it should.

Restart without a valid sample (top 15)
---------------------------------------

Alone, ``idft256`` differs at the delay macro's write enable after 8 cycles.
In the lane a one-cycle ``rst_n`` pulse six or seven edges after a command
kills a first sample's valid in the occasion buffer while its first flag
passes on, and the mutant then starts a frame. The lane's reset follows the
core reset, which lasts at least 17 cycles. Under that rule SymbiYosys proved
that, outside reset, neither engine sees a first sample that is not valid
(k-induction at depth 24, 1 s). The proof still holds with a rule of 11
edges and fails at 10. Inside a reset both designs reset the position, the
frame grid and the valid flags, but the mutant's position counter runs
differently for those cycles, so the butterflies leave other data in the
delays. That this data never reaches a valid output is not proved, so the
survivor stays open.

Sample register between frames (lane 0)
---------------------------------------

Alone, ``idft256`` differs at the 64-word delay's write data after 164
cycles. In a lane simulation with a one-cycle reset pulse eight or nine edges
after a command, two invalid samples with real read data fall inside a frame
and the drained profile differs. At the top every frame holds 256 valid
samples, and the register only takes other data between frames. No proof was
finished. A k-induction on the frame samples alone gave no answer without
lemmas on the command position, and the rest of the claim needs the delay
argument above.

Bit 29 of the lag power (lane 2)
--------------------------------

Alone, ``power_sum`` differs at ``power_total[29]`` after 7 cycles, because
its engine inputs are free there. The bound in ``tb/README.rst`` keeps every
lag power below 2^28 at the top, and the ``full_scale`` case reaches
2^26.97, but no tool proved the bound through the transform.

Stale load of the earlier pass (lane 24)
----------------------------------------

Alone, ``profile_store`` differs at ``previous`` after 14 cycles. In the
lane the checker found a difference at a profile macro's write data after
191 cycles (2,334 s). Commands a few cycles apart and a stopped lane clock
made the engine give valid lags with no first lag, so a stale earlier-pass
value was added. The top sends commands only on the 512-cycle root grid,
where every pass loads both values at its first lag, but this was not
proved.

Pass threshold of the last lags (top 103)
-----------------------------------------

Alone, ``power_sum`` differs at ``stat_noise_count`` after 18 cycles. A lane
simulation shows the mutant at the lane's ports. Root A runs on copy 0 at
K = 255, copy 0 takes a new first beat of zero data during A's last pass,
and root B follows straight after A. B's first-pass context then carries a
threshold of 0, and the mutant compares A's last three lags against it. The
noise count is 253 in the mutant and 256 in the design. At the top a copy is
locked until 517 cycles after its last root starts, so the context that B
carries equals A's threshold. This was not proved.

Energy bit held from the other copy (lane control 94)
-----------------------------------------------------

The mutant inverts the write select of bit 5 of copy 0's ``energy_low``, so
the bit keeps its value while copy 0 accumulates and takes the sum's bit
while copy 1 accumulates. Copy 0's energy then runs with the bit held at the
value of copy 1's last sum, and the error takes the sign of that bit. At
K = 16 an energy less than 8 above a step has bits 3 to 19 clear and one at
most 8 below a step has them set. In ``threshold_edges`` lane 0 filled copy 0
below a step right after copy 1 held an energy above one, so only the first
occasion could catch the mutant, and whether it did depended on the case
played before it. Since ``reject_meets_root`` joined the directed run, the
mutant passed.

The case now has a fifth occasion on copy 0 with the lane roles of the
fourth, so every copy is also filled right after the other copy held
energies in the same roles. The first four occasions are unchanged. With the
new case the directed run fails on the mutant at report beat 1,044, in the
fifth occasion, and all nine runs pass on the design.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Before
     - After
   * - lane 10, top 28
     - survived, proof undecided
     - equivalent at ``rf_128x64``
   * - top 5
     - survived, proof undecided
     - condition unreachable (SymbiYosys), checker undecided
   * - lane 0, lane 2, lane 24, top 15, top 103
     - survived, proof undecided
     - not equivalent below the top, open at the top
   * - lane control 94
     - survived
     - caught by ``test=directed`` (``threshold_edges``)
