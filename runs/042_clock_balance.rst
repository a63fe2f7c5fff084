Clock groups balanced, banks on their own branch
================================================

Run 042 repeats run 041's trial, the metal revision's RTL at 5.739 ns, with the clock stage's new
balance (``flow/balance.tcl``, ``CLOCK_BALANCE=0.05 BANK_EARLY=0.5``) and goes on through
detailed routing and the sign-off's timing checks (``signoff run ... --only
slack,electrical,clocks,sdc,constrained,exceptions`` on that layout).

Two things change behind the tree. The twelve bank buffers leave the early buffers, which they
shared with the clock gates, for two branch buffers of their own on the root's net, one for each
half of the strip. They then start one stage ahead of the gates. Every group is then measured at
the slow corner and padded with buffers ahead of its gate, tap or bank buffer, in rounds, until it
arrives within one pad of its target: the taps' mean for the gated groups, and that mean less
0.5 ns for the banks. A group later than its target is left as it is. The ring clock's gates are
padded to the mean of its own ungated tree in the same way.

::

    balance: round 1, target paint 1.860 ns, ring 0.824 ns, largest gap 0.538 ns, 8 pads
    balance: round 2, target paint 1.860 ns, ring 0.824 ns, largest gap 0.274 ns, 6 pads
    balance: round 3, target paint 1.860 ns, ring 0.824 ns, largest gap 0.126 ns, 0 pads

==================================  ===========================  ===========================
Group                               Run 041, slow (ns)           Run 042, slow (ns)
==================================  ===========================  ===========================
Taps, ungated                       1.95 to 2.04                 1.75 to 1.95
Gates on the early buffers          1.70 to 2.33                 1.74 to 2.26
Gates beside the root (wide)        1.25 to 1.65                 1.75 to 1.85
Banks                               1.38 to 1.71                 1.30 to 1.53
Ring clock, ungated                 1.13 to 1.15                 0.82 to 0.83
Ring clock, gated                   0.72 to 0.96                 0.76 to 1.01
==================================  ===========================  ===========================

A first version padded every group up to the latest one, 2.24 ns, with 286 pads. Its groups
agreed within 0.17 ns, but setup after the tree fell from -0.027 to -0.056 ns, because 5% OCV
on a deeper tree takes more than the skew gives back, so the target became the taps' mean.

The tree's stage ended at -0.086 ns (9 failing endpoints, modulate stage and walker), global
routing at -0.230 ns, and the flow's own timing of the routed layout at +0.070 ns setup and
+0.104 ns hold. The sign-off's timing checks on that layout passed slack, electrical, clocks,
constrained and exceptions, with setup +0.069 ns at the slow corner and hold +0.105 ns at the
fast one, a clock skew of 0.458 ns, the port registers within 0.226 ns of the mean arrival and a
mean insertion of 1.474 ns. The sdc check failed only on the scan shift mode's crossing bound of
6.3 ns against the grade's 5.7 ns, which ``constraints/fast_shift.sdc`` then fixed.

.. list-table:: Worst endpoint of each class, setup at the slow corner
   :header-rows: 1

   * - Class
     - Run 041, after the tree
     - Run 042, after the tree
     - Run 042, sign-off
   * - fill bus
     - +0.194
     - +0.139
     - +0.069
   * - tag decision loop
     - +0.242
     - +0.072
     - +0.109
   * - span walker and input
     - +0.022
     - -0.030
     - +0.132
   * - modulate stage
     - +0.051
     - -0.086
     - +0.194
   * - filter and output
     - +0.051
     - +0.046
     - +0.298
   * - miss queue
     - +0.059
     - +0.181
     - +0.410
   * - bank write and address
     - +0.121
     - +0.019
     - +0.421
   * - bank read to capture
     - -0.027
     - +0.251
     - +0.443
   * - ring and configuration
     - +0.051
     - +0.139
     - +0.518

The bank read and the bank address now hold +0.443 and +0.421 ns together at sign-off, so the
loop through the bank's clock is closed by the tree. The metal revision's RTL therefore meets the
new clock with no change, but by only 0.069 ns, in the fill bus (``u_read_tracker.capture_data``),
the tag decision loop and the walker's stepper, which the RTL of the grade makes shallower.
