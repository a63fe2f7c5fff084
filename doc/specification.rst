=========================
Shingle-PG specification
=========================

Shingle-PG is the pattern paint generator of a cluster-display controller. It fills vector
paths and bitmap layers with a transformed image. The rasterizer sends span commands, each a
run of pixels on one screen row. For every pixel the block maps the screen position through a
programmed affine inverse transform into a texture, reads the 2x2 texel quad around that point
from a small tile cache, blends it bilinearly and sends a premultiplied ARGB8888 pixel to the
compositor. Three lanes work on three adjacent pixels in lockstep, so the block delivers three
pixels a cycle while the texels it needs are cached. Missing texels are fetched over an AXI4
read port, and configuration arrives over the chip's register ring.

The block is one flat level, ``shingle_pg``, in IHP SG13G2 at 158.4 MHz, with about 74,000
cells and twelve 256x32 single-port SRAMs. The lane count is the parameter ``LANES``, planned at
3 and accepted from 1 to 3. A final revision, ``shingle_pg_modulate``, multiplies each filtered
pixel by a modulate colour and keeps this revision's outline, pins, power grid and latency bound.
It is described under Final revision, and the rest of this document describes the base revision.
The ports, the register map and the exact value of every pixel are defined in *Shingle-PG
interface*. This document explains how the block produces them and how it is laid out.


Operation
=========

A span arrives on the north edge as a 64-bit command with the screen position of its first
pixel and its length. The span walker computes the texture position of that pixel exactly,
reduces it into the texture's repeat period and then steps it by the transform's x coefficients,
three pixels at a time. The three positions of one step form a group. A group travels through
the lanes together and leaves on the south edge as one transfer with a mask of its valid pixels,
so pixels leave in span order without a reorder buffer.

Each lane folds its pixel's position into the texture, looks up the tiles of the quad in a
copy of the sixteen cache tags and reads the four texels from its own four SRAM banks. Every
lane's banks hold the same 1,024 texels. A group goes on to the filter only when every lane
hit. Otherwise it is replayed, and the missing tiles are fetched by the shared miss queue. The
fill path converts the fetched texels to premultiplied ARGB8888 and writes them into all lanes
at once.

Configuration is written over the ring into a register file in the ring domain. Software then
requests an apply. The paint side stops taking spans, lets the work in flight finish with the
old settings, loads the new ones, clears the cache and computes the constants that the range
reduction needs.


Pipeline
========

Each stage ends in a register. For S8 that register is the SRAM's own input register.

=====  ===============  ========================================================================
Stage  Unit             Work
=====  ===============  ========================================================================
S0     span_input       Skid register for the span command.
S1     span_walker      Products A·x, B·y, D·x and E·y, each as two 6 x 24 partial products of the
                        low and high six bits of x or y.
S2     span_walker      Sample positions su and sv of the span's first pixel, exact, 38 bits each,
                        as one sum of the partial products and the offset.
S3     span_walker      Quotient estimate by reciprocal multiply (wrap and mirror).
S4     span_walker      Residue, with one correction step.
S5     span_walker      First position of the group, stepped by residue from group to group.
S5b    span_walker      The group's three positions by residue stepping, each also less P, the
                        clamp limit tests and the valid mask.
S6     group_broadcast  Choice of each position, clamp saturation, narrowing to 16.8, the fold
                        phases of the group, and the registered fan-out of the group to the
                        lanes, with equal latency, once for each fold phase.
S7     coord_unit       Fold per axis, quad indices x0, x1, y0, y1, fractions fx, fy and tile
                        numbers.
S8     tag_lookup       Tag compare with the bypass of this cycle's tag write, hit select, the
                        lane's fold phase and the four bank addresses, straight to the SRAM
                        pins.
S9     bank_sram        SRAM read. DOUT is captured in flops placed at the pins.
S10    quad_gather      Banks to quad positions by parity, fold holding registers, kill by
                        sequence number.
S10b   bilinear_filter  Quad and fractions registered at the filter's input.
S11    bilinear_filter  Horizontal blends.
S12    bilinear_filter  Vertical blend and rounding to 8 bits.
S13    pixel_output     Output FIFO and the port flops of ``pix_valid``, ``pix_mask`` and
                        ``pix_data``.
=====  ===============  ========================================================================

S0 to S6 are shared and sit at the centre of the strip. S7 to S13 are repeated in every lane.
S5b and S10b split long paths. S5b moves and stalls with S6, and S10b carries the quad across the
lane from the bank capture, so that the blends start from registers beside them.

Latency
-------

The span enters S0 at the edge that accepts it (edge 0). On an idle pipeline with every texel
cached, each later edge moves the first group one stage on through the 16 stages of the table,
so edge 15 loads it into the port flops of S13 and the compositor takes it at edge 16 when
``pix_ready`` is high. The hit latency is therefore 16 cycles. A first group that folds adds one
cycle for each of its extra phases in S6, so a seam on one axis gives 17 cycles and a
corner seam 19. The compositor's coverage FIFO allows 20. The final revision's modulate stage
adds one cycle to each of these, which reaches 20 at a corner seam.

Throughput
----------

S5 produces one group a cycle and spends ceil(L/3) cycles on a span of L pixels. Groups of
different spans are never merged, so only a span whose length is not a multiple of three sends
a part group. S1 to S4 prepare the next span's start while S5 steps the current one, so back to
back spans leave no empty cycle, and hits without bank conflicts keep one group a cycle across
span boundaries. That is three pixels a cycle when every span's length is a multiple of three,
as in the workload's 1,920-pixel spans.

Decision loop
-------------

The lookup is blocking and speculative. A lane reads its banks for every group that reaches
S8, and only the group control decides whether the group goes on. Every signal that crosses the
strip is registered at both ends, so the decision takes three cycles. In cycle c each lane
registers ``lane_ok`` for the group in S8. In c+1 the group control registers the AND over the
lanes, together with the output FIFO credit. In c+2 the decision is wired back to the lanes,
where the group has reached S10. A confirmed group is written on to S10b. A replayed group
re-enters S8 in c+3 from a three-entry replay buffer, and the two younger groups, which are
dropped when they reach S10, follow in c+4 and c+5. The walker, S6 and S7 are frozen by
``grp_hold`` meanwhile, and S7 resumes in c+6. A replay costs three cycles. A two-bit sequence
number identifies the group in each stage.

A folded group passes S8 once for each fold phase, in consecutive cycles (Tile cache, rule 8).
Each pass is judged like a group. The decision on a phase before the last is advance when every
quad of every valid pixel hits and no bank that the phase reads is written by a fill, so the
next phase, already in S8, goes on without a replay, and replay from that phase otherwise. Only
the last phase can be confirmed. The group counts as issued, and so becomes the oldest
unconfirmed group whose tiles are locked and whose misses allocate, when its first phase enters
S7. A replay of an early phase holds the later ones in S6, so a group counted only at its last
phase would never allocate its misses.

The table follows a replay of group G.

=====  =====  =====  =====  ==============================
Cycle  S8     S9     S10    Decision during the cycle
=====  =====  =====  =====  ==============================
c      G      G-1    G-2    confirm G-2
c+1    G+1    G      G-1    confirm G-1
c+2    G+2    G+1    G      replay G
c+3    G      G+2    G+1    none, G+1 dropped
c+4    G+1    G      G+2    none, G+2 dropped
c+5    G+2    G+1    G      on G, from its lookup in c+3
c+6    G+3    G+2    G+1    on G+1
=====  =====  =====  =====  ==============================

A group is confirmed only when the output FIFO has room for it. Without a credit it is
replayed, so a low ``pix_ready`` stalls the pipeline without losing pixels.


Numerics
========

The value of every pixel is defined in *Shingle-PG interface*, section Pixel values. The
reference model computes exactly that definition, and the datapath below reaches the same
result bit for bit.

Transform
---------

A, B, D and E are s7.16 values and C and F are s15.16. The screen x of a pixel is x + i with
no wrap, at most 8,190. The largest sample position is then
128 · 8,190 + 128 · 4,095 + 32,768 + 0.5, which is below 2^21, so the walker carries su and
sv as 38-bit signed values with 16 fraction bits and never overflows. The walker forms
C' = C - 32,768 once per span, which subtracts 0.5. We place texel n on [n, n+1) with its
centre at n + 0.5, and the -0.5 turns a texture position into the position between texel
centres that bilinear filtering needs. A pixel that maps onto a texel centre thus takes that
texel unblended.

Range reduction
---------------

For wrap and mirror the walker reduces the sample position modulo P, where P is the size N
for wrap and 2N for mirror. At the span start, S3 multiplies the integer part of s by a
reciprocal of P and S4 subtracts the quotient times P and corrects once. The reciprocal is
precise enough that the quotient estimate is off by at most one, so the residue is exact.
Within a group S5b adds A mod P and 2A mod P to the group's first position, and from one group
to the next S5 adds 3A mod P. Each time P is subtracted once if the sum reaches P. Both addends
lie in [0, P), so one subtract always suffices. S5 subtracts in the same cycle, because its sum
is the next group's start. S5b registers both the sum and the sum less P, and S6 takes the one
that lies in [0, P). The v axis uses D and its own period in the same way. The reciprocals and the six residues are computed by a small sequential divider at
each apply, while the pipeline is idle, in at most 128 cycles.

We reduce s, after the -0.5, rather than the texture position. The result t then lies in
[0, P), so i0 = floor(t) is already inside the period and in wrap only i1 = N needs folding.

Clamp
-----

For clamp the walker steps the exact, unsaturated position, adding A once per pixel, and
saturates each pixel on its own to [-1, N] just before narrowing. A span that starts outside
the texture and steps into it therefore keeps its true position. Saturating the start instead
would shift the texture along the span. Every position below 0 gives texel 0 and every
position at or above N - 1 gives texel N - 1, so the limits -1 and N change no result and keep
the value small.

Narrowing and fold
------------------

