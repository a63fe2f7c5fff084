Worst paths of the base revision
================================

Run 025 is the whole sign-off of the base revision at commit d4a84f2, from a clone with the
layout of that commit (the flow of run 023). Every check passed but ``record``, which failed only
because the setup slack moved from the recorded +0.061 ns to +0.355 ns with the new flow. The
tables list the ten worst endpoints as the sign-off reports them (its ``sta.tsv`` of the
functional mode), written by ``scripts/worst_paths.py``. Each endpoint was then timed again in a
session of its own on the sign-off's layout and parasitics to split its delay into cells and
wires. The slacks in the class tables are the sign-off's.

Setup at the slow corner

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Class
     - Endpoint
     - Startpoint
   * - +0.355
     - span walker and input
     - ``u_span_walker.u_step_u.g_pixel[1].above_q$_DFFE_PP_/D``
     - ``u_config_sync.cfg[181]$_DFFE_PP_/Q``
   * - +0.407
     - span walker and input
     - ``u_span_walker.u_step_u.g_pixel[2].g_next.wrapped_q[21]$_DFFE_PP_/D``
     - ``u_config_divider.step[31]$_DFFE_PP_/Q``
   * - +0.414
     - miss queue
     - ``u_miss_queue.allocation_product[18]$_DFFE_PP_/D``
     - ``u_miss_queue.current_seq[0]$_DFF_P_/Q``
   * - +0.429
     - miss queue
     - ``u_miss_queue.allocation_product[17]$_DFFE_PP_/D``
     - ``u_miss_queue.current_seq[0]$_DFF_P_/Q``
   * - +0.431
     - miss queue
     - ``u_miss_queue.allocation_product[15]$_DFFE_PP_/D``
     - ``u_miss_queue.current_seq[0]$_DFF_P_/Q``
   * - +0.435
     - span walker and input
     - ``u_span_walker.u_start_v.product_x_high[26]$_DFFE_PP_/D``
     - ``u_span_input.command_data[9]$_DFFE_PP_/Q``
   * - +0.460
     - span walker and input
     - ``u_span_walker.u_start_v.product_x_low[29]$_DFFE_PP_/D``
     - ``u_config_sync.cfg[58]$_DFFE_PP_/Q``
   * - +0.468
     - ring and configuration
     - ``u_config_divider.step[72]$_DFFE_PP_/D``
     - ``u_config_divider.counter[2]$_DFFE_PP0P_/Q``
   * - +0.478
     - ring and configuration
     - ``u_config_divider.step[44]$_DFFE_PP_/D``
     - ``u_config_divider.counter[2]$_DFFE_PP0P_/Q``
   * - +0.481
     - miss queue
     - ``u_miss_queue.allocation_product[16]$_DFFE_PP_/D``
     - ``u_miss_queue.current_seq[0]$_DFF_P_/Q``

Hold at the fast corner

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Class
     - Endpoint
     - Startpoint
   * - +0.070
     - bank write and address
     - ``g_lane[0].u_lane.g_bank[2].u_bank.u_sram/A_DIN[2]``
     - ``g_lane[0].u_lane.u_lookup.fill_write_even[2]$_DFF_P_/Q``
   * - +0.070
     - bank write and address
     - ``g_lane[0].u_lane.g_bank[2].u_bank.u_sram/A_DIN[4]``
     - ``g_lane[0].u_lane.u_lookup.fill_write_even[4]$_DFF_P_/Q``
   * - +0.072
     - bank write and address
     - ``g_lane[0].u_lane.g_bank[2].u_bank.u_sram/A_DIN[7]``
     - ``g_lane[0].u_lane.u_lookup.fill_write_even[7]$_DFF_P_/Q``
   * - +0.073
     - bank write and address
     - ``g_lane[2].u_lane.g_bank[1].u_bank.u_sram/A_DIN[0]``
     - ``g_lane[2].u_lane.u_lookup.fill_write_odd[0]$_DFF_P_/Q``
   * - +0.074
     - bank write and address
     - ``g_lane[2].u_lane.g_bank[1].u_bank.u_sram/A_DIN[5]``
     - ``g_lane[2].u_lane.u_lookup.fill_write_odd[5]$_DFF_P_/Q``
   * - +0.076
     - scan stitch
     - ``g_lane[0].u_lane.u_gather.captured[1][23]$_DFF_P_/SCD``
     - ``scan_in[6]``
   * - +0.077
     - bank write and address
     - ``g_lane[0].u_lane.g_bank[2].u_bank.u_sram/A_DIN[0]``
     - ``g_lane[0].u_lane.u_lookup.fill_write_even[0]$_DFF_P_/Q``
   * - +0.079
     - capture to filter
     - ``g_lane[2].u_filter.quad01[13]$_DFF_P_/D``
     - ``g_lane[2].u_lane.u_gather.quad_t01[13]$_DFF_P_/Q``
   * - +0.079
     - bank write and address
     - ``g_lane[2].u_lane.g_bank[1].u_bank.u_sram/A_DIN[16]``
     - ``g_lane[2].u_lane.u_lookup.fill_write_odd[16]$_DFF_P_/Q``
   * - +0.080
     - scan stitch
     - ``g_lane[2].u_filter.quad01[13]$_DFF_P_/SCD``
     - ``g_lane[2].u_lane.u_gather.quad_t11[15]$_DFF_P_/Q``

