Setup margin for the sign-off's corner
======================================

Run 012 missed setup at the sign-off by 0.108 ns on one path that the router's own extraction
gave +0.274 ns or more (``runs/011_signoff_timing.rst``). The sign-off times the slow corner with
the largest wire resistance and capacitance, and the router its nominal extraction, so the two
differ most on long wires behind small drivers.

A first try had the layout steps time by the router's own forecast of the sign-off. At the clock
stage that forecast read -10.08 ns with 4,528 failing ends, and setup repair had not come below
-1.4 ns after eight rounds and 12,000 buffers, against the sign-off's -0.108 ns on the same kind
of layout. The run was stopped and the setting dropped.

Run 013 instead repairs setup on the global routes to 0.4 ns of slack, which covers the 0.38 ns
seen on that path. It took 1,341 buffers and 6,742 resizings (+0.3% of area) and left the worst
setup on the global routes at +0.539 ns.

.. list-table:: Runs 012 and 013
   :header-rows: 1

   * - Figure
     - 012
     - 013
   * - Router, setup, slow (ns)
     - +0.274
     - +0.479
   * - Router, hold, fast (ns)
     - +0.055
     - +0.049
   * - Sign-off, setup (ns)
     - -0.108
     - +0.347
   * - Sign-off, hold (ns)
     - +0.047
     - +0.045
   * - Sign-off slew misses
     - 1
     - 1
   * - Cells (no fillers)
     - 84,393
     - 85,302
   * - Router's violations
     - 0
     - 0

In run 013 the sign-off's slack, clocks, sdc, constrained and exceptions checks passed, and
electrical failed on one slew miss, which stands in both runs.

::

    fail slew/func/slow_1p08V_125C: 1 pins over;
      worst g_lane[0].u_lane.g_bank[0].u_bank.u_sram/A_BM[29] 0.6486 ns (at most 0.5952)

The net holds a constant. The bank's bit mask and the reset pins of flops that have no reset
share a tie net, which the repair of placement buffered through an ``inv_1`` over 280 um (50 fF
of wire). The router's timer gives a constant net no slew (0.002 ns there), so its repairs never
see it, while the sign-off holds the pin to the bank's own limit of 0.595 ns.

Clock checks
------------

The project's own clock checks passed at every corner on run 013 (``make clock_checks``).

.. list-table::
   :header-rows: 1

   * - Corner
     - Latest insertion of ``clk`` (ns)
     - Port registers furthest from the mean, ``clk`` (ns)
     - Same, ``ring_clk`` (ns)
   * - slow
     - 1.592
     - +0.240
     - +0.042
   * - typical
     - 1.027
     - +0.144
     - +0.016
   * - fast
     - 0.703
     - +0.092
     - +0.009

Insertion counts 8,878 sinks of ``clk``, the 12 banks' clock pins among them, against the
specification's 3.0 ns. The port registers are 452 on ``clk`` and 291 on ``ring_clk``, against
500 ps. The sign-off's clocks check read 1.396 ns of insertion, 0.242 ns of port skew and 53 ps of
clock slew on the same layout, which agrees with the slow corner above. The constraints set no slew
limit on clock paths, so clock slew is left to the sign-off.

What went unchecked
-------------------

The sign-off's DRC, LVS, antenna, power, drop and layout checks were not run on this layout. The
GDS was streamed but not checked against the kit's decks.
