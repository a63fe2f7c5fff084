Release 1.4: all five revisions from a clean clone
==================================================

Run 044 was one ``make signoff`` of commit a40360a from a clean clone, with
``SIGNOFF_ARGS=--release``, so that each revision's sign-off was a release run and compared its
figures with the record in ``runs/signoff.csv``. The base's and revision 1.1's records are those
of run 031, the final revision's that of run 038, the metal revision's that of run 039 and the
faster grade's that of run 043. All five gave SIGNOFF PASS, and each record check found its
figures within 2%.

::

    SIGNOFF PASS shingle_pg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS shingle_pg_modulate: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS shingle_pg_idle: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS shingle_pg_modulate_metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS shingle_pg_fast: 31 passed; not applicable: rebuilt, levels, faults

The four released revisions are built as in release 1.3. Their synthesized and routed netlists,
final DEF files, databases and GDS files equal those of run 040's clone byte for byte (``cmp``),
so their figures equal run 040's, revision 1.1's frozen figures of 8, 0, 0, 0 and 33 and the
metal revision's of 0, 0, 0, 0 and 248 included. The faster grade's netlists, DEF and GDS equal
those of run 043's build byte for byte.

.. list-table:: Run 044
   :header-rows: 1

   * - Figure
     - Base
     - Revision 1.1
     - Final
     - Metal
     - Faster grade
   * - Paint clock
     - 158.4 MHz
     - 158.4 MHz
     - 158.4 MHz
     - 158.4 MHz
     - 174.24 MHz
   * - Setup slack, slow (ns)
     - +0.355
     - +0.355
     - +0.344
     - +0.347
     - +0.231
   * - Hold slack, fast (ns)
     - +0.070
     - +0.070
     - +0.088
     - +0.090
     - +0.087
   * - Placed cells, fillers aside
     - 92,849
     - 92,857
     - 88,917
     - 88,917
     - 93,132
   * - Cell area (um2)
     - 1,388,355
     - 1,388,529
     - 1,411,883
     - 1,411,883
     - 1,501,443
   * - Power, workload (mW)
     - 149.2
     - 149.2
     - 135.3
     - 135.3
     - 157.8
   * - Static IR drop
     - 0.114%
     - 0.114%
     - 0.101%
     - 0.101%
     - 0.141%
   * - Frozen: added, removed, resized, moved, rerouted
     -
     - 8, 0, 0, 0, 33
     -
     - 0, 0, 0, 0, 248
     -
   * - Release run
     - SIGNOFF PASS, record 17 of 17
     - SIGNOFF PASS, record 17 of 17
     - SIGNOFF PASS, record 17 of 17
     - SIGNOFF PASS, record 18 of 18
     - SIGNOFF PASS, record 18 of 18

The final revision's and the faster grade's placed cells and area count their spare cells and
their tie cells, 1,462 and 378 in the final revision and 1,446 in 85 groups in the faster grade.

Every step of the project's own passed but one, which ``signoff/pending`` lists (46 passed, 1
open, 0 failed): the clock, scan and four-state checks and their tests on the base, each later
revision's clock, floorplan, scan, four-state, equivalence and supply-wire checks, the two-cycle
proofs of the metal revision and the faster grade with their failing cases, the faster grade's
constraint test, and the hand-off of the five revisions with the check of their plain
constraints and that check's test. The open step is the faster grade's floorplan check, whose
utilization rule reads 67.0% against at most 65%. The run took 115 min 59 s.

``make check`` of the same commit in a second clean clone, on the same machine while this run
went, took 30 min 45 s with 24 of 24 steps passed, the faster grade's floorplan check among its
own steps as open.
