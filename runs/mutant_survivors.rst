=================
Mutant survivors
=================

The mutation checks of both levels were run on 9f1b596, the RTL with the
``REVISION`` register, with ``signoff run signoff/LEVEL.toml --only mutants
-j 4 --out build/mutants-LEVEL``. The register did not move the draw. Each
level drew the same mutants as on 38a14c6, with the same numbers, and the
same ones survived. The lane left four survivors of its 30 and none of its
20 control mutants, and the top three of its 30 and one control mutant:

::

   prach_lane    pass all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
                 pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
                 survivor 0: rtl/idft256.v:45: second_engine.u_engine_1.in_valid stuck at 1 as the condition of 'if (in_valid) begin'
                 survivor 2: rtl/power_sum.v:137: bit 29 of 'engine_sum + previous' stuck at 0
                 survivor 10: rtl/rf_128x64.v:11: second_engine.u_engine_1.u_delay128.read_enable stuck at 1
                 survivor 24: bit 1 of a constant inverted in 'memwr_v2', in the logic of u_profile.load_previous
   merlin_prach  pass all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
                 pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
                 survivor 5: rtl/occasion_sched.v:478: 'queue_carrier[1] == arrive_carrier' stuck at 0
                 survivor 15: rtl/idft256.v:39: u_lane2.u_engine_0.in_valid stuck at 1 in 'in_valid && in_first'
                 survivor 28: rtl/rf_128x64.v:11: u_lane2.u_engine_0.u_delay128.read_enable stuck at 1
                 survivor 103 (control): rtl/power_sum.v:176: 'first[3]' inverted, in the logic of u_lane0.u_power.pass_threshold

This record covers lane 0, lane 2, lane 24, top 15 and top 103. Lane 10,
top 28 and top 5 keep the answers of the earlier record, summed up in their
own sections at the end.

No test was added. Each of the five acts only in a situation that the top's
rules never create (an incomplete frame, an off-grid restart, a lag run
without its first lag, a new beat in a copy still being read, or a lag power
of 2^28 or more), so no port sequence within the interface specification
shows it as far as the proofs below reach. The testbench notes (section
Mutants that no test reaches) hold the derivation and the proofs' terms.

Lag-power bound (lane 2)
========================

The mutant holds bit 29 of ``power_total`` at 0. The bound through the
transform, from 16-bit samples, puts every lag power that reaches a port
below 158,281,956, which is less than 2^28, so the bit is already 0 wherever
it counts. Each step is a product or a sum that can be checked by hand. The
bound takes the profile store to return the first pass's word in the last
pass, which the bench checks through the reported values but no proof
covers.

Frames of the transform (lane 0, top 15)
========================================

Both mutants act only outside a frame's samples. Lane 0's input register
takes the multiplier's output between frames, and top 15 restarts on a first
sample without valid, which the lane gives only inside a reset, where it
moves the stage control for those edges. Four proofs together show that
neither reaches a valid output under the top's rules:

* ``proof-frame-window`` runs one engine in four states with the input
  register open in every cycle. With every sample outside F and all state at
  F's restart unknown, the 256 outputs of F's window are known in all eight
  scenarios, and the two cases fail (an off-grid restart 300 edges after F
  cuts the window after 44 outputs, and a gap inside F leaves all 256
  unknown).
* ``proof-lane-frames`` proves by induction, under the lane rules, that
  every frame holds 256 valid samples, that a restart within 531 edges of the
  last falls 256 or 512 edges after it, that outside reset no first sample
  comes without valid, and that both engines see the same inputs. It fails
  at edge 30 on a first sample without valid when the reset may be shorter
  than 17 edges.
* ``proof-lane-commands`` proves the scheduler's part of the rules with its
  other inputs free: the lane reset is the core reset four edges late, and
  commands come outside it, on a running lane clock, at least 512 edges apart
  and on the 256-edge grid while the clock runs. On a copy that starts roots
  off the grid it fails at edge 29.
* ``proof-stop-rule`` proves the rule across a stop of the lane clock,
  with the scheduler, ingress, combiner and noise weight joined: the lane
  clock runs for 806 edges after every command. It takes the lanes' noise
  sums no sooner than 806 edges after their command, which the lane proof's
  second run shows, and fails at edge 24 with noise sums at any time.

Each proof uses the others only about earlier edges, so together they hold
by induction over time. One rule stays unproved: the accumulator ends a job
only after the drain's lane reads (its last write comes 273 edges after the
drain starts, and the reads end after 258). The scheduler takes the job's
end as an input, and an early end would start the next drain over the lane
reads of the last. The survivors stay open on this job-end rule.

Earlier-pass words (lane 24)
============================

The mutant drops the reset of one ``load_previous`` stage, so that stage
keeps its value through a reset and can load ``previous_even`` and
``previous_odd`` at a reset edge or one of the two edges after it.
``proof-lane-frames`` proves that every word that ``power_sum`` adds at a
valid lag was loaded after those edges, and loads there are the same in both
designs. Together with the lane's runs of valid lags, each starting at a first
lag, the mutant adds the same words as the design. It stays open on the same
job-end rule.

Pass threshold of the last lags (top 103)
=========================================

The mutant loads ``pass_threshold`` at every valid lag but the first instead
of at the first. Within a pass both take the pass's context. They differ only
when a root's last pass is followed directly by the next root's first pass,
so that the next context reaches the compare of the last three lags. That
context is the threshold register at the next root's first pass start, which
still holds the finishing root's copy and K, so it equals the finishing
root's threshold as long as the copy's energy has not changed since the last
pass started. The record of the earlier draw found the mutant at the lane's
ports when a new first beat entered the copy during the last pass. The top
gives a copy no beat until 517 edges after its last root starts.

