Sign-off of the single-lane derivative and the bench at any lane count
======================================================================

Run 047 signs off the derivative with the bench at one lane (``signoff run
signoff/shingle_pg_single.toml --record`` on the layout of run 046, commit 5fe84df). The bench
takes its lane count from ``SHINGLE_PG_LANES``, which the derivative's design description sets to
1, and the cases hold the fold replays of each lane count. Finding L-1 of the derivative's review
had shown that the three-lane bench could judge nothing at one lane: the first run stopped on
``pix_mask`` 1'b1 where it expected 3'b111, and the power, drop and goal checks, which need the
workload, failed with it (run 046).

Lines of the report::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed     lines 100 %, 1327 of 1327; branches 99.587 %, 482 of 484
    PASS  mutants      2 of 2 items passed     27 of 30 (2 others proved equivalent); control 18 of 20
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS shingle_pg_single: 29 passed
    figures: bench_hit_pixels_per_cycle=1.0 bench_hit_latency_cycles=17 power_mw=54.12
      ir_drop_pct=0.104 ir_drop_mv=1.25 setup_slack_ns=0.451 hold_slack_ns=0.063

.. list-table:: The derivative beside the metal revision
   :header-rows: 1

   * - Figure
     - Metal revision (run 039)
     - Derivative
   * - Workload power
     - 135.3 mW
     - 54.1 mW (clock 9.6, registers 22.4, banks 15.6)
   * - Static IR drop, worst rail
     - 0.101%
     - 0.104% (1.25 mV), fed at 161 points a net
   * - Pixels a cycle, hit latency
     - 3.0, 17 cycles
     - 1.0, 17 cycles

The drop lies where the plan put it, near the final revision's, since the stripes carry about
the same current (section Single-lane derivative of the specification, after finding L-3).

Four mutants survived. Survivor 18 is survivor 22 of the earlier draws, bit 9 of the tile in
``tag_store``'s PENDING broadcast. Survivors 13 and 94 hold the presence bit of lane 0's pixel at
1, in an entry of the output FIFO and at its head. Lane 0 carries the first pixel of every group,
so at one lane every group's bit is 1 and the port's ``pix_mask`` is 0 only while ``pix_valid``
is low, which the RTL forms apart from that bit. We found this by reading ``pixel_output.sv``.
It is an argument, not a proof: the mutants check left both undecided, and no proof of ours covers
them. Survivor 24 holds bank 3's ``A_MEN`` high, so the bank reads while idle and nothing uses the
data. The check's analysis of such RAM-pin mutants did not finish at this size. The bars of 85%
and 70% are met without them.

The faster grade's mutants check ran again with the new bench (``signoff run
signoff/shingle_pg_fast.toml --only mutants``). Its survivor of release 1.4, bit 8 of a carry term
in lane 2's fold of v, is now caught by run ``folds,reduction``, whose mirror and clamp textures
are taller than 128 texels. It left two survivors: survivor 22 and the miss queue's allocation
term, which ``make mutant_proofs`` proves equal at the miss queue's ports. It caught 29 of 30
(one proved equivalent) and 19 of 20, against 28 of 30 and 19 of 20 in run 043.
