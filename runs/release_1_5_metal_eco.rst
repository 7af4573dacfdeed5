==================================
Release 1.5: metal-only ECO of top
==================================

Release 1.5 refuses an access to an unmapped address with the two-cycle
ERROR response and makes ``REVISION`` read 1 (interface specification,
section Release 1.5). It is made on release 1.4's final top database, in
metal and via layers alone (plan, section Metal-only change).

Patch
=====

``eco/rtl.patch`` adds the unmapped term to ``refuse`` in
``rtl/ahb_regs.v`` and sets ``METAL_REVISION`` to 1::

   +  wire global_register = address_global && !(haddr[4] && haddr[3] && haddr[2]);
   +  wire unmapped = !(global_register || carrier_register);
   -  wire refuse = access && (!word_size || (hwrite && carrier_register && locked[address_carrier]));
   +  wire refuse = access && (!word_size || unmapped || (hwrite && carrier_register && locked[address_carrier]));

``eco/tb.patch`` replaces the registers run's check that unmapped addresses
read as zero with an OKAY response, the one check of 1.4 that 1.5 reverses,
by a sweep of all 1,024 words of the slave, and expects ``REVISION`` to
read 1 (``eco/README.rst``). The copy's bench passes its nine runs on the
copy's RTL (``make eco-bench``) and fails the registers run on the RTL of
1.4, on ``REVISION`` and on an unmapped address (``make eco-bench-case``).
The copy synthesizes to 18,145 cells against 18,141.

Layout change
=============

``make merlin_prach-metal-eco`` reads 1.4's final top database and took 8 s
on 8 threads. It wired the gate-level change of the plan into ten spares and
swapped ``REVISION`` bit 0 onto its tie-high spare::

   metal eco: upper_pair on spare_c24_nand2_0
   metal eco: upper_both on spare_c24_inv_1
   metal eco: global_word on spare_c24_nand2_1
   metal eco: mapped on spare_c24_ao22
   metal eco: unmapped on spare_c24_inv_0
   metal eco: write_mapped on spare_c24_and2
   metal eco: read_mapped on spare_c23_and2
   metal eco: no_refusal on spare_c24_oai21
   metal eco: no_error on spare_c23_inv_1
   metal eco: error_any on spare_c23_nand2_0
   metal eco: 11 spares used, 19 nets routed again

The router's incremental detailed route left one spacing fault after its
first pass and none after the second. In clearing it the router moved the
wires of nets beside the 19, so the sign-off's frozen check counts 75 nets
with new wiring. The new paths meet with room: the worst hold path through
the spares has +75.9 ps at FF and the worst setup path +566.7 ps at SS
(router extraction), both in ``hclk``.

.. list-table:: Release 1.4 against 1.5 (whole sign-off runs with ``--record``)
   :header-rows: 1

   * - Figure
     - 1.4 top
     - 1.5 top
   * - ``frozen`` (base layers, pins, outline, ports)
     - not configured
     - 0 changes each
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets with new wiring
     -
     - 75
   * - setup SS / hold FF
     - +13.299 / +13.108 ps
     - +13.265 / +13.108 ps
   * - static drop VDD / VSS
     - 1.573% / 1.351%
     - 1.573% / 1.351%
   * - power
     - 776.6 mW
     - 776.6 mW
   * - wire length
     - 378,387 um
     - 378,634 um
   * - verdict
     - SIGNOFF PASS, 30 checks (2,346 s)
     - SIGNOFF PASS, 30 checks (2,171 s)

The ECO's run proves the layout equal to the copy's netlist (``equiv``) and
to the copy's RTL (``rtl``), runs the copy's bench on the RTL and on the
netlists, and draws the copy's mutants (same survivors as 1.4). The layer
comparison of the two GDS files (``make compare-masks``, 8.5 minutes) finds
the same 135,059 placed cells, and changes in M1 to M7 and V1 to V6 alone.

What failed on the way
======================

The first ECO layout failed the ECO's goals with ``cells_added`` 1 and
``cells_removed`` 1 while ``frozen`` passed: the spare tie cells had no net,
and netlists written from a layout leave such cells out, so the spare that
the change connected looked new and the tie cell that it freed looked gone.
Release 1.4 now gives each spare tie cell a net of its own with no load
(runs/release_1_4_spares.rst), and the ECO swaps the two cells' nets.

The equivalence checker gave no answer on the ECO's netlist against the
copy's RTL when it was given the synthesis hints of 1.4: after 9.7 minutes
it had paired no registers and named the fabric reset as a likely cause.
With the copy's own hints it proved them equal in 9.7 minutes.

Not run
=======

The change was not timed in the hand-off views beyond the read-back of
``make check-handoff``; the lanes were not laid out again, since the change
does not reach them.
