First whole sign-off
====================

The whole sign-off ran on the layout of run 013 (RTL of commit 2da82f2, 74,042 synthesized cells)
in both modes at the slow, typical and fast corners, in about twelve minutes. Of its checks, 24
passed and four were not applicable. Six failed.

::

    FAIL  bench        14 of 16 items passed
            fail run/test=resets_paint: ... axi_rready low 3 cycles after a beat, the format allows 3 (paint reset)
            fail run/test=resets_ring: ... message waiting at the ring reset's release not taken within 4 ring cycles
    ERROR coverage     1 of 2 items passed      (the same run does not pass)
    ERROR mutants      0 of 1 items passed      (the same run does not pass)
    FAIL  gatesim      20 of 24 items passed    (the same two runs, on both netlists)
    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst g_lane[0].u_lane.g_bank[0].u_bank.u_sram/A_BM[29] 0.6486 ns (at most 0.5952)
    ERROR record       runs/signoff.csv has no row for shingle_pg
    figures: setup_slack_ns=0.34746 hold_slack_ns=0.044827 power_mw=148.84 core_area_um2=2.8756e+06
             cell_area_um2=1.3233e+06 bench_hit_pixels_per_cycle=3 bench_hit_latency_cycles=16

Timing, clocks, equivalence (equiv and rtl), crossings, structure, routing, antenna, grid, IR
drop, DRC and LVS passed. The rtl check rests on 20,000 random cycles for 895 of 30,681 compare
points, all in the filters' blend registers. DRC ran without the kit's extra rules and without
the density rules. IR drop was fed over every TopMetal1 pin shape, not yet over the feed points
where the chip's straps would cross them.

The two bench runs expect the reset bounds that held before the timed reset took two flops. The
specification now states three ``clk`` cycles for ``axi_rready`` and five ``ring_clk`` cycles
for ``ring_in_ready``, so the bench is corrected, not the design. The slew miss is on a constant
net: the banks' tied-high bit mask shares one tie cell with the reset pins of flops without a
reset, buffered by an ``inv_1`` over 280 um. The router gives constant nets no slew, so its
repair never saw it. The fix is a tie cell near each load.
