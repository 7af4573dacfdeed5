==================================
Idle power at the sign-off corner
==================================

The specification's idle-power target, like every other target, is given
at SS, 0.63 V and 100 C. Up to the release runs of 5ff1eda the idle-power
check read the typical (TT) cell views, where leakage is far lower: the
LVT views give ``INVx2_ASAP7_75t_L`` 0.97 nW at TT against 12.3 nW at SS
with its input high, and ``DFFHQNx1_ASAP7_75t_L`` 2.22 nW against 21.5 nW
as the state average. Once the lanes are gated,
the idle floor is mostly leakage and the clocks that keep running, so the
TT figure understated the floor.

Since 50f01aa the power run reads the SS views of every standard-cell
library (``POWER_CORNER`` in ``mk/checks.mk``), and the check prints the
corner with its ratio. The activity, windows and parasitics are unchanged.
The memories have a typical view only, so their power is an estimate; it
is reported beside the ratio but is not part of it.

Result
======

``make signoff SIGNOFF_FLAGS=--release`` of 598f7b4 (runs/make_signoff.rst,
section Idle power at SS), release 1.4::

   window       from ns      to ns    seq mW   comb mW  clock mW  cells mW   leak mW macros mW annotated
   workload     466.997  46968.794   114.923   167.324    34.489   316.736     9.889   449.573     99.4%
   idle       47106.714  51244.314     1.869    12.280     2.417    16.566    13.795    12.374     99.4%
   idle power at SS: 5.23% of the workload's standard-cell power (limit 15%)
   IDLE POWER PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - TT (make signoff of 5ff1eda)
     - SS (make signoff of 598f7b4)
   * - idle, standard cells
     - 5.41 mW
     - 16.57 mW
   * - workload, standard cells
     - 369.33 mW
     - 316.74 mW
   * - ratio, release 1.4
     - 1.46%
     - 5.23%
   * - ratio, release 1.5
     - 1.46%
     - 5.23%

At SS the idle floor is 83% leakage (13.80 of 16.57 mW) and three times the
TT floor, while the workload's standard-cell power is lower than at TT, so
the ratio rises from 1.46% to 5.23% and stays within the specification's
15%. Leakage differs between
the windows (9.89 mW in the workload, 13.80 mW idle) because the views give
it by the cells' input states, which the two windows' activity sets apart.

Not run: the ratio at FF or with an SS view of the memories, which the kit
does not have.
