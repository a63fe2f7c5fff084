Release 1.7
===========

Run 053 is one ``make signoff`` in a clean clone, with every sign-off writing its figures to
``runs/signoff.csv`` (``SIGNOFF_ARGS=--record``), since the fold phases moved every design's
figures. It started at commit dfc6239. Before the faster grade's steps the clone took commit
a34d71a, which changes only the clock balance step that the faster grade and the derivative run,
so the base, final, 1.1 and metal revisions' steps ran on inputs that commit leaves as they were.
A first attempt with ``--release --record`` stopped at once: the sign-off refuses to write the
record in a release run, and a release run against this record was not made.

The faster grade's layout had first failed the sign-off's clocks check and its own port-register
check, run with ``--only`` before this run::

    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/slow_1p08V_125C/clk: 0.84575 ns (at most 0.5),
            u_miss_queue.axi_araddr[31]$_DFF_P_/CLK at 2.479, mean 1.634; 43 of 321 port
            registers over

Its miss queue's clock gates are wide gates, hung on a buffer beside the root, and the repair
after the tree had put three of them behind an ``sg13g2_buf_1`` with 0.16 pF and a 0.99 ns edge.
The balance step now holds the wide nets as built (commit a34d71a). The grade then gave port skew
within the limit at every corner, latest sink 2.077 ns, and in this run SIGNOFF PASS.

.. list-table:: Sign-off of run 053
   :header-rows: 1

   * - Design
     - Verdict
     - Setup slow, hold fast (ns)
     - Power, IR drop
     - Frozen: added, removed, resized, moved; nets
   * - Base
     - SIGNOFF PASS
     - +0.139, +0.099
     - 151.7 mW, 0.106%
     - 
   * - Revision 1.1
     - SIGNOFF PASS
     - +0.139, +0.099
     - 151.7 mW, 0.106%
     - 10, 1, 0, 0; 35
   * - Final revision
     - SIGNOFF PASS
     - +0.337, +0.084
     - 134.8 mW, 0.103%
     - (placed again)
   * - Metal revision
     - SIGNOFF PASS
     - +0.336, +0.086
     - 134.8 mW, 0.103%
     - 0, 0, 0, 0; 238
   * - Faster grade
     - SIGNOFF PASS
     - +0.135, +0.086
     - 158.2 mW, 0.145%
     - (placed again)
   * - Derivative
     - SIGNOFF PASS
     - +0.354, +0.071
     - 54.2 mW, 0.112%
     - 
   * - Status revision
     - SIGNOFF PASS
     - +0.336, +0.087
     - 134.9 mW, 0.103%
     - 0, 0, 0, 0; 113

The bench, coverage and mutant figures of the README come from ``make check`` of commit 3b35c8f,
whose fold case ``folds_51x59`` kills survivor 8 of this run's draws (bit 2 of ``height - 1``
stuck at 1 in S6's seam compare); this run's bench had not yet had that case. 78 own steps
passed, none failed, and the faster grade's floorplan check was open for its utilization alone
(67.5% and 68.6%, as ``signoff/pending`` lists it). The run took 15,024 s, with two runs of ``make check``
(commits dfc6239 and 3b35c8f, 44 and 43 minutes) beside it. The lookup proof took 1,479 s of its
2,400 s limit with the machine shared.

Lines of the log::

    SIGNOFF PASS shingle_pg: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS shingle_pg_modulate: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS shingle_pg_idle: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS shingle_pg_modulate_metal: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS shingle_pg_fast: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    === fast-check-floorplan OPEN (listed in signoff/pending: fast-check-floorplan-utilization) after 7 s
    SIGNOFF PASS shingle_pg_single: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    === lookup-proof PASS after 1479 s
    === phase-proof PASS after 295 s
    SIGNOFF PASS shingle_pg_modulate_status: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    checks: 78 passed, 0 failed
