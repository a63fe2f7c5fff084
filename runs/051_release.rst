Release 1.6
===========

Run 051 is one ``make signoff`` of commit 31254c6 in a clean clone, with every sign-off a release
run (``SIGNOFF_ARGS=--release``). It builds all seven designs from the checkout, runs each one's
whole sign-off and the project's own checks, and builds and checks the hand-off views. It took
8,466 s (2 h 21 min) on the machine, with a few short runs of the project's checks in the working tree beside it.

The six released designs' synthesized and routed netlists, DEF files and GDS files equal byte for
byte those of run 048, so the generalized metal stage, the floorplan check and the four-state
check's new reads change nothing in them. Revision 1.1's frozen figures are 8, 0, 0, 0 and 33,
and the metal revision's 0, 0, 0, 0 and 248, as released. The status revision's DEF equals the one
that run 050 signed off, and every sign-off held its figures to its record.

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
                                              two-cycle proof, constraint test, survivor and
                                              lookup proofs with their failing cases
Status revision           SIGNOFF PASS, 31    clock, floorplan with 179 of 1,462 spares taken,
                                              scan, four-state, equivalence, supply wires,
                                              two-cycle proof, spare check and constraint test
                                              with their failing cases, frozen check against the
                                              final revision
Hand-off                                      views of all seven built and timed again from the
                                              plain files, and the test of that check
========================  ==================  ======================================================

Lines of the log::

    SIGNOFF PASS shingle_pg_modulate_status: 31 passed; not applicable: rebuilt, levels, faults
    === status-check-floorplan PASS after 7 s
    === fast-check-floorplan OPEN (listed in signoff/pending) after 4 s
    === status-check-handoff PASS after 120 s
    open steps listed in signoff/pending: 1
    checks: 75 passed, 0 failed