By class
--------

.. list-table:: Worst endpoint of each class, setup at the slow corner
   :header-rows: 1

   * - Class
     - Slack (ns)
     - Cells
     - Cell delay (ns)
     - Wire delay (ns)
     - What limits it
   * - span walker (stepper, reduction)
     - +0.355
     - 26
     - 5.36
     - 0.05
     - Logic depth: the 16.8 stepper's add, wrap and compare in one cycle. The wires are short,
       and the launch clock is 0.11 ns later than the capture.
   * - miss queue (allocation product)
     - +0.414
     - 32
     - 4.98
     - 0.15
     - Logic depth with fanout 8 and up to 0.16 pF on the sequence compare. The launch register
       is clocked 0.26 ns after the capture register.
   * - ring and configuration (divider step)
     - +0.468
     - 30
     - 5.24
     - 0.04
     - Logic depth of the divider's subtract and select.
   * - filter and output (blend)
     - +0.497
     - 25
     - 5.16
     - 0.04
     - Logic depth of the blend multiply. The launch register's gated clock comes 0.18 ns
       after the capture register's.
   * - bank read to capture
     - +0.514
     - 2
     - 5.78
     - 0.01
     - The SRAM's clock to output (5.3 ns). The banks are clocked 0.55 ns before the capture
       registers, as planned, and the capture flop sits at the halo's edge.
   * - ports (``axi_araddr``)
     - +0.559
     - 6
     - 2.11
     - 0.16
     - The 3.4 ns budget and the port buffer's long wire to the west edge (0.15 pF).
   * - fill bus (read tracker)
     - +0.609
     - 14
     - 1.64
     - 0.02
     - Beat counter logic; well within the period.
   * - bank address
     - +0.618
     - 21
     - 5.43
     - 0.06
     - The lookup's hit select into ``A_ADDR``, against a bank clock 0.48 ns early.
   * - tag decision loop (lane miss tile)
     - +0.660
     - 21
     - 4.82
     - 0.03
     - Compare and priority select of the 16 tags in one cycle.
   * - crossing bounds (``cfg`` from the shadow)
     - +3.048
     - 4
     - 2.60
     - 0.16
     - The 6.3 ns bound of the crossing; no clock is involved.

.. list-table:: Worst endpoint of each class, hold at the fast corner
   :header-rows: 1

   * - Class
     - Slack (ns)
     - Cells
     - Launch, capture clock (ns)
     - What limits it
   * - bank write data (``A_DIN``)
     - +0.070
     - 2
     - 0.563, 0.396
     - The banks are clocked early for the read path, which the write data pays as hold. Delay
       buffers keep it at the repair's margin.
   * - scan stitch (``SCD``)
     - +0.076
     - 2
     - 0.537, 0.660
     - A short shift path into a later-clocked capture flop.
   * - capture to filter
     - +0.079
     - 2
     - 0.490, 0.652
     - The filter's gated clock arrives 0.16 ns after the gather's.
   * - fill bus
     - +0.110
     - 4
     - 0.537, 0.617
     - Short path between neighbours on different leaves.
   * - ports (``pix_data``)
     - +0.160
     - 2
     - 0.498, 0.594
     - The output budget of 0 ns minimum against the mean arrival.
   * - crossing bounds
     - +0.226
     - 2
     - 0.504, 0.557
     - A synchronizer's first stage.

Setup is limited by logic depth everywhere: no worst path spends more than 0.16 ns in wires, and
the sign-off's 12% of extra capacitance shows only in the cell delays. The next things to try are
a retimed stepper and miss-queue product (a register in the middle of each), and useful skew on
the launch registers of the miss queue, whose clock is late by 0.26 ns. Hold is limited by the
early bank clocks on the write data and by gated clocks that arrive late at the capture side.
There the next step is to hang the banks' write data registers on the early bank buffers, which
takes the skew out of those paths instead of padding them.
