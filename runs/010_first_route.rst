First routed layout
===================

Run 010 took the placement of run 009 through the clock trees, global and detailed routing,
fillers and the final timing on extracted wires, with four threads a step and eight for detailed
routing. Figures are worst slack over the functional and the shift mode, setup at the slow corner
and hold at the fast one, unless said otherwise.

Repair in both modes
--------------------

Up to run 009 the flow repaired and reported the functional mode only. Reading the shift
constraints on the global routes of run 009 showed two misses that the functional mode cannot
see.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Slack (ns)
     - End
   * - shift, slow
     - bound of 6.3 ns from ``ring_rst_n``
     - -4.61
     - ``u_config_sync.shadow[212]``
   * - func and shift, fast
     - hold
     - -0.02
     - ``scan_in[9]`` into ``g_lane[1].u_lane.u_gather.hold01[25]``

With ``test_mode`` high, the ring reset bypasses its synchronizer and reaches the clear logic of the
configuration shadow through a chain of about 20 buffers and inverters from the earlier repairs,
most of them of the smallest drive, 10.4 ns in all. In the functional mode the same logic starts at
the synchronizer and has a whole ring period, so nothing had shortened it. The hold miss at
``scan_in[9]`` is a port path whose register is clocked later than the mean arrival that the input
delay counts from.

The clock stage now reads both modes after the tree (``flow/modes.tcl``), the shift mode with
scenes of its own at both corners, and repairs setup and hold in all four scenes. Every end is
held to 0.1 ns of hold slack. Below that margin there were only 173 ends at the fast corner, so the
margin costs little, and the banks' inputs needed it on this kit.

.. list-table:: Clock stage, before and after
   :header-rows: 1

   * - Run
     - Setup, func (ns)
     - Setup, shift (ns)
     - Hold, func (ns)
     - Hold, shift (ns)
   * - 009
     - +0.431
     - -4.61 (global route)
     - +0.038
     - not timed
   * - 010
     - +0.495
     - +0.848
     - +0.100
     - +0.100

Global routing
--------------

Global routing left 28 gcell edges over their adjusted capacity by 29 tracks, every one with free
tracks left, so the router accepts the result. All lie in the centre of the middle band, between
x = 1915 and 2203 um, 18 of them on Metal3 and 8 on Metal5. The cells there stand at 52% of the
area against 63 to 71% elsewhere, and the nets on those edges belong to the walker, the
configuration divider and the group broadcast, so the demand is wiring along the band from the
centre to the east end, where part of the walker and the divider were placed. A cut of the
capacity over that region (104 edges) and a smaller cut on Metal3 everywhere (23 edges) did not
clear it, and were not kept.

Detailed routing ended with no violation after six iterations, in 5 s. The router cured the
antenna violations that the 11 diodes of the global route left, and ``check_antennas`` found
none afterwards.

Final timing
------------

.. list-table:: Run 010, worst slack by stage (ns)
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, slow
     - Hold, fast
     - Setup, shift slow
     - Hold, shift fast
   * - Clock trees
     - +0.495
     - +0.168
     - +0.100
     - +0.848
     - +0.100
   * - Global routes
     - +0.497
     - +0.097
     - +0.029
     - +1.450
     - +0.052
   * - Extracted, final
     - +0.495
     - +0.092
     - +0.032
     - +0.882
     - +0.055

Hold at the banks' data inputs fell from 0.100 to 0.032 ns between the clock stage and the routes.
At one of them (``A_DIN[5]`` of lane 2's bank 1, fast corner) the global routes price the whole
tree faster than the placement's estimate did, the bank's clock by 0.216 ns and the launching
register's by 0.196 ns, and the data path 0.023 ns shorter, so that end lost 0.032 ns of its
hold slack. Such changes can't be foreseen at the clock stage, so run 011 repairs hold again on
the global routes.
