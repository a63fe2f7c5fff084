Recovery of the final revision: flow and clock-gate trials
==========================================================

The breakdown of run 032 named the causes of the final revision's cells, area and power. Each
fix below is a setting of a flow stage that only the final revision's make call gives
(``MOD_FLOW_SETTINGS`` in ``eco/eco.mk``), or the RTL patch ``eco/power.patch``, so that the base
and revision 1.1 build as released. A rebuild of the base with the changed scripts gave a final
DEF equal to run 031's, byte for byte. Every trial ran from synthesis to the final database in
its own folder. The figures are the flow's own, with setup at the slow corner on the extracted
wires of the final stage, and power is that of the sign-off's power check alone on the trial's
layout.

Tie cells
---------

Run 015 gave each held pin a tie cell of its own, so that no constant net was left unbounded.
``share_tie_cells`` in ``flow/ties.tcl`` (``TIE_FANOUT``, ``TIE_SPAN``) groups the held pins of
one value along strips of the core, at most 8 pins, Liberty's fanout limit, within a square of
the span, and gives each group a tie cell at its median pin. The groups are dont_touch. The
first trial left them free, and the resizer split 3,161 of its groups again and put 900 cells
behind them. A 20 um square held 3.3 pins on average, and 40 um held 6.7, so 40 um it is: 1,600
tie cells for 10,901 pins, under a sixth of release 1.0's 10,900, with tie nets under 50 fF.
The first layout with shared ties also lost the constant output ports (``axi_arsize``,
``axi_arburst``), whose tie net went with the old tie cell, and the sign-off's power check
reported the netlist without them. Kept on that net, two ports then shared one net, which the
routed netlist wrote as an ``assign`` from one port to another and the scan check's netlist
reader refused. Each port of a constant now gets a tie cell and net of its own. Synthesis had
driven these ports through its own buffers, which the final revision now takes out.

Buffers
-------

``REMOVE_SYNTH_BUFFERS`` takes synthesis's 3,423 buffers out before placement, and
``RECOVER_POWER`` and ``RECOVER_MARGIN`` add a power recovery (``repair_timing
-recover_power``) after the setup repair of placement and of the clock stage, keeping 0.4 ns
of setup slack there. ``CONTROL_TREES`` builds the trees of scan enable (10,004 pins) and of
the two resets by zone (each lane north and south of the corridor, the corridor and both ends),
clusters of at most 8 loads at their centroids (``flow/control_trees.tcl``). Scan enable is
never timed, so its tree is held as built. The reset trees stay open to repair. Hold repair
aims at 0.06 ns before and after detailed routing (``HOLD_MARGIN``, ``ROUTE_HOLD_MARGIN``),
which the sign-off's 0.05 ns aim needs, in place of release 1.0's 0.1 ns before routing.

Clock gates
-----------

``eco/power.patch`` puts 19 clock gates in front of about 2,500 paint-clock and 319 ring-clock
registers that hold their values at the workload: each lane's copy of the tags, the tag store,
the miss queue's allocation, issue and AR registers, the divider, the read tracker's beat
registers, the fill converter's three stages, the walker's start and reduce stages and the
ring node's register file and output. Each enable is the exact load condition of the
registers behind the gate. Where every register loads on it, the hold multiplexers went. The
locked bench passes every run unchanged (3.0 pixels a cycle, 17 cycles). A lockstep run of the
patched and unpatched RTL under every bench run, in a scratch harness that the project does not
keep, compared all ports and registers at every clock edge and found no difference, and it
reported mismatches at once when one term was taken out of a gate's enable.

The first layout with the gates moved the ring node's gates onto the paint clock. The clock
stage hung every gate on the paint clock's early branches, and the ring node's registers then
missed setup by 7.8 ns on paths from the ring ports. Only the paint clock's gates go there now,
and the ring clock's gates leave its tree while it is built and hang on a buffer at its root.

The same layout needed 2,649 hold cells, against 1,102 in release 1.0: 691 in the walker and
208 in the divider. Their gates drive registers spread over 2.0 to 2.8 mm of the strip, whose
trees had nine levels behind an early buffer, and these registers came 0.3 ns after their
neighbours at the fast corner (0.85 ns against 0.55 ns). A gate whose registers span more than
one and a half quarters of the strip now hangs on a buffer beside the clock root, and the
walker's registers came within 0.1 ns of the others. The tree builder's own cloning of clock
gates (``-clone_clock_gates``) changed nothing on this layout.

Trials
------

.. list-table:: Final revision trials (flow figures; power from the sign-off's power check)
   :header-rows: 1

   * - Trial
     - Placed cells
     - Cell area (um2)
     - Setup (ns)
     - Hold cells
     - Power (mW)
   * - Release 1.0, run 031
     - 98,780
     - 1,466,779
     - +0.310
     - 1,102
     - 155.9
   * - Ties, 8 within 40 um
     - 89,572
     - 1,400,826
     - +0.258
     - 1,327
     -
   * - and synthesis buffers out, recovery, control trees
     - 89,417
     - 1,394,381
     - +0.252
     -
     - 154.7
   * - and the clock gates
     - 88,072
     - 1,399,706
     - +0.277
     - 2,649
     - 134.6
   * - and wide gates beside the root
     - 87,962
     - 1,396,268
     - +0.260
     - 2,196
     -
   * - and ring gates at the ring root
     - 87,179
     - 1,390,150
     - +0.247
     - 1,879
     -
   * - The same with the final patch
     - 87,693
     - 1,393,573
     - +0.253
     -
     - 134.0
   * - and recovery down to 0.3 ns
     - 87,474
     - 1,389,678
     - +0.249
     -
     -

Two trials went the wrong way and were dropped. Placement without its own repair of slew and
load (``global_placement -keep_resize_below_overflow 0``) left the repair after it 1,300 more
buffers to add. A slower slew aim of the clock tree's leaves (``-load_ratio 1.0``, 139 ps for
84 ps) built 265 fewer clock-tree cells, but repair added more elsewhere, 159 cells and
4,800 um2 in all.

The last row's settings are those of release 1.2. The row with the final patch differs from
the one above it only by the patch's last change, a shorter enable of the miss queue's issue
gate with the same function, and it shows how far two layouts of one design can land apart:
514 cells and 3,400 um2. A single trial therefore decides only a larger step.

The aim of at most 86,900 placed cells is missed by about 600 in the best trials. Three kinds
of fix went at it: shared ties and control trees with fewer buffers, clock gates that took out
hold multiplexers, and clock hookups that brought the gated registers back in time. What is
left over release 1.0 is hold repair (1,879 cells against 1,102) and the trees behind the new
gates (2,130 clock-tree cells against 1,945).
