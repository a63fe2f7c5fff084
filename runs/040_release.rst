Release 1.3: all four revisions from a clean clone
==================================================

Run 040 was one ``make signoff`` of commit 154fc93 from a clean clone, with
``SIGNOFF_ARGS=--release``, so that each revision's sign-off was a release run and compared its
figures with the record in ``runs/signoff.csv``. The base's and revision 1.1's records are those
of run 031, the final revision's that of run 038 and the metal revision's that of run 039. All
four gave SIGNOFF PASS, and each record check found its figures within 2%. The row of
``signoff/pending`` is the project's own aim and names no check of the sign-off.

::

    SIGNOFF PASS shingle_pg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS shingle_pg_modulate: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS shingle_pg_idle: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS shingle_pg_modulate_metal: 31 passed; not applicable: rebuilt, levels, faults

The base's and revision 1.1's figures equal run 035's, revision 1.1's frozen figures 8, 0, 0, 0
and 33 included. The final revision's equal run 038's and the metal revision's run 039's, with
its frozen figures of 0 cells added, removed, resized and moved and 248 nets rerouted, and the
base layers, Via4, Metal5, TopVia1 and TopMetal1 unchanged against the final revision's final
DEF.

.. list-table:: Run 040
   :header-rows: 1

   * - Figure
     - Base
     - Revision 1.1
     - Final
     - Metal
   * - Setup slack, slow (ns)
     - +0.355
     - +0.355
     - +0.344
     - +0.347
   * - Hold slack, fast (ns)
     - +0.070
     - +0.070
     - +0.088
     - +0.090
   * - Placed cells, fillers aside
     - 92,849
     - 92,857
     - 88,917
     - 88,917
   * - Cell area (um2)
     - 1,388,355
     - 1,388,529
     - 1,411,883
     - 1,411,883
   * - Power, workload (mW)
     - 149.2
     - 149.2
     - 135.3
     - 135.3
   * - Frozen: added, removed, resized, moved, rerouted
     - 
     - 8, 0, 0, 0, 33
     - 
     - 0, 0, 0, 0, 248
   * - Release run
     - SIGNOFF PASS, record 17 of 17
     - SIGNOFF PASS, record 17 of 17
     - SIGNOFF PASS, record 17 of 17
     - SIGNOFF PASS, record 18 of 18

The final revision's placed cells and area count its 1,462 spare cells and their 378 tie cells,
which the metal revision keeps, 125 of them now wired into its change.

Every step of the project's own passed (36 of 36 steps): the clock, scan and
four-state checks and their tests on the base, each later revision's clock, floorplan, scan,
four-state, equivalence and supply-wire checks, the metal revision's two-cycle proof and its
test, and the hand-off of the four revisions with the check of their plain constraints and that
check's test. The run took 98 min 58 s. ``make check`` of the same commit in a second clean clone,
on the same machine while this run went, took 34 min 44 s with 23 of 23 steps passed, and
27 min 9 s in a third clean clone after this run had ended, with 23 of 23 steps passed again.

A first release run of commit 6e4d0c5 was stopped. Its clone stood outside the project's
folder, where the lock check found no locked limits to compare and was not applicable, and the
final revision's one-step equivalence gave no answer within its hour (*Shingle-PG verification*,
section Routed netlists of the final and metal revisions). Run 040's clone has the lock check
passed for every revision.
