Timing at the sign-off's corners
================================

On run 021's layout the router's own timing read setup +0.405 ns at the slow corner, where the
sign-off read +0.061 ns. The flow therefore repaired setup to a blanket 0.4 ns. We timed that one
layout in the flow's session with each part of the sign-off's timing put in by turn. The clocks,
derates and constraints were those of both. Only the parasitics differed.

.. list-table:: Run 021's layout, worst setup at the slow corner
   :header-rows: 1

   * - Parasitics in the flow's session
     - Setup (ns)
   * - the router's extraction, nominal (as the flow timed it)
     - +0.405
   * - the sign-off's extraction, nominal (its typical file)
     - +0.298
   * - the router's extraction with 12% more capacitance
     - +0.113
   * - the sign-off's slow-corner file
     - +0.061
   * - the sign-off itself
     - +0.061

With the sign-off's own file the flow's timer gave the sign-off's figure to the picosecond, so
clock arrival and derates play no part. The sign-off's slow corner takes 12% more capacitance
than the kit's extraction rules give, and its fast corner 12% less (the ``C_UNIT`` of its
parasitics files). That costs 0.24 ns here. The other 0.05 ns is the difference between the two
extractions on this path. The router's quick extraction with a 12% rise of late capacitance read
the paths otherwise (-0.409 ns), so it was not used.

Every stage now takes these factors. The estimates of placement, clock tree and global routing
get the platform's wire values scaled per corner, and the routed layout is extracted once and
read as two scaled files. After detailed routing the flow repairs in rounds on those files
(incremental global route and detailed routing of the changed nets), aiming at 0.06 ns of setup
and 0.05 ns of hold, the remaining error measured above. The router's own routed repair, which
extracted nominally, is no longer used.

The first run with the scaled timing (022) kept a setup target of 0 at global routing. Its
estimate read +0.082 ns there and the extraction +0.438 ns after routing, so the estimate is
0.36 ns pessimistic, and the repair had spent 1.0% of area. Run 023 aims at -0.3 ns at global
routing instead. Both needed no repair after routing.

.. list-table:: Flow against sign-off on the same layout
   :header-rows: 1

   * - Figure
     - Run 021
     - Run 022
     - Run 023
   * - Flow, setup, slow (ns)
     - +0.405
     - +0.438
     - +0.305
   * - Sign-off, setup, slow (ns)
     - +0.061
     - +0.475
     - +0.355
   * - Flow minus sign-off, setup (ns)
     - +0.344
     - -0.037
     - -0.050
   * - Flow, hold, fast (ns)
     - +0.069
     - +0.065
     - +0.071
   * - Sign-off, hold, fast (ns)
     - +0.068
     - +0.063
     - +0.070
   * - Global-route setup target (ns, its own timing)
     - +0.4
     - 0
     - -0.3
   * - Ends repaired for setup at global routing
     - 59
     - 422
     - 178
   * - Buffers inserted / removed there
     - 1,685 / 678
     - 1,647 / 1,074
     - 742 / 893
   * - Cells resized there
     - 8,310
     - 8,898
     - 5,630
   * - Area added there
     - +0.2%
     - +1.0%
     - +0.1%
   * - Cell area in the final report, fillers aside (um2)
     - 1,977,454
     - 1,999,821
     - 1,982,217

The sign-off figures of runs 022 and 023 come from ``signoff run --only slack,electrical`` on
each layout (both passed). The flow's figures are the last report of its final stage. Run 021's
flow figure is from the old flow. The remaining error is now within 50 ps either way, and its
sign changes from layout to layout, so the setup target after routing stays at 0.06 ns. Run 023
is what the committed flow builds (placement is bit for bit the same as run 022's at four
threads).
