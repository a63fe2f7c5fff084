Where the final revision's cells and power go
=============================================

Before any recovery work, the final revision of release 1.0 was broken down by class and unit.
The layout is run 031's (commit d8e674e), and the power figures are those of its sign-off at the
workload, at the typical corner (1.20 V, 25 C) that the sign-off's power check uses. ``make
modulate-breakdown`` writes the tables from the final database and the sign-off's power report,
and ``make breakdown`` does the same for the base. The scripts group and sum these reports and
compute nothing that the sign-off judges.

Cells
-----

.. list-table:: Placed cells of the final revision, run 031
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Share of area
   * - Logic of the RTL
     - 60,115
     - 586,229
     - 40.0%
   * - Scan flops
     - 9,959
     - 633,113
     - 43.2%
   * - Clock gates
     - 39
     - 1,203
     - 0.1%
   * - Tie cells
     - 10,900
     - 79,108
     - 5.4%
   * - Clock tree
     - 1,945
     - 35,976
     - 2.5%
   * - Port buffers
     - 388
     - 3,052
     - 0.2%
   * - Repair on scan enable and test mode
     - 1,717
     - 11,912
     - 0.8%
   * - Repair on resets
     - 296
     - 2,504
     - 0.2%
   * - Repair on port nets
     - 33
     - 285
     - 0.0%
   * - Hold repair
     - 1,102
     - 13,185
     - 0.9%
   * - Setup repair, buffers
     - 1,961
     - 14,795
     - 1.0%
   * - Setup repair, rebuilt logic
     - 3,125
     - 32,407
     - 2.2%
   * - Slew and load repair
     - 7,200
     - 53,011
     - 3.6%
   * - All
     - 98,780
     - 1,466,779
     -

A repair buffer counts for the net that it serves, found by following its tree back to the
root: a scan enable or test mode port, a reset synchronizer or its bypass, a port. The tie
cells are one per held pin since run 015, nearly all on the reset pins of flops without a
reset. About 7,300 of the 9,763 ``rebuffer`` cells were added by the timing-driven placement's
own repair of slew and load, which buffers the nets on the placer's rough places. The
resizer numbers its cells from one counter, so the script counts a ``rebuffer`` numbered below
the first port buffer as slew and load repair and later ones as setup repair. A few that the
placement stage's own ``repair_design`` added may fall among the setup buffers this way.

Power
-----

.. list-table:: Workload power of the final revision, run 031 (mW, typical corner)
   :header-rows: 1

   * - Group
     - Internal
     - Switching
     - Leakage
     - Total
   * - Clock network
     - 6.47
     - 18.32
     - 0.00
     - 24.79
   * - Registers
     - 64.45
     - 4.20
     - 0.01
     - 68.66
   * - Combinational logic
     - 6.88
     - 12.34
     - 0.01
     - 19.23
   * - SRAM macros
     - 43.02
     - 0.19
     - 0.00
     - 43.21
   * - All
     - 120.82
     - 35.05
     - 0.02
     - 155.88

The registers take 44% of the power, most of it as internal power of their clock pins, which
a flop draws at every edge whether or not its value changes: 6.5 to 7 uW a flop on the paint
clock. The largest units are the twelve banks (14.6 mW a lane, reads at 26 pJ each, enabled in
88% of cycles), the filters (7.5 to 8.1 mW each), the span walker (7.6 mW), the config sync
(6.0 mW), the quad gathers (5.2 to 5.4 mW each) and the tag lookups (4.6 to 4.9 mW each).

Clock gating
------------

Of the 9,959 register clock pins, 2,298 (23.1%) lie behind the 39 clock gates of the lanes,
and these gates are off in 42.3% of cycles, weighted by their flops. In each lane the filter's
three gates and the modulate product gate are off in 27.4% of cycles, the coordinate and quad
gather gates in 11.7%, the output FIFO's first entry in 27.4% and its other six entries in
100%, since the workload never fills the FIFO past one entry.

.. list-table:: Registers clocked every cycle that hold their value, run 031
   :header-rows: 1

   * - Unit
     - Flops
     - Cycles with a change
     - Power (mW)
   * - ``u_config_sync``
     - 1,001
     - 0.5%
     - 6.0
   * - ``u_span_walker``
     - 905
     - 4.8%
     - 7.6
   * - ``u_fill_bus``
     - 588
     - 2.8%
     - 4.1
   * - ``u_lookup``, each lane
     - 597
     - 5.7%
     - 4.6 to 4.9
   * - ``u_miss_queue``
     - 483
     - 3.7%
     - 3.9
   * - ``u_tag_store``
     - 376
     - 0.0%
     - 2.9
   * - ``u_ring_node``
     - 322
     - 0.1%
     - 0.8
   * - ``u_fill_convert``
     - 288
     - 3.6%
     - 2.3
   * - ``u_config_divider``
     - 260
     - 0.0%
     - 1.9
   * - ``u_read_tracker``
     - 247
     - 2.4%
     - 1.9

None of these units has a clock gate. Their registers hold configuration, tags, the lanes'
copies of the tags, the fill path and the per-span state of the walker, which change at a fill,
a ring write or a new span, and their clocks run at every edge.

What follows
------------

The breakdown names these causes, each taken up in release 1.2:

* 10,900 tie cells, 5.4% of the area, where nearby pins could share one;
* 7,200 slew and load buffers from the placer's own repair on rough places, and the synthesis
  buffers ahead of it;
* the registers of the units above, which draw about 40 mW while they hold their values, and
  which clock gates with the units' own load conditions as enables can stop;
* the clock network's 24.8 mW, most of it switching on the leaf nets.
