===================================
Commit held through a lone occasion
===================================

A carrier counts as busy in the scheduler while it receives an occasion,
while the occasion's outcome passes the three outcome registers, and then
while its repetition is open or its final beat is due. A commit is taken
only at an edge at which the carrier is not busy (interface specification,
section Configuration and status). The terms join without a gap only if
each outcome register counts its own carrier.

The fault below makes the second outcome register count the other carrier.
It was run against the testbench of 8abf7fa, with ``rtl/occasion_sched.v``
changed in a copy under ``build/`` and every other file as committed::

   old: | (delay_valid[1] & (delay_record[1][6] == c))
   new: | (delay_valid[1] & (delay_record[1][6] != c))

All nine runs passed. In every run that commits to a busy carrier, something
else of that carrier covered the edge at which the outcome sits in that
register: the next occasion's first beat, an open repetition, or a final
beat already waiting on the report port. No run committed during an occasion
that was followed by nothing else of its carrier, so no run could see the
carrier go idle for that one edge.

Test added
==========

Run ``test=registers`` now commits a new configuration of carrier 1
(``OCCASIONS`` = 2) after the first ten beats of a lone occasion, with
``report_ready`` low. It reads ``STATUS`` once before the remaining beats
and 40 times after the last beat, and once more 3,000 cycles later with the
final beat waiting on the port, and the commit must be pending every time.
The final beat must then carry the old configuration (repetition 2, n = 1),
the commit must clear, and two further occasions must form one repetition
on the new configuration (repetition 3, n = 2). The carrier is returned to
its reset configuration before the reset checks that follow.

The top's sign-off configuration plants the fault as
``fault_commit_inside_repetition``, which ``test=registers`` must catch.

.. list-table::
   :header-rows: 1

   * - Design
     - Testbench of 8abf7fa
     - Testbench of 96d48d8
   * - as committed
     - nine runs pass
     - nine runs pass (``make bench``, 14.1 s of processor time)
   * - fault in the second outcome register
     - nine runs pass
     - ``test=registers`` fails
   * - the same fault in the first or third register
     - not run
     - ``test=registers`` fails

The fault's failure, from ``signoff run signoff/merlin_prach.toml --only
bench,faults`` on the tree of 999c4b9::

   PASS  bench        13 of 13 items passed, 36 s
   PASS  faults       5 of 5 items passed, 119 s
   fault_commit_inside_repetition: caught by bench:run/test=registers:
     BENCH FAIL at 8096.537 ns (registers): STATUS 00000012, read 2 after the
     last beat: commit to carrier 1 taken inside its repetition

``STATUS`` 0x12 shows carrier 1 busy with no commit pending: the core took
the configuration at the edge that moves the outcome on from the second
register, four edges after the last beat was accepted. Reads 0 and 1
still showed the commit pending, because the status crossing brings the
change a few ``hclk`` cycles later.

No RTL was changed. The fault acting in the other direction (carrier 0 busy
for one edge while carrier 1's outcome is in the register) delays a commit
of carrier 0 by one edge. That shows at the ports only when a first beat of
carrier 0 is accepted at that edge, and no run aims at it; the test above
catches the fault without it.

The whole ``make signoff SIGNOFF_FLAGS=--release`` of 999c4b9 ran the new
test at every configuration: the top's ``bench`` passed 13 of 13 runs, its
``gatesim`` 18 of 18 on the synthesized and final netlists, and its
``faults`` 5 of 5, and 1.5's top ran the same test in its patched bench
(``runs/make_signoff.rst``, section Testbench with the commit test).
