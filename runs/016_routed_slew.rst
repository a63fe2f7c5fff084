Slew of long nets on the routed wires
=====================================

Run 015 cleared the banks' tie pins but missed the sign-off's slew and load limits on one net of
the ring node, which a ``nand2_1`` at x = 3401 um drives to loads at x = 2272 to 3409 um over
about 1.2 mm of wire. Runs 016 to 018 tried three cures. Each took run 015's placement and clock
trees through global and detailed routing.

Run 016 bounded every unbuffered wire to 800 um in the repair of slew and load on the global
routes. The repair put 1,544 buffers on 1,506 nets and warned that the router's own best length
for a repeater was 1,472 um. The router's setup slack fell from +0.472 to +0.114 ns, so the
setting was dropped without a sign-off run.

Run 017 kept 35% of the slew limit and 30% of the load limit in hand on the global routes,
instead of a fifth of each. The net stayed as it was. On the global routes it read 155 fF and
1.44 ns, on the routed and extracted wires 268 fF and 2.45 ns, and at the sign-off 2.76 ns.

::

    fail slew/func/slow_1p08V_125C: 7 pins over; worst u_ring_node._1728_/A2 2.764 ns (at most 2.507)

The global routes therefore price some long nets at little more than half their routed load, and
no margin there is a dependable cure. Run 018 keeps the repairs before routing as in run 015 and
repairs slew and load once more after detailed routing, on the router's extraction of the routed
wires, with 15% of each limit in hand for the sign-off's corner of larger wires
(``tools/route_repair.tcl``, sourced by ``flow/route.tcl``). The repair found one slew and one
load over the reduced limits, upsized the ``nand2_1``, routed the net again and kept the round.

.. list-table:: Runs 015 to 018
   :header-rows: 1

   * - Figure
     - 015
     - 016
     - 017
     - 018
   * - Router, setup, slow (ns)
     - +0.472
     - +0.114
     - +0.515
     - +0.472
   * - Router, hold, fast (ns)
     - +0.059
     - +0.060
     - +0.062
     - +0.059
   * - Router's violations
     - 0
     - 0
     - 0
     - 0
   * - Sign-off, setup (ns)
     - +0.122
     - not run
     - +0.222
     - +0.122
   * - Sign-off, hold (ns)
     - +0.075
     - not run
     - +0.074
     - +0.075
   * - Sign-off slew misses (pins)
     - 7
     - not run
     - 7
     - 0
   * - Sign-off load misses (pins)
     - 1
     - not run
     - 0
     - 0

In run 018 the sign-off's slack and electrical checks passed (39 and 19 items). Worst setup at the
sign-off stays +0.122 ns on the crossing of the centre from ``u_config_sync.cfg[173]`` to
``cfg[0]``, 0.35 ns below the router's reading of the same layout.

What went unchecked
-------------------

Only the slack and electrical checks of the sign-off ran on runs 015, 017 and 018. The layout of
run 018 was not taken through DRC, LVS or antenna checks of the sign-off.
