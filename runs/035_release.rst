Release 1.2: all three revisions from a clean clone
===================================================

Run 035 was one ``make signoff`` of commit 1c06108 from a clean clone, with
``SIGNOFF_ARGS=--release``, so that each revision's sign-off was a release run and compared its
figures with the record in ``runs/signoff.csv``. The final revision's record is that of run 034,
and the base's and revision 1.1's are those of run 031. All three gave SIGNOFF PASS, and each
record check found its 17 figures within 2%. The two rows of ``signoff/pending`` are the
project's own aims and name no check of the sign-off.

::

    SIGNOFF PASS shingle_pg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS shingle_pg_modulate: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS shingle_pg_idle: 31 passed; not applicable: rebuilt, levels, faults

The final revision's figures equal run 034's, and the base's and revision 1.1's equal run
031's. Revision 1.1's frozen figures were 8, 0, 0, 0 and 33, as in run 031.

.. list-table:: Run 035
   :header-rows: 1

   * - Figure
     - Base
     - Revision 1.1
     - Final
   * - Setup slack, slow (ns)
     - +0.355
     - +0.355
     - +0.314
   * - Hold slack, fast (ns)
     - +0.070
     - +0.070
     - +0.106
   * - Placed cells, fillers aside
     - 92,849
     - 92,857
     - 87,998
   * - Cell area (um2)
     - 1,388,355
     - 1,388,529
     - 1,397,315
   * - Power, workload (mW)
     - 149.2
     - 149.2
     - 134.1
   * - Release run
     - SIGNOFF PASS, record 17 of 17
     - SIGNOFF PASS, record 17 of 17
     - SIGNOFF PASS, record 17 of 17

Every step of the project's own passed (27 of 27 steps): the clock, scan and four-state checks and
their tests on the base, the final revision's and revision 1.1's clock, floorplan, scan,
four-state, equivalence and supply-wire checks, and the hand-off of the three revisions, the
final revision's views written again, with the check of its plain constraints and that check's
test. The run took 70 min 31 s. ``make check`` of the same commit in a second clean clone, on the
same machine at the same time, took 22 min 0 s with 15 of 15 steps passed.
