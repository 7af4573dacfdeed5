==========================================
Lane: placed timing, port skew and margin
==========================================

The lane of commit b16f1a8 placed at -37.0 ps (TNS -5.97 ns), 2 ps beyond
the 5% of the period that placed timing may miss, and its whole sign-off run
failed one item, the skew of the port registers at SS::

   port_skew/func/SS/core_clk: 0.035325 ns (at most 0.03448),
   u_ctrl.clk_en_q$_DFF_P_/CLK at 0.2611, mean 0.2258; 2 of 257 port registers over

The top also read the lane's timing view as asking for 0.6900 ns at its
clock pins (minimum period -0.39 ps at the top).

Placement
=========

The placement repair took on half of the failing ends (``-repair_tns 50``),
and at that share the router leaves out the closing of ends within reach that
the flow's settings ask for. With every failing end taken on, the same
netlist and floorplan placed at -30.1 ps, with 1,546 failing ends at the
start and TNS -0.49 ns at the end. A higher repair effort gave exactly the
same placement and was not kept.

Port registers
==============

``clk_en_q`` and ``rst_n_q`` of ``lane_ctrl`` are the only port registers on
the ungated branch of ``core_clk``, ahead of the lane clock gate. The tree
balances that branch with a chain of eight buffers against the gated
registers on estimated wires, and routed it came 27 ps after the mean
port-register arrival (router extraction, SS). Moving the two registers one
buffer up at the tree stage changed the tree and the repairs after it and
cost 12 ps of routed setup (ECO -11.3 ps), so the move is made in the ECO
stage on the routed tree instead (``early_clock_cells``). There the two
nets are routed again and nothing else moves.

ECO margin
==========

The lane's views are written without a driver on the clock port, and the
routed lane that the router read at +0.9 ps stood at -0.22 ps in that session
(minimum period 689.82 ps). The ECO repair and the SLVT spending now aim at
3 ps (``eco_setup_margin``): the router then reads +3.3 ps, the view session
+1.19 ps (688.41 ps), hold +13.1 ps, with 23.9% SLVT cells.

Results
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS
     - Routed ECO WNS
     - Port skew (sign-off, SS)
     - Sign-off setup, hold
   * - b16f1a8
     - -37.0 ps
     - +0.2 ps
     - 35.3 ps (fail)
     - +3.0 ps, +10.3 ps
   * - 46020f1
     - -30.1 ps
     - +3.3 ps
     - 16.4 ps
     - +6.2 ps, +12.2 ps

The whole sign-off run of the 46020f1 lane (recorded in ``runs/signoff.csv``)
gave SIGNOFF PASS: 28 checks passed, with IR drop 0.975%, 93,417 synthesized
and 119,037 placed cells and 174.5 mW. Its first attempt stopped at the
clocks check, which failed only because ``signoff/pending`` still listed the
port skew; the row was removed and the run repeated.
