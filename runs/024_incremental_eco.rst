Incremental ECO of the final revision
=====================================

The final revision's netlist (77,880 cells, 9,957 registers, from the base synthesis script)
was first put into the routed base layout of run 023 as an incremental ECO. Its scan flops were
stitched in the base chains' order, with each of the 398 new flops placed after the base flop
whose name it shares most. The router's netlist update then kept every cell and wire that still
served. The base routed layout and the ECO netlist agreed exactly before the drop: an update with
the base's own netlist, stitched the same way, changed no net.

::

    eco: update_netlist changed 13237 nets
    eco: 8107 cells added, 2879 removed, 89982 kept

With every base cell locked, legalization found no site for 1,288 new cells within reach and
stopped (``DPL-0033``, one cell 413 um from its place). The lane bands hold 68 to 69% of their
rows after routing, as measured for the plan's review (M-2), so there is no room beside the
filters. With the base cells free to shift, 486 cells moved over 12 rows (121 um at most). The
new clock gates were hung on early buffers as in the base tree, and local trees were built
behind them and behind the leaves that the new registers had pushed over eight loads (36 nets in
all). Routing then
finished with no violation, but timing did not close.

.. list-table:: Repair rounds on the extracted routes
   :header-rows: 1

   * - Round
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Slew and load misses
   * - 1
     - -29.35
     - +0.048
     - 1,549
   * - 2
     - -7.10
     - +0.095
     - 0
   * - 3
     - -7.10
     - +0.095
     - 0

The worst path runs from lane 0's filter output through its multiplier, about 50 cells of which
half are repair inverters, with nets of 0.03 to 0.16 pF. The multiplier's 1,400 cells in each lane
were spread over whatever sites the full band still had. The wire length rose from 4.63 to
6.43 m. A second trial with the router's own complete ECO command, which also improves the
placement of neighbouring cells, ended at -6.33 ns after the same three rounds (without the clock
changes above).

The drop therefore does not fit the base layout as an incremental change. The final revision
places its standard cells again with the base flow's scripts inside the frozen outline, banks,
pins and grid (run 025). The scripts of this trial stay in ``eco/`` and ``make
modulate-eco-trial`` repeats it.
