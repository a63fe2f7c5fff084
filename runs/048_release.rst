Release 1.5
===========

Run 048 is one ``make signoff`` of commit 264af55 in a clean clone, with every sign-off a release
run (``SIGNOFF_ARGS=--release``). It builds all six designs from the checkout, runs each one's
whole sign-off and the project's own checks, and builds and checks the hand-off views. It took
7,834 s (2 h 11 min) on the machine, with a ``make check`` of the same commit beside it for
33 minutes.

The five three-lane revisions' netlists, DEF files, databases and GDS files equal byte for byte
the ones that the flow built before this release's changes to its scripts (the fence for one
lane, the floorplan and spare settings, the split of clock nets over eight loads and the keys'
file names), so those changes do nothing for them. Each sign-off held its figures to its record,
and the bench's new runs passed on every revision.

========================  ==================  ======================================================
Design                    Sign-off            Own steps
========================  ==================  ======================================================
Base revision             SIGNOFF PASS, 30    clock, scan, four-state and their tests
Final revision            SIGNOFF PASS, 31    clock, floorplan, scan, four-state, equivalence,
                                              supply wires and its test
Revision 1.1              SIGNOFF PASS, 31    clock, floorplan, scan, four-state, equivalence,
                                              supply wires
Metal revision            SIGNOFF PASS, 31    clock, scan, four-state, equivalence, supply wires,
                                              two-cycle proof and its failing case
Faster grade              SIGNOFF PASS, 31    all passed but the floorplan check, open as
                                              ``signoff/pending`` lists it; span proof and its
                                              failing case
Derivative                SIGNOFF PASS, 30    clock, floorplan, scan, four-state, equivalence,
                                              two-cycle proof, constraint test
Hand-off                                      views of all six built and timed again from the
                                              plain files, and the test of that check
========================  ==================  ======================================================

Lines of the log::

    SIGNOFF PASS shingle_pg_single: 30 passed; not applicable: frozen, rebuilt, levels, faults
    === fast-check-floorplan OPEN (listed in signoff/pending) after 6 s
    === single-check-handoff PASS after 86 s
    open steps listed in signoff/pending: 1
    checks: 58 passed, 0 failed

The base revision, revision 1.1 and the final and metal revisions caught as many mutants as in
run 044. With the new bench the faster grade caught 29 of 30 (its survivor of release 1.4 now fails run ``folds``), and
the derivative 27 of 30 and 18 of 20. Coverage of lines stayed at 100% on every design.

Not run here: DRC with the kit's extra and density rules, as in every release run of this size,
and a check of the derivative against another layout, since its outline is its own.
