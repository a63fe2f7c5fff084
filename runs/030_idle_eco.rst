Revision 1.1: the IDLE fix as an ECO on the routed base
=======================================================

Revision 1.1 (``shingle_pg_idle``) takes the fix of finding D-4 into the released base layout.
The patch ``eco/idle.patch`` adds the output-FIFO flag to the group control, its register to the
config sync and the flag and the apply's busy term to the IDLE bit of the status snapshot. The
copy is synthesized with the base script, scan flops are swapped in, and every base flop keeps
its place in its chain. The ECO stage (``eco/idle_eco.tcl``) then starts from the base's final
database, as make builds it.

Netlist update
--------------

The router's netlist update matched every base cell and kept them all. Synthesis of the patched
copy differs from the base netlist in most cell names and sizes, since it times the design anew,
but the update pairs cells by the logic they compute, so only the fix's own logic came in.

::

    eco: update_netlist changed 27 nets
    eco: 8 cells added, 0 removed

.. list-table:: Cells of the fix
   :header-rows: 1

   * - Cell
     - Kind
     - Serves
   * - ``u_group_control.output_idle``
     - ``sg13g2_sdfrbpq_1``
     - the output-FIFO flag, stored inverted since it resets to 1
   * - ``u_group_control._071__eco38693``
     - ``sg13g2_or3_1``
     - all credits back (the credit count at 7)
   * - ``u_config_sync.output_idle_q``
     - ``sg13g2_sdfrbpq_1``
     - the flag's register in the config sync, with a synchronous reset
   * - ``u_config_sync._3696__eco38692``
     - ``sg13g2_nor2_1``
     - that register's reset term
   * - ``eco38689``
     - ``sg13g2_tiehi``
     - the register's unused asynchronous reset
   * - ``eco38688``, ``eco38690``
     - ``sg13g2_inv_1``
     - polarity of the flag into the snapshot logic
   * - ``u_config_sync._4044__eco38691``
     - ``sg13g2_nor3_1``
     - the new IDLE term of the snapshot (flag and apply busy)

Placement, clocks, scan and routing
-----------------------------------

Fillers are taken out, every base cell is locked, and legalization places the eight cells in the
free sites nearest to where the update put them. No base cell moved. The config sync's register
went 148 um from its first place, since no site nearer was free. The 79,036
base fillers that no new cell overlaps come back with their names and places, and 22 gave way.

Each new register hangs on the nearest leaf of the paint clock with a free load (21 and 20 um
away, leaving six and seven sinks). Three new pins had been joined to repair-buffer nets already
at the fanout limit of 8 (a reset and two scan enables), which the sign-off of a first trial
reported as 9 loads on ``rebuffer11095``. Each now takes the nearest net of the same buffer tree
with a free load, 7 to 108 um away.

The new flops go into the nearest chain of their clock among the shortest ones. The nearest
chains overall, 6 and 9 um away, held 592 flops already, and a flop there would have made a
paint chain of 593 flops. That would not have lengthened a test pattern, since the ring clock's
chain of 686 flops is the longest and sets the shift cycles of every pattern. It would have
broken the project's rule that the paint chains stay within one flop of each other, which the
scan check holds (``make idle-scan`` failed with 591 to 593 on that trial). The flops joined
chains 3 and 7 instead, 273 and 280 um from their neighbours, and every paint chain now holds
591 or 592 flops. The longer scan wires cost nothing at the 25 MHz shift clock.

The 29 changed nets lost their wires and were routed again incrementally. Timing on the
extracted wires needed no repair, so the repair limited to the changed nets did not run.

::

    eco repair round 1: setup 0.3047264404296875 ns, hold 0.07111473083496093 ns, 0 slew, load and fanout misses
    eco: 8 cells added in all, 0 base cells moved, 0 resized, 29 nets changed

``make idle-gds`` took 40 s from the copy's synthesis to the GDS.

Sign-off
--------

``signoff run signoff/shingle_pg_idle.toml --record`` on this layout gave SIGNOFF PASS, with 30
checks passed. Its frozen check compared the final DEF with the base's and kept ports, pins, pin
order, outline, TopMetal1, placement and the clock tree, where the two new registers are the
only allowed change.