S6 truncates each position to 8 fraction bits (16.8, 24 bits). No legal program can overflow
it, because the value is reduced or saturated first. S7 forms i0, i1 and the 8-bit fraction
and folds each index. Wrap folds only i1 = N to 0. Mirror folds [0, 2N) back onto [0, N), and
clamp limits to [0, N - 1]. At the edges of clamp and mirror the fold gives x1 = x0, the same
texel, which one read serves. Only wrap of an odd size folds two different addresses onto one
bank. With W = 13, for example, x0 = 12 and x1 = 0 are both even, so one bank needs two
addresses once every 13 pixels. Tile cache rule 8 handles that case.

Filter
------

S10b registers the quad and both fractions beside the filter. S11 forms the two horizontal
blends per channel, T00 · (256 - fx) + T10 · fx and the same for the lower row, as 16-bit
values. S12 forms the vertical blend, a 24-bit sum, adds 32,768 and
keeps bits 23 to 16. The weights add to 256 on each axis, so a fraction of 0 returns the texel
unchanged, and the result rounds half up. Because all four texels are premultiplied and every
channel uses the same weights, no colour channel of the result exceeds its alpha.

Fill conversion
---------------

The fill path expands each texel to 8 bits per channel as the interface defines and then
premultiplies. It computes round(c · a / 255) as ((p + (p >> 8)) >> 8) with p = c · a + 128,
which is exact for all 8-bit c and a. A tie cannot occur, because 2 · c · a is even and
255 times an odd number is odd.


Tile cache
==========

A tile is 8x8 texels. Texel (x, y) belongs to tile (x >> 3, y >> 3) and lives in bank
2 · (y & 1) + (x & 1) at address {slot[3:0], y[2:1], x[2:1]}, so each bank holds 16 texels of
each of the 16 tiles. A quad with x1 = x0 + 1 and y1 = y0 + 1 touches every bank once.

A tag holds {ty[7:0], tx[7:0]} and a state, INVALID, PENDING or VALID. The miss queue keeps the
master copy of the sixteen tags. Each lane keeps its own copy beside its comparators, because
the lanes are about a millimetre apart and the S8 path cannot cross the strip. Every tag write
leaves one register in the tag store and reaches all lane copies with the same latency, where
each lane registers it once (``tag_wr_q``). The lane bypasses that register into its S8 compare
in the same cycle in which it writes the copy.

The RTL, the protocol models and the testbench hold to these rules.

1. The lookup is blocking. One group at a time is confirmed in S8 order, and the SRAM reads of
   S9 have no side effect. A group goes on only when every quad of every valid pixel hits, no
   bank it needs is written by a fill in that cycle, and its quad needs one address per bank
   in its current fold phase.

2. The decision loop takes three cycles, as described under Decision loop. The two groups
   behind a replayed group are dropped at S10 by their sequence numbers and replayed after it
   from the replay buffer, while the walker, S6 and S7 stand still.

3. The tiles that the oldest unconfirmed group hit are locked. The miss queue collects them from
   ``lane_hit_mask`` of the lanes whose ``lane_seq`` equals the oldest sequence number. A victim
   is neither PENDING nor locked, and an INVALID slot is taken before a VALID one. A group needs
   at most 12 tiles (three quads of up to four), so a victim always exists among 16.

4. A miss report carries the sequence number of its group, and only reports of the oldest
   unconfirmed group allocate. Each lane reports at most one tile a cycle, the first of its
   quad in the order (x0, y0), (x1, y0), (x0, y1), (x1, y1) that its copy does not hold as
   VALID. A PENDING tile is reported too. The miss queue compares every report with the master
   tags and with the other reports of the same cycle, so a tile that two lanes miss, or that is
   reported again while its allocation is still on its way to the lanes, is allocated once.

5. A tile is fetched as one AXI INCR burst for each of its rows that lies inside the texture
   height. A burst has 4, 2 or 1 beats for ARGB8888, the 16-bit formats and A8, and its ID is
   the read slot, 0 to 7. The base address and the row pitch are multiples of 32 bytes and the
   pitch covers the width rounded up to 8 texels, so a burst is aligned to its own size and
   never crosses a 4 KB boundary. Any other configuration sets CONFIG_ERROR at the apply and
   paints nothing.

6. A tile turns VALID only in the cycle after its last fetched row has been written in every
   lane. The bypass then lets the replayed lookup hit in that cycle, and its read reaches the
   SRAM after the write.

7. A beat whose ID is not outstanding is accepted, dropped and sets the sticky ID_ERROR. A beat
   with an error response writes its texels as transparent black and sets the sticky
   READ_ERROR.

8. A folded quad is read in phases, one for each address in its busiest bank, up to four at a
   corner seam. S6 finds the seams of the group's three positions and sends the group to the
   lanes once for each phase of its busiest lane, two for a seam on one axis and four for a
   corner seam, in consecutive cycles, while the walker waits. The phases carry the group's
   sequence number and a phase number, and the last one is marked. A lane that splits x and y
   reads phase (p & 1, p >> 1), and a lane that splits one axis reads phase p & 1 on it, so the
   group's last phase is every lane's last. Each lane holds the texels of its earlier phases in
   up to three 32-bit holding registers, written in S10 only when the decision on that phase of
   the oldest group is advance. A lane whose last phase is not the group's last would report
   not ok rather than blend a stale texel. Each extra address costs one cycle and no replay.

9. Every configuration field, the transform included, is applied only when the pipeline, the
   fill path and all reads are idle. Every apply invalidates all 16 tags, whether or not a
   texture register changed, because the texture memory behind unchanged registers may have
   been rewritten. ``span_ready`` falls as soon as the apply request arrives, so the wait for
   idle is bounded.

Rule 8 writes the holding registers only on the decision for the oldest group because the
speculative groups behind it read their own phases in the same lane. If they wrote the holding
registers, a replayed group could be blended with a younger group's row. A replay of a phase
reloads S7 from that phase on, so the phases already advanced are not read again.

Miss queue and fills
--------------------

The miss queue registers the lanes' reports and hit masks at its input, two cycles after the
lookup, and registers their compare with the master tags in the next cycle, before the victim
select. The one slot that an allocation changes in that cycle is compared with the allocated
tile instead. A report therefore allocates three cycles after its lookup. An allocation takes a victim slot, broadcasts its tag as PENDING and queues one read for
each row of the tile inside the texture height. Reads leave through a single AR register, one a
cycle at most, each with a free ID. An ID is free when its previous read has delivered all its
beats, so at most eight rows are outstanding. The order in which rows and tiles are requested is
free.

The read tracker keeps, for each ID, an outstanding flag and the number of beats still
expected. It tells the fill path the slot, row and beat index of every beat. The fill path
converts one 64-bit beat into 2, 4 or 8 texels and writes two texels a cycle, x even and x odd
of one row, into the bank pair of the row's y parity at one address, in every lane at once. A
row therefore takes four write cycles in every format. ``axi_rready`` is low while a 16-bit or
A8 beat is still being written.

A fill write has priority on the SRAM pins of its two banks. A lookup that needs one of them in
that cycle fails and is replayed. Fills come only from misses of the oldest group, so they
cannot starve it.


Clocks
======

================  ====================  ============================================================
Clock             Frequency             Source and reach
================  ====================  ============================================================
``clk``           158.4 MHz (6.313 ns)  From the same PLL as the panel's 99 MHz pixel clock, at 1.6
                                        times its rate. Enters in the centre channel of the north
                                        edge and clocks everything except the ring node.
``ring_clk``      50 MHz (20 ns)        Asynchronous to ``clk``. Enters on the east edge and clocks
                                        only the ring zone.
``shift``         25 MHz (40 ns)        Scan shift of both domains, each clock from its own port.
================  ====================  ============================================================

``clk`` feeds a trunk that runs west and east along the middle band, balanced at each tap, with
local trees below the taps in each zone. We budget 2.6 ns of insertion delay at the slow
corner, under the limit given in Timing budgets. The SRAM clock pins are tapped so that they
see the edge 0.2 to 0.4 ns before the registers, because the SRAM read path is the tightest in
the block.


Resets
======

``rst_n`` resets the paint domain and ``ring_rst_n`` the ring domain. Both are active low,
assert asynchronously and release through a two-flop synchronizer of their own domain.
With ``test_mode`` high the synchronizers are bypassed.

The paint reset is also delivered as a timed copy, ``rst_paint_sync_n``, which asserts and
releases only at ``clk`` edges. Two more flops without a reset sample the synchronizer's output,
because its assertion arrives at any time and the first of them can go metastable. The timed
copy therefore follows ``rst_n`` by up to three ``clk`` edges. It resets the logic that feeds registers a paint reset must keep
or that drives the AXI outputs, namely the read tracker, the AR register, ``axi_rready`` and the
fill path's busy flop. An asynchronous assertion could clear the busy flop between edges and
raise ``axi_rready`` before the edge, so that the fabric and the tracker disagree about a beat.
With the timed reset both see the same edge.

A paint reset alone clears the span input, the walker, the lanes, the group control, the output
FIFOs, the miss queue, the tag store (all tags INVALID), the fill path, the counters and the
sticky errors. It keeps the applied configuration with the divider results and the APPLIED
flag, the read tracker and the AR register. A read address that the fabric has not yet accepted
stays on the port until it is accepted. Beats of IDs that the tracker holds as outstanding are
accepted and dropped during and after the reset, and an ID is reused only after it has drained.
Otherwise a reused ID could take an old beat as the first beat of a new row.

A ring reset alone clears the ring node and its register file, CONTROL.APPLY included. The
register file takes the ring's timed copy, so the node keeps ``ring_in_ready`` low until that copy
has released. The paint side keeps painting with the configuration it has.

Only both resets together clear the registers that either reset alone keeps, namely the applied
configuration, APPLIED, the read tracker, the AR register, the shadow registers of the apply and
the status snapshot with the ring's copy of it. Each side samples both reset ports through equal
two-flop delays and applies the clear at its own clock edges once both have been low together for
eight ``clk`` cycles (paint side) or three ``ring_clk`` cycles (ring side). A timed copy of the own
reset would lag the port by several edges and make two resets that merely follow each other look
like both. A reset of both domains with reads outstanding needs a reset of the fabric port too.

