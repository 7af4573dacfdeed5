===========
Release 1.5
===========

Release 1.5 changes the top, ``merlin_prach``, in its metal and via layers
alone, on the layout of release 1.4. The lanes are not touched. The register
file changes in two ways:

* An access to an unmapped address gets the two-cycle ERROR response that a
  transfer of another size already gets, and has no effect.
* ``REVISION`` reads 1.

The mapped addresses are the global registers from 0x000 to 0x018 and the
carrier registers from 0x100 to 0x114 and from 0x140 to 0x154. Every other
word of the slave's 4 KB space is unmapped.

Patches
=======

The RTL, testbench, model and scripts of release 1.4 stay as they are.
Release 1.5 is held as two patches against them, which are applied to a copy.

.. list-table::
   :header-rows: 1

   * - Patch
     - File
     - Change
   * - ``rtl.patch``
     - ``rtl/ahb_regs.v``
     - An address outside the map is refused like a transfer of another
       size. ``METAL_REVISION`` is 1.
   * - ``tb.patch``
     - ``tb/merlin_prach_tb.sv``
     - The registers run expects ``REVISION`` to read 1. It reads every
       mapped register of the space with an OKAY response and its expected
       value, and writes and reads every unmapped word, each of which must
       get an ERROR response. A STATUS read follows each refused write
       directly, and a ``THRESHOLD`` write and read-back follow each refused
       read, and these must be served normally. Writes of all ones to the
       unmapped addresses one bit from ``IRQ_STATUS`` must leave a set
       status bit in place.
   * - ``tb.patch``
     - ``tb/README.rst``
     - The registers run is described as changed.

The bench's AHB master checks the form of every ERROR response, which is
``hreadyout`` low with ``hresp`` high in the first cycle and both high in the
second. The shadow and read-back checks that follow the unmapped addresses in
1.4 stay in place and now follow the refused writes.

Reversed check
==============

The registers run of 1.4 writes all ones to a list of unmapped addresses and
expects each of them to read as zero with an OKAY response (failure message
"unmapped address"). Release 1.5 reverses that rule, so ``tb.patch`` replaces
this check with the sweep of the whole space. Its ``REVISION`` checks are kept
as they are, with the expected value raised from 0 to 1.

Build
=====

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``make eco-source``
     - Copies ``rtl``, ``tb``, ``sim/models`` and ``tests/cases`` into
       ``build/eco/src`` and applies both patches there with ``patch -p1``.
       The target fails when a hunk does not apply exactly.
   * - ``make eco-synth``
     - Synthesizes the copy's top with the script and arguments of the top's
       own synthesis, the lane as a black box, into
       ``build/eco/synth/merlin_prach/merlin_prach.v``.
   * - ``make eco-bench``
     - Builds the copy's bench on the copy's RTL in ``build/eco/bench`` and
       runs every bench run on the copy's cases.
   * - ``make eco-bench-case``
     - Runs the copy's bench on the 1.4 RTL in ``build/eco/bench-case``. It
       passes only when the registers run fails on both ``REVISION`` and an
       unmapped address while every other run passes.
   * - ``make merlin_prach-metal-eco``
     - Wires the change into spare cells of 1.4's final top database and
       routes the touched nets again, in ``build/eco/pnr/merlin_prach``
       (plan, section Metal-only change).
   * - ``make compare-masks``
     - Compares the GDS of 1.4's top with that of 1.5 layer by layer.

The design description ``designs/merlin_prach_eco.json`` names the copy's
RTL, bench and cases, and is otherwise that of the top. It serves the sign-off
of the change (``signoff/merlin_prach_eco.toml``) once ``make eco-source``
has run. The sign-off runs the bench
from the project's root, where the bench reads the cases of 1.4. Neither
patch changes a case, so the two sets are the same.
