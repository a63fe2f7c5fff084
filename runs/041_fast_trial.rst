Trial of the metal revision at 5.739 ns
=======================================

Run 041 takes the metal revision's RTL, unchanged, through synthesis, placement and the clock tree
at the faster grade's paint clock of 5.739 ns (``make fast-trial`` of commit 2398382: the final
revision's patches and ``eco/premultiplied.patch``, ``constraints/fast.sdc``, the final revision's
stage settings). Scan flops, clock gates, spare cells, the 5% OCV derates and the 0.19 ns setup
uncertainty are all in. The tables come from ``make fast-trial-path-classes`` with
``PATHS_STAGE=3_place`` and ``4_cts``, which times every endpoint at the slow corner on the
stage's database and splits the worst path of each class into cells and wires, and gives the
clock arrival at both of its ends after the tree.

Synthesis gave 75,273 cells, 9,959 of them registers, and estimated the clock 0.02 ns short. The
placement, with ideal clocks, ended at -0.243 ns (TNS -79.2 ns), 4.2% of the period, and the tree
with its repair at -0.027 ns with 37 failing endpoints, all of them bank reads.

.. list-table:: Worst endpoint of each class, setup at the slow corner
   :header-rows: 1

   * - Class
     - Run 025, 6.313 ns, routed
     - Placed
     - Cells
     - After the tree
     - Launch, capture clock (ns)
   * - bank read to capture
     - +0.514
     - -0.243
     - 1
     - -0.027
     - 1.710, 1.839
   * - span walker and input
     - +0.355
     - -0.214
     - 33
     - +0.022
     - 1.952, 1.842
   * - modulate stage
     -
     - +0.035
     - 28
     - +0.051
     - 1.829, 1.640
   * - filter and output
     - +0.497
     - +0.046
     - 31
     - +0.051
     - 1.973, 1.657
   * - ring and configuration (divider step)
     - +0.468
     - +0.058
     - 27
     - +0.051
     - 1.949, 1.333
   * - miss queue (allocation product)
     - +0.414
     - +0.122
     - 24
     - +0.059
     - 2.003, 1.685
   * - bank write and address
     - +0.618
     - +0.421
     - 18
     - +0.121
     - 1.991, 1.252
   * - fill bus
     - +0.609
     - +0.196
     - 22
     - +0.194
     - 2.063, 1.886
   * - tag decision loop
     - +0.660
     - +0.137
     - 17
     - +0.242
     - 1.845, 1.813
   * - ports
     - +0.559
     - -0.035
     - 10
     - +0.013
     - 2.011, 1.790

Every logic class spends under 0.2 ns in wires, so logic depth and the clock decide. The repair
behind the tree recovers most of what the placement lacked, but the clock arrivals show why the
bank read still fails. The banks hang on the same early buffers as the clock gates, so their
clocks spread from 1.38 to 1.71 ns, and the latest bank leads the capture registers by only
0.13 ns. The groups of the paint clock spread widely as well:

==================================  =========  ===========================
Group                               Registers  Clock arrival, slow (ns)
==================================  =========  ===========================
Taps, ungated                       4,535      1.95 to 2.04
Gates on the early buffers          3,998      1.70 to 2.33
Gates beside the root (wide)        824        1.25 to 1.65
Banks                               12         1.38 to 1.71
Ring clock, ungated                 447        1.13 to 1.15
Ring clock, gated                   319        0.72 to 0.96
==================================  =========  ===========================

Within one gate the registers agree to 10 ps, so each gate's group can be moved as a whole. The
bank address path and the bank read form a loop through the bank's clock. Their worst
endpoints add up to +0.094 ns here, where the routed base of run 025 had 1.132 ns at 6.313 ns,
which at this clock would leave 0.016 ns short. The two worst endpoints lie on different banks,
though, so a bank clock set for each bank has more to work with. Run 042 gives the banks a
branch of their own and balances the groups.