Minimum length
--------------

Each reset must be low for at least 200 ns with both clocks running. That is 10 ``ring_clk``
cycles and about 32 ``clk`` cycles. A reset changes only its own side's request and acknowledge
of the two crossings below, so it must last until the other side has seen them fall and
answered. The longest chain, the ring side seeing a paint reset and the paint side then seeing
its answer, takes about 100 ns, and we take twice that.

=====================================================  =================  =================
Must be covered                                        ``rst_n``          ``ring_rst_n``
=====================================================  =================  =================
Own synchronizer and timed copy                        25 ns, 4 clk       80 ns, 4 ring
Other side sees the request fall (3) and answers (1)   80 ns, 4 ring      25 ns, 4 clk
Own side then sees the answer (3)                      19 ns, 3 clk       60 ns, 3 ring
Other side's copy for the both-resets clear            80 ns, 4 ring      25 ns, 4 clk
=====================================================  =================  =================

Cycle counts are of ``clk`` and ``ring_clk``.

For the both-resets clear the two resets must overlap by the same 200 ns. At power-on both are
low together.


Clock-domain crossings
======================

==============================  =============  ==================================================
Signal                          Direction      Scheme
==============================  =============  ==================================================
Apply request                   ring to paint  ``bit_sync`` on ``clk``, four-phase.
Shadow registers                ring to paint  Loaded a cycle before the request rises and stable
                                               while it is high. Taken by the paint side only
                                               while it sees the request high. Data paths held to
                                               one ``clk`` period.
Apply acknowledge               paint to ring  ``bit_sync`` on ``ring_clk``.
Status request, acknowledge     both ways      ``bit_sync`` on the receiving clock, four-phase.
Status snapshot                 paint to ring  Loaded a cycle before the request rises and stable
                                               while it is high. Carries the counters, the sticky
                                               errors, APPLIED, CONFIG_ERROR and IDLE. Data paths
                                               held to one ``ring_clk`` period.
``ring_rst_n`` and ``rst_n``    both ways      ``bit_sync`` of the other domain's reset, for the
                                               both-resets clear.
==============================  =============  ==================================================

The synchronizers of these crossings have no reset, so they keep sampling through either reset.

The apply is a four-phase handshake. A write of 1 to CONTROL.APPLY sets the bit, and once the
acknowledge of the previous apply has fallen the ring copies the register file into the shadow
registers and raises the request. The paint side sees the request, drops ``span_ready`` and
waits until the pipeline, the walker, the fill path and the reads are idle. Pixels already in
the output FIFO do not hold it up. It then loads the configuration, clears all tags and the
sticky errors, runs the divider, sets APPLIED and CONFIG_ERROR and raises the acknowledge. The
ring drops the request when it sees the acknowledge, and the paint side drops the acknowledge
when it sees the request low. The ring clears CONTROL.APPLY only after two further status
copies, because the first may hold a snapshot taken before the apply finished. A STATUS read
after CONTROL.APPLY has cleared therefore shows the apply's result.

The paint side acknowledges only a request that it has seen high without a break from the load
of the configuration to the end of the apply. A request that falls earlier, which only a ring
reset can cause, leaves the apply to finish unacknowledged or, before the load, abandoned. A
paint reset during an apply clears the paint side's acknowledge. A flag that only both resets
clear marks an apply that has loaded its configuration, so the divider runs again after the
reset, and a request that is still high is served again with the same shadow values.

The status snapshot is reloaded as soon as each four-phase cycle closes. One cycle takes at most
8 ``ring_clk`` and 9 ``clk`` cycles, about 220 ns, so a copy in the ring domain is at most 16
``ring_clk`` cycles old. The ring's copy is cleared only by both resets.


Scan
====

Full scan covers every flop in 16 chains, 15 in the paint domain and one in the ring domain.
No chain mixes clocks, and none ends on the first stage of a synchronizer. The chains are
stitched by location after the first global placement, each paint chain taking one region of
the strip from west to east, and the 15 paint chains differ in length by at most one flop.
``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en`` and ``test_mode`` exist in the RTL from the
start, with ``scan_out`` tied to 0 until the layout stitches the chains.

Each lane has clock gates, behind the ``clock_gate`` wrapper, on its coordinate stage (S7), its
filter stages (S10b, S11 and S12) and its output stage (S13). ``scan_en`` opens every gate during
shift. During shift the SRAMs are disabled by holding ``A_MEN`` low, so scan patterns cannot
write them.


Floorplan
=========

The block is a strip of about 5:1 between the rasterizer to the north and the compositor to the
south. The exact outline is set at RTL freeze from the first synthesis.

SRAM rows
---------

The SRAM is 416.64 um wide and 118.78 um high, and all its signal pins lie along one long edge,
where DOUT spans almost the whole width. We place two rows of six macros along the north and
south core edges with their pins facing the middle band, the north row in R0 and the south row
in MX. Lane k owns a 2x2 group of banks, banks 0 and 1 in the north row above its logic and
banks 2 and 3 in the south row below it, so its four bank outputs meet the filter in the middle
of the lane. Nothing is rotated by 90 degrees.

Each macro has a 40 um halo on the sides that face the core. A lane's two macros in a row stand
80 um apart, a channel that carries the lane's pins, and neighbouring lanes' macros stand 80 um
apart too. A lane's pair of macros then repeats at a pitch of 2 x 416.64 + 80 + 80 = 993.28 um,
and a row of six with its end halos spans 2,979.84 um.

Sizes and utilization
---------------------

Utilization is the standard-cell area of the synthesized base netlist, scan flops included,
divided by the core area less the macros, their halos and the channels. Each SRAM row blocks
its whole span over the depth of a macro and its halo, rounded up to whole rows of 3.78 um.
At RTL freeze the synthesized netlist held 1,213,714 um2 of standard cells with scan flops
(about 74,000 cells, two thirds of the first estimate of 105,000), and the outline follows from
it.

=================================================  ==========================
Item                                               Value
=================================================  ==========================
Standard-cell area with scan flops                 1.214 mm2
Placeable area at 60%                              2.023 mm2
Rows blocked by the two SRAM rows, 2 x 2,979.84    0.969 mm2
x 162.54 um
Core, placeable plus blocked                       2.992 mm2
Core at 5:1, width sqrt(2.992 x 5) mm, on sites    3,867.8 x 774.9 um
Die, one row and five sites around the core        3,872.6 x 782.5 um
=================================================  ==========================

The core is never narrower than an SRAM row with 200 um of logic at either end, which leaves
about 444 um at each end for the west and east zones here. The margin around the core gives the
pins on Metal3 and Metal4 room to reach the first row. The middle band between the two blocked
depths is 774.9 - 2 x 162.54 = 450 um high. At 60% the final revision's 8% more logic gives
about 65%. Placement, clock tree and repair add another 15 to 20%, so the floorplan must route
at about 75% of the placeable area. The placed check measures 59.8% in this outline.

Zones
-----

The zones follow the data flow from west to east. Cell counts are those of the first
synthesis, by unit. Each lane's logic is fenced between its own banks for a first placement, and
the walker gets a 160 um corridor at the centre of lane 1. The fences are then removed and the
timing-driven placement starts from there.

======  ========  ========  ==================================================================
Zone    Cells     Width     Contents
======  ========  ========  ==================================================================
West    10,400    444 um    AXI port, read tracker, miss queue, tag store, fill converter.
Lane 0  11,700    993 um    Lane 0 and its banks.
Lane 1  29,600    993 um    Lane 1 and its banks, with the span input, walker, divider, group
                            broadcast and group control in the centre corridor.
Lane 2  11,700    993 um    Lane 2 and its banks.
East    2,600     444 um    Ring node, register file, crossings.
======  ========  ========  ==================================================================

The fill bus runs from the west zone along the middle band on Metal3 and Metal5, with a
register stage at each lane boundary. The stages are balanced so that every lane writes a fill
in the same cycle. Channels and halos are at least 40 um everywhere.

Pins
----

=====  ======  ==========================================================================
Edge   Layer   Ports and position
=====  ======  ==========================================================================
North  Metal4  ``span_*``, ``clk`` and ``rst_n`` in the channel between lane 1's north
               macros. ``scan_*`` and ``test_mode`` spread over the gaps between the macro
               pairs and over the west and east zones.
South  Metal4  Lane k's ``pix_data[32k+31:32k]`` and ``pix_mask[k]`` in the channel between
               its south macros, ``pix_valid`` and ``pix_ready`` in lane 1's channel.
West   Metal3  ``axi_*``, centred on the middle band.
East   Metal3  ``ring_*``, centred on the middle band.
=====  ======  ==========================================================================

Both revisions keep every pin at its base position and layer.


Power grid
==========

The grid uses Metal1 rails along the cell rows, horizontal Metal5 stripes over the two SRAM
rows and vertical TopMetal1 stripes across the whole strip. The Metal5 stripes cross each
macro's vertical Metal4 supply pins, both in the periphery band near the signal pins, where the
VDD pins end, and in the array band, where VDDARRAY and VSS run. The TopMetal1 stripes connect
to the Metal1 rails through via stacks and to the Metal5 stripes, and they are the block's
supply pins. Metal5 in the middle band is left to signals and the fill bus. TopMetal2 stays
empty, because it belongs to the chip.

Static IR drop may be at most 3% per rail. The block is one level, so the whole 3% is its own.
It is judged from feed points where the chip's TopMetal2 straps would cross our TopMetal1
stripes.


Timing budgets
==============

Timing is closed at the slow corner (1.08 V, 125 C) and hold also at the fast corner, with 5%
OCV, a setup uncertainty of 0.19 ns and a hold uncertainty of 50 ps on every clock.

=======================  =======================================================================
Path                     Budget
=======================  =======================================================================
SRAM read                Clock to DOUT is 5.1 to 5.3 ns. With no logic between and the capture
                         flop at the edge of the halo, 40 um from the pins, about 0.4 ns of slack
                         remain, and the early SRAM clock adds to it.
