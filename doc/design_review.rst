===============
Design review
===============

Each DR and R2 case below was worked through the plan before the design began and made it
fail. The D cases were found later, by the design's own runs and reviews of its RTL. D-4 was
found by reading the base RTL while the final revision was planned, and is fixed in the final
revision only. The M cases were worked through the plan of the final revision before its RTL
was written. The S cases were worked through the plan of the spare cells and the first metal
change of release 1.3 while its scripts were still drafts. The G cases were worked through the
plan of the faster grade of release 1.4, its section of the specification, after its RTL had been
changed and measured and before its release. The L cases were worked through the plan of the
single-lane derivative of release 1.5, its section of the specification, before its layout. The
C cases were worked through the plan of the status revision of release 1.6, its sections Spare
flops and Refused colour status, with the stage's first run at hand. The F cases were worked
through the plan of the fold phases sent from S6 (sections Decision loop and Tile cache, rule 8)
and its first RTL, before any layout was signed off. P-1 and P-2 are proposals
that were not taken. The table gives the severity, the fix or the reason for none, and the bench run,
model or check that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - A miss is known to the lanes only three cycles after the lookup, because every
       cross-strip signal is registered at both ends. Two more groups have passed S8 by then.
       With room to replay only one of them, the third group's pixels are lost or overtake the
       group that missed.
     - high
     - Three-cycle decision loop with a three-entry replay buffer. The two groups behind a
       replayed group are dropped at S10 by sequence number and replayed after it, while the
       walker, S6 and S7 stand still.
     - protocol model (pipeline), ``+test=misses``
   * - DR-2
     - With A = 16.0 and every quad on a tile corner, one group needs 12 new tiles. When the
       speculative group behind it may allocate too, it takes the other four slots and its next
       miss finds no victim.
     - high
     - Miss reports carry the group's sequence number, and only the oldest unconfirmed group
       allocates. Its at most 12 locked tiles always leave a victim.
     - protocol model (messages), protocol model (pipeline), ``+test=misses``
   * - DR-3
     - Wrap at width 13 puts x0 = 12 and x1 = 0 in one bank once every 13 pixels. The group
       either goes on with a wrong texel, or meets the same conflict at every replay and hangs
       the pipeline at the first seam.
     - high
     - Folded quads are read in phases, with up to three holding registers per lane. S6 sends
       the group once for each phase of its busiest lane, a phase advances only when its read
       happened, and the group is confirmed on its last phase. Each extra address costs one
       cycle.
     - ``+test=folds``, protocol model (pipeline)
   * - DR-4
     - Wrap with W = 1000, A = 1.0 and C = 31000.0 overflows the 16.8 coordinate at pixel 1768
       and shifts the texture by 536 texels. Any step above about 34 texels per pixel overflows
       within a 1,920-pixel span. Reducing modulo W in the lanes instead needs a division that
       two stages cannot hold.
     - high
     - The walker keeps the exact position, reduces it by a reciprocal multiply at the span
       start and by residue steps after, and narrows only then. A divider computes the
       reciprocals and residues at each apply. The hit latency stays within the bound of 20.
     - ``+test=reduction``, placement timing of the reduction stages
   * - DR-5
     - A paint reset alone arrives with eight row reads outstanding. After the release ID 0 is
       reused for a new tile, an old beat with ID 0 arrives first, the new row's real beat is
       dropped as unexpected, and the new tile turns valid with the old tile's texels.
     - high
     - The read tracker survives a paint reset alone, drains and drops the beats of its
       outstanding IDs and reuses an ID only after it has drained. Only both resets clear it,
       and the fabric port must then be reset as well.
     - ``+test=resets_paint``
   * - DR-6
     - A paint reset alone returned the applied configuration to its reset values while the
       ring kept the software's, so a span accepted in the first cycle after the release was
       painted from address 0.
     - medium
     - A paint reset alone keeps the applied configuration. ``span_ready`` stays low until a
       configuration has been applied after both resets.
     - ``+test=resets_paint``
   * - DR-7
     - A ring reset cleared the shadow registers while the paint side, still seeing the
       request, captured them, so it applied values that were never written. A paint reset
       cleared the status snapshot while the ring sampled it in the same way.
     - medium
     - Shadow and snapshot registers are cleared only by both resets. A reset changes only its
       own side's request or acknowledge and lasts until the other side's synchronizer has seen
       it.
     - ``+test=resets_ring``, ``+test=resets_both``, ``+test=cdc_sweep``,
       ``+test=random_start``
   * - DR-8
     - A new transform that arrives at group 100 of a 1,920-pixel span changes the step for
       the rest of the span, because only texture changes waited for idle. With ``span_ready``
       low only during the apply itself, a steady stream of spans kept the apply waiting
       without end.
     - medium
     - Every field is applied only when the pipeline, the fills and the reads are idle, and
       ``span_ready`` falls as soon as the request arrives.
     - ``+test=apply``
   * - DR-9
     - ARGB8888 at width 100 and pitch 400 gives a four-beat burst across a 4 KB boundary. A8
       at pitch 100 gives a one-beat read that holds half a tile row. Rows past the texture
       height are read and may fault.
     - medium
     - Base and pitch must be multiples of 32 bytes, and the pitch must cover the width
       rounded up to 8 texels, or the apply sets CONFIG_ERROR. Rows at or past the height are
       not read and do not count toward a tile's completion.
     - ``+test=formats`` with the bench's AXI assertions, ``+test=apply`` with a bad pitch
   * - DR-10
     - At 4,200 x 860 um the halos and channels block about 0.3 mm2 that the utilization
       counted as free. The final revision would then end at 82 to 86% of the placeable area
       after clock tree and repair, above what routes in this kit.
     - high
     - Utilization is counted over the core less the macros, their halos and the channels. The
       outline grows to about 4,400 x 880 um, derived in the specification and set at RTL
       freeze.
     - floorplan check script
   * - DR-11
     - A design that loses two cycles at every 1,920-pixel span boundary delivers 2.99 pixels a
       cycle and would pass a goal of 2.99, while three are required.
     - medium
     - The goal is at least 3.0, counted over the cycles from the first pixel to the last
       inclusive.
     - ``+test=workload``
   * - R2-1
     - Clamp in x with W = 64 and A = 1.0. A 200-pixel span that starts at u = -100 should
       show texel 0 for its first 100 pixels. Saturating the start to -1 before stepping
       starts the ramp about 99 pixels early, and a reference model written from the same
       description agrees with the error.
     - high
     - The walker steps the unsaturated position and saturates each pixel on its own just
       before narrowing.
     - ``+test=reduction``
   * - R2-2
     - Wrap in y with H = 5 folds every group. A speculative group behind a replayed one
       advances the lane's phase count and overwrites its holding registers, so the replayed
       group is blended with a younger group's row.
     - high
     - Phase count and holding registers are committed in S10 only for the oldest group when
       it is replayed. Every other group starts at phase 0, and a completed last phase is kept
       until the group is confirmed.
     - ``+test=folds``, protocol model (pipeline)
   * - R2-3
     - A paint reset alone while ``axi_arvalid`` waits for ``axi_arready`` withdraws the read
       address, which AXI forbids. A fabric that has already granted the request can hang or
       return a corrupted read.
     - high
     - The AR register survives a paint reset alone and holds its request until it is
       accepted. The read then drains and its beats are dropped.
     - ``+test=resets_paint`` with ``axi_arready`` held low
   * - R2-4
     - A paint reset that asserts between clock edges clears the fill path's busy flop at once,
       so ``axi_rready`` can rise before the edge. The kept read tracker and the fabric then
       disagree about a beat, the ID is freed one beat early, and after the reset an old beat
       starts a new row. Zero-delay simulation never shows it.
     - high
     - The paint reset is also delivered as a copy that asserts and releases at ``clk`` edges,
       for the tracker, the AR register, ``axi_rready`` and the busy flop. The both-resets clear
       is formed from synchronized resets.
     - ``+test=resets_paint``, placement timing of the timed reset
   * - R2-5
     - Software writes the next image into the same buffer and applies with unchanged texture
       registers. If only a change of a texture register invalidates the tags, the cached tiles
       still hit and the old image is painted.
     - medium
     - Every apply invalidates all tags, and software must apply after rewriting texture
       memory.
     - ``+test=apply``
   * - R2-6
     - The upstream node sends a write in the first ``ring_clk`` cycle after ``ring_rst_n``
       rises, while the synchronizer still holds the node in reset. Without a ready signal the
       word is lost, and the pins are frozen for both revisions.
     - high
     - ``ring_in_ready`` and ``ring_out_ready`` were added. ``ring_in_ready`` is low while the
       node is in reset, and each outgoing message is held until it is accepted.
     - ``+test=resets_ring``, protocol model (messages)
   * - D-1
     - The timed copy of a reset was one flop sampling the synchronizer's output, which the
       assertion clears at any time. That flop can go metastable, and the read tracker, the AR
       register and the apply handshake could then see a mixed reset for a cycle.
     - medium
     - The timed copy takes two flops. The AXI side then enters a paint reset up to three edges
       late and ``ring_in_ready`` rises five ring cycles after the release, which the interface
       states.
     - ``+test=resets_paint``, ``+test=resets_ring``
   * - D-2
     - A ring reset that starts 1 ns after a paint reset ends was taken as both resets. The
       clear compared the own timed reset, which lags its port by several edges, with a
       two-flop copy of the other port, and the applied configuration was lost.
     - high
     - Both ports pass equal two-flop delays, and the clear waits for eight ``clk`` or three
       ``ring_clk`` cycles of overlap.
     - ``+test=resets_both``
   * - D-3
     - The output FIFO's head select indexed past its last entry for pointer values that never
       occur. Simulation reads an unknown there and synthesis any value, which kept the
       equivalence proof from an answer.
     - low
     - The select covers only the entries that exist.
     - equivalence of the routed netlist, run 021
   * - D-4
     - A 6-pixel span on resident texels is painted with ``pix_ready`` held low. Both groups are
       confirmed and wait in the output FIFO, the group control reads the pipeline idle a few
       cycles after the last confirm, and STATUS.IDLE, which is that flag ANDed with the
       walker's and the fill path's, reads 1 while ``pix_valid`` is high. The interface says
       IDLE covers the output FIFO. By the same reading IDLE also reads 1 while an apply's
       divider runs, which the interface excludes as well.
     - medium
     - Fixed in the final revision: the status snapshot takes IDLE only when every output FIFO
       credit is back at the group control and no apply is in progress, while the apply's own
       wait still ignores the output FIFO, so an apply under a low ``pix_ready`` still ends. The
       base RTL is frozen, so the base keeps the fault, and the interface states what its IDLE
       covers. Revision 1.1 of the base takes the same fix alone, without the final revision's
       longer confirm history, as an ECO on the base layout.
     - final revision's bench, ``+test=modulate_idle``; revision 1.1's bench, ``+test=idle``,
       which fails on the base RTL (``make test_idle_case``)
   * - M-1
     - MODULATE = 0x80402010 is applied and a 1,920-pixel span covers opaque white texels. A
       ring reset alone of 200 ns about 600 pixels in must leave every pixel at 0x80402010. If
       the reset reached the applied colour or the lane copies, the rest of the span would come
       out 0xFFFFFFFF, and no planned case would see it, because the base's reset runs keep the
       identity colour. A paint reset alone, both resets before an apply, a write of MODULATE
       while an apply is pending and resets across the colour's transfer were not tested either.
     - medium
     - Five reset and collision cases with a colour other than the identity are added to the
       final revision's bench. The argument that the colour needed no reset test is withdrawn.
     - final revision's bench, ``+test=modulate``: the ring reset, paint reset and both resets in
       mid-span with a colour applied, a write of MODULATE while an apply is pending, and 300
       reset trials across a colour-only transfer
   * - M-2
     - The plan judged the drop by the core average alone and put the new lane logic into the
       lane's band between its banks. Measured on run 021's layout, each lane's band is at 68.1
       to 69.2% after routing. One lane's drop takes it to 74.5 to 75.7% built for speed and to
       77.1 to 78.2% at the requirements' 8%, above the 75% at which the floorplan must route.
       The region beside the pixel output has only 18,600 to 25,300 um2 free, less than one
       lane's drop.
     - medium
     - The plan gives each zone's density from the base layout and budgets the drop at 8% as
       well as at the trial's figures. S12b and the colour copy go into the band next to the
       filter's output. The ECO checks every band's density (at most 71.5% placed) and the placed
       timing, and otherwise places the standard cells again inside the frozen outline, macros,
       pins and grid, which spreads the drop over the core (73.7% after routing at 8%).
     - run 024: with the base cells locked, 1,288 new cells found no site, and with them free the
       stage missed setup by 7 ns, so the standard cells were placed again (run 026)
   * - M-3
     - The plan promised exactly three pixels a cycle. A 1,921-pixel span of conflict-free hits
       takes 641 groups, 2.997 pixels a cycle from the first pixel to the last, and a 4-pixel
       span gives 2.0, so the statement could not be met or verified. The base's specification
       said the same across span boundaries.
     - low
     - The rate is one group of three positions a cycle with no empty cycle between spans, so a
       span of n pixels takes ceil(n/3) cycles at the port. The goal of 3.0 is measured on spans
       whose length is a multiple of three. Both revisions' documents say so.
     - ``FIGURE hit_pixels_per_cycle`` of the workload run over 1,920-pixel spans, on each
       revision
   * - S-1
     - A metal change takes a spare flop, as the fix of D-4 needs two. The scan stitching has
       connected every spare flop's Q to the next flop's scan input or to a scan output, and the
       metal change calls a spare free only while none of its outputs carries a net, so it finds no
       free ``sg13g2_sdfrbpq_1`` anywhere and stops. A flop taken by hand loses its scan net when
       Q moves to the new net, which leaves the next flop's scan input undriven and breaks the
       chain. The stage also has no step for a flop's reset pin, which stays on its tie.
     - high
     - Closed in release 1.6 by the rule of section Spare flops of the specification. A spare flop
       is free while its data input is tied and its output drives only the next scan input of its
       chain. A change moves its data pin and keeps its clock, scan and output nets, and the
       output net takes the new loads and the RTL register's name. Registers of the configuration
       synchronizer clear synchronously, so their reset pins stay on their ties.
     - ``make test_spare_check`` (fails on a taken flop whose output also drives a gate),
       ``make status-scan`` (the chains' lengths as the metal revision's, flushed), and the status
       revision's sign-off
   * - S-2
     - The premultiplied check was synthesized onto the spare types. With the large group's seven
       types alone the synthesis stops, because it needs a buffer type. With all ten gate types
       it takes 81 cells built for area (21 ``inv_1``, 16 ``a21oi_1``, 15 ``nor2_1``, 14
       ``o21ai_1``, 10 ``nand2_1``, 4 ``nor3_1``, 1 ``nand3_1``) and 86 timed at 2 ns, and never an
       ``xnor2_1``. The large group holds 8 each of ``inv_1``, ``a21oi_1`` and ``o21ai_1`` and no
       ``nand3_1``, and its 24 ``xnor2_1`` go unused. The rest must come from at least eight small
       groups within 150 um for the ``a21oi_1`` alone, while the lane grid puts one group within
       150 um of 23% of the band's sites, two of 61% and never more than four. The plan's count of
       about 60 is the large group's other gates, not what the logic needs.
     - high
     - The large group holds 102 cells in the mix of the area build with some margin: 24
       ``inv_1``, 18 each of ``a21oi_1`` and ``nor2_1``, 16 ``o21ai_1``, 12 ``nand2_1``, 4 each
       of ``nor3_1``, ``nand3_1`` and ``xnor2_1``, and 2 ``buf_4``. It stands at the centre of
       the colour's 32 registers, which lie at the east end of the lane band, 2,000 um and more
       from the error flag. The spare synthesis may use every type of the groups, a buffer among
       them.
     - spare synthesis of the premultiplied check, with the spares that the metal change takes
       by type and group
   * - S-3
     - The new OR joins the final revision's next state of the error flag at the flag's D pin, so
       it lies in series on the end of the configuration check path. That path is the final
       revision's tight one (+0.37 ns at the slow corner in release 1.2 by the draft's own figure,
       against a worst slack of +0.314 ns in run 035, and the base missed it by 0.108 ns in run
       011). The gate goes to a free spare up to 150 um from the middle of that path. Timed on the
       slow Liberty with the platform's wire resistance and capacitance (12% more for the
       sign-off), one spare stage driving 150 to 250 um costs 0.26 to 0.39 ns as ``nand2_1``, 0.42
       to 0.63 ns as ``o21ai_1`` and 0.53 to 0.80 ns as ``nor3_1``, before the extra wire on the old
       driver. The plan's whole cycle holds only for the comparison, not for the OR.
     - high
     - A trial of the change on the final revision's layout missed setup at the flag by 3.8 to
       4.8 ns, with the colour's comparison 2,000 um from the flag. The metal revision therefore
       judges the colour one cycle after the rest of the configuration, in APPLY_START. The
       colour loads only on the way into APPLY_CHECK, so the path from its registers to the flag
       has two cycles, which the metal revision's constraints give as a multicycle path.
     - formal proof of the two-cycle path (``make metal-multicycle-proof``), seen failing with
       the colour judged in APPLY_CHECK, and the metal revision's sign-off at the slow corner
   * - S-4
     - At the west and east ends the two columns of groups stand 200 um apart in a zone 444 um wide,
       and the four rows stand 194 um apart. Sites at the outer edge, at its corners and half-way
       up between two rows, are 155.7 um from the nearest group, and the next one is 315 um away.
       The plan gives 141 um, the floorplan check of the final revision allows 160 um, and the
       metal change stops beyond 150 um, so the check passes a layout whose corners the change
       can't reach. Where a site sees one group, as at 23% of the lane band's sites, a change of
       D-4's size only fits because the OR3 can be built from the group's second ``nor2_1``, a
       ``nand2_1`` and its third inverter. A change that needs a second ``nor3_1`` or a fourth
       inverter there finds none.
     - medium
     - The end zones get three columns 150 um apart, which brings every site within 122 um. The
       floorplan check fails any site more than 141 um from a group.
     - floorplan check of the final revision (122 um at the ends, 128 um in the lane band)
   * - S-5
     - Each group's flops are put on ``ring_clk`` when the group stands east of the bank rows
       (x above 3,426 um), and on ``clk`` otherwise. The ring node's cells do not keep to that
       line (a ``nand2_1`` of the ring node stood at x = 3,401 um in run 015), so the dense groups
       over the ring node west of it have ``clk`` flops. For a ring-domain change at (3,401, 391)
       um, the lane group 74 um away and the dense square from x = 3,302 to 3,402 um offer only
       ``clk`` flops, and the nearest ``ring_clk`` flop is 176 um away unless the ring node also
       fills the next square east. A paint-domain unit that spills east of the line gets
       ``ring_clk`` flops in the same way.
     - medium
     - A group's flops take the clock that most of the eight nearest flops trace back to, through
       clock gates and buffers.
     - the spare stage's log, which gives each group's clock
   * - S-6
     - The revision field is set to 0x03 by moving bit 0's loads from its tie-low cell to its
       tie-high cell. Synthesis keeps both cells, but the unread one drives a net without a load,
       so the placer has no reason to keep it beside its pair and may leave it anywhere in the
       core. The move can then need a wire of a millimetre or more from a tie cell, routed on
       Metal2 to Metal4 alone.
     - medium
     - The spare stage places each bit's two tie cells side by side where the placer put the one
       in use, and fixes them. A first trial then found the unused tie-high's pin shut in by a
       clock wire on Metal2, so Metal2 stays off the unused ties' pins until routing is done.
     - the metal change's stage, which moves bit 0 to its tie-high, and the bench's ID check on
       the metal revision's netlist
   * - S-7
     - A spare flop can be given the data of another clock domain. The specification keeps every
       synchronizer behind its wrapper, the crossing check finds synchronizers by their names,
       and the scan stitching keeps a chain from ending on a first stage by name. Spare flops
       carry spare names, so a crossing made of them is reported as unsynchronized, and a chain
       may end on its first stage.
     - low
     - The plan states that a metal change adds no crossing between ``clk`` and ``ring_clk``.
       A change that needs one waits for a revision of the base layers.
     - crossing check in the metal change's sign-off
   * - S-8
     - The change routes only on Metal2 to Metal4 with Via4 blocked, the spare mix holds no
       antenna diode, no cell may be added, and any antenna violation stops the stage. By the
       kit's cumulative ratio of 200, a gate of ``inv_1`` (0.2418 um2) takes about 48 um2 of metal
       before it is joined to its driver, about 240 um of minimum-width wire. The repeated nets of
       150 um and more that the plan expects can reach that limit with no repair left.
     - low
     - Not taken. The stage buffers a new net every 400 um at most, and the sign-off's antenna
       check judges the metal revision. A violation would need a diode that the groups do not
       hold.
     - antenna check of the metal revision's sign-off
   * - G-1
     - The plan said that S7 keeps a second copy of the lookup key but not when it loads. Frozen
       through a replay, the copy would still hold G+2 while S8 looks G up again: G, missing tile
       A, would hit the slot of G+2's tile B and be confirmed with B's texels. The frozen
       sequence number, read enable and split flags would make G's miss reports look younger,
       leave a part group's other lanes unread and read a wrap seam's bank once.
     - high
     - The copy, the split flags and the read enable load whenever the S7 registers do, from the
       replay buffer during a replay, whose entries carry the split flags too. The RTL did so; the
       specification now says it.
     - bench runs misses and folds (misses in consecutive groups, odd sizes under wrap) on the
       grade's RTL and netlists; no assertion inside the design, as the bench is locked
   * - G-2
     - The plan registered the valid and present masks without tying them to the tag write
       register. A slot whose VALID tile X is replaced by tile Y would keep its old mask for a
       cycle after the copy holds Y, or hold its new mask while the bypass still compares, and a
       lookup of Y would hit slot v on X's texels.
     - high
     - The masks drop a slot in the cycle in which its write stands in the write register, and the
       bypass then compares the written tag and its state alone. The RTL did so; the
       specification now says it.
     - ``make lookup-proof``, k-induction at every lane's lookup with the tag store and the
       fill bus, at three lanes and at one lane: every lookup hits a slot exactly when the slot
       holds its tile as VALID, and reads each texel of a hit from its bank at that slot's
       address, the cycle after the write register takes a new tile included.
       ``make test_lookup_proof`` fails with masks a cycle late, and with a bank address that
       takes its slot from the copy alone, at both counts. Bench run misses
       (``replace_valid``) fails the masks' fault at two lanes
   * - G-3
     - The budget table said that every AXI input goes straight into a register, with one
       exception. Read literally, ``axi_arvalid`` could not fall on the edge after its transfer,
       and with ``axi_arready`` high the same read would be taken twice.
     - high
     - ``axi_arready`` reaches the AR valid flop in its own cycle, which the table now names as the
       second exception beside ``axi_rvalid`` into ``axi_rready``. The RTL kept that flop as the
       metal revision has it.
     - the bench's AXI monitor in every run (one transfer per read, no ID issued while
       outstanding) and the sign-off's setup check of that path
   * - G-4
     - The 0.5 ns lead of the banks was derived without the 5% derates. At the Liberty's worst
       clock to DOUT of 5.43 ns, with a capture group one pad early, the read misses by up to
       0.17 ns; at a real DOUT load of about 10 fF (5.22 ns) it passes. A late bank is left
       unpadded and loses lead silently.
     - medium
     - The lead stays 0.5 ns, resting on the real DOUT loads, and the specification derives it
       with the derates. A bank that misses its lead fails the sign-off's slack check, which
       times every bank read at the slow corner with OCV.
     - sign-off slack of the faster grade, with the worst bank read and bank address slacks in
       run 043
   * - G-5
     - The apply's idle condition was not stated for the new span port register and queue. A span
       taken on the last edge before ``span_ready`` falls, still in the port register, could let
       an apply load under it.
     - medium
     - The span input's busy flag, ``span_ready`` and the spans that the walker sees are the metal
       revision's cycle by cycle, so a span in the port register or queue holds the apply off.
       The specification now says it.
     - bench run apply (an apply under a continuous span stream), and ``make fast-span-proof``
       with its failing case ``make test_fast_span_proof``
   * - G-6
     - "Registered at the apply" left the load of the fold's size constants open. Loaded after
       the configuration, a ring reset and then a paint reset during an apply could leave the old
       size in the fold while the configuration holds the new one.
     - low
     - The constants are registered every cycle from the applied configuration, as the RTL does
       and the specification now says.
     - bench runs cdc_sweep, resets_paint, resets_ring and apply
   * - G-7
     - The colour check's row gave two raw periods, 11.478 ns, where the table's other rows take
       off the uncertainty, and the two-cycle proof stood on the metal revision's RTL only.
     - low
     - The row reads 11.288 ns, and the proof and its failing case run on the grade's sources.
     - ``make fast-multicycle-proof`` and ``make test_fast_multicycle_proof``
   * - G-8
     - *Shingle-PG interface* had nothing on the grade: its ID rows stopped at 0x53504703 and its
       clock row gave 158.4 MHz, so a bench written from it could not check the grade's ID.
     - low
     - The interface has a section on the faster grade with its clock and ID.
     - the bench's ID check with the expected value 0x53504704 (``eco/fast_id.patch``)
   * - L-1
     - The plan gives ``SHINGLE_PG_LANES=1`` to the bench, but the testbench's package fixes
       ``LANES`` at 3 and the ID at 0x53504703, the workload run asks for three pixels a cycle,
       and the reference model makes the cases for three lanes (fold bounds over groups of three,
       ``lock_lane1`` and ``lock_lane2``). On the derivative the workload run reads ID 0x53504705
       and gets ``pix_mask`` 1'b1 where it expects 3'b111, and stops at its error limit. No bench
       run can judge the derivative, and neither can the power and IR checks that run the
       workload.
     - high
     - The bench takes the lane count of the design description: the testbench's package reads
       ``SHINGLE_PG_LANES`` (3 unless set), the workload run asks for ``LANES`` pixels a cycle,
       and the cases hold the fold replays of each lane count. The derivative's copy expects ID
       0x53504705 through ``eco/single_id.patch``, as the faster grade's does its own.
     - bench runs workload, misses, folds, resets_paint, resets_ring, resets_both, cdc_sweep and
       apply on the derivative's copy, and the sign-off's power and ir checks
   * - L-2
     - The unit table gives the group control seven credits and a FIFO of seven groups. The
       derivative keeps S12b, so a credit comes back eight cycles after its confirm (section
       Latency and throughput of the final revision), and a group without a credit is replayed
       for three cycles. Seven credits then confirm seven groups in ten cycles, 0.7 pixels a cycle
       at one lane, under the goal of 1.0.
     - medium
     - The table gives eight credits and a FIFO of eight groups, seven entries beside the output
       register, as the final revision has them and the derivative's RTL keeps them.
     - bench run workload at one lane, ``bench_hit_pixels_per_cycle`` at least 1.0
   * - L-3
     - The derivative's sign-off configuration includes the common settings and with them the
       base outline's 336 feed points a net, up to x = 3,728 um and y = 760 um. 175 of each net's
       points lie off the derivative's die of 2,100.0 x 706.9 um, on no stripe, and an included
       table can't be overridden. The estimate of 0.08% also scales the drop with the stripes'
       length, 0.101% x (707/782)^2, though the feeds stand on every stripe every 100 um, so the
       length does not enter. The final revision's worst node lies on a Metal1 rail beside a strong
       clock buffer between two stripes (run 036), so about its 0.09 to 0.15% is to be expected.
     - medium
     - The derivative gets its own feed points from its layout (``make single-feed-points``, 23
       stripes by 7 strap pairs, 161 a net), and the power sources move out of the common settings
       into a file for each outline. The estimate is given as about the final revision's drop,
       1.1 to 1.8 mV, which still leaves the 90 um pitch far inside 3%.
     - the sign-off's ir check of the derivative
   * - L-4
     - Three columns 150 um apart in each 551 um end zone stand at x = 128, 278 and 428 um in the
       west, with rows at y = 91, 266, 441 and 616 um. The row site at the strip's west edge
       halfway between two rows, at 3.4 and 353 um, then lies 152 um from the nearest group, over
       the 141 um that the floorplan check allows. The flow now takes four columns, but the plan
       still says three.
     - low
     - The section gives four columns 150 um apart in each end zone, 16 groups there and 64 in
       all, with every row site within 119 um of a group.
     - ``make single-check-floorplan``, reach of the spare groups at 141 um
   * - L-5
     - The plan puts about 340 flops in each paint chain, sharing the ring domain's flops among
       them. The first placement stitches 15 paint chains of 317 flops and a ring chain of 770,
       which sets the shift length. The north row counts 30 scan pins where 16 chains have 32, so
       that edge carries 102 signal pins. Chains 6 to 11 lie between the banks' outer edges, where
       the north edge has no window but the full centre channel, so their ports stand in the end
       windows, up to about 1.25 mm from their flops (chain 9's ``scan_in`` at x = 11 um, its
       flops at x = 1,020 to 1,184 um), not beside their slices.
     - low
     - The section gives the chain lengths, 317 flops and 770 on the ring clock, which sets the
       shift at 770 cycles as 768 did in the base, 32 scan pins and 102 pins on the north edge.
       It places chains 0 to 9 in the west window and 10 to 15 in the east, with scan wires of up
       to about 1.25 mm that the sign-off times in both modes.
     - ``make single-scan``, ``make single-check-floorplan`` (pins on their edges), the sign-off's
       slack check in ``func`` and ``shift``
   * - L-6
     - The zone table puts the filter in the middle band where the four bank outputs meet, the
       pixel output above the pixel port and the group control in the east. The first placement
       puts the filter, S12b and the output FIFO in the west zone at x = 17 to 537 um and the group
       control at x = 637 to 736 um. S10's quad registers stand beside the filter at x = 274 to
       492 um, up to about 1.2 mm from the captures of banks 1 and 3 at x = 1,109 to 1,483 um,
       and the pixel port registers stand 0.5 to 0.95 mm from the pixel pins. The timing budgets
       have no row for either hop.
     - low
     - The section describes the zones as placed and names the two hops, from the bank captures
       to S10 and from the pixel port's registers to the pins. Both keep only their own logic and
       repeaters, and the sign-off's slack check times them.
     - the sign-off's slack check at the slow corner, ``make single-path-classes``
   * - L-7
     - The size correction says that the lanes hold 54% of the three-lane netlist's cells, so one
       lane takes 45% off. Two lanes of 54% are only 36% of the netlist. The other 9 points come
       from units outside the lanes that scale with the lane count. The walker goes from 15,402 to
       12,985 cells, the miss queue from 3,469 to 1,801, the divider from 1,973 to 900, the group
       broadcast from 728 to 205, the fill bus from 589 to 99 and the top from 1,499 to 1,073,
       6,597 cells in all.
     - low
     - The section derives the 45% from both parts. The planned size of about 41,500 cells rests
       on the derivative's own synthesis and stands.
     - ``make single-synth-units``
   * - L-8
     - *Shingle-PG interface* has nothing on the derivative. Its ID rows stop at 0x53504704, its
       examples assume three lanes, and it does not say that ``pix_mask`` is one bit and
       ``pix_data`` 32 bits. A bench written from it could not check the derivative's ID.
     - low
     - The interface gets a section on the derivative with its ID, its port widths and an example
       of its transfers.
     - the bench's ID check with the expected value 0x53504705 (L-1)
   * - C-1
     - The plan said the refused colour's register meets one cycle where it is placed. The stage
       put it beside the snapshot registers, where it taps ``colour_invalid`` after three of the
       metal revision's repeaters at about 8.04 ns. Its path from ``cfg[3]`` then arrives at
       8.383 ns at the slow corner against 7.319 ns required, 1.064 ns short, and even a free flop
       25 um from the comparison misses by about 0.3 ns.
     - high
     - The register takes the comparison in APPLY_START, as the error flag does, so the path has
       two cycles. ``constraints/status.sdc`` gives it as a multicycle path and finds the register
       by its output net, and the colour check's proof also asserts that the register holds
       outside APPLY_START. The specification now says so. A placement by timing was not added,
       since with two cycles every new path keeps at least +1.752 ns of setup (run 049).
     - ``make status-multicycle-proof`` and its failing case ``make test_status_multicycle_proof``,
       ``make test_status_sdc``, the sign-off's slack check
   * - C-2
     - After a refused colour, the next apply of a valid one clears CONFIG_ERROR on the edge into
       APPLY_START, while the refused colour's register, judged in APPLY_START, keeps its 1 for
       one more cycle. A snapshot loaded then carries COLOUR_ERROR = 1 with CONFIG_ERROR = 0. In a
       simulation of 60 such pairs every valid apply showed it on the paint side for one cycle,
       and 24 ring edges copied it. A paint reset whose timed copy falls in APPLY_START stretches
       it to 52 ``clk`` cycles.
     - low
     - The register clears in APPLY_CHECK and sets in APPLY_START, on the edges on which
       ``cfg.error`` takes its parts, so COLOUR_ERROR never reads 1 while CONFIG_ERROR reads 0.
       The RTL and the spare logic do so.
     - bench run apply on the status revision (refused then valid colour), and
       ``make status-multicycle-proof``, whose assertion allows the clear in APPLY_CHECK
   * - C-3
     - The interface bounds every status copy at 16 ``ring_clk`` cycles. The snapshot that the
       paint side holds while the ring domain is in reset is the first copy after it. A refused
       colour applied during a ring reset alone of 1 us, after a paint reset, showed 0 at the
       first read after the ring reset while the paint side had held 1 for about 50 ring cycles.
       This holds for every status copy of every revision.
     - low
     - The interface now says that the first copy after a ring reset alone can be as old as that
       reset, and that the bound holds again from the next copy. No design change.
     - none by a bench run; the statement is the interface's (section Registers)
   * - C-4
     - *Shingle-PG interface* and the verification notes had nothing on the status revision: no
       ID 0x53504706 and no row for STATUS bit 6, so a bench could not be written from them.
     - medium
     - The interface has a section on the revision with its ID, the bit's row, its relation to
       CONFIG_ERROR and an example, and the verification notes describe its cases.
     - the bench's ID and STATUS checks for the revision (``eco/colour_status_bench.patch``)
   * - F-1
     - A corner-seam group (four phases) whose first phase misses, with no older group waiting
       for its decision: the replay reloads phases 0 to 2 and holds phase 3 in S6. The group was
       counted as issued only when its last phase entered S7, so no group was outstanding, no
       miss could allocate, and the group was replayed for ever. Simulated on span (12, 12, 3)
       of a cold 13 x 13 wrap texture: no pixel and no read in 40,000 cycles. Spans (9, 5, 6),
       (9, 12, 1), (12, 12, 3) hang the same way behind a replayed group.
     - high
     - A group counts as issued when its first phase enters S7, so it is the oldest unconfirmed
       group, with its tiles locked and its misses allocated, from its first phase on.
     - bench run folds (the cold corner and the corner behind a replayed group)
   * - F-2
     - The pipeline protocol model knew only two phases and a fold in lane 0, so it could not
       reach F-1, and the protocol notes still described a phase committed on replay.
     - medium
     - The model sends every phase from S6 with four phases and folds in any lane, and the notes
       describe the new rule.
     - protocol model (pipeline), ``make model``
   * - F-3
     - The plan said a phase advances when every lane read it. The lane reports ok only when
       every tile of its quad hits, so a lane whose first phase reads a cached tile while its
       second tile is missing replays the first phase too. Pixels are equal either way.
     - low
     - The plan now states the RTL's rule: every quad of every valid pixel hits and no bank read
       in the phase is written by a fill.
     - the specification (section Decision loop)
   * - F-4
     - The interface gave every group at the seam of an odd size under wrap an extra cycle. At
       size 1 the quad is one texel and no cycle is added.
     - low
     - The interface now names two different texels of one bank, at an odd size of 3 or more.
     - bench run folds (folds_1x1 and the seam cases)
   * - F-5
     - Three sentences were stale: the faster grade's hit latency without the folded cases, the
       latency counted from a first quad where the first group decides, and the base RTL called
       frozen although the change edits it.
     - low
     - The three sentences are corrected.
     - the specification
   * - P-1
     - Proposal to lock the size at 105,000 cells, because a ceiling of twice the plan cannot
       catch a netlist far above it.
     - low
     - Not taken. Cell counts are estimates until the first synthesis, and synthesis settings
       alone move the count by half. The machine's fit, about 150,000 cells in one level at
       130 nm, is checked at the first synthesis, where the lane count may go below its range.
     - cell count of the first synthesis, sign-off size check
   * - P-2
     - Proposal to lock a goal on the sign-off tool's clock latency figure, so that the
       insertion delay is bounded.
     - low
     - Not taken. That figure counts only the level's registers and not the SRAM clock pins,
       while the 3.0 ns limit covers every sink of ``clk``. The project's own script measures
       every sink at every corner, and ``make signoff`` fails on it.
     - insertion delay script in ``make signoff``
