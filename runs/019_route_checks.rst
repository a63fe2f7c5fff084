Checks of the routed layout and equivalence
===========================================

Run 019 took the RTL of commit a0f112c, with the tie cells of run 015 and the repair on the
extracted routes of run 018, from synthesis to GDS. Run 020 repeated its detailed routing with
setup repaired on the extracted routes as well. Run 020 is the first layout that the checks of
continuous integration through detailed routing ran on in full.

Unconstrained endpoints
-----------------------

The check of the routed layout counted the endpoints that the router's ``check_setup`` lists as
unconstrained. Besides the unread inputs (``axi_rlast`` and ``span_data[63:36]``), which the
structure check judges, it listed two flops in both modes.

::

    u_config_sync.u_paint_reset_sync.first_stage$_DFF_P_/D
    u_config_sync.u_ring_reset_sync.first_stage$_DFF_P_/D

Each is the first stage of the synchronizer that samples the other domain's reset port. The
constraints bound both by ``set_max_delay 6.3`` from the reset ports, and the router's own
report shows that bound on them (path group ``path delay``, +5.47 and +5.28 ns in run 015). The
timer lists them anyway, because the asynchronous reset ports carry no input delay and so give
no clocked arrival. A second ``set_max_delay`` naming the pins with ``-to`` left the listing as
it was. An input delay on the reset ports would give them a clocked arrival, but it would call a
reset synchronous that the specification calls asynchronous, so we did not try it. The check
now asks the timer, for each listed endpoint of each mode, for the latest path into it in that
mode's scenes, and counts the endpoint as constrained when a bound gives it a required time. It
prints such endpoints as ``bounded``, and fails when the timer's count and list disagree or a
line of its output can't be read.

With a copy of the functional constraints that lacks the bound on ``rst_n``, the check failed on
exactly the paint side's synchronizer.

::

    FAIL route_unconstrained: 1 endpoints without a constraint in either mode:
      {u_config_sync.u_paint_reset_sync.first_stage$_DFF_P_/D (func)}

Equivalence
-----------

``make equivalence`` proves the routed netlist, written without fillers after the fill step, against
the RTL (the job and its settings are described with the tool settings). The first try, where an
x of the RTL had to match exactly and no reset was named, ended without an answer (exit 2). The
checker named the missing reset, and the x comes from the output FIFO's read past its last entry.
With both resets named and x left free, the routed netlist of run 015 was proved equal in about
two minutes.

Two altered copies of that netlist checked that the job can fail. With the drivers of
``ring_out_data[0]`` and ``ring_out_data[1]`` swapped, the checker found the difference at
``ring_out_data[0]`` in about 90 s (exit 1). With the drivers of ``pix_data[0]`` and
``pix_data[1]`` swapped, and with one ``nand2_1`` of lane 0's filter turned into a ``nor2_1``,
it had found no answer after 8 and 11 minutes, when the runs were stopped. A difference that
shows only after a configuration, an apply and a span have passed through the block is deep for
the checker's search, so the budget of one hour may end such a run as no answer (exit 2), which
fails the target too.

On the RTL of commit a0f112c the same job took far longer. On run 019's routed netlist it had no
answer after 19 minutes and was stopped, and on run 020's netlist, with the resets held for ten
ticks, it had none after 23 minutes, within its budget of an hour. Registers paired one to one
are refused beside ``golden_x: dont_care``. Run 020's routed netlist is therefore not yet proved.

Setup on the extracted routes
-----------------------------

The sign-off missed setup on run 019 by 0.197 ns on two ends, where the router read +0.093 ns.

::

    fail setup/func/slow_1p08V_125C: -0.19669 ns (at least 0), pix_ready to
      u_config_sync.u_status_counters.pixels_q[1]$_DFF_P_/D; 2 of 19675 endpoints miss

A ``nand2_1`` of the status counters drives 193 fF there, 1.45 ns of the path. The repair on the
extracted routes (``tools/route_repair.tcl``) now aims at 0.4 ns of setup slack too, as the
global routes do. In run 020 it upsized that one cell and the router's worst setup rose to
+0.422 ns.

.. list-table:: Runs 019 and 020
   :header-rows: 1

   * - Figure
     - 019
     - 020
   * - Router, setup, slow (ns)
     - +0.093
     - +0.422
   * - Router, hold, fast (ns)
     - +0.060
     - +0.060
   * - Router's violations
     - 0
     - 0
   * - Sign-off, setup (ns)
     - -0.197
     - +0.066
   * - Sign-off, hold (ns)
     - +0.074
     - +0.074
   * - Sign-off slew and load misses
     - 0
     - 0

The worst setup end of run 020 at the sign-off is ``u_config_sync.rst_both_n`` to
``u_config_divider.step[23]``. The check of the routed layout passed every key on run 020, with
four bounded synchronizer inputs in each mode (the two above and the two new copies of the own
reset ports), and so did the clock checks (latest ``clk`` sink 1.608 ns, port registers within
0.278 ns of their mean, slow corner). ``make handoff`` wrote every view in 45 s. The fast
model's clock-to-output of ``pix_valid`` is 0.84 ns against 1.90 ns in the slow one, so each
corner kept its own delays.

What went unchecked
-------------------

Only the slack and electrical checks of the sign-off ran on runs 019 and 020, with the sign-off
configuration of before commit a0f112c. The drop at the feed points (0.10% on VDD and 0.12% on
VSS at 151 mW) was measured on run 018, whose grid and outline run 020 shares.
