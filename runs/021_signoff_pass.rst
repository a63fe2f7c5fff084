Sign-off of the frozen base revision
====================================

Run 021 took the frozen RTL of commit 1d0fc20 and the scripts of commit 0957fec from synthesis
to GDS by ``make gds``, in the outline derived for 60% utilization from this netlist's cell area
(1,213,714 um2 with scan flops, 3,872.6 x 782.5 um die). The placed check measured 59.8%. The
whole sign-off, with ``--record``, then judged the layout in both modes at the slow, typical
and fast corners in eleven minutes.

::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 336 points of power.sources; VSS at the 336 points of power.sources
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    figures: synth_cells=72826 power_mw=148.23 setup_slack_ns=0.060659 hold_slack_ns=0.067649
    SIGNOFF PASS shingle_pg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks of ``make signoff`` passed on the same layout, and each was seen to fail
on its bad input.

::

    PASS clock_latency clk slow: 8888 sinks (12 banks), latest 1.667 ns ..., limit 3.000 ns, 0 over
    PASS clock_latency clk fast: 8888 sinks (12 banks), latest 0.740 ns ..., limit 3.000 ns, 0 over
    PASS port_skew slow: 745 port registers, limit 0.500 ns, 0 over
    SCAN TRACE PASS
    SCAN SHIFT PASS
    XCHECK PASS

``make equivalence`` proved the routed netlist equal to the RTL (exit 0, EQUIVALENT), with the
scan inputs held off and both resets applied. Run 020's netlist had stayed undecided for 23
minutes; two changes made the proof go through. The output FIFO's head select no longer reads
past its last entry, so the reference has no unknown of its own, and the job holds both resets
for sixteen cycles, long enough for the both-resets clear to act in both designs.

.. list-table:: Runs 013 and 021
   :header-rows: 1

   * - Figure
     - 013
     - 021
   * - Sign-off setup, slow (ns)
     - +0.347
     - +0.061
   * - Sign-off hold, fast (ns)
     - +0.045
     - +0.068
   * - Slew misses
     - 1
     - 0
   * - Cell area (mm2)
     - 1.323
     - 1.384
   * - Static IR drop, worst rail
     - not fed at straps
     - 0.114% (1.37 mV)
   * - Power (mW)
     - 148.8
     - 148.2

The setup margin is thin. The router read +0.405 ns on its own extraction, so the sign-off's
max-RC corner takes about 0.35 ns more on the longest wires. DRC ran without the kit's extra and
density rules, and the SRAMs are black boxes to DRC and LVS.

A fresh clone of commit dce7e3b (the same RTL and scripts), whose continuous-integration run had
built the layout, then ran ``make signoff``. It gave the same verdict with the record check
comparing the figures against ``runs/signoff.csv``, and every own check passed.

::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS shingle_pg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    checks: 7 passed, 0 failed
