Release runs of both revisions
==============================

Run 027 was the first ``make signoff`` of both revisions from a clean clone (commit ad28286),
with ``SIGNOFF_ARGS=--record``. The base revision gave SIGNOFF PASS, and every check of the
project passed, the hand-off of both revisions included. The final revision's sign-off failed on
its crossings check alone::

    fail unlisted/func: 845 crossings with no [[crossing]] entry: rst_n (asynchronous) to
      u_tag_store.tag_wr_valid (clk)

In the base netlist ``rst_n`` reaches only the reset synchronizers and a mux of the scan bypass,
which case analysis closes in functional mode. In the final revision's netlist synthesis had
built the timed reset from that mux and an ``a21o`` that takes ``rst_n`` directly, the same
function, and the crossing check rightly counted the ``a21o`` as a path from the asynchronous
port into 845 registers. The final revision's patch now instantiates both bypass muxes of the
reset synchronizer as kit cells, so synthesis cannot share logic across them, and the check
passes with 416 crossings.

Run 028 repeated ``make signoff`` from a clean clone of commit 1a030d8. Both sign-offs gave
SIGNOFF PASS (record not compared, since the run recorded its figures), and all 19 steps of the
project passed: the clock, scan and four-state checks and their own tests on both revisions, the
final revision's floorplan check and equivalence, the supply-wire check and its test, and the
hand-off of both revisions with the check of its constraints. Its figures are in
``runs/signoff.csv``. ``signoff run --release`` on the same builds then compared each revision
with that record.

.. list-table:: Run 028
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - Setup slack, slow (ns)
     - +0.355
     - +0.367
   * - Hold slack, fast (ns)
     - +0.070
     - +0.095
   * - Synthesized cells
     - 72,826
     - 77,881
   * - Cell area (um2)
     - 1,388,355
     - 1,466,779
   * - Utilization, floorplan check
     - 59.8%
     - 63.3%
   * - Power, workload (mW)
     - 149.2
     - 155.9
   * - IR drop, worst rail
     - 0.114%
     - 0.109%
   * - Hit latency (cycles) / pixels per cycle
     - 16 / 3.0
     - 17 / 3.0
   * - Latest ``clk`` sink, slow (ns)
     - 1.685
     - 1.842
   * - Port registers from the mean, slow (ns)
     - 0.295
     - 0.406
   * - Mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - Release run
     - SIGNOFF PASS, record 17 of 17
     - SIGNOFF PASS, record 17 of 17

Both release runs passed every check (30 for the base, 31 with the frozen check for the final
revision), and each record check found all 17 figures within 2% of run 028's.
