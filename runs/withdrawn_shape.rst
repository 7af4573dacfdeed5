===============
Withdrawn shape
===============

The release withdrew the 256x64 single-port SRAM (``fakeram_256x64``), and
the design must hold no instance of it in any netlist or GDS. Both checks
below were run twice, on the working tree on top of d9b7a34 and again on the
working tree on top of e99ea47, with the same result. Both working trees held
uncommitted RTL changes. The files that the check reads were the same in
both runs.

Build
=====

``make check-withdrawn`` runs ``scripts/check_withdrawn.py`` on every
netlist, DEF and GDS that the build holds. It read 22 files:

.. list-table::
   :header-rows: 1

   * - Files
     - Made from
   * - ``build/pnr/prach_lane``: ``final.v``, ``final.gds``, eight DEFs
       (floorplan to final, and ``faults.def`` of the floorplan check's case)
     - lane layout of 46020f1
   * - ``build/pnr/merlin_prach``: ``final.v``, ``final.gds``, seven DEFs
     - top layout of 0d4d752
   * - ``build/synth/merlin_prach/merlin_prach.v``
     - top synthesized from the working tree's RTL (it holds the three core
       reset copies and ``pair_read``)
   * - ``build/synth/prach_lane/prach_lane.v``,
       ``build/synth/merlin_prach_units/merlin_prach.v``
     - earlier synthesis runs

::

   check_withdrawn: build/pnr/merlin_prach/final.gds read
   check_withdrawn: build/pnr/prach_lane/final.gds read
   check_withdrawn: build/pnr/merlin_prach/final.v read
   check_withdrawn: build/pnr/prach_lane/final.v read
   check_withdrawn: PASS, 22 files hold no fakeram_256x64

The run took 52 s, most of it reading the two GDS files. The GDS files hold
the memories as empty cells named after their masters. The lane's GDS holds
16 instances of ``fakeram7_256x32`` and two each of ``fakeregfile_128x64``
and ``fakeregfile_64x64``, and the top's adds its 16 accumulator macros, so
a withdrawn macro would appear there as a cell of its own name.

Case
====

``make check-withdrawn-case`` must see the check fail, and it did::

   check_withdrawn: tests/cases/withdrawn_shape.v read
   tests/cases/withdrawn_shape.v:11: fakeram_256x64: fakeram_256x64 u_macro (
   check_withdrawn: FAIL, 1 withdrawn instances or cells, 0 unread files
   check_withdrawn.py rejected tests/cases/withdrawn_shape.v as it must

The case covers a netlist only. The GDS path of the check (a cell named after
the shape in a layout read by KLayout) has no case in the Makefile, so a
fault there would go unnoticed. A case for it needs a GDS that holds a cell
``fakeram_256x64`` under a top cell, written by the case target itself into
``build/`` because the project commits no GDS, and a step that requires the
check to exit 1 on it and to name that cell. A DEF whose component uses the
shape is not covered by a case either.

For this record such a GDS was written in a scratch folder with KLayout's
Python module (a top cell with one instance of an empty cell
``fakeram_256x64``). The check reported the cell ``fakeram_256x64`` and
failed on it as it should::

   check_withdrawn: FAIL, 1 withdrawn instances or cells, 0 unread files

A missing GDS also failed (``0 withdrawn instances or cells, 1 unread
files``), and the case netlist with ``fakeram7_256x32`` in place of the
withdrawn shape passed. None of these is repeatable by make.

Kit set-up
==========

The kit set-up script was run into the same scratch folder from the
installed platform. It reported three views of ``fakeram_256x64`` dropped and
nothing else::

     ./lef/fakeram_256x64.lef
     ./lib/NLDM/fakeram_256x64.lib
     ./verilog/fakeram_256x64.v

``diff -rq`` of the platform against the copy listed only these three files
(196 files against 193). The kit in ``build/kit/asap7`` was left alone.

Not checked
===========

* The check reads whatever the build holds. It does not require both levels'
  netlists and GDS to be present, so a level that is missing from the build
  passes unread.
* ``build/handoff`` and the lane's views in ``build/views/prach_lane`` are
  not read. Their netlists are copies of the files above, but the hand-off
  folder was last written before these layouts.
* The netlists of the current RTL were not placed and routed, so no GDS of
  that RTL exists yet.
