Fold phases sent from S6
========================

The hit latency of a span whose first quad folds onto one bank was 25 cycles in the base
revision and 26 in the final revisions, against the limit of 20. A folded quad was read in one
phase for each address of its busiest bank, and each phase after the first cost a replay of three
cycles, three replays at a corner seam. The workload run, which set the latency figure, times one
span of a texture without folds, so the case had never been measured.

S6 now finds the seams of the group's positions and sends the group to the lanes once for each
phase of its busiest lane, in consecutive cycles, and the group control advances a phase that
every lane read instead of replaying it (*Shingle-PG specification*, sections Decision loop and
Tile cache, rule 8). A folded group costs one cycle for each extra phase. The bench's folds run
now times every span of each fold case that fits the cache, alone and back to back, and its
new case ``folds_13_seams`` puts the corner seam on each lane.

.. list-table:: Hit latency of a span's first group, cycles, bench run folds
   :header-rows: 1

   * - First group
     - Base, before
     - Base, after
     - Final revision and derivative, before
     - Final revision and derivative, after
   * - Corner seam
     - 25
     - 19
     - 26
     - 20
   * - Seam on one axis
     - 19
     - 17
     - 20
     - 18
   * - No seam
     - 16
     - 16
     - 17
     - 17

The "before" figures of the base are the folds run on the RTL of the previous commit, and those
of the final revision follow from its one added stage. The "after" figures are the folds run on
the base, the final revision's copy and the derivative's copy. The run fails on the old RTL on the
latency, on the cycles of the back-to-back copies and on COUNT_REPLAYS, which rose by 114 in
``folds_13`` alone.

The review of the change found that a corner-seam group whose first phase missed, with no older
group waiting, was replayed for ever (finding F-1): the group counted as issued only when its last
phase entered S7, and the replay held that phase in S6, so no miss could allocate. Span
(12, 12, 3) on a cold 13 x 13 texture gave no pixel and no read in 40,000 cycles. A group now
counts from its first phase.

Layouts
-------

Every design was laid out again from its new RTL with the scripts as they were, in the same
outline, pins and grid. The flow's own figures after the final stage:

.. list-table::
   :header-rows: 1

   * - Design
     - Synthesized cells
     - Setup slow, hold fast (ns)
     - Utilization of the core
   * - Base
     - 72,936
     - +0.060, +0.101
     - 66%
   * - Revision 1.1 (stage on the base)
     - 72,904
     - +0.060, +0.101
     - 66%
   * - Final revision
     - 75,225
     - +0.273, +0.082
     - 67%
   * - Faster grade
     - 81,078
     - +0.079, +0.078
     - 71%
   * - Derivative
     - 41,514
     - +0.294, +0.071
     - 65%

The metal revision's stage needed three mends before it passed on the new final revision.

1. Its first run, on the final revision's layout of the RTL before F-1 was mended, failed its
   limit check: a colour bit's third new load found the nets of its repeater tree near it full
   (eight loads) and took a net 1,002 um away, whose inverter then drove 0.67 pF against 0.60.
   Where the near tree nets have no room for every load of a port, all of its loads now go
   behind one spare buffer or inverter.
2. On the new final revision the route stopped on the frozen layers: it removed a Via4 of the
   error flag's net. The flag's only feedback pin was the input of a buffer that also drove the
   span walker, and moving that pin would also have handed the new value to the walker and
   looped the new logic's own input back on itself. Such a buffer now keeps its input, and its
   loads inside the flag's next state take the new value.
3. Setup of the new paths was then -0.518 ns: a spare NOR3 of size 1 drove 800 um towards the
   flag (1.78 ns, slew 2.2 ns), because the static colour result's repeaters had taken the spare
   buffers beside it. A repeater every 200 um gave -0.146 ns. Timed nets now take repeaters
   before the long static nets, and a timed net's first repeater stands a quarter of the spacing
   from its driver. With a spacing of 200 um that met timing but took so many spare buffers that
   the status stage found none within 450 um of its line at the east end, so the spacing stays
   400 um.

.. list-table:: The metal stage's own report
   :header-rows: 1

   * - Run
     - New paths setup, hold (ns)
     - Whole design setup, hold (ns)
     - Limit misses
   * - first, layout before F-1's mend
     - +1.833, +0.464
     - +0.226, +0.107
     - 1 (capacitance)
   * - feedback buffer kept
     - -0.518, +0.674
     - -0.518, +0.084
     - 0
   * - repeaters every 200 um
     - -0.146, +0.673
     - -0.146, +0.083
     - 0
   * - timed nets first, first repeater at 100 um, then every 400 um
     - +1.271, +0.634
     - +0.273, +0.083
     - 0

The status revision's stage then passed at once on the new metal revision: 45 spares taken, all
free, 3 of them flops, new paths +2.016 ns setup and +0.187 ns hold, whole design +0.273 ns and
+0.084 ns.

The sign-off's timing and layout checks, run with ``--only`` before the release run, passed on
each design (setup slow and hold fast: base +0.139 and +0.099 ns, final revision +0.337 and
+0.084, metal revision +0.336 and +0.086, derivative +0.354 and +0.071), and the metal
revision's frozen check passed against the new final revision. The release run is run 053.
