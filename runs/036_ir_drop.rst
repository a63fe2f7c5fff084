Where the final revision's IR drop lies
=======================================

Release 1.2 took the final revision's workload power from 155.9 to 134.1 mW, but its worst
static drop rose from 0.109% in run 031 (VSS, 1.31 mV) to 0.151% in run 035 (VSS, 1.81 mV),
with VDD from 1.22 to 1.46 mV. The grid and the feed points did not change. To find where the drop lies, we rebuilt
both layouts and ran the sign-off's ir check alone on each (``signoff run --only ir``, which
runs the gate-level workload and the power check first), with the feed points of the release
runs (*Shingle-PG integration notes*, section Supplies). Release 1.0's final revision was rebuilt
from run 031's commit d8e674e, and release 1.2's final revision was rebuilt from commit
cef9d04's scripts. Both came out as recorded: 98,780 and 87,998 placed cells, 155.9 and 134.1 mW,
and the same drops to the hundredth of a millivolt.

::

    release 1.0   pass drop/VDD: 0.1015 % (at most 3), 1.22 mV at clk_tap230838 (2423.76, 393.627)
                  pass drop/VSS: 0.10917 % (at most 3), 1.31 mV at clk_tap230838 (2423.76, 396.51)
    release 1.2   pass drop/VDD: 0.12175 % (at most 3), 1.46 mV at clkbuf_1_4_0_clk_tap020263 (453.84, 582.627)
                  pass drop/VSS: 0.15117 % (at most 3), 1.81 mV at clkbuf_1_4_0_clk_tap020263 (453.84, 585.51)

The worst node moved. In release 1.0 it was on the clock trunk's row along the middle of the
band, at trunk tap 2 (an ``sg13g2_buf_16`` drawing 58.9 uA) in the channel between lanes 1
and 2. The trunk's early buffer ``clk_early30860`` (57.6 uA) stands on the VSS stripe at x = 2462.4 um on
the same rail, and the cells within 45 um of that stripe crossing draw 164 uA, the most of any
crossing in that layout. The rail beside the stripe sits at 1.18 mV, and only 0.13 mV more
builds along the rail to the tap. That is a crowded stripe crossing.

In release 1.2 the worst node is in the north part of the middle band at the west end of lane 0,
on the VSS rail at y = 585.9 um, 32 um west and 74 um south of the lower west corner of lane 0's
bank 0. The cell there is ``clkbuf_1_4_0_clk_tap020263``, one of the five ``sg13g2_buf_16`` that
form the first level of the tree below trunk tap 0. It draws 75.0 uA (90.0 uW, of which 65.9 uW
switches its output net) and stands 28.6 um west of the VSS stripe at x = 482.4 um and 61.4 um
east of the one at 392.4 um. The feed points are close, since the stripe crossing at 482.4 um is
26 um above the VSS feed point at y = 560 um. The rail beside the two stripes sits at 0.63 and
0.78 mV, so 1.03 to 1.18 mV of the worst drop builds along 28 to 61 um of Metal1 rail from one
cell. VDD's worst node is the same buffer. The trunk's row is no longer the worst place, and its
largest VSS drop fell to 1.27 mV, at ``clk_root`` and ``clk_wide`` on one stripe crossing.

The grid as a whole carries less. Average drop fell with the power, and the current density in
tiles of one stripe pitch by ten rows (90 x 37.8 um, standard cells only) fell too. The tile
that holds the worst node is about as dense as release 1.0's (88.2 against 85.4 mA/mm2), 18th
of 658 against 21st. Tie cells and the scan-enable and reset trees draw under 1 uW in all, so
the shared ties and the trees by zone play no part. Apart from the buffer, no cell on that rail between its two stripes
draws more than 5 uA, so the logic that synthesis-buffer removal and size recovery changed
around it adds little.

What changed is the size of single loads in the clock tree. The clock gates of
``eco/power.patch`` took registers off the taps' trees (39 gates became 58, and tap 0's leaf
buffers fell from 347 to 166). With fewer sinks the tree builder made tap 0's tree one level
of five ``sg13g2_buf_16``, each driving five ``sg13g2_inv_16`` over 450 to 570 um of wire at 71
to 76 uA. In release 1.0 the same tree had two ``sg13g2_buf_16`` and then two levels of
``sg13g2_inv_16`` at its top, none above 48 uA. Standard cells above 60 uA went from 6 to 21,
and those of them more than 20 um from a VSS stripe from 4 to 11.

