==================================
Lane: SLVT share and the M5 straps
==================================

The lane's first whole sign-off (commit 755ee91) failed static IR drop, and
a count of the routed lane found 58% of its cells SLVT, against the
specification's 25%. Both were taken up on the lane of commit 7a2ac9b, whose
root clock gate also takes ``test_mode``.

IR drop
=======

::

   VDD  Worstcase IR drop: 7.50e-03 V   Percentage drop : 1.07 %
   VSS  Worstcase IR drop: 9.84e-03 V   Percentage drop : 1.41 %
   worst node: clkbuf_macro_10 VSS M1 (44.12, 123.66) 0.009835

The worst nodes stood at the east end of rows that stop at a transform
delay's channel. The core grid's M5 straps came every 5.4 um, and the strap
nearest that end lay beyond the row, so the last 5.3 um of M1 rail fed a
cluster of hold buffers and a macro clock buffer from one side. With M5
straps every 2.7 um a whole sign-off run of the lane read 1.00% (VDD) and
0.97% (VSS), now at the register files' own supply pins. M5 straps every
2.09 um over the macros, to gain margin there, cost 20 ps of setup (routed
WNS -21.6 ps against -2.2 ps) through the memory nets that cross the macros
on M5, and were taken back.

SLVT share
==========

Synthesis gives the lane 15% SLVT cells. Repair sized freely among LVT, RVT
and SLVT and used SLVT wherever it bought time, since it costs no area.

.. list-table::
   :header-rows: 1

   * - Flow
     - SLVT cells
     - WNS after the ECO round
     - Failing ends
   * - repair with every Vt (commit 755ee91 flow)
     - 66,464 (58.0%)
     - +1.4 ps
     - 0
   * - repair without SLVT, failing paths given SLVT up to 24%
     - 25,726 (20.8%)
     - -24.0 ps
     - 51
   * - repair with every Vt, then the ECO trim to 24%
     - 26,027 (22.4%)
     - +0.4 ps (hold +11.5 ps)
     - 0

Without SLVT in repair the tree was built on a placement 74 ps short, and
the worst paths (the engines' twiddle products, 21 cells deep) stayed 24 ps
short even with every cell SLVT. The flow now lets repair use every Vt up to
the ECO round, which then hands SLVT cells back to LVT in steps of
decreasing spare slack (80 ps down to 2 ps) until fewer than 24% of cells are
SLVT, repairs with LVT and RVT alone, and spends the rest of the budget on
the cells of failing paths, worst first (``flow/common/vt.tcl``). Twins of
one function share a footprint, so no swap moves a cell or a wire.

::

   vt: before the trim, 66464 of 114572 cells SLVT (58.0%), worst slack 1.4 ps
   vt: 2886 back to LVT above 16 ps, 27702 of 114572 cells SLVT (24.2%), worst slack -4.2 ps
   vt: 2437 back to LVT above 12 ps, 25265 of 114572 cells SLVT (22.1%), worst slack -10.5 ps
   vt: round 6, 1 failing ends, 4 cells to SLVT, 26027 of 114572 cells SLVT (22.7%), worst slack 0.1 ps

The slack figures are the router's extraction. The register files' timing
rests on the kit's abstract memory views and is an estimate.
