Release 1.3: the metal change
=============================

Run 039 built revision ``shingle_pg_modulate_metal`` with ``make metal-gds`` on run 038's final
revision in the development build, and ``make metal-signoff-run SIGNOFF_ARGS=--record`` gave
SIGNOFF PASS with 30 checks passed and wrote the revision's first record. The frozen check
compared the layout with the final revision's final DEF.

::

    PASS  frozen       11 of 11 items passed
          base_layers, placement, ports, pins, pin_order, outline, clock_tree: 0 changes
          layer/Via4, layer/Metal5, layer/TopVia1, layer/TopMetal1: 0 changes
          cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 248
    PASS  slack        39 of 39 items passed
    PASS  equiv        6 of 6 items passed
    figures: ... synth_cells=75079 power_mw=135.34 setup_slack_ns=0.34713 hold_slack_ns=0.090209
             exceptions=22 multicycles=3 ...
    SIGNOFF PASS shingle_pg_modulate_metal: 30 passed; not applicable: rebuilt, levels, faults, record

The first trial judged the colour in APPLY_CHECK, one cycle after it loads. The colour's
registers lie at the east end of the lane band and the error flag 2,000 um further west, and the
new path missed setup at the slow corner by 3.8 to 4.8 ns with the comparison on scattered small
groups. The RTL now judges the colour one cycle later, in APPLY_START, and the metal revision's
constraints give the path two cycles, proved by ``make metal-multicycle-proof``. The second
trial put the new gate in series on the flag's data input, at the end of the final revision's
configuration check, and missed setup there by 0.036 ns. The stage now sets the flag through
its own feedback, the two gate pins of its Q in the fan-in of its D, where the flag holds its
value outside APPLY_CHECK, so the check's path keeps its gates. A third obstacle was the unused
tie-high of revision bit 0, whose pin a clock wire on Metal2 had shut in. The final revision now
keeps Metal2 off the unused ties' pins until its routing is done.

The stage took 125 spares: 32 ``inv_1``, 19 ``nand2_1``, 14 ``o21ai_1``, 13 ``a21oi_1``, 12
``nor2_1``, 3 ``nor3_1``, 2 ``nand3_1`` and 30 ``buf_4`` as repeaters on the comparison's long
inputs and on its one-bit result, which crosses the strip to the flag. It changed 241 nets, 125
of them new and 116 with changed pins, among them the two nets of revision bit 0, which now
hangs on its tie-high. Eight neighbouring nets made way and were routed again, and the stage's
trace leaves no rerouted net unexplained (``build/metal/flow/reports/metal_trace.txt``).

::

    125 new nets, 116 nets with changed pins, 8 neighbours, 0 untraced
    layer Metal1: 246 segments gone, 369 new
    layer Metal2: 834 segments gone, 1732 new
    layer Metal3: 123 segments gone, 2077 new
    layer Metal4: 4 segments gone, 710 new
    layer Via1: 246 segments gone, 369 new
    layer Via2: 56 segments gone, 510 new
    layer Via3: 1 segments gone, 409 new

The masks that change are Metal1 to Metal4 and Via1 to Via3. Every base layer, Via4, Metal5,
TopVia1 and TopMetal1 is the final revision's, as the frozen check shows, and the supply wires
on every layer equal the final revision's (``make metal-supply-check``).

.. list-table:: Final revision (run 038) and metal revision (run 039)
   :header-rows: 1

   * - Figure
     - Final revision
     - Metal revision
   * - Setup slow, hold fast (ns)
     - +0.344, +0.088
     - +0.347, +0.090
   * - Workload power (mW)
     - 135.3
     - 135.3
   * - Wire length (m)
     - 4.800
     - 4.822
   * - Latest ``clk`` sink, slow (ns)
     - 1.939
     - 1.955
   * - Port registers from the mean, slow (ns)
     - 0.315
     - 0.316
   * - Free spare gates and buffers
     - 1,292
     - 1,167
   * - Timing exceptions
     - 20
     - 22

The project's own checks passed on the layout: the route check (+0.281 ns, +0.092 ns, no router
violation), the clock checks, the supply wires against the final revision, the scan flush of all
16 chains and the four-state check. The project's equivalence step first gave no answer, as for
the final revision, and passes since it goes through the synthesized netlist (97 s, *Shingle-PG
verification*, section Routed netlists of the final and metal revisions). The hand-off's
constraint check first failed on the multicycle path's ``get_cells``, which it now takes as the
SDC object command that it is. The bench ran 12 of 12 runs in the sign-off on RTL and
netlist, with 3.0 pixels a cycle and a hit latency of 17 cycles.

Not checked: a change that takes a spare flop, which the stage does not support yet (finding
S-1), and DRC with the kit's extra and density rules, as for every revision.
