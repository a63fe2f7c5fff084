Faster grade: sign-off and record
=================================

Run 043 is the first whole sign-off of the faster grade, ``shingle_pg_fast``, with
``SIGNOFF_ARGS=--record`` (``make fast-signoff-run`` of the working tree at commit 2df7985, whose
layout inputs it had unchanged). The RTL is the metal revision's with
the three parts of ``eco/fast.patch`` (lane lookup, filter to port, span input), and the layout
takes the final revision's settings with the balanced clock groups of run 042 and the synthesis
margin below.

::

    SIGNOFF PASS shingle_pg_fast: 30 passed; not applicable: rebuilt, levels, faults, record

The run before it, on the same layout without ``--record``, failed only the record check, for
want of a row in ``runs/signoff.csv``. One before it, on the grade with its ID change alone,
failed slack by 0.011 ns at two reduction endpoints and power, because the bench then ran the
workload at 6.313 ns; the grade's design description now runs every bench run at 5.739 ns.

Synthesis margin
----------------

Synthesis spends every spare picosecond of a path on area, so the RTL's new forms first gained
little: the filter and modulate came out of the tree at +0.14 ns where run 041 had +0.05 ns.
With the paint clock's setup uncertainty at 1.19 ns for synthesis alone
(``SYNTH_SETUP_UNCERTAINTY``), the flow's timing of the routed layout moved as follows.

==================================================  ==============  ============  ==============
Layout (flow's own timing, routed)                  Setup (ns)      Hold (ns)     Synthesized
                                                                                  area (um2)
==================================================  ==============  ============  ==============
Metal RTL, no margin (run 042)                      +0.070          +0.104        1,711,405
Filter to port part, margin 1.19 ns                 +0.220          +0.261 slow   1,780,931
Lookup and filter parts, margin 1.19 ns             +0.250          +0.109        1,794,460
Whole grade, margin 1.19 ns (this run)              +0.230          +0.100        1,792,629
Whole grade, margin 0.69 ns                         +0.169                        1,775,997
Whole grade, no margin                              +0.024                        1,766,202
==================================================  ==============  ============  ==============

The repair after routing stops at +0.25 ns (``ROUTE_SETUP_MARGIN``), so the three runs with the
full margin end near it. The grade's own stages read -0.241 ns placed with ideal clocks (TNS
-78.6 ns, the bank reads, which only the banks' lead mends), 4.2% of the period, +0.074 ns after
the tree and -0.272 ns at global routing, before the repair on the routed wires.

Worst paths by class
--------------------

.. list-table:: Worst endpoint of each class, setup at the slow corner, sign-off
   :header-rows: 1

   * - Class
     - Run 025, base, 6.313 ns
     - Run 042, metal RTL, 5.739 ns
     - Run 043, faster grade, 5.739 ns
   * - bank read to capture
     - +0.514
     - +0.443
     - +0.231
   * - ring and configuration
     - +0.468
     - +0.518
     - +0.266
   * - span walker and input
     - +0.355
     - +0.132
     - +0.297
   * - filter and output
     - +0.497
     - +0.298
     - +0.330
   * - miss queue
     - +0.414
     - +0.410
     - +0.366
   * - modulate stage
     -
     - +0.194
     - +0.389
   * - bank write and address
     - +0.618
     - +0.421
     - +0.414
   * - fill bus
     - +0.609
     - +0.069
     - +0.522
   * - tag decision loop
     - +0.660
     - +0.109
     - +0.558
   * - ports
     - +0.559
     -
     - +1.192

The bank read is now the worst class, +0.231 ns at ``g_lane[2].u_lane.u_gather.captured[3][0]``,
with the bank address at +0.414 ns, so the 0.5 ns lead of finding G-4 holds with the real DOUT
loads. The worst hold is +0.087 ns (``u_ring_node.ring_out_valid``), and the bank inputs hold
+0.097 ns.

Figures
-------

=============================================  ======================  ======================
Figure                                         Final revision,         Faster grade,
                                               158.4 MHz (run 038)     174.24 MHz (run 043)
=============================================  ======================  ======================
Workload power                                 135.3 mW                157.8 mW
Static IR drop, worst rail                     0.101%                  0.141%
Mean ``clk`` arrival, slow                     1.546 ns                1.588 ns
Latest ``clk`` sink, slow                      1.939 ns                1.987 ns
Port registers from the mean, slow             0.315 ns                0.201 ns
Hold repair cells                              1,863                   1,950
Synthesized cells                              74,907                  79,889
Placed cells, fillers aside                    88,917                  93,132
Cell area                                      1,411,883 um2           1,501,443 um2
Utilization without and with spares            62.1%, 63.2%            67.0%, 68.1%
=============================================  ======================  ======================

The power rises by 16.6%. The clock alone, at 1.1 times the rate, would give about 149 mW, and
the larger netlist takes the rest. The ring node's hold group of the final revision (366 cells
on functional paths into the ungated ring registers) is gone: ``make fast-hold-breakdown``
counts 28 cells on that branch, all on scan paths. The hold repair grew by 87 cells over the
final revision's, most of them on scan paths from the taps into gated registers.

The project's own checks passed on this layout: the clock checks at three corners, the scan
flush of all 16 chains (689 to 690 flops, and 768 on the ring clock), the four-state check, the
two-step equivalence of the routed netlist with the RTL, the supply wires against the base, the
colour path's proof and its failing case, the register queries' test, the route check and the
early sign-off. The floorplan check failed its utilization rule, 67.0% against at most 65%, as
``signoff/pending`` lists, after the three settings of the table above.

The mutants check left three survivors. Two are those of the metal revision (``tag_store``'s
tile bit 9 and the ``miss_queue`` allocation term). The third is new: bit 8 of a carry term of
the prefix sum in lane 2's fold of v, stuck at 0. It changes the fold only for a mirror or clamp
texture taller than about 128 texels, and the locked bench has no such case, so it is listed
and has no bench run in this release.
