Sign-off of the status revision
===============================

Run 050 is the whole sign-off of revision ``shingle_pg_modulate_status`` (``make
status-signoff-run SIGNOFF_ARGS=--record`` of commit 9bd8be9, whose layout is the last of run
049), with the record written to ``runs/signoff.csv``. It gave SIGNOFF PASS with 30 checks
passed. Before it, the same layout passed 21 of the sign-off's logic, layout and timing checks
with ``--only`` (the bench's checks left out while the bench's patch was written), after the run
on the layout before it had failed the port-buffer item (run 049).

Lines of the sign-off report::

    PASS  bench        16 of 16 items passed, 98 s
    PASS  frozen       11 of 11 items passed, 387 s
    PASS  gatesim      24 of 24 items passed, 510 s
    PASS  power        4 of 4 items passed, 568 s
    PASS  ir           2 of 2 items passed, 882 s
    PASS  rtl          7 of 7 items passed, 898 s
    SIGNOFF PASS shingle_pg_modulate_status: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: The status revision beside the metal revision (run 048)
   :header-rows: 1

   * - Figure
     - Metal revision
     - Status revision
   * - Setup slow, both modes
     - +0.347 ns
     - +0.285 ns (shift mode, from ``ring_rst_n`` to the ring copy's data pin; +0.344 ns in func)
   * - Hold fast, both modes
     - +0.090 ns
     - +0.090 ns
   * - Workload power
     - 135.3 mW
     - 135.4 mW
   * - Static IR drop
     - 0.101%
     - 0.102%
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted
     - 248 (against the final revision)
     - 139 (against the metal revision), 376 against the final revision
   * - Coverage, lines and branches
     - 100%, 99.8%
     - 100%, 99.8%
   * - Mutants, all and control
     - 28/30, 19/20
     - 28/30, 19/20

The worst setup path of the shift mode now ends at the ring copy's data pin. In shift mode the
ring reset's bypass passes ``ring_rst_n`` straight on, and the copy's enable reads it, so the
port's 6.3 ns bound reaches the new flop's data input, which the shift does not use. It is met.
The new paths in the functional mode have +1.752 ns of setup and +0.192 ns of hold in the stage's
report.

The project's own checks on the same layout passed: the spare check (54 spares taken, 3 of them
flops, all free at the start) and its failing case, the frozen check against the final revision
(0 cells added, removed, resized and moved, 376 nets rerouted), the route check (setup +0.278 ns,
hold +0.092 ns in the flow's timing), the scan flush of 16 chains of 624 and 625 flops and one of
768, as in the metal revision, the clock checks (latest ``clk`` sink 1.968 ns, port registers
within 0.299 ns, clock-tree slew 0.208 ns), the supply wires against the metal revision, the
constraint test, the two-cycle proof and its failing case, and the two-step equivalence with the
three taken flops paired with their RTL registers by their output nets.

Against the final revision, the two metal changes together change these masks (``make
status-frozen-final``, wire pieces gone and new):

=========  ========  =====  =========
Mask       Gone      New    State
=========  ========  =====  =========
Metal1     61        234    changed
Via1       61        234    changed
Metal2     838       1,985  changed
Via2       94        760    changed
Metal3     121       2,395  changed
Via3       1         652    changed
Metal4     6         517    changed
Via4       0         0      unchanged
Metal5     0         0      unchanged
=========  ========  =====  =========

TopVia1, TopMetal1 and the grid on every layer are unchanged (the sign-off's frozen layers and
``make status-supply-check``), so one metal respin of the final revision takes both changes.