``proof-lane-frames`` runs the lane proof a second time with that copy rule
and proves, by k-induction at depth 10 in 45 s, that at every compare of a
last pass the mutant's threshold equals the design's. The run relates the
context queue, the output window, the frame grid and the energy and
threshold registers to the last three commands. The threshold product is
cut to a free value that repeats whenever its factor and energy repeat.
Without the copy rule it fails at edge 27:

::

   failed assertion lane_frames._witness_.check_4818 at lane_frames.sv:421.9-421.91 step 27

An induction at depth 24 with the product in full gave no answer in ten
minutes, nor did ``abc pdr`` in twenty.

``proof-copy-rule`` proves the copy rule on the ingress and the scheduler
joined as in the top, with their other inputs free, by k-induction at depth
24 in 8 s: a lane beat reaches the copy of the last command no earlier than
518 edges after it. Its lemmas tie every queued, arriving or timed copy to
the ingress's held copies and the last command's copy to the queue head or
to its release timer. It counts core edges, which equal the lane's while
the lane clock runs, as the stop proof shows. The survivor stays open on the
job-end rule like the others.

Read enable of the 128-word delay (lane 10, top 28)
===================================================

``rtl/rf_128x64.v`` alone, with the project's model of
``fakeregfile_128x64`` read as logic, was found equal to the same module
with ``ren_in`` tied high, with the model's unknown read data allowed to take
any value (4 s; with it held free there was no answer after 300 s). The
frame-window runs, with the lane proof's frame rules, now cover these
mutants inside the lane as well, since a disabled read returns unknown data
there and F's outputs stay known. They stay open on the job-end rule like
lane 0.

Second queue entry in the end wait (top 5)
==========================================

The equivalence checker gave no answer on the top with the lanes as boxes
(2,247 s) or on the ingress and scheduler joined as in the top (617 s).
SymbiYosys proved on that cut, by k-induction at depth 8 in 4 s, that a
rejected last occasion never arrives while the second queue entry is valid,
which is the only case in which the dropped term is read. With
``copy_available`` tied high in a copy of the ingress the induction failed.
That proof's scripts were not kept, and it was not repeated here.

Proof runs
==========

.. list-table::
   :header-rows: 1

   * - Target
     - Time
     - Result
   * - ``make proofs``
     - 74 s
     - scheduler proof PASS (k-induction, depth 24, 2 s), copy-rule proof
       PASS (depth 24, 7 s), stop-rule proof PASS (depth 24, 5 s), lane
       proof PASS (depth 24, 3 s) and its cover PASS (a command and its
       samples reached by edge 58, 4 s), lane proof with the copy rule PASS
       (depth 10, 45 s), eight frame-window scenarios with 256 known outputs
       each (131 before the reset in ``reset_window``)
   * - ``make proofs-case``
     - 28 s
     - each run fails as it must: off-grid scheduler at edge 29, ingress
       filling a held copy at edge 32, noise sums at any time at edge 24,
       short reset at edge 30, no copy rule at edge 27, off-grid restart,
       gap in a frame

CI runs both after the function checks. Together they take about 100 s of
the 30-minute aim.

Not checked
===========

* The job-end rule, on which all five stay open (section Frames of the
  transform).
* The clock gate of the combiner and the weight, which the stop proof
  leaves open. It shows them idle whenever the core is quiet, which is when
  the gate closes.
* The profile store's return of the first pass's word, on which the lag-power
  bound rests.
* The real threshold product in the pass-threshold run, which is cut.
* Reachability of the later frames under the proofs' rules: the cover runs
  to edge 58 only (a command and its samples), and the output windows lie
  beyond 288 edges, where a cover did not finish.
* The four-state runs rest on the simulator taking an unknown operand of an
  add or multiply to an unknown result, which was seen on a small case, and
  on every control signal being known, which the runs check.
* The top 5 proof of the earlier record (section Second queue entry in the
  end wait).

Figures
=======

.. list-table::
   :header-rows: 1

   * - Level
     - Before (runs on 9f1b596)
     - After (runs on be52ac0)
   * - lane, all
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
   * - lane, control
     - 20 of 20
     - 20 of 20
   * - top, all
     - 27 of 30 (90%)
     - 27 of 30 (90%)
   * - top, control
     - 19 of 20 (95%)
     - 19 of 20 (95%)

The proofs change no figure, because the sign-off check counts a survivor
until it is caught or its own proof replaces it. The runs took 4 min 32 s
(lane) and 10 min 15 s (top) before, and 5 min 36 s and 11 min 36 s after,
when they ran side by side with the proofs.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Answer
     - Commit
     - Status
   * - lane 2
     - lag-power bound
     - 39a4dec
     - equivalent at every valid lag, taking the profile store's function as
       the bench shows it
   * - lane 0, top 15
     - frame window, lane, scheduler and stop-rule proofs
     - f5f13b2, 1548e41
     - open on the job-end rule
   * - lane 24
     - lane, scheduler and stop-rule proofs
     - f5f13b2, 1548e41
     - open on the job-end rule
   * - top 103
     - lane proof with the copy rule, copy-rule and stop-rule proofs
     - 4dcd5cd, 8ec219a, 1548e41
     - open on the job-end rule