S8 lookup                About 4.5 ns of logic and wire into ``A_ADDR`` (setup -0.2 to -0.7 ns),
                         all inside one lane. The early SRAM clock is taken from this path.
``A_MEN``, ``A_REN``     Setup 0.3 to 0.85 ns. Driven only by registered lane-local signals.
Cross-strip signals      ``lane_ok``, the decision, ``grp_hold``, the group broadcast, the tag
                         broadcast, the fill bus, miss reports and hit masks go flop to flop with
                         only repeaters between. The longest hop, lane 2 to the west zone, is
                         about 3.1 mm on Metal5. It gets the period less clock-to-output, setup,
                         uncertainty and OCV.
Ports in ``func``        ``span_*``, ``pix_*`` and ``scan_*`` 2.5 ns, ``axi_*`` 3.4 ns, ``ring_*``
                         8 ns, input and output, counted from the mean clock arrival. Port
                         registers lie within 500 ps of it.
Ports in ``shift``       10 ns on every port against the 40 ns shift clock.
Port environment         Driven by ``sg13g2_buf_4`` and loaded with 20 fF.
Clock insertion          At most 3.0 ns on every sink of ``clk``, SRAM clock pins included, to
                         match the neighbours' port registers.
Clock slew               At most 0.5 ns at every pin of both trees, in both modes and at every
                         corner, below the SRAM's limit of 0.595 ns on ``A_CLK``, so that every
                         register and bank is timed inside its characterized tables.
=======================  =======================================================================


Final revision
==============

The final revision, ``shingle_pg_modulate``, multiplies every filtered pixel channel by channel by
a premultiplied ARGB8888 colour that software writes to the new ring register MODULATE. It keeps
the base revision's outline, pins, power grid, clocks, scan ports and the bound of 20 cycles on
hit latency. The final revision's RTL, model and bench changes form a patch that the build
applies to a copy of the base revision's. Everything above describes the
base revision, ``shingle_pg``. This section gives what the final revision changes, and all that
it does not mention is the same in both.

Modulate stage
--------------

Each lane gets one new stage, S12b, between the filter's rounding (S12) and the output FIFO
(S13), in a new unit ``pixel_modulate`` beside the lane's filter. It takes the filtered colour
from the filter's output register and the lane's own copy of the applied colour, and registers
the product. A lane without a pixel in the group passes its valid flag on and leaves its data
register unclocked, as the filter does, and a clock gate behind the ``clock_gate`` wrapper
drives that register.

=====  ===============  ========================================================================
Stage  Unit             Work
=====  ===============  ========================================================================
S10b   bilinear_filter  Quad and fractions registered at the filter's input.
S11    bilinear_filter  Horizontal blends.
S12    bilinear_filter  Vertical blend and rounding to 8 bits.
S12b   pixel_modulate   Four 8 x 8 products with the lane's colour copy, each rounded to 8 bits.
S13    pixel_output     Output FIFO and the port flops.
=====  ===============  ========================================================================

Only confirmed groups travel past S10, so the new stage never sees a group that is dropped and
needs no sequence number. The decision loop, the replay buffer and the walker are unchanged.

Arithmetic
----------

For a filtered channel f and the same channel m of the colour, both 8 bits, the stage computes
c = round(f · m / 255) in this exact integer form.

.. code-block:: text

   t = f · m + 128                  16 bits, at most 65,153
   c = (t + (t >> 8)) >> 8          bits 15 to 8 of a 16-bit sum

The sum t + (t >> 8) is at most 65,407, so 16 bits hold it. Because only bits 15 to 8 are kept,
the second addition reduces to adding t[15:8] and the carry out of t[7:0] + t[15:8], an 8-bit
carry chain and an 8-bit increment.

A tie cannot occur. f · m / 255 = k + 1/2 would need 2 · f · m = 255 · (2k + 1), an even number
equal to an odd one, so the rounding of ties never matters. The reference model compares this
form with the exact (2 · f · m + 255) // 510 for all 65,536 pairs every time the bench's cases
are generated, and refuses to write them on a mismatch. The check was seen to fail on the
truncating form (f · m + ((f · m) >> 8)) >> 8, which is wrong for 33,255 pairs, and on the
common shortcut (f · m + ((f · m) >> 8) + 128) >> 8, which adds the 128 too late and is wrong
for 24 pairs (f = 152, m = 229 gives 136 instead of 137).

With m = 255 the result is f for every f, so the identity colour 0xFFFFFFFF gives exactly the
base revision's pixels. The model checks that on every base case of the bench as well. With
m = 0 the result is 0. The result never falls as f or m rises, so if f_c <= f_a and m_c <= m_a,
then f_c · m_c <= f_a · m_a and c_c <= c_a. A filtered pixel is premultiplied, so a premultiplied
colour keeps every pixel premultiplied. The stage multiplies whatever colour is written, and a
colour whose red, green or blue exceeds its alpha can give pixels that are not premultiplied.

Latency and throughput
----------------------

The new stage adds one register between the filter and the port, so the first group of a span
on an idle pipeline with every texel cached is loaded into the port flops at edge 16 and taken at
edge 17. The hit latency becomes 17 cycles against the bound of 20, 18 when the first quad
folds on one axis and 20 at a corner seam. We take one stage because
its timing (below) leaves more than a nanosecond, and a second stage would cost a cycle of
latency and 32 more flops per lane for nothing.

The output FIFO credit now returns one cycle later. A credit taken by a confirm in cycle c+1
can be used again from cycle c+9 instead of c+8, after the group has passed the extra stage. With
seven credits the block would confirm only seven groups in eight cycles, 2.625 pixels a cycle,
so the credits and the FIFO depth both go from 7 to 8. The FIFO then holds seven entries beside
the output register, its pointers stay 3 bits wide and the credit counter grows to 4 bits. On
hits without bank conflicts the block again confirms one group of three positions a cycle, with
no empty cycle between spans, so a span of n pixels takes ceil(n/3) output cycles. That is three
pixels a cycle only on spans whose length is a multiple of three. A 1,921-pixel span takes 641
cycles, and a 4-pixel span takes two.

The group control's history of confirmed groups grows from three cycles to four, so that the
pipeline reads idle only once a confirmed group has left S12b. An apply therefore never changes
the colour under a group that is still being multiplied. The base margin would in fact cover
the stage, because the idle flag, its register in the apply logic and the load take three more
cycles, but we do not rely on that.

Nothing else depends on the latency. The span input's skid register, the walker, the replay
buffer and the decision loop sit ahead of the new stage. The miss queue and the fill path see no
change, and the group sequence number still spans the three groups between S8 and S10.

Colour registers
----------------

The colour is a configuration field like the texture and transform registers. It travels from
the ring register through the shadow registers and the four-phase apply into the applied
configuration, which gains a 32-bit field ``modulate``. The shadow and the applied configuration
widen by 32 bits, and the crossing's existing constraint covers the new bits. Each lane
registers the applied colour every cycle into its own copy beside S12b, without an enable and
without a reset, because the applied configuration is one register for the whole strip, up to
about 3 mm from a lane, and the multiply cannot also carry such a wire in one cycle. The path
from the applied colour to the lane copies is a cross-strip path with repeaters only. The copy
lags the applied configuration by one cycle, which the apply hides, because no span is accepted
until the divider has finished.

=========================  ============  =============  ===============  ==============  =======================
Copy                       Clock         Paint reset    Ring reset       Both resets     Apply
                                         alone          alone
=========================  ============  =============  ===============  ==============  =======================
MODULATE in the ring node  ``ring_clk``  kept           0xFFFFFFFF       0xFFFFFFFF      kept
Shadow                     ``ring_clk``  kept           kept             0               loaded from MODULATE
                                                                                         with the request
Applied colour             ``clk``       kept           kept             0               loaded from the shadow
                                                                                         once idle
Lane copies                ``clk``       follow the     follow the       0 within one    follow one cycle after
                                         applied        applied          cycle           the load
                                         colour         colour
=========================  ============  =============  ===============  ==============  =======================

After both resets no span is accepted before the first apply, which loads whatever MODULATE
holds, so the value 0 of the cleared copies is never seen on a pixel. A colour written while a
span is painted changes only the ring's register, and the span finishes with the applied colour.
The apply that follows waits for idle like any other and empties the texture cache, so a colour
change costs a drain, the apply itself (at most 130 ``clk`` and 48 ``ring_clk`` cycles, about
1.8 us) and the refill of the tiles in use. That suits a change per frame or per layer but not a
change per span.

Scan and clock gates
--------------------

The new flops join the chains of their zone. The paint domain gains 331 flops (99 in each lane,
32 in the applied configuration and two in the group control), about 22 more in each of the 15
chains, and the ring chain gains 64 (register and shadow). Each lane gains one clock gate, on
S12b.

Cells, area and placement
-------------------------

A trial synthesis of S12b alone at the slow corner, with its input and output registers and the
colour copy (four channels, one lane), gave 1,419 cells of 17,687 um2, 96 of them flops, when
built for area. Built for speed it gave 1,809 cells of 21,074 um2. The lane's other additions
are estimated from the base netlist's cells (a flop of 49 um2, 14.6 um2 more for its scan
version).

==================================================  ===========  ==============
Addition                                            Cells        Area (um2)
==================================================  ===========  ==============
S12b logic, valid flags and output flops, per lane  about 1,360  about 14,600
Lane colour copy, 32 flops, per lane                32           1,570
FIFO entry, head select and clock gate, per lane    about 75     about 2,200
Three lanes                                         about 4,400  about 55,100
MODULATE register, read select and shadow           about 100    about 3,600
Applied colour and group control                    34           1,700
Scan versions of the 395 new flops                               about 5,800
Total, built for area                               about 4,530  about 66,200
Total, built for speed                              about 5,700  about 76,400
==================================================  ===========  ==============

