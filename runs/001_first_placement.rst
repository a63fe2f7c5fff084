First placement
===============

The complete RTL was synthesized at the slow corner and placed with the scan flops in, four
threads a step, by ``make synth floorplan pdn place image check_floorplan``. The RTL was not yet
committed and changed between runs, so each row of ``runs.csv`` names the commit of the repository
and the cell count of its own synthesis. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV
derates, 0.19 ns of setup uncertainty, the scan flops and the clock gates in, ideal clocks and
wires estimated from the placement. Hold is at the fast corner before any hold repair.

First synthesis
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - Cells in all
     - 70,939
     - 1,611,047
   * - SRAM banks
     - 12
     - 593,862
   * - Flip-flops
     - 8,600
     - 421,690
   * - Other logic (2,496 of them buffers)
     - 62,327
     - 595,495
   * - Standard cells with scan flops in place of the flip-flops
     - 70,927
     - 1,142,415

That is about two thirds of the planned 105,000 cells. A later synthesis, which names the cells
by unit, gives each lane about 11,700 cells and the walker 13,700.

Worst setup paths
-----------------

Run 001 placed the netlist in the first outline of 4,400 x 880 um, where it filled only 39.8% of
the rows. The ten worst ends had two causes.

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Start
     - End
     - Levels
     - Cells (ns)
     - Wire (ns)
     - Apart (um)
   * - -0.250
     - ``u_span_input.command_data[6]``
     - ``u_span_walker.u_start_u.product_x[32]``
     - 27
     - 4.47
     - 1.21
     - 188
   * - -0.224
     - ``u_span_input.command_data[6]``
     - ``u_span_walker.u_start_u.product_x[28]``
     - 26
     - 4.49
     - 1.16
     - 183
   * - -0.211
     - ``u_span_input.command_data[6]``
     - ``u_span_walker.u_start_u.product_x[35]``
     - 26
     - 4.49
     - 1.15
     - 207
   * - -0.194
     - ``g_lane[1].u_lane.u_gather.quad_t11[27]``
     - ``g_lane[1].u_filter.blend_row1[62]``
     - 18
     - 4.56
     - 1.10
     - 537
   * - -0.188
     - ``g_lane[1].u_lane.u_gather.quad_t11[27]``
     - ``g_lane[1].u_filter.blend_row1[63]``
     - 19
     - 4.54
     - 1.11
     - 524
   * - -0.187
     - ``u_span_input.command_data[6]``
     - ``u_span_walker.u_start_u.product_x[31]``
     - 27
     - 4.45
     - 1.19
     - 207
   * - -0.147
     - ``u_span_input.command_data[6]``
     - ``u_span_walker.u_start_u.product_x[29]``
     - 24
     - 4.31
     - 1.29
     - 195
   * - -0.120
     - ``u_span_input.command_data[6]``
     - ``u_span_walker.u_start_u.product_x[30]``
     - 26
     - 4.40
     - 1.18
     - 195
   * - -0.105
     - ``u_span_input.command_data[6]``
     - ``u_span_walker.u_start_u.product_x[27]``
     - 26
     - 4.39
     - 1.14
     - 196
   * - -0.085
     - ``u_span_input.command_data[6]``
     - ``u_span_walker.u_start_v.product_x[35]``
     - 26
     - 4.31
     - 1.21
     - 388

Eight of the ten are the start multiplier of the walker (S1), which forms x times A, a 12 by
24 bit product, in one cycle straight from the span register. Its 24 to 27 levels take 4.3 to
4.5 ns, at the limit of 4.5 ns of logic a stage, and the x bits fan out to both axes' multipliers,
200 to 400 um apart. The other two are the first lerp of lane 1's filter (S11), whose 18 levels of
multiply and add take 4.5 ns with their buffers. Its inputs came from registers 530 um away,
since the placer had split lane 1 across the strip.

With the changes below, setup repair after placement closed these paths, but in run 009 the start
multipliers kept only 0.34 to 0.39 ns and the filter's lerps 0.31 to 0.39 ns, which the routed
wires and the clock tree's skew can take. The RTL should give them room.

