Trial of the single-lane derivative
===================================

Run 045 takes the metal revision's RTL with the lane count at 1 through synthesis (``make
single-synth``): the final revision's patches, ``eco/premultiplied.patch`` and
``eco/single.patch``, whose only changes are the revision field and the top's ``LANES`` read from
``SHINGLE_PG_LANES``. The derivative's design description gives that macro as 1, and synthesis
reads it from ``SYNTH_DEFINES``. The netlist elaborated and synthesized with no unit edited. The
table comes from ``make single-synth-units``, which counts the cells of both netlists by the
unit that their names carry and sums their Liberty areas. The SRAMs count among the lanes'
cells, four in each lane.

.. list-table:: Synthesized cells and cell area by unit, metal revision against the derivative
   :header-rows: 1

   * - Unit
     - Metal cells
     - Metal um2
     - Derivative cells
     - Derivative um2
   * - lanes (``g_lane[k]``)
     - 40,422
     - 1,195,355
     - 13,391
     - 397,549
   * - ``u_span_walker``
     - 15,402
     - 182,483
     - 12,985
     - 152,464
   * - ``u_config_sync``
     - 4,215
     - 76,571
     - 4,221
     - 76,291
   * - ``u_miss_queue``
     - 3,469
     - 55,943
     - 1,801
     - 30,571
   * - ``u_fill_convert``
     - 2,526
     - 35,627
     - 2,502
     - 35,436
   * - ``u_fill_bus``
     - 589
     - 28,811
     - 99
     - 4,806
   * - ``u_config_divider``
     - 1,973
     - 28,765
     - 900
     - 14,400
   * - ``u_tag_store``
     - 1,527
     - 28,626
     - 1,506
     - 28,246
   * - ``u_ring_node``
     - 1,512
     - 26,395
     - 1,521
     - 26,548
   * - ``u_read_tracker``
     - 848
     - 17,313
     - 839
     - 17,199
   * - ``u_group_broadcast``
     - 728
     - 12,027
     - 205
     - 3,767
   * - top level and the rest
     - 1,880
     - 19,506
     - 1,453
     - 16,090
   * - Total
     - 75,091
     - 1,707,422
     - 41,423
     - 803,368

Synthesis reported 41,423 cells, 5,399 of them registers, and the clock met by an estimated
0.12 ns. One lane takes 45% of the cells off, not the 40% that the specification planned, since
the three lanes hold 54% of the metal revision's cells and the walker, miss queue, fill bus,
divider and group broadcast shrink with the lane count too. The plan's 63,000 cells came from
a three-lane plan of 105,000, a third above the three-lane netlist. The specification now
plans about 41,500 cells (section Single-lane derivative, Size). The ceiling of 126,000 leaves
three times the netlist.

The trial with the base's constraints alone gave 41,447 cells. The derivative's own constraints
add the colour check's two-cycle path, which took 24 cells off. Neither the netlists of the five
released revisions nor their scripts' results change: the synthesis script passes no macro when
``SYNTH_DEFINES`` is empty.

Nothing failed to build at one lane. Verilator's lint of the metal revision's sources, with the
top's ``LANES`` at 1 and at 3 and every warning on but those of style, file names and unused
signals, reported nothing at either count. Whether every unit works at one lane is for the
bench (section Single-lane derivative of the verification).