That is 6.2 to 7.8% more cells than the 72,826 of the frozen netlist, and 5.5 to 6.3% more
standard-cell area than its 1,213,714 um2. The requirements expect about 8% more logic, so we
budget the drop at that as well, 97,100 um2, and take all of it to be in the lanes, 32,400 um2 a
lane. One lane's drop is then 19,800 um2 built for area, 23,200 um2 built for speed and 32,400 um2
at 8%. Over the whole core the utilization goes from the measured 59.8% to 63.1 to 63.6% with the
trial's figures and to 64.6% at 8%.

A core average hides where the new logic goes, so we measured the base layout zone by zone. The
figures below come from run 021's layout, the current build of the frozen base, once after
placement and once after routing. Density is cell area over the area of the rows in the zone,
with filler, decap and antenna cells left out. A lane's band spans the width of its four banks
and the rows between the halos of the two bank rows (y from 162.6 to 619.9 um). The region
beside a lane's pixel output is the box round its output FIFO cells (5th to 95th percentile of
their places in the routed layout), grown by 50 um.

==================  ===============  ===========  ===========  =======  =======  =============
Zone                x (um)           y (um)       Rows (um2)   Placed   Routed   Free after
                                                               density  density  routing (um2)
==================  ===============  ===========  ===========  =======  =======  =============
Lane 0 band         486 to 1,400     163 to 620   410,900      66.0%    69.2%    126,400
Lane 1 band         1,480 to 2,393   163 to 620   410,700      65.6%    69.2%    126,600
Lane 2 band         2,473 to 3,386   163 to 620   410,900      65.2%    68.1%    131,100
Lane 0 output       288 to 808       0 to 281     85,000       67.0%    70.3%    25,300
Lane 1 output       1,640 to 2,038   135 to 322   62,100       65.6%    70.1%    18,600
Lane 2 output       2,970 to 3,536   0 to 277     80,300       66.1%    69.1%    24,900
Whole core                                        2,028,200    65.5%    68.2%    644,600
==================  ===============  ===========  ===========  =======  =======  =============

The placer spreads the cells evenly at its target density, so every zone lies within about two
points of the core average and no zone has room of its own. Lanes 0 and 2 keep their output FIFOs
partly in the end zones beside the bank rows. The region beside each pixel output has only
18,600 to 25,300 um2 free, less than one lane's drop once placement and repair have added the
base's 14% (22,600 to 26,400 um2 with the trial's figures and 36,900 um2 at 8%). Placing the
drop there would take the region to 97 to 130% after routing. The global route of the base
overflowed by one track at 10 cells of its grid, all of them in lane 1's band, where the span
walker shares the rows.

S12b and the lane's colour copy therefore go into the lane's band, next to the filter's output
register, and not beside the pixel output. The FIFO entry joins the lane's output FIFO. The
MODULATE register and the shadow join the register file in the east zone, and the applied colour
stays with the rest of the applied configuration. The path from the applied colour to the lane
copies runs along the middle band, as the fill bus does. The zones' cell counts become about
13,200 for lanes 0 and 2, 31,100 for lane 1 and 2,700 for the east zone. No pin, macro, halo,
channel or grid stripe moves.

With the lane's drop placed in its band and grown by the base's 14%, the band's density after
routing is expected at 73.6 to 74.7% built for area, 74.5 to 75.7% built for speed and 77.1 to
78.2% at 8%, against the 75% at which the floorplan must route. Only the area-built figure stays
inside it in every lane. The ECO therefore judges its own placement, by density and by timing,
before it goes on. Its placed layout is measured as above, and every lane's band must stay at or
below 71.5% (75% less the largest rise, 3.5 points, that the clock tree and the later repairs
gave a band in the base), with no negative slack at the slow corner. Otherwise the ECO falls
back to a full placement of the standard cells inside the frozen outline, with the macros, pins
and grid where they are. That spreads the drop over the whole core, which then ends at 71.9 to
72.5% after routing with the trial's figures and 73.7% at 8%. At the requirements' 8% we expect
the fallback to be needed.

The fallback was needed (run 024). With the base cells locked, legalization found no site for
1,288 of the 8,107 new cells, and with the base cells free to shift the multiplier's cells spread
over the full bands, so the stage missed setup by 7 ns after three rounds of repair. The final
revision therefore places its standard cells again with the base flow's scripts. The outline
follows from the cell area frozen with the base RTL, so the die, rows, banks and grid stay, and
every pin is put where the base's final DEF has it (run 026).

Timing
------

S12b is closed like every stage, at the slow corner with 5% OCV and a setup uncertainty of
0.19 ns, which leaves 6.12 ns of the 6.313 ns period for clock to output, logic, wires and setup,
with every delay raised by 5%. Its worst path is an 8 x 8 multiply followed by the rounding.
Built as a carry-save tree, the eight rows of partial products need one gate level to form and
four levels of 3:2 counters to reduce to two, about 0.4 ns each in the slow cells. A 16-bit
carry-propagate add then takes about 1.2 ns and the rounding carry and increment about 0.8 ns.
With 0.32 ns from clock to output and 0.22 ns of setup that is about 4.3 ns. The trial synthesis
above met it with ideal clocks and no wires. Built for area, its worst path was 4.83 ns through
33 cells, leaving 1.08 ns, and built for speed it was 3.21 ns, leaving 2.72 ns. Both ends of the
stage and the colour copy lie within about 100 um, so wires take a small part of that margin.
One stage is therefore enough. The base layout's sign-off setup margin is only 61 ps, so the
final layout is closed again in full, and the colour copy's new cross-strip path is watched
there.

The copy of the applied colour into the lanes is a cross-strip path of at most 3.1 mm, flop to
flop with only repeaters, budgeted like the other cross-strip signals under Timing budgets.

Verification
------------

The reference model computes the stage when a colour is configured and gives the base pixels
without one or with the identity colour, on every existing case byte for byte. The bench of the
final revision runs the cases whose names begin with ``modulate_``. They cover the identity and
zero colours, pseudo-random colours over every format and wrap mode, an unpremultiplied colour,
a colour changed by an apply between two spans of one stream and a colour written to the ring
during a 1,920-pixel span and applied after it.

The base revision's reset runs keep the identity colour, because they never write MODULATE, so
they would not see a reset that reaches the applied colour or the lane copies. The final
revision's bench therefore adds the reset and collision cases below. Each uses the colour
0x80402010 (any colour other than the identity would do), and its spans cover opaque white
texels, so that every pixel should equal the applied colour. Every reset lasts the minimum of
200 ns.

=========================  ========================================================================
Run                        Drives and checks
=========================  ========================================================================
modulate_resets_ring       A ring reset alone about 600 pixels into a 1,920-pixel span. Every pixel
                           of the span must be 0x80402010. A read of MODULATE offered in the first
                           ``ring_clk`` cycle after the release must be taken when ``ring_in_ready``
                           rises and return 0xFFFFFFFF. The next span keeps the applied colour.
modulate_resets_paint      A paint reset alone in the middle of a 1,920-pixel span. A span offered
                           in the first cycle after the release must be painted with 0x80402010,
                           and MODULATE must still read 0x80402010.
modulate_resets_both       Both resets together after the colour was applied, then the texture and
                           transform written again and applied with MODULATE unwritten. No span may
                           be taken before that apply, and the spans after it must give the base
                           revision's pixels.
modulate_apply_pending     MODULATE written with a second colour between the write of 1 to
                           CONTROL.APPLY and the apply's acknowledge. Spans after that apply must
                           get the first colour, and spans after the next apply the second.
modulate_cdc_sweep         Paint reset alone, ring reset alone and both resets, asserted in each
                           cycle of the transfer of a new colour from the shadow to the applied
                           configuration, each trial from a random start state drawn from
                           ``+seed``. After a paint reset the new colour must be in force, after a
                           ring reset the old or the new colour whole, never a mix of channels, and
                           after both resets the identity colour once the configuration is written
                           again without MODULATE and applied.
=========================  ========================================================================

The base revision's workload run measures throughput and hit latency again on the final
revision against the same goals, at least 3.0 pixels a cycle and at most 20 cycles, where 17 is
expected. Its spans are 1,920 pixels long, a multiple of three, so the figure is the rate of one
group a cycle.


Spare cells and metal changes
=============================

The final revision goes to a tapeout of its own once its colour is approved. Its base layers are
frozen first and its metal layers follow, so a change that comes later must be made in metal
alone, with the cells already placed. The final revision's layout therefore carries spare cells,
and its ID register takes its revision field from tie cells that a metal change can swap. The
first such change is revision ``shingle_pg_modulate_metal``, which also accepts only a
premultiplied colour (section Premultiplied colour check below).

Spare groups
------------

A spare group is a fixed mix of small cells, placed together. Its mix follows the cells that the
design uses most and the cells that the fix of finding D-4 needed (two flops with reset, two
inverters, an OR3, a NOR3, a NOR2 and a tie cell), so that a change of that size can be taken
within reach of any site.

=====================  =====  ===========
Cell                   Count  Area (um2)
=====================  =====  ===========
``sg13g2_sdfrbpq_1``   2      127.0
``sg13g2_inv_1``       3      16.3
``sg13g2_nand2_1``     2      14.5
``sg13g2_nor2_1``      2      14.5
``sg13g2_nand3_1``     1      9.1
``sg13g2_nor3_1``      1      9.1
``sg13g2_a21oi_1``     1      9.1
``sg13g2_o21ai_1``     1      9.1
``sg13g2_xnor2_1``     1      14.5
``sg13g2_mux2_1``      1      18.1
``sg13g2_buf_4``       1      14.5
Group                  16     255.8
=====================  =====  ===========

Every gate input is tied low through the shared tie cells of the final revision's placement, at
most eight pins on one tie within 40 um, and every gate is kept from optimization. A gate's
output stays open. The spare flops are scan flops with reset. Their data input is tied low and
their reset input high. They are created before the clock tree and the scan chains, so the tree
builder gives each one the nearest leaf of its clock and the scan stitching puts it into the
chain of its region. A spare flop takes the clock that most of its eight nearest flops trace back
to, through clock gates and buffers, so it sits in the domain of the logic around it. A later
change then only moves a spare flop's data, output and reset pins, and neither the tree's loads
nor the chains' lengths change. Its output keeps driving the next scan input of its chain.

