Release 1.1: all three revisions from a clean clone
===================================================

Run 031 was one ``make signoff`` of commit d8e674e from a clean clone, with
``SIGNOFF_ARGS=--release``, so that each revision's sign-off was a release run and compared its
figures with the record in ``runs/signoff.csv``. The base and final revisions' records are those
of run 028, and revision 1.1's was written by a whole sign-off of the development build of the
same sources (run 030). All three gave SIGNOFF PASS with nothing open, and each record check
found its 17 figures within 2%.

::

    SIGNOFF PASS shingle_pg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS shingle_pg_modulate: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS shingle_pg_idle: 31 passed; not applicable: rebuilt, levels, faults

.. list-table:: Run 031
   :header-rows: 1

   * - Figure
     - Base
     - Revision 1.1
     - Final
   * - Setup slack, slow (ns)
     - +0.355
     - +0.355
     - +0.367
   * - Hold slack, fast (ns)
     - +0.070
     - +0.070
     - +0.095
   * - Placed cells, fillers aside
     - 92,849
     - 92,857
     - 98,780
   * - Cell area (um2)
     - 1,388,355
     - 1,388,529
     - 1,466,779
   * - Wire length (m)
     - 4.671
     - 4.676
     - 4.993
   * - Power, workload (mW)
     - 149.2
     - 149.2
     - 155.9
   * - Frozen against the base: cells added, removed, resized, moved
     - 
     - 8, 0, 0, 0
     - 34,636, 28,705, 46,111, 64,133
   * - Frozen against the base: nets rerouted
     - 
     - 33
     - 110,997
   * - Release run
     - SIGNOFF PASS, record 17 of 17
     - SIGNOFF PASS, record 17 of 17
     - SIGNOFF PASS, record 17 of 17

The final revision's frozen figures show what placing its cells again cost against the base
layout, and they are not held to a limit there. Revision 1.1's frozen check held placement and
the clock tree as well, with its two new registers as the only allowed change of the tree.

Every step of the project's own passed: the clock, scan and four-state checks and their tests
on the base, the final revision's and revision 1.1's clock, floorplan, scan, four-state,
equivalence and supply-wire checks, and the hand-off of the three revisions with the check of
its plain constraints and that check's test. Revision 1.1's scan flush shifted 2 chains of 591
flops, 13 of 592 and the ring chain of 686 with no wrong bit, and its routed netlist was proved
equal to the patched RTL in 69 s.
