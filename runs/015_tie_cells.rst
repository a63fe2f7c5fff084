A tie cell for every held pin
=============================

Run 013 failed the sign-off's electrical check on one pin, the bit mask of lane 0's bank 0.

::

    fail slew/func/slow_1p08V_125C: 1 pins over;
      worst g_lane[0].u_lane.g_bank[0].u_bank.u_sram/A_BM[29] 0.6486 ns (at most 0.5952)

Synthesis drives every constant of the block from one ``tiehi`` and one ``tielo``, through trees
of buffers. The repair of slew and load after placement buffered these further, since the one
``tiehi`` net held 9,170 reset pins of flops without a reset, the banks' 384 mask bits and their
``A_DLY`` pins. In run 013 the path from the ``tiehi`` at the south-west corner to ``A_BM[29]``
ran through nine buffers and inverters across the strip, the last an ``inv_1`` at 280 um from the
bank with two reset pins and two buffers on its net. The router's timer gives a constant net no
slew, so none of its repairs looked at these trees, while the sign-off holds every pin to its
Liberty limit. The run also left seven inverters and buffers on the constant trees that drove
nothing.

Placement now takes the trees apart after the scan chains are stitched (``flow/ties.tcl``). Each
held pin goes back onto the net of one tie cell of its value, the buffers and inverters between
them are removed, and the repair of tie fanout then gives every pin a tie cell of its own, 2 um
apart, ahead of the repair of slew and load. Only the buffers of the constant output ports stay.

.. list-table:: Constant pins and their drivers
   :header-rows: 1

   * - Run
     - Held pins
     - Tie cells
     - Buffers and inverters on constant nets
     - Wire to ``A_BM[29]`` (um)
   * - 013
     - 10,497
     - 2
     - 2,076 (7 driving nothing)
     - about 280 from the last inverter
   * - 015
     - 10,497 (9,571 high, 926 low)
     - 10,497
     - 5, each before a port
     - 56 from its own ``tiehi``

Results
-------

Run 015 took run 013's netlist from placement through the whole layout with the tie cells,
with the sign-off's slack and electrical checks on the routed layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - 013
     - 015
   * - Cells (no fillers)
     - 85,290
     - 93,354
   * - Cell area (um2)
     - 1,323,333
     - 1,388,127
   * - Router, setup, slow (ns)
     - +0.479
     - +0.472
   * - Router, hold, fast (ns)
     - +0.049
     - +0.059
   * - Router's violations
     - 0
     - 0
   * - Sign-off, setup (ns)
     - +0.347
     - +0.122
   * - Sign-off, hold (ns)
     - +0.045
     - +0.075
   * - Sign-off slew misses (pins)
     - 1
     - 7
   * - Sign-off load misses (pins)
     - 0
     - 1

The bank pins are clean, but the slightly changed placement brought back a miss of run 011 on
the ring node.

::

    fail slew/func/slow_1p08V_125C: 7 pins over; worst u_ring_node._1728_/A2 2.816 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_ring_node._1361_/Y 302.4 fF (at most 300)

All eight pins lie on one net. A ``nand2_1`` of the ring node at x = 3401 um drives six loads,
four of them at x = 2272 to 2632 um, over 1,179 um of wire. The router read 2.49 ns of slew and
272 fF on its own extraction of the routed wires, just under the limits, and the global routes
had let it pass the repair with a fifth of each limit in hand. Worst setup at the sign-off fell
to +0.122 ns on the same crossing of the centre as in run 012 (``u_config_sync.cfg[173]`` to
``cfg[0]``), where the router read +0.472 ns.

What went unchecked
-------------------

Only the slack and electrical checks of the sign-off ran on this layout.