The groups stand on a grid over every zone where cells are placed.

==========================  ==================  =====================  ========
Zone                        Columns (pitch)     Rows (y)               Groups
==========================  ==================  =====================  ========
Lane bands, between the     every 200 um        3, at 230, 390 and     45
bank rows                                       550 um
West zone (cache, fill)     3, 150 um apart     4, about 194 um apart  12
East zone (ring node)       3, 150 um apart     4, about 194 um apart  12
Control and status units    every 100 um over   every 100 um           about 16
                            each unit's cells
==========================  ==================  =====================  ========

The control and status units are the group control and the walker's control in the centre
corridor, the configuration synchronizer, the status counters and the ring node, found by their
cells' names after the first placement. A square of 100 um that holds at least 6% of a unit's
cells gets a group unless another group already stands in it. Every row site has a group within
about 128 um in the lane bands and 122 um in the west and east zones, and the floorplan check
fails above 141 um.

One large group stands at the centre of the applied colour's 32 registers, for a change of the
colour's rules. The colour awaits approval, so such a change is the likeliest late one, and the
colour's registers lie at the east end of the lane band, far from the rest of the configuration
and from the error flag. Its mix is that of three 8-bit comparisons and their combination built from
the small groups' types, which took 81 cells in a trial synthesis, with some margin: 24
``sg13g2_inv_1``, 18 each of ``sg13g2_a21oi_1`` and ``sg13g2_nor2_1``, 16 ``sg13g2_o21ai_1``,
12 ``sg13g2_nand2_1``, 4 each of ``sg13g2_nor3_1``, ``sg13g2_nand3_1`` and
``sg13g2_xnor2_1``, and 2 ``sg13g2_buf_4`` (102 cells). Comparators built for area use no
XNOR2.

Spare cells are counted apart from the cells that serve the function. The floorplan check gives
the utilization with and without them.

ID field
--------

The ID register's lowest byte is the revision field. It comes from the ``revision_tie`` wrapper,
which holds a ``sg13g2_tiehi`` and a ``sg13g2_tielo`` beside each other for each of the eight
bits and passes one of them on, as its parameter selects. Both cells are kept from optimization
and from the shared-tie step. The spare stage places each bit's pair side by side where the
placer put the cell in use, since the other has no load and would drift. A metal change then
sets a bit either way by moving one short wire.

Metal change
------------

A metal change is made on the final revision's routed database by a scripted stage
(``make metal-eco``, ``eco/metal.mk``).

1. The change's new logic, written as a module of its own, is synthesized onto the spare cells'
   gate types only, a buffer among them.
2. Each new gate takes the nearest free spare of its type from the centre of the cells that it
   connects to, within 450 um, and an annealing of the choice shortens the new wires. A new net
   whose loads lie more than 400 um from its driver gets free spare buffers along the way.
3. The stage finds the layout's nets by the RTL's register names and wires the spares' pins by
   query. An input of the new logic taps the nearest net of its source's repeater tree that has
   no wire above Metal4. A changed revision bit moves its loads from one tie cell to the other.
4. The changed nets alone are routed, in a session of their own read from DEF, in which every
   other net is held as a special net with its wires, but for plain nets within 5 um of a changed
   pin, which may make way. Via4 is barred under Metal5 wires. The new wiring is spliced into the
   changed DEF, and the stage checks the router's rules, opens, antennas and the timing of the
   new paths, and traces every rerouted net to the change or names it as a neighbour.

A spare gate is free while none of its outputs carries a net. The metal revision's sign-off
keeps the base layers, ports, pins, pin order, outline and clock tree of the final revision, holds
Metal5, TopMetal1 and their vias to it as well, and counts 0 cells added, removed, resized and
moved.

Spare flops
-----------

A spare flop's output drives the next scan input of its chain from the start, so the rule for
gates would never find one free. A spare flop is free while its data input is on a tie net and
its output drives only the next scan input of its chain (or the chain's scan output). A change
that takes it moves its data pin onto the new logic and leaves its output net in place, which
keeps driving the chain and gains the new loads. The clock, scan input and scan enable pins never
move. The chains' order and lengths and the clock tree's loads are therefore those of the layout
that the change starts from. The stage checks the rule on every spare that it took against the
starting layout, and the check fails on a spare flop whose output drives any other net.

The change's netlist maps each register to ``sg13g2_dfrbpq_1``, the spare flop without its scan
mux, and the stage puts it onto a spare ``sg13g2_sdfrbpq_1``. Synthesis knows the clock of each
register by the port that drives its clock pin. The stage traces each spare flop's clock pin
through the tree's buffers and inverters to the port, and a register takes the nearest free spare
of its own clock within 450 um. The stage gives the output net of each taken flop the RTL
register's name, so that constraints, the crossing check and equivalence find the register by
name while its instance keeps the spare's.

The spare flops have no load enable. Synthesis builds the enable ahead of the data pin, from a
spare ``sg13g2_mux2_1`` that feeds the output back, and the clear from a gate on the same path.
The registers of the configuration synchronizer clear synchronously with both resets, so a new
register there does the same and its reset pin stays on its tie high. An asynchronous reset pin
would have to tap a net of the paint or ring reset tree, which clears on one reset alone, and
``rst_both_n`` is a register whose output changes during scan shift, so a reset pin on it would
clear the flop in mid-shift. A change that needs an asynchronous reset taps the tree of that
reset, which ``test_mode`` holds inactive in shift mode.

A new path from a flop to a flop has the taken flop's clock-to-output delay and at least one
gate, and both flops hang on leaves of the same tree, so hold is met without delay cells in most
changes. The stage reports hold on every new path at the fast corner and stops on a miss. The
status revision's new paths keep +0.192 ns. A change whose new path missed hold would have to take
free spare buffers ahead of the data pin, the nearest first, which the stage does not do yet.

Premultiplied colour check
--------------------------

In revision ``shingle_pg_modulate_metal`` a configuration is valid only if its MODULATE colour is
premultiplied, with red, green and blue each at most alpha. An apply of any other colour sets
STATUS.CONFIG_ERROR, and spans then paint nothing, as with any other invalid configuration. The
ID register's revision field reads 0x03.

The colour's 32 registers stand at the east end of the lane band and the error flag 2,000 um
further west, and a trial of a one-cycle check on the final revision's layout missed setup at
the flag by about 4 ns. The colour is therefore judged one cycle after the rest of the
configuration, in APPLY_START. The apply loads the configuration only on its way into
APPLY_CHECK, so the colour is steady through APPLY_CHECK and APPLY_START, and the path from its
registers to the flag has two cycles. The metal revision's constraints give that path as a
multicycle path, and a formal proof on the configuration synchronizer shows that the colour never
changes on the edge before the flag takes the comparison (``make metal-multicycle-proof``). The
same proof fails when the colour is judged in APPLY_CHECK. The flag is set on the edge that leaves
APPLY_START, before the apply can reach APPLY_ACK and raise its acknowledge, so STATUS.CONFIG_ERROR
stands as in the final revision when software sees the apply end.

The premultiplied check adds no crossing between ``clk`` and ``ring_clk``. A change that needs a
new synchronizer waits for a revision of the base layers, because the crossing check and the scan
stitching know the synchronizers by their names. A change that only widens a bundle which an
existing synchronizer already qualifies can be made in metal, as the status revision below does.


Refused colour status
---------------------

Revision ``shingle_pg_modulate_status`` is the metal revision with STATUS bit 6, COLOUR_ERROR,
made as a second change of the same masks on the metal revision's routed database. The ID
register's revision field reads 0x06. The bit tells a refused MODULATE colour apart from every
other invalid configuration. CONFIG_ERROR keeps its meaning and is set by either.

The bit takes three registers, all in the configuration synchronizer.

=========================  ============  ==================================================
Register                   Clock         Next value
=========================  ============  ==================================================
``colour_error``           ``clk``       0 while ``rst_both_n`` is low, else the colour
                                         check's verdict in APPLY_START, else held
``snapshot_colour_error``  ``clk``       0 while ``rst_both_n`` is low, else
                                         ``colour_error`` with the status snapshot's load,
                                         else held
``status_colour_error``    ``ring_clk``  0 while ``ring_both_clear`` is high, else
                                         ``snapshot_colour_error`` with the status copy,
                                         else held
=========================  ============  ==================================================

``colour_error`` therefore lives exactly as ``cfg.error``: each apply sets or clears it, and only
both resets together clear it otherwise. The ring side sees it as every other STATUS bit, through
the status snapshot, so a read shows the paint side at most 16 ``ring_clk`` cycles old, and a
ring reset alone keeps the copy. The ring node ORs ``status_colour_error`` into bit 6 of the
response of a STATUS read of its own node, a bit that the metal revision holds at 0 there, so
every other message keeps its value.

``colour_error`` takes the colour check's output ``colour_invalid`` from the net that the metal
revision built, which runs through spare repeaters from the comparison at the east end of the
strip to the error flag in its west half. The new logic taps that net where it passes. The
verdict is taken in APPLY_START, two cycles after the colour loads, as the flag takes it. The
comparison's output settles 7.0 ns after the launching edge at the slow corner, clock tree
included, and a register beside it needs its data by about 7.5 ns, before the taps and the
register's own gates. The path from the colour's registers to ``colour_error`` therefore has two
cycles as well. ``constraints/status.sdc`` gives it as a multicycle path and finds the register
by its output net, and the colour check's formal proof also shows that ``colour_error`` holds
outside APPLY_START (``make status-multicycle-proof``).

The path from ``snapshot_colour_error`` to ``status_colour_error`` crosses from ``clk`` to
``ring_clk``. The functional constraints bound every path between the two clocks to 6.3 ns, so
the new path is bound too. Its enable is the status copy's, which follows from the synchronized
snapshot request. The crossing check takes the pair with the status bundle, whose qualified entry
(``u_config_sync.snapshot_*`` to ``u_config_sync.status_*``) finds the two spare flops by their
output nets, which carry the RTL's names. The other new paths stay inside one clock.

Since the metal revision's base layers equal the final revision's, both metal changes go to one
metal respin of the final revision. The status revision's sign-off holds the metal revision's base
layers, placement, ports, pins, pin order, outline, clock tree, Metal5, TopMetal1 and their vias.

Faster grade
============

The controller's next part runs the paint clock at 1.76 times the 99 MHz pixel clock from the same
PLL, 174.24 MHz (5.739 ns), for 10% more fill rate. The faster grade, ``shingle_pg_fast``, is the
metal revision's function at that clock, in the base's outline, pins and power grid, so that it
drops into the same slot of the chip. Its RTL is the metal revision's with ``eco/fast.patch`` on
top, and its ID register reads 0x53504704, with the revision field at 0x04. The ring clock, the
scan shift clock and every port budget in ns stay as they are.

Timing at 5.739 ns
------------------

The period shrinks by 0.574 ns, and the port budgets, counted in ns from the mean clock arrival,
stay, so the logic behind each port loses all of it.

=====================  =================  =====================================================
Path                   Inside the block   Notes
=====================  =================  =====================================================
Register to register   5.549 ns           The period less the setup uncertainty, before the
                                          capture flop's setup and OCV.
``span_*``, ``pix_*``  3.049 ns           Input delay or output budget 2.5 ns. The span port
                                          flops take ``span_data`` with at most a buffer
                                          between, and ``pix_ready`` only selects between next
                                          values of the FIFO's control formed for both levels.
``scan_*``             3.049 ns           Budget 2.5 ns in the functional mode, as the span
                                          and pixel ports.
``axi_*``              2.149 ns           Budget 3.4 ns. Every AXI output comes straight from a
                                          register and every input goes straight into one, but
                                          for two that the handshakes need in their own cycle:
                                          ``axi_rvalid`` into ``axi_rready``'s flop, and
                                          ``axi_arready`` into ``axi_arvalid``'s flop, so that a
                                          read leaves the AR channel on the edge after its
                                          transfer.
``ring_*``             11.81 ns           Budget 8 ns against the 20 ns ring clock, unchanged.
Crossings              5.7 ns             The bound of the grade's constraints, below one paint
                                          period, in both modes.
Colour check           11.288 ns          Two paint periods less the uncertainty, from the
                                          colour's registers to the error flag (section
                                          Premultiplied colour check).
