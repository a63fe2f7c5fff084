======================
Shingle-PG interface
======================

Shingle-PG takes span commands on its north edge and delivers filtered pixels on its south
edge. It reads texture memory through an AXI4 read port on the west edge and is configured over
the chip's register ring on the east edge. This document defines what is seen at those ports and
in the registers. How the block produces it is described in *Shingle-PG specification*.
Everything up to the section Final revision holds for the base revision, ``shingle_pg``. The final
revision, ``shingle_pg_modulate``, differs from it only as that section states.

The block has two parameters, ``LANES`` (pixels per transfer, 3 in this revision, 1 to 3
accepted) and ``NODE_ID`` (the ring node number, 6'h21 by default). The text below assumes
three lanes where it gives examples.


Ports
=====

==================  ===  ========  ============  ==========
Port                Dir  Width     Clock         Meaning
==================  ===  ========  ============  ==========
``clk``             in   1                       Paint clock, 158.4 MHz.
``rst_n``           in   1         async         Paint reset, active low.
``span_valid``      in   1         ``clk``       Span command valid.
``span_ready``      out  1         ``clk``       Span command taken.
``span_data``       in   64        ``clk``       Span command.
``pix_valid``       out  1         ``clk``       Pixel group valid.
``pix_ready``       in   1         ``clk``       Pixel group taken.
``pix_mask``        out  LANES     ``clk``       Bit k set when lane k carries a pixel.
``pix_data``        out  32·LANES  ``clk``       Lane k's pixel in bits [32k+31:32k].
``axi_arid``        out  3         ``clk``       Read ID.
``axi_araddr``      out  32        ``clk``       Byte address.
``axi_arlen``       out  8         ``clk``       Beats minus one.
``axi_arsize``      out  3         ``clk``       Always 3'b011, 8 bytes.
``axi_arburst``     out  2         ``clk``       Always 2'b01, INCR.
``axi_arvalid``     out  1         ``clk``       Read address valid.
``axi_arready``     in   1         ``clk``       Read address taken.
``axi_rid``         in   3         ``clk``       Beat ID.
``axi_rdata``       in   64        ``clk``       Beat data.
``axi_rresp``       in   2         ``clk``       Beat response.
``axi_rlast``       in   1         ``clk``       Last beat of a burst. Not used.
``axi_rvalid``      in   1         ``clk``       Beat valid.
``axi_rready``      out  1         ``clk``       Beat taken.
``ring_clk``        in   1                       Ring clock, 50 MHz, asynchronous to ``clk``.
``ring_rst_n``      in   1         async         Ring reset, active low.
``ring_in_valid``   in   1         ``ring_clk``  Incoming message valid.
``ring_in_ready``   out  1         ``ring_clk``  Incoming message taken.
``ring_in_data``    in   48        ``ring_clk``  Incoming message.
``ring_out_valid``  out  1         ``ring_clk``  Outgoing message valid.
``ring_out_ready``  in   1         ``ring_clk``  Outgoing message taken.
``ring_out_data``   out  48        ``ring_clk``  Outgoing message.
``scan_en``         in   1                       Scan shift enable. 0 in functional operation.
``test_mode``       in   1                       Bypasses the reset synchronizers. 0 in functional
                                                 operation.
``scan_in``         in   16                      Scan chain inputs.
``scan_out``        out  16                      Scan chain outputs. 0 in the RTL, before the
                                                 chains are stitched.
==================  ===  ========  ============  ==========

Every handshake is valid/ready, and a transfer happens at a rising clock edge where both are
high. Every output is driven from a flop, and no valid depends on a ready in the same cycle.
Once the block raises ``pix_valid``, ``axi_arvalid`` or ``ring_out_valid``, it keeps it high
and the data unchanged until the transfer. The block expects the same of the senders of
``span_valid``, ``axi_rvalid`` and ``ring_in_valid``. A data output is undefined while its
valid is low. After reset every valid and ready output and ``pix_mask`` is known.


Span input
==========

=======  ========  ==========================================================================
Bits     Field     Meaning
=======  ========  ==========================================================================
[11:0]   x         Screen x of the first pixel, unsigned.
[23:12]  y         Screen y of the span, unsigned.
[35:24]  length    Number of pixels, 0 to 4,095. A span of length 0 is accepted and paints
                   nothing.
[63:36]  reserved  Ignored.
=======  ========  ==========================================================================

Pixel i of a span, for i from 0 to length - 1, is the screen position (x + i, y). The sum
x + i does not wrap and can reach 8,190.

``span_ready`` is low while the paint domain is in reset, until a configuration has been applied
after both resets, and from an apply request until the apply is done. It may also be low while
the block is busy, so a sender must accept any pattern of ``span_ready``.

A span accepted while the applied configuration is invalid (STATUS.CONFIG_ERROR) is consumed and
produces no pixels and no reads. It is still counted in COUNT_SPANS.


Pixel output
============

Pixels leave in span order, in groups of ``LANES``. Pixel i of a span is in group i / LANES of
that span, on lane i mod LANES. ``pix_mask`` has bit k set when lane k carries a pixel, so every
group has all bits set except the last group of a span whose length is not a multiple of
``LANES``. With three lanes a span of length 4 gives two transfers with masks 3'b111 and
3'b001. Groups of different spans are never merged. Lane k's pixel is ``pix_data[32k+31:32k]``
= {A, R, G, B}, premultiplied, and a lane whose mask bit is 0 carries an undefined value.


Pixel values
============

This section defines every pixel bit for bit.

Transform
---------

The registers XFORM_A, XFORM_B, XFORM_D and XFORM_E hold A, B, D and E in bits [23:0] as two's
complement numbers with 16 fraction bits (s7.16). XFORM_C and XFORM_F hold C and F in bits
[31:0] the same way (s15.16). For the screen position (X, Y) of a pixel, with X = x + i and
Y = y, the sample position is, computed exactly,

.. code-block:: text

   su = A·X + B·Y + C - 1/2
   sv = D·X + E·Y + F - 1/2

Texel n covers [n, n + 1) with its centre at n + 1/2. Software puts any pixel-centre offset
into C and F.

Wrap modes
----------

Each axis has a size N (the texture width W for su, the height H for sv) and a mode. With
P = N for wrap and P = 2N for mirror, and mod the modulo whose result lies in [0, P),

.. code-block:: text

   clamp (0):   s' = min(max(s, -1), N)
   wrap (1):    s' = s mod N
   mirror (2):  s' = s mod 2N

   t  = floor(256 · s') / 256
   i0 = floor(t)
   f  = 256 · (t - i0)              0 to 255
   i1 = i0 + 1

Each index is then folded into the texture.

.. code-block:: text

   clamp:   fold(i) = min(max(i, 0), N - 1)
   wrap:    fold(i) = i mod N
   mirror:  m = i mod 2N, fold(i) = m if m < N, else 2N - 1 - m

This gives x0 and x1 from su, y0 and y1 from sv, and the fractions fx and fy.

Filter
------

With T00 = tex(x0, y0), T10 = tex(x1, y0), T01 = tex(x0, y1) and T11 = tex(x1, y1), each of the
channels A, R, G and B is

.. code-block:: text

   h0  = T00 · (256 - fx) + T10 · fx
   h1  = T01 · (256 - fx) + T11 · fx
   out = floor((h0 · (256 - fy) + h1 · fy + 32768) / 65536)

Texels
------

tex(x, y) is read from the ``bpp`` bytes at byte address (base + y · pitch + x · bpp) mod 2^32,
in little-endian order, and decoded by format.

====  ========  ===  ======================================================================
Code  Format    bpp  Decode to (a, r, g, b)
====  ========  ===  ======================================================================
0     ARGB8888  4    a = [31:24], r = [23:16], g = [15:8], b = [7:0].
1     RGB565    2    a = 255, r = {[15:11], [15:13]}, g = {[10:5], [10:9]}, b = {[4:0], [4:2]}.
2     ARGB1555  2    a = 255 if [15] is set, else 0. r, g and b are [14:10], [9:5] and [4:0],
                     each with its top three bits appended.
3     ARGB4444  2    a, r, g and b are [15:12], [11:8], [7:4] and [3:0], each times 17.
4     A8        1    a = the byte, r = g = b = 255.
====  ========  ===  ======================================================================

The decoded texel is then premultiplied. r, g and b each become floor(c · a / 255 + 1/2), and
a stays as it is. A texel that arrived in a beat with an error response is 0 in every channel.

Examples
--------

With A = E = 1.0 (0x010000), B = D = 0 and C = F = 0.5 (0x00008000), su = X and sv = Y, so the
fractions are 0 and every pixel shows texel (X, Y) unblended (folded in the chosen mode).

With W = 13, wrap, A = 1.0 and C = 0, the pixel at X = 0 has su = -0.5 and s' = 12.5. Then
i0 = 12, i1 = 13 folds to 0 and fx = 128, so the pixel is the even blend of texels 12 and 0.


Texture reads
=============

A pixel needs the tiles of all four texels of its quad, even where a weight is 0. A tile is 8x8
texels, and texel (x, y) belongs to tile (x >> 3, y >> 3). The block reads a tile only when a
pixel of an accepted span needs it and its 16-tile cache does not hold it. Every apply and every
paint reset empties the cache. When at most 16 different tiles are needed between two applies,
with no paint reset between, each is read exactly once.

A tile (tx, ty) is read as one burst for each row y = 8 · ty + r, r from 0 to 7, with y < H.

=================  =========================================================================
Field              Value
=================  =========================================================================
``axi_araddr``     (base + y · pitch + tx · 8 · bpp) mod 2^32. It is aligned to the burst size
                   and no burst crosses a 4 KB boundary.
``axi_arlen``      3 for ARGB8888, 1 for the 16-bit formats, 0 for A8.
``axi_arid``       0 to 7, never an ID that is outstanding or already waiting on the AR
                   channel.
=================  =========================================================================

Beat j of a row carries 8 / bpp texels from x = 8 · tx + j · 8 / bpp on, the lowest x in the
lowest bytes of ``axi_rdata``. The order of the rows and tiles read, and the choice among the
free IDs, are free.

Read channel rules
------------------

An ID becomes outstanding at its AR transfer and expects ``axi_arlen`` + 1 beats. It drains
with its last expected beat, and a new read with that ID can appear from the next cycle on. At
most eight reads are outstanding. ``axi_rlast`` is not checked, because the block counts beats.

Beats of different IDs may arrive in any order and interleave, and each row completes on its
own. Beats of one ID arrive in address order, as AXI requires.

A beat with ``axi_rresp`` other than 0 writes its texels as 0 and sets STATUS.READ_ERROR. Its
row still counts as delivered. A beat whose ID is not outstanding is accepted and dropped, and
it sets STATUS.ID_ERROR. Its response is ignored.

``axi_rready`` is high except in the following cycles.

* The cycle after each accepted beat, when the applied format is a 16-bit one or an invalid
  code (5 to 7).
* The three cycles after each accepted beat, when the applied format is A8.
* While both resets are low, from at most 12 ``clk`` cycles after both fall.

During a paint reset alone ``axi_rready`` stays high, so beats keep draining.


Register ring
=============

Messages
--------

=======  =======  ====================================
Bits     Field    Meaning
=======  =======  ====================================
[47:46]  op       0 WRITE, 1 READ, 2 WRITE_ACK, 3 READ_DATA.
[45:40]  node     Node number.
[39:32]  address  Register word address.
[31:0]   data     Register data.
=======  =======  ====================================

A WRITE whose node is ``NODE_ID`` writes the register at the edge that accepts it and is
answered by a WRITE_ACK with the same node, address and data. A READ whose node is ``NODE_ID``
is answered by a READ_DATA with the same node and address and the register's value at the edge
that accepts it. Every other message, a WRITE_ACK or READ_DATA for ``NODE_ID`` included, passes
through unchanged. Messages leave in the order in which they arrived.

The node holds one message at a time. It accepts a message only while its output register is
empty, so it takes at most one message every two ``ring_clk`` cycles. ``ring_in_ready`` is low
while the ring node is in reset.

Registers
---------

Registers are 32 bits wide. A read of an unmapped address returns 0, and a write to an unmapped
or read-only address is ignored and acknowledged. Bits outside the listed fields read 0 and
ignore writes.

====  =============  ======  ==========  ===========  ==============================================
Addr  Name           Access  Reset       Cleared by   Fields
====  =============  ======  ==========  ===========  ==============================================
0x00  ID             RO      0x53504701  never        0x53504701.
0x01  CONTROL        RW      0           ring reset   [0] APPLY. A write of 1 requests an apply, a
                                                      write of 0 has no effect. Reads 1 until the
                                                      apply is done.
0x02  STATUS         RO      0           see below    See the table below.
0x04  TEX_BASE       RW      0           ring reset   [31:0] byte address of texel (0, 0).
0x05  TEX_PITCH      RW      0           ring reset   [15:0] bytes from one row to the next.
0x06  TEX_SIZE       RW      0           ring reset   [11:0] width W, [27:16] height H.
0x07  TEX_MODE       RW      0           ring reset   [2:0] format, [5:4] mode of u, [7:6] mode
                                                      of v.
0x08  XFORM_A        RW      0           ring reset   [23:0] A, s7.16.
0x09  XFORM_B        RW      0           ring reset   [23:0] B, s7.16.
0x0A  XFORM_C        RW      0           ring reset   [31:0] C, s15.16.
0x0B  XFORM_D        RW      0           ring reset   [23:0] D, s7.16.
0x0C  XFORM_E        RW      0           ring reset   [23:0] E, s7.16.
0x0D  XFORM_F        RW      0           ring reset   [31:0] F, s15.16.
0x10  COUNT_SPANS    RO      0           paint reset  Spans accepted.
0x11  COUNT_PIXELS   RO      0           paint reset  Pixels delivered, the mask bits of every
                                                      transfer.
0x12  COUNT_FETCHES  RO      0           paint reset  Row reads issued, one per AR transfer.
0x13  COUNT_REPLAYS  RO      0           paint reset  Replay decisions, including those for lack of
                                                      output room. Depends on timing.
====  =============  ======  ==========  ===========  ==============================================

"Ring reset" means ``ring_rst_n`` alone or with ``rst_n``, and "paint reset" likewise. The
counters are 32 bits wide and wrap. A ring reset never changes the configuration that the paint
side has applied.

===  =============  ==========================  ==============================================
Bit  Name           Cleared by                  Set when
===  =============  ==========================  ==============================================
0    APPLIED        both resets                 An apply has completed since both resets were
                                                last low together.
1    APPLY_PENDING  end of the apply, ring      Reads the same as CONTROL.APPLY.
                    reset
2    CONFIG_ERROR   a valid apply, both resets  The applied configuration is invalid. Each
                                                apply sets or clears it.
3    READ_ERROR     apply, paint reset          A beat with an error response arrived.
4    ID_ERROR       apply, paint reset          A beat with an ID that was not outstanding was
                                                accepted.
5    IDLE           any activity                No span, group, pixel or beat (a stray one
                                                included) is in the block, the output FIFO
                                                included, no read is outstanding and no apply
                                                is running.
===  =============  ==========================  ==============================================

In the base revision IDLE leaves out two of these conditions (finding D-4 of *Shingle-PG design
review*). It reads 1 while confirmed pixels still wait in the output FIFO behind a low
``pix_ready``, and while an apply's divider runs. Software that needs the block empty in the base
revision must also see ``pix_valid`` low, and must wait for APPLY_PENDING to clear. The final
revision and revision 1.1 of the base (section Revision 1.1) meet the definition above.

Every STATUS bit except APPLY_PENDING, and every counter, is a copy that the paint side sends to
the ring domain. A read shows the paint side as it was at most 16 ``ring_clk`` cycles earlier.
A ring reset alone keeps these copies. The snapshot that the paint side holds while the ring
domain is in reset is the first copy taken after it, so the first reads after a ring reset alone
can show the paint side as it was when that reset began, and the bound holds again from the next
copy on, within 16 ``ring_clk`` cycles. After a paint reset the ring keeps the last copy until
the first copy taken after the reset arrives, within 16 ``ring_clk`` cycles after ``rst_n``
rises. Resets of either kind that each begin less than 16 ``ring_clk`` cycles after the previous
one ends count as one here: until 16 ``ring_clk`` cycles after the last of them ends, a read can
show the paint side as it was up to 16 ``ring_clk`` cycles before the first of them began. Only
both resets clear the copies.


Configuration and apply
=======================

A configuration is valid when all of these hold, and the block paints only with a valid one.

* TEX_BASE[4:0] = 0 and TEX_PITCH[4:0] = 0.
* 1 <= W <= 2,048 and 1 <= H <= 2,048.
* The format is 0 to 4 and each mode is 0 to 2.
* TEX_PITCH >= ceil(W / 8) · 8 · bpp.

The reset values are not a valid configuration.

Software applies a configuration in four steps.

1. Write the texture and transform registers that change.
2. Write 1 to CONTROL.
3. Read CONTROL until bit 0 is 0.
4. Read STATUS. With CONFIG_ERROR set, spans are consumed and paint nothing until a valid
   configuration is applied.

The write of 1 to CONTROL takes the values of every register at that moment. ``span_ready`` is
low at the latest two ``ring_clk`` cycles and five ``clk`` cycles after the edge that accepts
the write. A span accepted before that is painted with the old settings. The apply then waits
until every accepted span has passed the filter, no read is outstanding and no fill is in
flight. Pixels that wait in the output FIFO do not hold it up. From then on CONTROL.APPLY reads
0 within 130 ``clk`` cycles plus 48 ``ring_clk`` cycles. When it reads 0, STATUS already shows
the result of the apply.

Every apply empties the texture cache and clears READ_ERROR and ID_ERROR, whether or not a
register changed. The cache keeps the texels it has read until the next apply or paint reset.
Software must therefore leave texture memory unchanged between applies, and apply after it
rewrites it, even when the registers stay the same. Otherwise pixels may show old or new texels.

After both resets no span is accepted until the first apply has completed, valid or not. After a
ring reset alone the registers read their reset values while the paint side keeps its
configuration, so software writes them again before the next apply.


Resets
======

``rst_n`` and ``ring_rst_n`` are each held low for at least 200 ns with both clocks running.
"Both resets" means both low together for at least 200 ns, as at power-on. Resets that do
not overlap act as two single resets, and, with no read outstanding, an overlap between 0 and
200 ns may act either way. While reads may be outstanding, the two resets overlap by at least
200 ns or not at all. Every register that a reset clears returns to the reset value given above.

=====================================  ======================  ================  ==================
Output                                 Paint reset alone       Ring reset alone  Both resets
=====================================  ======================  ================  ==================
``span_ready``                         0                       unaffected        0
``pix_valid``, ``pix_mask``            0                       unaffected        0
``axi_arvalid``                        kept with its address,  unaffected        0 within 12 ``clk``
                                       ID and length until                       cycles
                                       accepted, then 0
``axi_rready``                         1 within 3 ``clk``      unaffected        0 within 12 ``clk``
                                       cycles                                    cycles
``ring_in_ready``, ``ring_out_valid``  unaffected              0                 0
=====================================  ======================  ================  ==================

``span_ready``, ``pix_valid`` and ``pix_mask`` fall as soon as ``rst_n`` falls, and
``ring_in_ready`` and ``ring_out_valid`` as soon as ``ring_rst_n`` falls, between clock edges.

A paint reset alone discards every span, group and pixel in the block and empties the cache. It
keeps the applied configuration, APPLIED and CONFIG_ERROR and the record of outstanding reads.
Beats of those reads are accepted and dropped during and after the reset, without setting an
error, and their IDs are reused only after they have drained. A beat of any other ID that
arrives during the reset is dropped without setting ID_ERROR. ``span_ready`` rises within 6
``clk`` cycles after ``rst_n`` rises, when a configuration has been applied and no apply is
pending. A span offered in the first cycle after the release waits for it and is painted with
the kept configuration. The logic behind the AXI port takes the reset at clock edges only, so
it enters the reset up to 3 ``clk`` cycles after ``rst_n`` falls. A read address issued in
those cycles is kept until accepted and drained like any other outstanding read.

A ring reset alone discards the message held in the ring node and clears the register file.
The paint side goes on painting. ``ring_in_ready`` rises within 5 ``ring_clk`` cycles after
``ring_rst_n`` rises, and a message offered in the first cycle after the release waits for it.

Both resets together also clear the applied configuration and the record of outstanding reads.
If reads are outstanding, the fabric port must be reset with the block whenever the two resets
overlap, because their beats are no longer expected.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two lanes miss one tile in one cycle.
     - One allocation and one read per row. Both lanes hit once it is cached.
   * - A miss is reported again while its allocation is on its way to the lanes.
     - Merged with the allocation. The tile is read once.
   * - A younger group misses while an older one is still unconfirmed.
     - Only the oldest group's misses allocate. The younger group reports again when it is
       the oldest.
   * - A fill write and a lookup read need one bank in one cycle.
     - The fill writes and the lookup's group is replayed. Pixels are unchanged.
   * - A tag changes in the cycle in which a lookup compares it.
     - The lookup sees the new tag.
   * - The last row of a tile is written while a lookup waits for it.
     - The tile is valid in the next cycle, and the lookup's read follows the write.
   * - Beats of several IDs interleave or return out of order.
     - Each row completes on its own. The order is free.
   * - A beat arrives for an ID that is not outstanding.
     - Accepted, dropped, STATUS.ID_ERROR set.
   * - The last beat of an ID and a new read that could use that ID.
     - The ID appears on the AR channel at the earliest in the next cycle.
   * - An apply is requested while spans are flowing.
     - ``span_ready`` falls at the request. The spans already accepted finish with the old
       settings, and the apply waits for idle.
   * - CONTROL is written with 1 while an apply is pending.
     - Acknowledged, no effect.
   * - A register is written while an apply is pending.
     - The register takes the value, and the apply in progress keeps the values of its request.
       The new value is used at the next apply.
   * - A READ and a WRITE of one register.
     - Served in arrival order. A READ after a WRITE returns the written value.
   * - A STATUS or counter read while the paint side changes it.
     - The value is at most 16 ``ring_clk`` cycles old.
   * - A paint reset with reads outstanding, or with a read address not yet accepted.
     - The address stays until accepted. Beats are accepted and dropped, and IDs are reused
       only after they drain.
   * - A paint reset during an apply.
     - The apply runs after the reset, possibly a second time with the same values.
       ``span_ready`` stays low until it is done.
   * - A ring reset during an apply.
     - The ring comes out of reset with CONTROL.APPLY at 0. The paint side either completes the
       apply with the values of the request, if it had already taken them, or drops it and
       keeps its previous configuration. ``span_ready`` rises again in both cases. After both
       resets, a dropped first apply leaves no configuration, and ``span_ready`` stays low until
       the next apply completes.
   * - A ring reset while the node holds a message.
     - The message is lost.
   * - ``pix_ready`` stays low.
     - Groups wait and replay. No pixel is lost.


Throughput and latency
======================

On hits without bank conflicts and with ``pix_ready`` high, the block delivers one group of
three positions a cycle, with no empty cycle between spans, so a span of n pixels takes
ceil(n/3) cycles at the port. Over a stream of 1,920-pixel spans, whose length is a multiple of
three, that is exactly three pixels a cycle, counted over the cycles from the first pixel to the
last inclusive. A span of any other length ends with a part group. A group in which some
position needs two different texels from one bank, at the seam of an odd size of 3 or more
under wrap, takes one more cycle for a seam on one axis and three more for a corner seam. On an idle pipeline with every texel
cached and ``pix_ready`` high, the first pixels of a span leave at most 20 cycles after the edge
that accepts it, counted to the edge that delivers them, whether or not its first quads fold.


Final revision
==============

The final revision, ``shingle_pg_modulate``, has the same ports, parameters, messages, handshakes,
resets and timing as the base revision. It adds the register MODULATE and multiplies every pixel
by the colour in it. Every statement above holds for it too, except where this section replaces
it.

Registers
---------

====  =========  ======  ==========  ==========  ==================================================
Addr  Name       Access  Reset       Cleared by  Fields
====  =========  ======  ==========  ==========  ==================================================
0x00  ID         RO      0x53504702  never       0x53504702, so that software can tell the final
                                                 revision from the base revision's 0x53504701.
0x0E  MODULATE   RW      0xFFFFFFFF  ring reset  [31:24] alpha, [23:16] red, [15:8] green, [7:0]
                                                 blue of a premultiplied ARGB8888 colour.
====  =========  ======  ==========  ==========  ==================================================

The other registers are those of the base revision, with the same addresses, fields and reset
values. MODULATE is a configuration register like TEX_BASE to XFORM_F. A write changes only the
register, and the colour is taken by the next apply together with the rest of the configuration,
with the same four steps. Its reset value is the identity colour, so software that never writes
it gets the base revision's pixels.

Pixel values
------------

The filter's result ``out`` in each channel, as defined under Pixel values, is multiplied by the
same channel m of the applied colour.

.. code-block:: text

   c = round(out · m / 255)
     = ((t + (t >> 8)) >> 8)  with  t = out · m + 128

Lane k's pixel is then {A, R, G, B} of the four values c. The two forms agree for every pair of
8-bit values. No tie can occur, since out · m / 255 = k + 1/2 would need 2 · out · m =
255 · (2k + 1), an even number equal to an odd one.

With MODULATE = 0xFFFFFFFF every pixel equals the base revision's, bit for bit, and with
MODULATE = 0 every pixel is 0. The result never falls as either factor rises, so when the colour
is premultiplied (red, green and blue each at most alpha) every pixel stays premultiplied. The
block does not check the colour. A colour with a channel above its alpha is multiplied as written,
and its pixels may have a colour channel above their alpha.

Apply and resets
----------------

The colour follows the configuration's rules under Configuration and apply and Resets. Spans
accepted before ``span_ready`` falls for an apply keep the old colour, and spans accepted after
it get the new one. Every apply, also one that changes only MODULATE, empties the texture cache
and clears READ_ERROR and ID_ERROR.

=============================  ===============================================================
Event                          Colour
=============================  ===============================================================
Paint reset alone              The applied colour is kept. MODULATE is unchanged.
Ring reset alone               MODULATE reads 0xFFFFFFFF. The paint side keeps painting with the
                               applied colour, so software writes MODULATE again before the next
                               apply.
Both resets                    MODULATE reads 0xFFFFFFFF. The applied colour is cleared, and no
                               span is accepted until the first apply, which takes MODULATE.
Apply                          Takes the value of MODULATE at the write of 1 to CONTROL.
=============================  ===============================================================

.. list-table:: Where requests meet on the colour
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - MODULATE is written while a span is painted.
     - The span and every later span keep the applied colour until the next apply completes.
       A READ of MODULATE returns the new value at once.
   * - An apply is requested while a span is painted.
     - The span finishes with the old colour. Spans accepted after the apply get the new one.
   * - MODULATE is written while an apply is pending.
     - The apply in progress keeps the colour of its request. The new value is used at the next
       apply.

Throughput and latency
----------------------

The limits are those of the base revision. On hits without bank conflicts the block delivers
one group of three positions a cycle, with no empty cycle between spans, so a span of n pixels
takes ceil(n/3) cycles at the port. Over the workload's 1,920-pixel spans that is three pixels
a cycle. A folded group takes the same extra cycles as in the base revision. The first pixels of
a span leave at most 20 cycles after the edge that accepts it, on an idle pipeline with every
texel cached, whether or not its first quads fold.


Revision 1.1
============

Revision 1.1, ``shingle_pg_idle``, is the base revision with the fix of finding D-4 alone. It has
the base revision's ports, registers, ID, timing and pixels. Only STATUS.IDLE differs: it reads 1
only when no span, group or pixel is in the block, the output FIFO included, no read is
outstanding and no apply is running, as the STATUS table defines it. An apply still ends while
pixels wait behind a low ``pix_ready``, and IDLE reads 0 during that apply and after it, until
the pixels have left.

IDLE is a copy like the other STATUS bits, so a read shows the block as it was up to 16
``ring_clk`` cycles earlier. A read that follows the last pixel at ``pix_valid`` by more than that
shows IDLE 1 once the walker, the fill path and any apply are done.

The ID register still reads 0x53504701, so software can't tell revision 1.1 from the base by its
registers. Software that must run on both waits for ``pix_valid`` low and APPLY_PENDING clear as
well, as the base revision needs.


Revision shingle_pg_modulate_metal
==================================

Revision ``shingle_pg_modulate_metal`` is the final revision with one change made in its metal
layers alone. It has the final revision's ports, parameters, registers, handshakes, resets,
timing and pixels, and everything in the section Final revision holds for it, except that it
accepts only a premultiplied colour and has its own ID.

====  ====  ======  ==========  ==========  =====================================================
Addr  Name  Access  Reset       Cleared by  Fields
====  ====  ======  ==========  ==========  =====================================================
0x00  ID    RO      0x53504703  never       0x53504703, so that software can tell this revision
                                            from the final revision's 0x53504702.
====  ====  ======  ==========  ==========  =====================================================

A configuration is valid when the conditions under Configuration and apply hold and, in addition,
its colour is premultiplied:

* MODULATE[23:16], MODULATE[15:8] and MODULATE[7:0] are each at most MODULATE[31:24].

The colour is checked with the rest of the configuration, on the values that the apply takes at
the write of 1 to CONTROL. An apply of a colour whose red, green or blue is above its alpha sets
STATUS.CONFIG_ERROR, and spans accepted after it are consumed and produce no pixels and no reads,
as with any other invalid configuration. The next apply of a valid configuration clears the bit.
For example, 0x80808080 and 0x00000000 are valid, while 0x80818080 (red one above alpha) and
0x00000100 are not. The reset value of MODULATE, the identity colour, is valid.

A write of MODULATE is never refused. The register reads back any value written to it, as in the
final revision, and only an apply judges the colour.

Because only a premultiplied colour is accepted, every pixel of this revision is premultiplied
(section Final revision, Pixel values).


Revision shingle_pg_modulate_status
===================================

Revision ``shingle_pg_modulate_status`` is the metal revision with a second change in the same
metal layers. Everything in the section Revision shingle_pg_modulate_metal holds for it, except
its ID and STATUS bit 6, which tells a refused colour apart from every other invalid
configuration.

====  ======  ======  ==========  ==========  ===================================================
Addr  Name    Access  Reset       Cleared by  Fields
====  ======  ======  ==========  ==========  ===================================================
0x00  ID      RO      0x53504706  never       0x53504706, so that software can tell this
                                              revision from the metal revision's 0x53504703.
0x02  STATUS  RO      0x00000000  see below   Bits 5 to 0 as in the metal revision, bit 6
                                              COLOUR_ERROR, bits 31 to 7 read 0.
====  ======  ======  ==========  ==========  ===================================================

===  ============  ==========================  ==============================================
Bit  Name          Cleared by                  Set when
===  ============  ==========================  ==============================================
2    CONFIG_ERROR  a valid apply, both resets  The applied configuration is invalid, its colour
                                               included. Each apply sets or clears it.
6    COLOUR_ERROR  an apply whose colour is    The applied colour is not premultiplied. Each
                   premultiplied, both resets  apply sets or clears it.
===  ============  ==========================  ==============================================

COLOUR_ERROR lives exactly as CONFIG_ERROR. It is cleared and set on the same paint clock edges
during an apply, so it never reads 1 while CONFIG_ERROR reads 0. It reaches the ring domain as
the other copies do, so a read shows it at most 16 ``ring_clk`` cycles old, a ring reset alone or
a paint reset alone keeps it, and only both resets together clear it. A refused texture with a
valid colour sets CONFIG_ERROR alone.

For example, with a valid texture, the writes and reads below give these STATUS values once
CONTROL.APPLY has cleared (APPLIED and IDLE are set, bits 0 and 5):

=========================================  ==========================  ===========
Sequence                                   CONFIG_ERROR, COLOUR_ERROR  STATUS
=========================================  ==========================  ===========
MODULATE = 0x80818080, CONTROL = 1         1, 1                        0x00000065
MODULATE = 0x80808080, CONTROL = 1         0, 0                        0x00000021
TEX_PITCH = 0x11 (not a multiple of 32),   1, 0                        0x00000025
CONTROL = 1
=========================================  ==========================  ===========


Faster grade shingle_pg_fast
============================

The faster grade ``shingle_pg_fast`` has the metal revision's ports, parameters, registers,
handshakes, resets and pixels, and everything in the section Revision shingle_pg_modulate_metal
holds for it, except its paint clock and its ID. ``clk`` runs at 174.24 MHz (5.739 ns), and the
port budgets of section Timing stay in ns as they are, counted from the mean clock arrival. Every
behaviour is the metal revision's cycle by cycle, hit latency included, so a sequence of
transfers at the ports gives the same results on the same cycles.

====  ====  ======  ==========  ==========  =====================================================
Addr  Name  Access  Reset       Cleared by  Fields
====  ====  ======  ==========  ==========  =====================================================
0x00  ID    RO      0x53504704  never       0x53504704, so that software can tell the faster
                                            grade from the metal revision's 0x53504703.
====  ====  ======  ==========  ==========  =====================================================

The minimum reset length of 200 ns is about 35 ``clk`` cycles at this clock.


Single-lane derivative shingle_pg_single
========================================

The derivative ``shingle_pg_single`` has the metal revision's registers, handshakes, resets and
pixel values, with ``LANES`` = 1. Everything in the section Revision shingle_pg_modulate_metal
holds for it, except its ID and what the lane count changes, as given here. Its clocks and port
budgets in ns are the base revision's.

=====================  ===  =====  ==============================================================
Port                   Dir  Width  Meaning at one lane
=====================  ===  =====  ==============================================================
``pix_mask``           out  1      Set on every group, since every group carries one pixel.
``pix_data``           out  32     The pixel, {A, R, G, B}, premultiplied.
=====================  ===  =====  ==============================================================

====  ====  ======  ==========  ==========  =====================================================
Addr  Name  Access  Reset       Cleared by  Fields
====  ====  ======  ==========  ==========  =====================================================
0x00  ID    RO      0x53504705  never       0x53504705, so that software can tell the derivative
                                            from the metal revision's 0x53504703.
====  ====  ======  ==========  ==========  =====================================================

Pixel i of a span leaves in group i of that span, so a span of n pixels gives n transfers at the
port. On hits without bank conflicts and with ``pix_ready`` high the block delivers one pixel a
cycle, with no empty cycle between spans, and a folded quad takes the same extra cycles as at
three lanes. The first pixel of a span leaves at most 20 cycles after the edge that accepts it,
on an idle pipeline with every texel cached, whether or not it folds. The order and values
of the pixels, and the order of the rules under Where requests meet, are those of the metal
revision. The AXI reads that a span's misses cause can come in another order and at other times
than at three lanes, since one lane reports at most one miss a cycle, and the apply takes one
cycle less.
