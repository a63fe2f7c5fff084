Release 1.2: the recovered final revision
=========================================

Run 034 built the final revision with the clock gates of ``eco/power.patch`` and the recovery
settings of run 033 (``MOD_FLOW_SETTINGS`` in ``eco/eco.mk``) in the development build, and
``signoff run signoff/shingle_pg_modulate.toml --record`` on it gave SIGNOFF PASS with 30
checks passed and wrote the final revision's record in ``runs/signoff.csv`` again. The base was
rebuilt by the changed scripts first, and its final DEF equalled run 031's byte for byte.

::

    PASS  slack        39 of 39 items passed
    PASS  equiv        6 of 6 items passed
    PASS  power        4 of 4 items passed
    figures: ... cell_area_um2=1.3973e+06 wire_length_um=4.8854e+06 power_mw=134.15
             setup_slack_ns=0.31433 hold_slack_ns=0.10597 ...
    SIGNOFF PASS shingle_pg_modulate: 30 passed; not applicable: rebuilt, levels, faults, record

The project's own checks passed on the layout: the clock checks (latest ``clk`` sink 1.828 ns
at the slow corner, port registers within 0.317 ns of their clock's mean arrival), the
floorplan check (utilization 62.0%), the route check, the scan flush of 15 paint chains of 613
or 614 flops and the ring chain of 750, the four-state check, the equivalence of the routed
netlist with the patched RTL and the supply wires against the base. The scan check first
stopped at an ``assign`` from a constant port's tie net to the port, which its netlist reader
now takes as that port. The power breakdown's reader needed the same.

.. list-table:: Final revision, release 1.0 (run 031) and release 1.2 (run 034)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.2
     - Change
   * - Synthesized cells
     - 77,881
     - 74,762
     - -4.0%
   * - Placed cells
     - 98,780
     - 87,998
     - -10.9%
   * - Cell area (um2)
     - 1,466,779
     - 1,397,315
     - -4.7%
   * - Workload power (mW)
     - 155.9
     - 134.1
     - -13.9%
   * - Clock network, registers (mW)
     - 24.8, 68.7
     - 20.0, 51.4
     -
   * - Combinational logic, SRAMs (mW)
     - 19.2, 43.2
     - 19.6, 43.2
     -
   * - Register clock pins behind a gate
     - 23.1%, off 42.3% of cycles
     - 51.6%, off 73.1% of cycles
     -
   * - Tie cells
     - 10,900
     - 1,612
     - -85%
   * - Hold repair cells
     - 1,102
     - 2,929
     -
   * - Clock-tree cells
     - 1,945
     - 2,025
     -
   * - Wire length (m)
     - 4.993
     - 4.885
     - -2.2%
   * - Setup slow, hold fast (ns)
     - +0.367, +0.095
     - +0.314, +0.106
     -
   * - IR drop
     - 0.109%
     - 0.151%
     -

Power falls by 21.7 mW, 14%, most of it the clock power of registers that the new gates stop:
each lane's tag copies are off in 99.4% of cycles, and every new gate's registers change only at
a fill, a ring write or a new span. The aims of at most 148.1 mW, setup of at least +0.25 ns and
hold of at least +0.05 ns are met. Placed cells (87,998 against at most 86,900) and cell area
(1,397,315 um2 against at most 1,393,000) are not, and both stand in ``signoff/pending``. Hold
repair now takes 2,929 cells and 30,863 um2, against 1,102 and 13,185 in release 1.0. This
layout also came out 7,600 um2 above the trial with the same settings in run 033, whose tie
cells of the constant ports differed.

The mutants check drew 30 mutants of the patched RTL and caught 28, and 19 of 20 on control.
The new survivor forces bit 9 of the miss queue's ``alloc_tile`` to 0 where ``tag_store`` forms
the broadcast tile (``rtl/tag_store.sv`` line 103), a line the patch does not touch. The same
mutant planted in the unpatched RTL passes every run of the locked bench too, so it marks a
weakness of the bench and not of the patch. The bench is locked, so no run was added for it.