=====================  =================  =====================================================

The SRAM's clock to DOUT is 5.13 to 5.43 ns at the slow corner, which leaves nothing for the
capture flop if the bank sees the edge when the registers do. The banks are therefore clocked
0.5 ns ahead of the registers by design. The lead comes out of the bank address path from S8,
so the lookup's logic into ``A_ADDR`` and the SRAM's clock to DOUT must fit together into two
periods less two uncertainties, both setups and the 5% derates, and the lead divides that time
between them. With the derates the two paths leave about 4.7 ns for the lookup, and at the
table's worst clock to DOUT of 5.43 ns a lead of 0.5 ns leaves the read nothing, so the lead
rests on the real DOUT loads (about 10 fF, 5.22 ns) and on capture registers that are not early.
A bank that misses its lead, or a capture group that arrives early, shows as a failing bank read
in the sign-off's slack check, and run 043 records the worst bank read and bank address slacks.

Clock tree
----------

The trunk, the taps and the local trees are the base's. Behind the tree the clock stage then
balances the groups (``flow/balance.tcl``). A group is the registers behind one clock gate, behind
one tap, or on the ring clock's own tree, and its registers agree within about 10 ps. The
stage measures each group at the slow corner and puts buffers ahead of the group's gate, tap or
bank buffer until it arrives within one buffer's delay of its target. The target is the mean of
the taps' groups for the paint clock and the ring clock's own tree for the ring clock. A group
that arrives later than its target is left as it is, because a pad only adds delay and a deeper
tree costs more under 5% OCV than its skew saves (run 042).

The twelve bank buffers take their clock from two branch buffers of their own, one for each half
of the strip, on the root's net, one stage ahead of the clock gates. Each bank is then padded to
the taps' mean less 0.5 ns. A bank that arrives later than that is not padded, which only
shortens its lead. The banks do not move.

Logic made shallower
--------------------

Synthesis spends every spare picosecond of a path on area, so at 5.739 ns the arithmetic paths
came out of it with almost no slack whatever form the RTL gave them. The grade's synthesis
therefore takes the paint clock with a setup uncertainty of 1.19 ns in place of 0.19 ns, for
itself alone, and the RTL below gives it the forms that can use the margin. No stage joins the
hit path, so the hit latency stays 17 cycles, 18 and 20 with a first group on a seam, and every
rule of the decision loop, the replay,
the fill bypass and the output order stays as in the sections above.

==================================  ==============================================================
Path that called for the change     Change
==================================  ==============================================================
S8 lookup into ``A_ADDR``, and the  S7 keeps a second copy of the lookup key (the four tile
tag decision loop (``lane_ok``,     numbers, twice, one copy for each half of the tags, the
``lane_miss_tile``): 18 and 17      parities, the split flags and the sequence number) behind a
cells, +0.12 and +0.24 ns after     clock gate of its own with the stage's enable. S7 also
the tree in run 041                 computes whether an axis's two indices share a bank, which
                                    only the seam of an odd size under wrap does, and registers
                                    the bank read enable. S8 compares the x and y halves of every
                                    tag with both columns and rows of the quad in parallel with
                                    the written tag, forms each corner's slot as an AND-OR of
                                    one-hot hits, and leaves only the last select to the fold
                                    phase. ``A_MEN``, ``A_WEN`` and ``A_REN`` come straight from
                                    registers of each bank. The fold compares only against
                                    constants of the size, registered every cycle from the
                                    applied configuration. The key copy loads whenever the S7
                                    registers do, from the replay buffer during a replay, whose
                                    entries also carry the split flags, so S8 always compares
                                    the group it looks up. The valid and present masks are
                                    registered beside the tag copy and drop a slot in the cycle
                                    in which its write stands in the write register, where the
                                    bypass compares the written tag instead.
Filter blends (S11, S12): 31        Each blend a(256 - w) + bw is summed as a plus one row per
cells, +0.05 ns                     bit of w, b where the bit is set and a where it is clear.
                                    Each byte has its own copy of the fraction registers.
Modulate (S12b): 28 cells,          The result is taken as bits 23 to 16 of f{m, m} + 32896,
+0.05 ns                            which equals the rounding of section Modulate stage, so the
                                    steady colour selects the rows. The lane's colour copy gets a
                                    second register beside the products and follows the applied
                                    colour two cycles later. No span is taken during an apply, so
                                    the ports can't see it.
Fill conversion's product: 22       The multiply stage forms c times each half of alpha, and the
cells, +0.19 ns                     rounding stage adds the halves with the 257 and the rounding.
                                    The stages, ``axi_rready`` and rule 6 are unchanged.
AXI inputs (``axi_rvalid`` into     The read tracker registers the R channel and the AR handshake
``axi_rready``, ``axi_rdata``,      at the port every cycle and judges them a cycle later, and an
``axi_arready``): 2.149 ns inside   ID counts as outstanding from the cycle after its transfer,
                                    so the miss queue sees the same cycles as before. Only
                                    ``axi_rready``'s own flop sees ``axi_rvalid`` in its cycle.
``pix_ready`` into the output       Every control register's next value is formed for both
FIFO                                levels of ``pix_ready``, which then only selects.
``span_data`` into S0: 4 cells,     The port register takes ``span_data`` on every edge with
+0.013 ns                           nothing in front of it and holds the span accepted on that
                                    edge for one cycle. The walker takes the head of a two-entry
                                    queue, or the port register while the queue is empty, and
                                    ``span_ready`` falls when two spans will wait after the edge.
                                    ``span_ready``, the busy flag that the apply
                                    waits on and every span the walker sees are the same,
                                    cycle by cycle, as the metal revision's, so a span in the
                                    port register or the queue holds an apply off.
==================================  ==============================================================

The walker, the divider and the miss queue keep the metal revision's RTL. With a setup margin of
0.45 ns on their registers in synthesis and layout, their worst paths reached +0.48 to +0.81 ns after the tree in a trial, and forms of
their own (a registered step less P, a signed quotient estimate, parallel sums in the divider,
a first-row address per miss-queue entry) gained nothing beyond that for 3% more area.

Resets at the new clock
-----------------------

The minimum reset length stays 200 ns, which is now about 35 ``clk`` cycles. Every step of the
table in section Minimum length counts ``clk`` cycles or ``ring_clk`` cycles, and the paint side's
steps take 10% less time, so the 200 ns cover them with more to spare than before. The
both-resets clear still waits for eight ``clk`` cycles, now 46 ns, on the paint side.

The registers that the grade adds follow the stage they belong to. Control registers (the span
queue's entries, the bank read enable, the fill and write selects, the lookup's valid and
present masks) take the paint reset. Copies of data (the lookup key, the size constants, the
colour's second register, the fraction copies, the tracker's port registers) have no reset, like
the data they copy. After a paint reset nothing reads or hits until a group loads, and while
both resets are low ``axi_rready`` and ``axi_arvalid`` are low and every register that a
captured beat or transfer could change is held in reset.


Single-lane derivative
======================

The controller family's entry part drives a smaller panel, for which one pixel a cycle at
158.4 MHz is ample. Its die has a slot of at most 1.8 mm2 for this block, a strip of about 3:1
between its rasterizer and compositor. The derivative ``shingle_pg_single`` is the metal
revision's function with one lane, the lowest lane count that the specification accepts. Its RTL
is the metal revision's with ``eco/single.patch`` on top, which reads the top's ``LANES`` from the
macro ``SHINGLE_PG_LANES`` and sets the revision field to 0x05, so its ID register reads
0x53504705. The derivative's design description gives ``SHINGLE_PG_LANES=1`` to the RTL and to
the bench, and no unit is edited for it. Its clocks, port budgets, margins and the 20-cycle bound
are the base's. Its outline, pins, grid, clock tree, scan chains and spare cells are its own.

