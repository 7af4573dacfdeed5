===============
Withdrawn shape
===============

The release withdrew the 256x64 single-port SRAM (``fakeram_256x64``), and
the design holds no instance of it in any netlist or GDS. The checks below
ran on commit 9b0d75a, whose layouts are the ones signed off (lane of
46020f1, unchanged netlist; top of this RTL), with the hand-off views that
``make handoff`` wrote from them.

Build
=====

``make check-withdrawn`` runs ``scripts/check_withdrawn.py`` on every
netlist, DEF, LEF and GDS that the build holds. It read 30 files:

.. list-table::
   :header-rows: 1

   * - Files
     - Made from
   * - ``build/synth/*/*.v``
     - synthesis of both levels
   * - ``build/pnr/prach_lane``: ``final.v``, ``final.gds``, the DEF of every
       stage
     - lane layout
   * - ``build/pnr/merlin_prach``: ``final.v``, ``final.gds`` (lanes merged),
       the DEF of every stage
     - top layout
   * - ``build/views/prach_lane``: netlist and LEF
     - the lane's views for the top
   * - ``build/handoff/*``: netlist, GDS and LEF of both levels
     - ``make handoff``

::

   check_withdrawn: build/pnr/merlin_prach/final.gds read
   check_withdrawn: build/pnr/prach_lane/final.gds read
   check_withdrawn: build/handoff/merlin_prach/merlin_prach.gds read
   check_withdrawn: build/handoff/prach_lane/prach_lane.gds read
   check_withdrawn: PASS, 30 files hold no fakeram_256x64

The GDS files hold the memories as empty cells named after their masters:
16 ``fakeram7_256x32`` and two each of ``fakeregfile_128x64`` and
``fakeregfile_64x64`` in a lane, and 16 ``fakeram7_256x32`` more in the top,
so a withdrawn macro would appear as a cell of its own name.

Cases
=====

``make check-withdrawn-case`` must see the check fail on a netlist and on a
GDS that hold the shape. The GDS is written at run time into ``build/`` by
``tests/cases/withdrawn_shape_gds.py`` (a top cell with one instance of an
empty cell ``fakeram_256x64``), since the project commits no GDS::

   tests/cases/withdrawn_shape.v:11: fakeram_256x64: fakeram_256x64 u_macro (
   check_withdrawn: FAIL, 1 withdrawn instances or cells, 0 unread files
   check_withdrawn.py rejected tests/cases/withdrawn_shape.v as it must
   build/checks/cases/withdrawn_shape.gds: cell fakeram_256x64 (fakeram_256x64)
   check_withdrawn: FAIL, 1 withdrawn instances or cells, 0 unread files
   check_withdrawn.py rejected build/checks/cases/withdrawn_shape.gds as it must

Kit set-up
==========

The kit set-up script was run into a scratch folder from the installed
platform. It dropped the three views of ``fakeram_256x64`` and nothing else::

     ./lef/fakeram_256x64.lef
     ./lib/NLDM/fakeram_256x64.lib
     ./verilog/fakeram_256x64.v

``diff -rq`` of the platform against the copy listed only these three files
(196 files against 193).

Not checked
===========

* The check reads whatever the build holds and does not require both levels'
  netlists and GDS to be present, so a level missing from the build would
  pass unread. Here all of them were present.
* A DEF whose component uses the shape has no case.
