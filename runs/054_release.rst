Release 1.7, release run
========================

Run 054 is one ``make signoff`` of commit d52a122 in a clean clone, with every sign-off a release
run (``SIGNOFF_ARGS=--release``), against the record that run 053 wrote to ``runs/signoff.csv``.
It builds all seven designs from the checkout, runs each one's whole sign-off and the project's
own checks, and builds and checks the hand-off views. It took 15,264 s (4 h 14 min) with the
machine to itself. Between run 053's commits and d52a122 only documents and run records
changed.

Every sign-off gave SIGNOFF PASS with its record check passed: each of the 109 figures of
``runs/signoff.csv`` equals this run's to the six significant digits that the record keeps. The
setup and hold slacks, power, IR drop, frozen figures (revision 1.1: 10, 1, 0, 0; metal and
status revisions: 0, 0, 0, 0) and the worst bench hit latency (19 cycles in the base and 1.1, 20
in the others) are those of run 053. The release bars add nothing that failed: no item of any
sign-off was open.

78 own steps passed and none failed. The faster grade's floorplan check was open for its
utilization alone (67.5% and 68.6%, as ``signoff/pending`` lists it), and its other rules passed.
The lookup proof took 1,792 s of its 2,400 s limit; the phase proof 313 s.

Lines of the log::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS shingle_pg: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS shingle_pg_modulate: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS shingle_pg_idle: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS shingle_pg_modulate_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS shingle_pg_fast: 30 passed; not applicable: lock, rebuilt, levels, faults
    PENDING fast-check-floorplan-utilization: 67.5% without spares lies outside 55 to 65%
    PENDING fast-check-floorplan-utilization: 68.6% with spares lies outside 55 to 65%
    === fast-check-floorplan OPEN (listed in signoff/pending: fast-check-floorplan-utilization) after 4 s
    SIGNOFF PASS shingle_pg_single: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    === lookup-proof PASS after 1792 s
    === phase-proof PASS after 313 s
    SIGNOFF PASS shingle_pg_modulate_status: 30 passed; not applicable: lock, rebuilt, levels, faults
    checks: 78 passed, 0 failed

The lock check had nothing to compare in a clone of its own, as in CI.
