Release 1.3: the final revision with its spare cells
====================================================

Run 038 built the final revision with ``eco/revision.patch`` after its two patches, the spare
cells of ``flow/spares.tcl`` (``SPARE_CELLS=1``) and two buffer stages ahead of each paint tap
(``GATE_BALANCE=2``, run 037) in the development build, and ``signoff run
signoff/shingle_pg_modulate.toml --record`` on it gave SIGNOFF PASS with 30 checks passed and
wrote the final revision's record again. The base was rebuilt by the changed scripts first, and
its netlist, DEF and databases equalled release 1.2's byte for byte, as did revision 1.1's.

::

    PASS  slack        39 of 39 items passed
    PASS  frozen       5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    figures: ... cell_area_um2=1.4119e+06 wire_length_um=4.7996e+06 power_mw=135.3
             setup_slack_ns=0.3441 hold_slack_ns=0.088253 ...
    SIGNOFF PASS shingle_pg_modulate: 30 passed; not applicable: rebuilt, levels, faults, record

The spare stage placed 86 groups of 1,462 cells and 22,562 um2: 45 in the lane bands, 12 at
each end of the strip, 16 over the control units and one large group of 102 cells at the centre
of the applied colour's registers. The floorplan check found every row site within 128 um of a
group (122 um at both ends) and the utilization at 62.1% without the spares and 63.2% with them.
Their inputs took 378 tie cells of their own. The eight revision bits' tie cells stand in pairs,
and the tie-high of bit 0, which no net used, was reached by the metal change of run 039.

The project's own checks passed on the layout: the clock checks (latest ``clk`` sink 1.939 ns at
the slow corner, port registers within 0.315 ns of their clock's mean), the floorplan check,
the route check (+0.278 ns, +0.090 ns), the scan flush of 15 paint chains of 624 or 625 flops and
the ring chain of 768, and the supply wires against the base.

.. list-table:: Final revision, release 1.2 (run 035) and release 1.3 (run 038)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Placed cells, all
     - 87,998
     - 88,917
   * - Placed cells without spares and their ties (aim at most 86,900)
     - 87,998
     - 87,085
   * - Cell area (um2), all
     - 1,397,315
     - 1,411,883
   * - Cell area without spares and their ties (aim at most 1,393,000)
     - 1,397,315
     - 1,386,555
   * - Spare cells, their tie cells, area (um2)
     - none
     - 1,462, 378, 25,306
   * - Hold repair cells by class
     - 2,929
     - 1,863
   * - Clock-tree cells
     - 2,025
     - 2,261
   * - Workload power (mW)
     - 134.1
     - 135.3
   * - Setup slow, hold fast (ns)
     - +0.314, +0.106
     - +0.344, +0.088
   * - ``clk`` mean arrival, slow (ns)
     - 1.419
     - 1.546
   * - Latest ``clk`` sink, slow (ns)
     - 1.828
     - 1.939
   * - Wire length (m)
     - 4.885
     - 4.800
   * - IR drop
     - 0.151%
     - 0.101%

The spare cells and their ties cost 1.8% of the standard cells' area. Without them the layout
holds 913 fewer cells and 10,760 um2 less than release 1.2's, mostly from the hold repair, which
the tap stages cut (run 037). The area aim is met. The placed-cell aim is missed by 185 cells, and
the ring domain's new hold group (366 cells) is the largest part that the tree could still take
back. The tap stages and the clock tree's 236 more cells put the paint clock's mean arrival 0.127
ns later, which the integration notes give. Power rose by 1.2 mW, and the aims of at most 148.1
mW, setup of at least +0.25 ns and hold of at least +0.05 ns are met.

The mutants check drew the same 30 mutants and caught 28, and 19 of 20 on control. Survivor 22 of
``tag_store`` is still among them (*Shingle-PG verification*, section Release 1.3).

Not checked: the spare flops' own use, since no change has taken one yet, and the timing of a
change that would need a spare far from the large group.
