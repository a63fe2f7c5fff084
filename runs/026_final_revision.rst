Final revision placed again in the frozen floorplan
===================================================

After the incremental ECO of run 024 missed setup by 7 ns, the final revision's standard cells
were placed again with the base flow's scripts. The floorplan's outline follows from the cell area
frozen with the base RTL, so the die, the rows, the banks and the grid come out the same. The
pin placer also weighs the netlist, and its first run moved 168 pins on the west edge, which the
sign-off's frozen check reported. Every signal pin is now put where the base's final DEF has it
(``eco/base_pins.py``). Run 026 is the layout of the patch at commit d961469, with the D-4 fix.

.. list-table:: Final revision against the base
   :header-rows: 1

   * - Figure
     - Base, run 023
     - Final, run 026
   * - Synthesized cells (registers)
     - 72,826 (9,562)
     - 77,753 (9,959)
   * - Utilization, floorplan check
     - 59.8%
     - 63.2%
   * - Flow, setup slow / hold fast (ns)
     - +0.305 / +0.071
     - +0.091 / +0.085
   * - Sign-off, setup slow / hold fast (ns)
     - +0.355 / +0.070
     - +0.155 / +0.085
   * - Latest clock sink, slow (ns)
     - 1.667
     - 1.745
   * - Scan chains
     - 15 x 591 or 592, 686 on the ring clock
     - 15 x 613 or 614, 750 on the ring clock

The sign-off figures of run 026 come from ``signoff run signoff/shingle_pg_modulate.toml --only
frozen,slack,electrical``, which passed, with the frozen check finding the outline, the ports,
the pins, their order and TopMetal1 unchanged. The supply wires on every layer equal the base's
(``make supply_check``), and the clock, scan and four-state checks and the equivalence of the
routed netlist with the patched RTL passed on it. Utilization comes to 63.2%, below the 65% that
the requirements expect, since the drop added 6.8% of cells rather than 8%.

The new stage is the worst path of the final revision only in synthesis's estimate. After
routing the worst setup path is the miss queue's allocation product (+0.155 ns), as in the base,
and the worst path into the modulate stage keeps +0.333 ns. The flow read setup 64 ps below the
sign-off, about the error measured on the base (run 022).
