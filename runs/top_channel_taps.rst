=========================================
Top: taps in the channel between the lanes
=========================================

The top was brought up on a stand-in netlist (6,755 cells, 16 accumulator
memories) with the lane's abstract and timing views written from the placed
stand-in lane. The die came out at 462.94 x 328.05 um (1.41:1).

Placement stopped at ``check_placement``:

::

   [WARNING DPL-9532] 2028 of them are fixed and lie under a placement blockage, first PHY_EDGE_ROW_1_2_Left_185.
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The blockage over the 12 um channel between the lane pairs was made before
the tap cells, so the channel's short rows got end caps and taps under it.
The floorplan now places the taps first, blocks the channel beside the lanes
and removes the taps and end caps inside it. Placement then passed, and the
floorplan check found no cell in the channel.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - tap cells under the channel blockage
     - 2,028
     - 0
   * - placed WNS / TNS
     - not reached
     - +3.6 ps / 0.0 ns

The top's power grid first left the four lanes cut off: straps of a macro
grid over each lane did not join the core grid's. The lane grid now holds
only the M6 to M7 vias, and the core grid's M7 to M9 straps pass over the
lanes. Clock tree and routing of the top were not run.