.. list-table:: What the RTL must change
   :header-rows: 1

   * - Unit
     - Change
   * - span_walker, start (S1)
     - Split the 12 x 24 products into two partial products of 6 x 24 bits, registered in S1,
       and add them with the other terms in S2, which holds only a four-input sum.
   * - span_walker, step (S5)
     - S5 forms each pixel's sum, the conditional subtract of P and the clamp in one cycle into
       the group registers of S6 (25 to 31 levels). Register the sums first and select in a
       stage of its own. The latency allows it (14 of at most 17 cycles).
   * - bilinear_filter (S11, S12)
     - Register the quad and fractions at the filter's input, so that the transport from the
       banks and the lerp don't share a cycle.
   * - miss_queue, tag_store
     - Register the compare of a miss report against the 16 master tags before the victim
       select and the tag write, which together take 22 to 27 levels.

Floorplan and placement
-----------------------

.. list-table:: Before and after, placed setup at the slow corner
   :header-rows: 1

   * - Run
     - Change
     - WNS (ns)
     - TNS (ns)
   * - 001
     - First placement, outline of 4,400 x 880 um
     - -0.250
     - -2.22
   * - 002
     - Outline derived for 60% (3,789.6 x 767.3 um), newer RTL
     - -0.701
     - -46.68
   * - 003
     - Scan chains stitched after the timing-driven placement
     - -0.295
     - -3.49
   * - 004
     - Setup repair after placement
     - +0.159
     - 0
   * - 007
     - Lanes fenced beside a corridor in a first placement
     - +0.210
     - 0
   * - 009
     - Every change, RTL as of that run
     - +0.195
     - 0

In run 002 the worst path ran from a master tag register back to itself through 2.6 mm of wire.
The register stood 930 um from all its loads, because its scan chain had been stitched after a
first placement by wire length and then held it where the later timing-driven placement had
moved its logic away. We now stitch the chains after the timing-driven placement, since shift
at 25 MHz does not care about the length of the chain's wires. Run 003 then showed the paint
reset's buffer tree, built by the repair of slew and load, which doesn't look at timing, missing
setup at lane 0 by 0.3 ns. A setup repair after placement fixed it and every other end (run 004).

The placer treated the three lanes as alike. In run 001 and in run 006b, with the same netlist as
007 but no fences, lanes 1 and 2 were each split in two, one half under their own banks and the
other half about 1 mm away under a neighbour's (``001_placed.png``). Fencing each lane between its
banks over the full height (run 006) left the walker no room at the centre and scattered it over
four places. Since run 007 a first placement fences each lane near its banks on either side of a
corridor of 160 um along the middle of the strip, the fences are removed, and the timing-driven
placement goes on from there. This gave the best slack and the least congestion of the three
(4 gcell edges over their adjusted capacity, against 15 and 25), for 9% more wire length than the
unfenced placement.

The placement of run 009 (``009_placed.png``, cache control in orange, lanes 0 to 2 in blue,
green and magenta, the walker in yellow, the ring and its crossing in cyan, other cells in grey)
follows the data flow for the lanes. Each lane sits under its own banks, whose pins face the
middle band. The cache control takes the west end with the AXI port. The walker holds the
centre corridor, but part of it and the configuration divider went to the east end beside the
ring, which supplies their configuration, and the ring's configuration registers spread west
along lane 2's corridor. A reduce stage of the walker therefore spans 2.0 mm (slack 0.39 ns).

Clock and global route
----------------------

Run 009 built the clock trees on this placement. The paint clock runs from a root below the north
pin through a west and an east branch to four taps at 1/8 and 3/8 of the strip on either side of
the centre, with local trees below the taps. The clock gates and one buffer for each bank hang on
early buffers beside the taps, so that the banks are clocked 0.25 to 0.43 ns before the mean of
their lane's registers. Insertion at the slow corner was 1.2 to 2.0 ns, against the budget of
2.6 ns. After setup and hold repair the slack was +0.431 ns for setup and +0.038 ns for hold.
Global routing with the layer adjustments of the plan left 20 gcell edges over their adjusted
capacity, all within the raw tracks, with 35% of the routing resources used. Setup there was
+0.410 ns, and hold missed by 0.016 ns at one end, from ``scan_in[9]`` in the functional mode.

What went unchecked
-------------------

Nothing was routed in detail, and no slack here is from extracted parasitics. The early sign-off
(``make ci_flow``) passed its lock, constraint and exception checks on run 007 and on the
default build. Port-register skew against the 300 ps limit, the clock slew at each corner, and
hold at global route were not repaired or measured beyond the figures above.
