Pipelined RTL and the first sign-off timing
===========================================

Runs 011 and 012 took intermediate, uncommitted states of the RTL of commit 2da82f2, with the pipelined walker, filter and miss
queue that run 001 asked for (74,054 cells from synthesis), from synthesis to
GDS by ``make gds``. Each layout was then timed by the sign-off's slack, electrical, clocks, sdc,
constrained and exceptions checks, which extract the routed layout afresh at each corner.

Hold after global routing
-------------------------

A first pass of this RTL (one cell fewer) repeated the loss of run 010: hold at the banks' data
inputs went from 0.100 ns at the clock stage to 0.031 ns on the global routes and 0.007 ns at the
slow corner on the extracted layout. The global route stage now opens an incremental session,
repairs setup and hold to the same 0.1 ns margin on the global routes, and routes the touched nets
again. In run 011 hold then stayed at +0.100 ns on the global routes and +0.047 ns extracted, and
the incremental route left one gcell edge over its adjusted capacity.

Sign-off of run 011
-------------------

Slack, clocks, sdc, constrained and exceptions passed, with 0.211 ns of setup and 0.038 ns of
hold by the sign-off's own extraction. Electrical failed on two counts.

::

    fail slew/func/slow_1p08V_125C: 14 pins over; worst rebuffer8445/A 2.701 ns (at most 2.507)
    fail port_buffers: 192 ports meet logic with no buffer or pad between: axi_arready, ...

The 14 pins hang on nets of ``u_ring_node`` and the walker's reset, each a small cell driving a
long wire, whose slew the router's estimate put under the limit. Neither placement nor repair
put a buffer on the ports.

Fixes in run 012
----------------

Placement puts a buffer on every port (175 inputs, 212 outputs) ahead of the repair of slew and
load, and the global route stage repairs slew and load with a fifth of each limit in hand before
the timing repair (681 buffers). The first global route left 3 edges over the adjusted capacity,
and the incremental route after the repairs none.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Run
     - Setup (ns)
     - Hold (ns)
     - Slew misses
     - Ports without buffer
     - Router's setup (ns)
   * - 011
     - +0.211
     - +0.038
     - 14
     - 192
     - +0.468
   * - 012
     - -0.108
     - +0.047
     - 1
     - 0
     - +0.274

Run 012 fixed the ports and all but one slew, but missed setup by 0.108 ns at one end, where the
router's own timing had +0.274 ns or more.

::

    fail setup/func/slow_1p08V_125C: -0.10847 ns, u_config_sync.cfg[174]$_DFFE_PP_/Q to
      u_config_sync.cfg[0]$_DFFE_PP_/D; 1 of 19645 endpoints miss
    fail slew/func/slow_1p08V_125C: 1 pins over;
      worst g_lane[0].u_lane.g_bank[0].u_bank.u_sram/A_BM[29] 0.7232 ns (at most 0.5952)

The failing path crosses from the register at the east tap to one at the west tap of the centre,
through a ``nor3_1`` into 71 fF and a ``buf_1`` into 219 fF, 2.56 ns of the 5.82 ns of data delay
in two stages with slews of 1.4 ns. The sign-off times the slow corner with the largest wire
resistance and capacitance, and the router timed its nominal extraction, which long wires behind
weak drivers feel most. ``A_BM[29]`` shares the net of an ``inv_1`` with two reset pins and two
buffers, and its limit of 0.595 ns is the bank's own. Run 013 has the layout steps aim at the
sign-off's reading.

What went unchecked
-------------------

The RTL of these runs is not committed, and changed between the passes of this record. The runs
were not taken through DRC, LVS, antenna, power or drop checks of the sign-off.