.. list-table:: Revision 1.1 against the base
   :header-rows: 1

   * - Figure
     - Base, run 028
     - Revision 1.1
   * - Cells added, removed, resized, moved
     - 
     - 8, 0, 0, 0
   * - Nets routed again (frozen check)
     - 
     - 33
   * - Setup, slow / hold, fast (ns)
     - +0.355 / +0.070
     - +0.355 / +0.070
   * - Power
     - 149.2 mW
     - 149.2 mW
   * - IR drop
     - 0.114%
     - 0.114%
   * - Scan chains
     - 4 paint chains of 591 flops and 11 of 592, 686 on the ring clock
     - 2 paint chains of 591 flops and 13 of 592, 686 on the ring clock

The frozen check counts 33 nets whose wires differ from the base's. The ECO stage's 29 changed
nets include the supplies VDD and VSS, whose pin lists grow with every new cell while their
rails and stripes stay as they were, so 27 signal nets changed pins and lost their wires (8 of
them new). A comparison of every signal net's pins and routing between the two final DEFs
(``make idle-route-diff``) finds 34 nets
that differ: these 27, and 7 whose pins are the base's but whose wires the detailed router
changed too (its first pass left 3 violations, which the next iteration cleared). The 7 are
``net11095``, ``net26911`` and ``net3024``, the reset and scan-enable nets on which the netlist
update first hung new pins before the ECO moved those pins to other nets of the same trees, and
``g_lane[0].u_lane.u_lookup._0165_``,
``u_group_control.outstanding[1]``, ``u_span_walker.u_reduce_v._2047_`` and
``u_span_walker.u_reduce_v._2050_``. The frozen check's count of 33 is one below this
comparison's 34, and which net it leaves out was not traced. The clock,
scan flush, four-state, floorplan, route, supply-wire and equivalence checks passed on it, as did
the hand-off with the check of its plain constraints.

Earlier trials
--------------

The first trial hung the new reset and scan-enable pins where the update had put them, and the
sign-off failed six fanout items (9 loads on ``rebuffer11095``). Its chains put both flops on the
nearest chains, and ``make idle-scan`` failed on the chain lengths. A first version of the bench
case needed a thirteenth bench run, where the locked limits allow twelve. Folds and reduction
share one run, as in the final revision.

What a metal-only fix would have needed
---------------------------------------

The fix keeps every base cell, but it adds eight cells, so its base layers are not the base's. A
metal-only fix keeps every cell and fill of the base and changes wires and vias only, so the
cells must be there before. The base has no spare cells.

.. list-table:: Cells the fix used
   :header-rows: 1

   * - Kind
     - Count
     - Area (um2)
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - 127.0
   * - ``sg13g2_inv_1``
     - 2
     - 10.9
   * - ``sg13g2_or3_1``, ``sg13g2_nor3_1``, ``sg13g2_nor2_1``, ``sg13g2_tiehi``
     - 1 each
     - 36.3
   * - All
     - 8
     - 174.2

The cells stand in three places: the group control's flag and OR beside the credit registers at
about x = 1,000 um, the config sync's register near it at x = 1,300 um, and the snapshot logic
at x = 3,400 um. A spare-cell plan that takes this fix in metal alone needs, within reach of each
place, two scan flops with reset, two inverters and three small gates. A group of two
``sg13g2_sdfrbpq_1``, two ``sg13g2_inv_1``, two each of ``sg13g2_nand2_1`` and
``sg13g2_nor2_1``, one ``sg13g2_nor3_1``, one ``sg13g2_and3_1``, one ``sg13g2_mux2_1`` and a
tie cell for the spare inputs takes 214 um2.

.. list-table:: Spare groups on a grid over the core (3,867.8 x 774.9 um)
   :header-rows: 1

   * - Grid pitch
     - Groups
     - Area (um2)
     - Share of the cell area
     - Utilization
     - Farthest site from a group
   * - 200 um
     - 20 x 4 = 80
     - 17,100
     - 1.4%
     - 60.6%
     - 141 um
   * - 100 um
     - 39 x 8 = 312
     - 66,800
     - 5.5%
     - 63.1%
     - 71 um

The cell area is the floorplan check's 1,213,001 um2 of scan netlist cells over 2,028,191 um2 of
rows. The spare flops would be clocked from leaves of the tree and stitched into the chains
from the start, with their inputs tied, so that a metal-only fix changes neither the tree's loads
nor the chains' lengths. A 200 um grid covers the three places of this fix and costs under one
point of utilization. The wires from a group up to 141 um away were not timed. Its groups also
take sites in the lane
bands, which hold 68 to 69% of their rows (finding M-2). The plan is analysis only. No revision
holds spare cells.
