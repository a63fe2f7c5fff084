Hold repair behind the clock gates
==================================

Release 1.2's final revision took 2,929 hold cells where release 1.0 took 1,102, and its record
named only the new clock gates as the cause. We rebuilt that layout with the current scripts and
release 1.2's settings (``/var/cache`` build of ``make modulate-gds`` with ``MOD_PATCHES`` and
``MOD_FLOW_SETTINGS`` of commit cef9d04) and read every endpoint behind a hold cell with ``make
modulate-hold-breakdown``. The script follows each hold path's launch and capture clock pins up
the tree to the first clock gate, tap or port, and averages the two arrivals at the fast corner.

::

    hold_breakdown: 3029 hold cells reach 2137 endpoints, 216 without a hold path
    hold_breakdown: D    clk_tap -> gate   555   1059   0.132
    hold_breakdown: SCD  clk_tap -> gate   690   1093   0.116
    hold_breakdown: bank A_DIN  clk_tap -> clk_bank   154   255   -0.132

Three quarters of the cells sit before registers behind a gate whose data come from a register
on a plain tap, functional paths (D) and scan paths (SCD) alike. The gated register sees the
edge 0.12 to 0.13 ns later at the fast corner, and up to 0.35 ns later at the slow corner, than
its ungated neighbour. That is the gate's own delay (about 0.07 ns fast and 0.2 ns slow) and one
more level of tree below it. The tree builder balances the gated branches coarsely, so the hold
repair makes up the difference path by path.

The fix is in the tree. ``GATE_BALANCE`` puts two ``sg13g2_buf_16`` stages ahead of each tap of
the paint clock (``clk_tap_stage``), so the ungated registers get about the delay that the gated
ones already have. A first idea, which moved the late gates onto buffers fed from the root,
made things worse through the long wires from the root and was dropped. Trials from release
1.2's placement took the tree's hold buffers from 1,576 to 1,413 with one stage and to 1,092
with two, so the final revision takes two.

In the final revision of release 1.3 (``make modulate-gds`` of the working tree, with spares),
the same breakdown reads:

::

    hold_breakdown: 2051 hold cells reach 1508 endpoints, 110 without a hold path
    hold_breakdown: D    clk_tap -> gate   261   349   0.080
    hold_breakdown: SCD  clk_tap -> gate   311   459   0.076
    hold_breakdown: D    gate -> port ring_clk   148   293   0.158
    hold_breakdown: SCD  gate -> port ring_clk    37    73   0.165

.. list-table:: Hold cells by launch and capture branch, fast corner
   :header-rows: 1

   * - Group
     - Release 1.2, rebuilt
     - Release 1.3
   * - All hold cells, endpoints
     - 3,029, 2,137
     - 2,051, 1,508
   * - Tap to gate, D: endpoints, cells, capture later by
     - 555, 1,059, 0.132 ns
     - 261, 349, 0.080 ns
   * - Tap to gate, SCD
     - 690, 1,093, 0.116 ns
     - 311, 459, 0.076 ns
   * - Gated ring register to ungated ring register
     - 1 endpoint, 2 cells
     - 185, 366, 0.16 ns
   * - Bank data inputs
     - 154, 255
     - 94, 140

The gated paint registers now lag their ungated neighbours by 0.08 ns at the fast corner, and
their groups need 808 cells where they needed 2,152. A new group appeared in the ring domain.
The ring node's gated registers launch into ungated ring registers (the shadow copy and the
spare flops of the east groups) that see the edge 0.16 ns later, 171 of the 185 endpoints in
shift mode. The ring tree gained 18 spare flops on ``ring_clk`` as sinks, and we take the
deeper ungated part of the ring tree that they bring, while the ring gates stand at the ring
root, to be the cause. That was not measured.

A trial put three ``sg13g2_buf_8`` stages ahead of each ring gate's buffer at the ring root, with
an uncommitted change of the clock script, and built the final revision again from synthesis.
The ring group's functional endpoints went from 148 to none and its scan endpoints from 37 to
27, and all hold cells from 2,051 to 1,924. Other groups moved with the new layout, though (tap
to gate, D: 261 to 334 endpoints), and the placed cells without spares came to 86,995, 90 fewer
than run 038 and still 95 above the aim, while the slew repair and the rebuilt logic of setup
repair grew by 63 and 219 cells. The gain is smaller than the layout's own spread, so the change
did not land in this release.

Not checked: the breakdown of the slow corner, and a layout with the stages but without the
spare cells, which would separate the two changes' effects on the ring group.
