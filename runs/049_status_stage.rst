First runs of the status change's metal stage
=============================================

Run 049 is the first run of the metal stage on the metal revision's final database with the
status change (``make status-eco``), and the runs that followed it until the stage and the
sign-off's layout checks passed. The change's netlist has 35 cells from the spare types: three
``sg13g2_dfrbpq_1`` for the registers, one tie that holds their reset pins high, and 31 gates.

The scripts first stopped on three faults of their own, each mended before the stage ran to its
end: a gate fed from a ring input port had no place to start from, since the stage placed gates
only by the cells that drive their inputs (ports now count at their pins); the change's run read
``constraints/status.sdc``, whose register exists only once the change is made (the change and
its route now read the metal revision's constraints, and the checks the revision's); and the
count of used spares looked flops up by master alone.

The first complete run took a free flop of each clock within 0.0 um of the centre of its
connections (``spare_lanes_9``, ``spare_lanes_24`` on ``clk``, ``spare_control_4`` on
``ring_clk``) and routed 124 changed nets with no router fault, but its own limit check failed::

    eco: setup at slow: new paths 0.753771 ns, whole design 0.287736 ns
    eco: hold at fast: new paths 0.236616 ns, whole design 0.093915 ns
    eco: 1 slew, load and fanout misses
    eco: FAIL status_eco_limits

    spare_control_4_sdfrbpq_1_0/Q           0.30    0.31   -0.01 (VIOLATED)

The ring copy's flop drove its own load-enable mux 509 um to the west and the STATUS decode
615 um to the east. The stage repeats a new net towards the centre of its far loads, which lay
beside the driver here, so it added no repeater. Far loads on both sides of the driver now get a
line of spare buffers each. The metal revision's stage, run again with the change, gave its
released DEF and GDS byte for byte, and the status stage then passed with 0 limit misses.

The review of the plan then found that the refused colour's register kept its 1 for one cycle
after CONFIG_ERROR cleared (finding C-2). The register now clears in APPLY_CHECK, which takes 35
spare cells again with no mux. The sign-off's layout checks on that layout failed one item::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 6 ports meet logic with no buffer or pad between: ring_in_data[36],
            ring_in_data[40], ring_in_data[41], ring_in_data[43], ring_in_data[46] and 1 more

The decode of the ring message had tapped the ring input ports' own nets, which count as part of
their repeater trees. A port's own net is now never tapped, so each new load takes the net behind
the port's buffer. The metal revision's stage gave its released DEF and GDS again, and all 21 of
the sign-off's logic, layout and timing checks passed on the status revision (``--only`` without
the bench's checks, run 050 below).

.. list-table:: The stage's own report on the status change
   :header-rows: 1

   * - Run
     - New paths setup, hold
     - Whole design setup, hold
     - Limit misses
     - Changed nets
   * - first complete run
     - +0.754, +0.237 ns
     - +0.288, +0.094 ns
     - 1 (capacitance)
     - 124
   * - far loads repeated on both sides
     - +0.755, +0.237 ns
     - +0.288, +0.094 ns
     - 0
     - 128
   * - register cleared in APPLY_CHECK, no port net tapped
     - +1.752, +0.192 ns
     - +0.278, +0.092 ns
     - 0
     - 135

The last layout takes ``spare_control_1`` and ``spare_lanes_22`` on ``clk`` and ``spare_lanes_28``
on ``ring_clk``, 54 spares in all, 20 of them buffers, and traces every rerouted net to the change
(51 new nets, 84 with changed pins, 3 neighbours, 0 untraced). The spare check found all 54 free
in the metal revision's layout, and ``make test_spare_check`` failed it on a copy in which the
first taken flop's output also drives a spare inverter.