What one lane changes
---------------------

Every unit takes the lane count from the top, so the derivative is the same pipeline with one
lane behind it.

======================  ========================================================================
Unit                    At one lane
======================  ========================================================================
Span walker             Steps one pixel a cycle. A span of n pixels takes n groups of one
                        pixel, and ``pix_mask`` is one bit, set on every group.
Configuration divider   Forms no multiple of the step. At three lanes its last phase takes two
                        cycles for the steps of 2 and 3 pixels. At one lane that phase keeps
                        one empty cycle, so the apply is one cycle shorter.
Lane                    One coordinate unit, tag copy, quad gather, filter and modulate stage,
                        with four banks. A quad that folds onto one bank costs the same extra
                        cycles as at three lanes.
Fill bus                One lane, so no pad stage. A fill write or tag write reaches the lane one
                        cycle after it enters, where it took three cycles to the last lane.
                        The bypass of a tag that a fill writes in the cycle of a lookup is the
                        same logic at the lane's end of the bus.
Miss queue              At most one miss report a cycle, merged with the entries as before.
                        It still keeps eight AXI reads outstanding.
Group control, output   Eight credits and a FIFO of eight groups of one pixel, seven entries
                        beside the output register, as in the final revision. A credit comes
                        back eight cycles after its confirm, so eight keep one group a cycle.
======================  ========================================================================

The hit latency does not depend on the lane count, so it stays at the metal revision's 17
cycles, 18 and 20 with a first quad on a seam, and the throughput on conflict-free hits is one
pixel a cycle.

Size
----

The derivative's first synthesis gave 41,423 cells (four SRAMs among them) and 5,399
registers, 55% of the metal revision's 75,091 cells (run 045). The specification had
planned 63,000, taking 40% off a three-lane plan of 105,000. That plan was itself a third above
the three-lane netlist. Two of the three lanes hold 36% of the three-lane netlist's cells, and
the units outside the lanes that scale with the lane count give up 9% more: the walker goes
from 15,402 to 12,985 cells, the miss queue from 3,469 to 1,801, the divider from 1,973 to 900,
the group broadcast from 728 to 205, the fill bus from 589 to 99 and the top's own logic from
1,499 to 1,073, 6,597 cells in all. One lane therefore takes 45% off, and the planned size is
about 41,500 cells. The ceiling of 126,000 stays as the limits give it.

Outline
-------

The outline is sized like the base's, from the derivative's own synthesized netlist with scan
flops at 60% utilization of the free core, as a strip of 3:1.

=================================================  ==========================
Item                                               Value
=================================================  ==========================
Standard-cell area with scan flops                 683,976 um2
Placeable area at 60%                              1.140 mm2
Rows blocked by the two bank rows, 2 x 993.28      0.323 mm2
x 162.54 um
Core, placeable plus blocked                       1.463 mm2
Core at 3:1, on sites                              2,095.2 x 699.3 um
Die, one row and five sites around the core        2,100.0 x 706.9 um, 1.484 mm2
=================================================  ==========================

The die takes 82% of the slot of 1.8 mm2. The middle band between the two blocked depths is
699.3 - 2 x 162.54 = 374.2 um high, and each end of the strip beside the bank rows is
(2,095.2 - 993.28) / 2 = 551 um wide.

Banks and zones
---------------

The four banks stand as one lane of the base, in the centre of the strip. Banks 0 and 1 (even
texel y) sit in the north row in R0, banks 2 and 3 in the south row in MX, even texel x to the
west, 80 um apart in each row with their pins facing the middle band. Every bank has a 40 um halo
on the sides that face the core.

========  ========  =========================================================================
Zone      Width     Contents
========  ========  =========================================================================
West      551 um    AXI port, read tracker and fill converter, whose fills go east to the
                    banks, and the lane's quad gather, filter, modulate stage and pixel
                    output, which take the banks' outputs at the west end of the band.
Centre    993 um    Between the banks: the lane's tag lookup, coordinate unit and control,
                    the tag store, miss queue and group control beside them, and the span
                    input below the north channel that carries the span port.
East      551 um    Walker and divider next to the configuration that feeds them, then the
                    ring node, register file and crossings.
========  ========  =========================================================================

The zones are where the placer put the units, with no fence. The base fenced each lane between
its own banks for a first placement, because the placer mixed lanes that look alike, and kept a
corridor for the walker in the middle. One lane has no such neighbour, and its 220,900 um2 of
cells would overfill its banks' span less that corridor. A fence over the whole band between the
banks, tried on the derivative, held the lane there, but the walker's 13,700 cells then split
into two halves at the two ends of the strip, and its clock groups came out 0.95 ns apart, so
global routing ended at -0.648 ns against -0.186 ns without the fence (run 046). Without a fence
the lane fills the band and spills west toward the cache, which feeds its fills and tags. The
filter's cells centre about 400 um west of the banks' west edge and the pixel output's about
750 um west of the pixel port, still inside the budgets of section Timing budgets at the
sign-off. The walker lies east of the banks, between the span port and the
configuration registers that load its constants.

Two hops of this placement have no row of their own in section Timing budgets. The quad
registers of S10 stand beside the filter, up to about 1.2 mm from the captures of banks 1 and 3,
and the pixel port's registers 0.5 to 0.95 mm from the pixel pins. Each is a register-to-register
or register-to-port path with only repeaters on the wire, at most one period (2.5 ns output
budget for the port), and the sign-off times both at the slow corner with OCV. Its worst setup
anywhere in run 046 was +0.451 ns.

Pins
----

Every port has its base name. ``pix_data`` is 32 bits and ``pix_mask`` one bit.

=====  ==========  ======  ==========================================================  =======
Edge   Length      Layer   Ports and position                                          Pins
=====  ==========  ======  ==========================================================  =======
North  2,100 um    Metal2  ``span_*``, ``clk``, ``rst_n``, ``scan_en`` and             70
                   Metal4  ``test_mode`` in the 80 um channel between the north
                           banks, 70 um of it usable.
                           ``scan_in[k]`` and ``scan_out[k]`` of the 16 chains, in     32
                           the end windows west and east of the north banks:
                           chains 0 to 9 in the west and 10 to 15 in the east.
South  2,100 um    Metal2  ``pix_data[31:0]``, ``pix_mask[0]``, ``pix_valid`` and      35
                   Metal4  ``pix_ready`` in the channel between the south banks.
West   706.9 um    Metal3  ``axi_*`` across the middle band, 374 um.                   122
East   706.9 um    Metal3  ``ring_*``, with ``ring_clk`` and ``ring_rst_n``, across    102
                           the middle band.
=====  ==========  ======  ==========================================================  =======

The north edge carries 102 pins, and its channel holds 70 of them in 70 um at the base's
density. The west edge takes 122 pins in 374 um, about 3 um apart on Metal3. The north edge has
no window over the banks but the span port's channel, so the chains over the centre slices
(6 to 11) take their ports in the end windows, up to about 1.25 mm from their flops. Shift runs
at 25 MHz, and the sign-off times those wires in both modes.

Power grid
----------

The grid is the base's in kind: Metal1 rails, horizontal Metal5 stripes over the bank rows and
vertical TopMetal1 stripes 3 um wide at a pitch of 90 um across the strip, 23 of each net. The
chip's TopMetal2 straps cross them every 100 um, so every stripe is fed every 100 um whatever its
length, and the derivative's own feed points, 161 a net, come from its layout (``make
single-feed-points``). The final revision draws 135.3 mW over 3.03 mm2 with a drop of 0.101%,
and its worst node lies on a Metal1 rail beside a strong clock buffer between two stripes
(run 036). The derivative should draw about half of that over half the area, the same current
per stripe and per rail, so its drop should come out near the final revision's, 0.09 to 0.15%
(1.1 to 1.8 mV), far inside the 3% per rail. A sparser grid would only free TopMetal1, which no
signal uses, so the pitch stays at 90 um.

Clock tree
----------

The paint clock's trunk, taps and local trees are the base's, built by query on the
derivative's outline. The lane's clock gates (coordinate, filter and output stages) stand
behind its tap with the base's two buffer stages ahead of each tap, and behind the tree the
groups are balanced in both domains as in the faster grade (section Clock tree of the faster
grade): each group of registers behind a gate, a tap or the ring clock's own tree is padded to
its domain's target. The four bank buffers take their clock from a branch of their own off the
root and are padded to lead the taps' mean by 0.5 ns, which the bank reads need at 158.4 MHz
less than at the faster grade's clock. The ring clock keeps its own tree in the east zone. Every
sink of ``clk`` must see at most 3.0 ns at every corner, and the port registers must lie within
500 ps of the mean arrival.

The tree builder bounds the fanout of its clusters at the leaves but not above them. Below the
east tap, which takes the walker's registers, it hung ten buffers on one net, over the library's
limit of eight. The clock stage therefore shares out the loads of any tree net over eight behind
as few new buffers as keep every net within eight, with every load one cell deeper, so the
registers behind that net stay level. The derivative's tree took two such buffers, and the
three-lane revisions' trees need none.

Scan
----

The 16 chains and their ports are the base's: 15 chains on the paint clock, each over one
fifteenth of the strip from west to east, and chain 15 on the ring clock in the east zone.
The placed layout stitches 15 paint chains of 317 flops, spare flops included, and the ring
chain of 770, which sets the shift at 770 cycles, as the ring chain's 768 did in the base.

Spare cells
-----------

The spare cells follow the final revision's rules (section Spare cells and metal changes), and
the grid scales with the outline. The band's three rows lie at a seventh, a half and six
sevenths of its height, at 219, 352 and 486 um, with a group every 200 um along the banks'
width. The ends are 551 um wide against the base's 444 um, so each takes four columns 150 um
apart where the base takes three, with four rows. The control and status units get their dense
grid and the applied colour's registers the large group: 64 groups and 1,110 cells in all, and
every row site within 119 um of a group.