.. list-table:: Final revision's static drop, run 036 (release 1.3 from the sign-off of run 038)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.2
     - Release 1.3
   * - Workload power (mW)
     - 155.9
     - 134.1
     - 135.3
   * - Worst drop, VDD and VSS (mV)
     - 1.22, 1.31
     - 1.46, 1.81
     - 1.22, 1.13
   * - Average drop, VDD and VSS (mV)
     - 0.456, 0.463
     - 0.365, 0.372
     - 0.375, 0.379
   * - Cell at the worst VSS node
     - trunk tap 2, middle row
     - first level of tap 0's tree, lane 0 north
     - tree of tap 3, ring zone south
   * - Its current (uA), distance to the nearest VSS stripe (um)
     - 58.9, 38.6
     - 75.0, 28.6
     - 83.2, 33.8
   * - VSS rail beside the nearer and the farther stripe (mV)
     - 1.18, 0.98
     - 0.63, 0.78
     - 0.80, 1.07
   * - Rise along the rail from the nearer stripe (mV)
     - 0.13
     - 1.18
     - 0.33
   * - Tile current density, median and largest (mA/mm2)
     - 41.6, 118.2
     - 32.1, 113.3
     - 33.5, 107.3
   * - Tile current density at the worst VSS node (mA/mm2)
     - 85.4
     - 88.2
     - 58.1
   * - Clock gates
     - 39
     - 58
     - 58
   * - Tap 0's tree: cells, leaf buffers
     - 421, 347
     - 197, 166
     - 285, 228
   * - Tap 0's largest buffer below the tap (uA)
     - 48
     - 76
     - 43
   * - Standard cells above 60 uA, of them over 20 um from a VSS stripe
     - 6, 4
     - 21, 11
     - 16, 9
   * - Trunk row's worst VSS drop (mV)
     - 1.31
     - 1.27
     - 1.13

The rise along the rail does not follow the buffer's current and distance alone. The report's
node voltages change along that rail in steps rather than evenly, for example from 0.77 mV at
x = 469.2 um to 1.76 mV at 467.5 um, where the current report takes the rail's current through
a short Metal1 jog off the rail (at x = 468.3 um, up to y = 586.5 um). The DEF holds the rail as
one continuous 0.44 um follow-pin shape. The buffer's twin ``clkbuf_1_2_0_clk_tap020263``
(74.4 uA), at the same x in the south half of the band and also 28.6 um from its stripe, reads
1.12 mV. Where the strongest clock buffers land on their rails therefore moves the worst figure
by about 0.7 mV, and release 1.2's placement gave the worse case.

Release 1.3's final revision, with its spare cells, has the same 58 clock gates. Its sign-off in
run 038 passed, with 88,917 placed cells and 135.3 mW::

    0.10142 % (at most 3), 1.22 mV at clk_root20725 (1954.32, 393.627)
    0.0945 % (at most 3), 1.13 mV at _4830_ (3756.85, 147.172)

Tap 0's tree there has four first-level buffers of at most 43 uA. The worst VSS node lies beside
``clkbuf_3_4_0_clk_tap320157`` (83.2 uA, 33.8 um from its stripe) in the south of the ring
zone, and the rail adds 0.33 mV to it. VDD's worst is on the trunk's row at the centre,
where ``clk_root`` and ``clk_wide`` (82.4 and 44.7 uA) share one stripe crossing. So the gates
alone do not set the drop, and the worst figure follows the tree's shape and the places of its
strongest buffers from one layout to the next.

Both rails stay far inside the specification's limit of 3% (36 mV), and the chip's own grid
takes its share from the same budget. We changed nothing. Placing the strongest tree buffers
beside a stripe of each net might take out much of the rise along the rail, but it was not
tried, so its effect is not measured.

Only the static drop at the workload was analysed, with the feed points that the integration
notes assume. No dynamic drop was computed, and the segment currents were not held against
the technology LEF's current limits. Why the analysis's rail shows steps where the DEF
has one shape was not investigated. The instance currents are the power report's power at
1.2 V, as the ir check applies them, and the SRAMs, which draw 43.2 mW through the bank grid,
were left out of the tile densities.
