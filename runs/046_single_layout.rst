Layout of the single-lane derivative
====================================

Run 046 lays out the derivative in its own outline (``make single-gds`` of commit 92f6d8a) and
runs its whole sign-off (``signoff run signoff/shingle_pg_single.toml``). The outline comes from
the derivative's synthesized netlist with scan flops, 683,976 um2, at 60% of the free core as a
strip of 3:1: a die of 2,100.0 x 706.9 um (1.484 mm2) with the four banks in the centre. The
settings are the final revision's, with the clock groups balanced and the banks 0.5 ns ahead as
in the faster grade (``flow/single.mk``).

Three things changed between the first placement and the layout that signed off.

- The first placement fenced the lane between its banks' outer edges above and below the
  walker's corridor, as the base does, and stopped: the lane's 220,900 um2 of cells over
  189,600 um2 of rows in the fence. One lane has no neighbour to be mixed with, so it is placed
  without a fence.
- The floorplan check found a row site 153 um from the nearest spare group, over its 141 um,
  at the west end. The ends are 551 um wide here against 444 um in the base, so the derivative
  takes four columns of groups at each end, where the base takes three. The farthest site is
  then 119 um away.
- The sign-off's fanout check found one net of the clock tree with ten loads, over the
  library's eight: below the east tap, which takes the walker's registers, the tree builder hung
  ten buffers on one net. The clock stage now shares such a net's loads out behind two new
  buffers, with every load one cell deeper. The base's and final revision's clock stages were run
  again with the change and gave byte-identical DEF files.

A fence over the whole band between the banks, without the corridor, was tried too. It held the
lane between its banks, but the walker split into two halves at the two ends of the strip, with
its clock groups 0.95 ns apart (launch 2.152 ns, capture 1.203 ns on its worst path), and global
routing ended at -0.648 ns with 146 failing ends. The layout goes on without a fence.

.. list-table:: Setup at the slow corner, hold at the fast corner, by stage
   :header-rows: 1

   * - Stage
     - Without fence
     - Fence over the band
   * - Placement, ideal clocks
     - +0.332
     - +0.254
   * - Clock tree with repair
     - +0.217, +0.060
     - +0.182, +0.060
   * - Global routing with repair
     - -0.186 (74 ends), +0.065
     - -0.648 (146 ends), +0.064
   * - Detailed routing, extracted
     - +0.392, +0.062
     -
   * - Sign-off
     - +0.451, +0.063
     -

Detailed routing left no violation. The global router's estimate was pessimistic by about
0.6 ns here, as in the faster grade, and the repair on extracted wires after detailed routing
met every path. The worst path at global routing was the walker's reduction of v and the
modulate stage, 30 cells of logic each.

Lines of the sign-off report::

    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  routing      6 of 6 items passed
    figures: die_area_um2=1484406.0 setup_slack_ns=0.451116 hold_slack_ns=0.062887
      placed_cells=47683 synth_cells=41419 clock_latency_ns=1.282 port_skew_ns=0.282

The bench, gate-level simulation, coverage, mutants, workload power, IR drop and the goals
failed in this run, because the bench did not yet run at one lane (it expected three lanes and
the metal revision's ID). The project's clock checks passed: the latest sink of ``clk`` at
1.513 ns at the slow corner, the port registers within 124 ps (paint) and 282 ps (ring) of their
means, and the worst clock-tree slew 0.172 ns. The floorplan check passed at 59.9% without
spares and 61.4% with them.
