=========================
Shingle-PG verification
=========================

We verify the paint generator at its ports against a bit-exact reference model. The model and
the testbench were written from *Shingle-PG interface* and *Shingle-PG specification* only. The
testbench sees the design as one instance, ``dut``, drives every input port and checks every
output port. It never looks inside the design.


Reference model
===============

The model (``model/paint_model.py``) computes the pixel values of *Shingle-PG interface*,
section Pixel values: the exact transform with the -1/2 offset, reduction modulo the period for
wrap and mirror, per-pixel saturation for clamp, truncation to 16.8, the fold of both quad
indices, the bilinear blend with its rounding, the five texel formats and the premultiply. It
also lists the tile rows that the spans of a case need (every texel of every quad, weight 0
included) and the number of extra fold phases of the spans' groups.

``model/make_cases.py`` builds every case and writes it into ``tests/cases/`` for the testbench,
in the layout that the README there describes. ``make cases`` runs it. Each case is small, so
that all runs fit the 40 s that sign-off allows.


Testbench
=========

The testbench top is ``shingle_pg_tb`` (files in ``tb/``, list in ``tb/bench.f``).

==================  ==========================================================================
Part                Work
==================  ==========================================================================
shingle_pg_tb       Clocks (``clk`` from ``+period_ns``, ``ring_clk`` 20 ns), resets, the runs,
                    the case store and the verdict.
tb_ring_master      Sends ring messages in order through ``ring_in_*``, holding each through a
                    ring reset until taken. Checks every message on ``ring_out_*``: the answer
                    to each WRITE and READ of the node, and every other message unchanged and
                    in order. Checks that ``ring_in_ready`` and ``ring_out_valid`` are low in a
                    ring reset and that an outgoing message stays until taken.
tb_span_driver      Offers queued spans with optional gaps, holds a span until taken and reports
                    each accepted span with its expected pixels. Checks ``span_ready`` low in a
                    paint reset.
tb_pixel_checker    Compares every group with the model in span order: mask and all valid
                    pixels. A span may carry two expected pixel sets when either configuration
                    is legal, and then must match one of them as a whole. Checks
                    ``pix_valid`` and ``pix_mask`` low in a paint reset, known after it, and the
                    group held until taken. Measures throughput and hit latency.
tb_axi_memory       AXI4 read slave over 1 MB of texture memory, with random latency,
                    out-of-order and interleaved beats by ID, ARREADY stalls, a limit on
                    outstanding reads, SLVERR beats by address, stray beats with IDs that are
                    not outstanding, oldest-first service and a fabric reset.
tb_axi_monitor      Checks every read request: ARSIZE 3 and INCR, ARLEN by format, address
                    aligned to its burst, no 4 KB crossing, no ID that is outstanding, and a row
                    the applied texture needs (which also keeps rows below the height). Checks
                    that a request is held with its payload until ARREADY, through a paint reset
                    too, that no new request appears from the fourth edge of a paint reset, and
                    that ``axi_rready`` is low only in the fill path's cycles after a beat (1 for
                    16-bit formats, 3 for A8) and is high from the fourth edge of a paint reset.
                    Counts the reads of each row since the last apply.
==================  ==========================================================================

Every module counts its errors, and each error line starts with ``BENCH ERROR`` and gives the
time and the ``clk`` cycle. The run ends with ``BENCH PASS`` only when the count is 0, and stops
early after 40 errors. A watchdog ends a run that goes on too long (2 ms of simulated time, 6 ms
for cdc_sweep), and every wait in the runs has its own limit. ``+trace`` prints every ring
message, accepted span, read request, beat and reset.

Checks made after every case
----------------------------

* Every row that the spans need was read after the apply. When the case needs at most 16 tiles
  and no paint reset came between, every row was read exactly once.
* STATUS, read once the status copy has had time to reach the ring: APPLIED 1, APPLY_PENDING 0,
  IDLE 1, CONFIG_ERROR and READ_ERROR as the model expects, and ID_ERROR 0 unless the run sent
  stray beats.
* COUNT_SPANS, COUNT_PIXELS and COUNT_FETCHES equal the spans accepted, the pixels delivered
  and the AR transfers since the last paint reset.
* An apply on an idle block completes within the bound of *Shingle-PG interface*, section
  Configuration and apply.

A case whose configuration is invalid must take its spans and then give no pixel and no read for
300 cycles.


Runs
====

``make bench`` builds the testbench in Verilator (``--binary --timing``, into
``build/bench/verilator``) and runs every run. ``make bench-sim`` runs them in the simulator.
Each run is selected by ``+test=NAME``. random_start also takes ``+seed=N``.

============  ===================================================================  ==============
Run           Drives and checks                                                    Covers
============  ===================================================================  ==============
workload      A 32 x 32 wrap texture. One 1,920-pixel span brings all 16 tiles     DR-11, R5
              in, then six 1,920-pixel spans back to back with ``pix_ready``
              high. Throughput over the six spans must be at least one pixel a
              cycle for each lane (3 with three lanes) and the hit latency of the
              first at most 20 cycles. Register read-back, ID, unmapped and
              read-only registers, pass-through messages. Each row read exactly
              once. This run also gives the activity for power.
misses        Misses that move from lane to lane in consecutive groups; steps of   DR-1, DR-2,
              two tiles per pixel on tile corners, so every group needs 12 new     G-2
              tiles, first with random latency and then with rows answered in the
              first cycle after their address; a group missing two tiles on
              different lanes, repeated at each fabric latency from 0 to 12.
              Locks: sixteen tiles resident, then a group in which one lane alone
              hits a resident tile while the others miss, for each lane in 16
              rounds, or with one lane a quad that holds the resident tile and a
              missing one. Each round starts with a paint reset, and in round r
              the hit tile is the (r+1)th fetched and r more tiles evict first,
              so that a victim choice rotating from slot 0 reaches its slot. Its
              rows must be read once. Last, a VALID victim replaced: sixteen
              tiles resident, a group whose lane 0 asks for its second tile once
              its first is VALID while lane 1 misses a third, and the groups
              behind it look up the evicted tiles. In 32 trials the last row of
              lane 0's first tile is held back 20 to 51 cycles, which moves the
              completion of lane 1's tile across the second allocation.
folds         Width and height 13 under wrap with the corner seam, 13 x 1, 1 x     DR-3, R2-2, F-1
              13, 1 x 1, a diagonal walk over a 13 x 13 texture, mirror at odd
              sizes, mirror at 200 x 200 and clamp at 256 x 256 walked so that
              every lane folds indices from 256 up on both axes, and H = 5 with
              y0 = 4 and y1 = 0 in every group, once more with ``pix_ready`` at
              50%. Every span of each fold case that fits the cache is timed
              again with ``pix_ready`` high: alone, with a hit latency of at
              most 20, and twice back to back, where the second copy adds
              exactly its groups and their extra phases, with COUNT_REPLAYS
              unchanged. ``folds_13_seams`` puts the first group on the corner
              seam in each lane, on one seam and on none, and the run prints
              the worst latency as ``FIGURE hit_latency_cycles``.
              ``folds_13_cold_corner`` and ``folds_13_corner_after_miss``
              start on an empty cache with a corner-seam group that misses at
              its first phase, alone and behind a replayed group, so a design
              that replays it for ever fails the wait for its spans.
              ``folds_51x59`` wraps a 51 x 59 texture, so that with the other
              cases bits 1 to 5 of each axis's last index take both values in
              S6's seam compare.
reduction     W = 1000 wrap with A = 1.0 and C = 31000.0 over 1,920 pixels (the    DR-4, R2-1
              16.8 integer part would pass 32,767 at pixel 1,768); steep A with
              large C in wrap and mirror at W = 300, 77 and H = 7, 5; clamp with
              a 200-pixel span starting at u = -100, one starting right of the
              texture with negative A, and steps of 37.5 texels per pixel with C
              = -32,767. XFORM_A is written with bits [31:24] set.
formats       100 x 100 textures in all five formats with different modes, a       DR-9
              pitch of 400 for ARGB8888 and a base not aligned to 32 bytes: these
              set CONFIG_ERROR, take their spans and give no pixel and no read.
              The next valid apply clears CONFIG_ERROR.
resets_paint  Paint reset with eight reads outstanding and no beat returned; the   DR-5, DR-6,
              fabric returns the old beats first after the release, and every new  R2-3, R2-4
              request must use a drained ID. Paint reset with seven reads
              outstanding and an eighth held by ARREADY low, which must stay on
              the port until taken. A span offered through the reset, and one
              offered in the first cycle after the release, must be taken within
              7 cycles and painted with the kept configuration. With A8 texels,
              resets 2 ns, 0.5 ns and 50 ps before and 50 ps after an edge at
              which a beat waits with ``axi_rready`` low, and a stray beat inside
              the reset, which must not set ID_ERROR.
resets_ring   Ring reset while spans stream with gaps and ring reads run, with a   R2-6
              response held in the node by ``ring_out_ready`` low. Painting goes
              on and every pixel is checked. Afterwards the registers read 0 and
              the counters and APPLIED survive. After two more ring resets
              ``ring_in_ready`` must rise within 5 ring cycles of the release,
              and a write offered through the one and in the first cycle after
              the other must be taken at the first edge with ``ring_in_ready``
              high.
resets_both   Both resets together at 200 ns with reads outstanding (the fabric    DR-5, DR-6
              port is reset too), then overlapping by 100 ns, paint first and
              ring first. After each, APPLIED and the registers read 0, a waiting
              span is not taken until the next apply, and then it is painted.
              Then a ring reset 1 ns after a paint reset ends, and a paint reset
              1 ns after a ring reset ends. The resets never overlap, so each
              acts alone: APPLIED, the configuration and the ring's status copy
              stay (STATUS is also read during the paint reset), ``axi_rready``
              stays high, and spans are painted with the kept configuration.
cdc_sweep     An apply from one small configuration to another, with a paint or    DR-7
              ring reset of 200 ns asserted at offsets from the edge that takes
              the request across the whole transfer: steps of 0.93 ``clk`` period
              over the first 250 ns and the last 250 ns of the transfer (the
              request and acknowledge crossings), 1.13 ``ring_clk`` periods in
              between. Then a ring reset 25 to 45 ns after that edge followed by
              a paint reset 3 to 70 ns after its release, so that the paint reset
              meets an apply whose request the ring reset withdrew. After a paint
              reset the new configuration must be in force; after a ring reset
              either the old or the new one, never a mix. COUNT_SPANS read during
              a paint reset must be the old value or a new count, never another
              value. Every trial ends with STATUS and COUNT_SPANS checked. The
              status copy runs all the time, so the same trials sweep the reset
              across it. Between two trials, a paint reset of exactly 200 ns from
              179.999 ns before 2^20 ns (1,048,576 ns), where real times in
              nanoseconds change their spacing, must pass the length check, which
              counts whole picoseconds.
apply         A new texture and transform applied under a continuous stream of 14  DR-8, R2-5
              spans. Spans taken before ``span_ready`` must fall (2 ring and 5
              ``clk`` cycles after CONTROL is written) must match the old
              settings as a whole, later ones the new. A register write and a
              second CONTROL write while the apply is pending must change
              nothing. Then the image is rewritten at the same base and applied
              with a new transform, and rewritten again and applied with no
              register changed: both must be read again and painted from the new
              memory.
axi_errors    Whole rows and single beats answered with SLVERR must paint          DR-9, rule 7
              transparent black texels and set READ_ERROR. A stray beat on an
              idle port and stray beats among real ones must be dropped and set
              ID_ERROR. An apply clears both. Then twelve status order trials:
              the beats are held until a row with an error waits, a stray beat
              is sent, and eight cycles later the error row goes first, while
              STATUS is read back to back. No read may show READ_ERROR without
              ID_ERROR, since a read shows the paint side at one moment.
random_start  Five cases in an order drawn from ``+seed``, each with random        resets from
              ``pix_ready``, span gaps, ARREADY stalls, latency and interleaving,  random state
              and random ``ring_out_ready``. Random start states of the design's   (with the
              flops come from sign-off's gate-level runs, which repeat every run.  gate runs)
============  ===================================================================  ==============

Scenarios of the protocol models
--------------------------------

*Shingle-PG protocol models* lists scenarios for the bench. The runs cover them as follows.

=========================  ====================================================================
Scenario                   Where
=========================  ====================================================================
valid_meets_allocation     misses, the two-tile group at every fabric latency from 0 to 12.
evict_pending              misses (misses_steep) and resets_paint: full cache with locked and
                           pending slots; pixels and the row list are checked.
merge_two_lanes            misses, the two-tile group: two lanes miss one tile, and each row
                           must be read exactly once.
fill_before_pending        misses, misses_steep with rows answered in the first cycle.
young_miss_no_allocate     misses, misses_steep (12 new tiles in every group).
lock_hit_tile              misses, lock_hit_tile: sixteen tiles resident, then a group whose
                           lane 2 hits tile 0 while lane 0 misses a seventeenth tile. Tile 0's
                           rows must be read once. The victim order is not visible at the
                           ports, so the case runs sixteen times to meet a rotating choice at
                           tile 0's slot.
fold_after_miss            folds, every case starts with an empty cache.
fill_write_collision       every run with misses, where fills and hits meet at random.
consecutive_misses         misses (misses_lanes).
folded_replay_progress     folds, folds_h5 with ``pix_ready`` at 50%.
interleaved_rows           every run with misses, with interleaved beats, and the two-tile
                           group.
=========================  ====================================================================


Final revision
==============

The final revision, ``shingle_pg_modulate``, is tested by the same testbench with the changes of
its patch, which ``make modulate-src`` applies to a copy of the RTL, testbench, model and cases
under ``build/modulate/src``. In the copy the model multiplies every pixel by the applied colour,
the testbench writes MODULATE where a case gives a colour, expects the ID 0x53504702 and reads its
cases from the folder that ``+cases`` names, and ``tb_pixel_checker`` also takes expected pixels
that the testbench computes itself. The copy's sign-off names the patched cases with ``+cases`` on
every run.

The cases whose names begin with ``modulate_`` come with the patch. They are the files that the
command of ``make cases`` (``python3 model/make_cases.py --out tests/cases``) writes in the patched
copy, which first checks the modulate arithmetic against round(f · m / 255) for all 65,536 pairs
of 8-bit values and writes nothing on a mismatch. Written again in the patched copy of commit
ad28286, they are identical to the patch's files. Every other case leaves MODULATE at its reset
value, the identity colour, so its files are the same for both revisions.

``make check-function-modulate`` runs the sign-off's bench, coverage and mutants checks on the
patched copy. The final revision has twelve runs too. folds and reduction run one after the other
in one simulation (``+test=folds,reduction``), and the twelfth run is
``+test=modulate,modulate_idle``. The other runs are those of the base revision, with the final
revision's ID.

=============  ===================================================================  ==============
Run            Drives and checks                                                    Covers
=============  ===================================================================  ==============
modulate       MODULATE reads 0xFFFFFFFF after power-on and reads back six written  R7, M-1,
               patterns, and writes of XFORM_F and of the unmapped address 0x0F     DR-7
               leave it unchanged. Cases with the identity colour, which gives the
               base revision's pixels, with the zero colour, with the identity
               written again over another colour, with three pseudo-random
               premultiplied colours over the formats and wrap modes, and with a
               colour whose channels exceed its alpha. A 13 x 13 ARGB1555 wrap
               case with a fourth such colour, ``pix_ready`` at 50% and span gaps.
               Every filtered value from 0 to 255 (an A8 ramp) under 64 colours,
               so that each of the 65,536 pairs of filtered value and colour
               channel is met once and checked against round(f · m / 255), which
               the testbench computes itself. A new colour, and only the colour,
               applied between two spans of a stream, where each span must show
               the old or the new colour as a whole. MODULATE written 600 pixels
               into a 1,920-pixel span, and written again while an apply is held
               open by outstanding reads. A READ returns the new value at once,
               and the pixels change colour only at the next apply, which takes
               the value of its own request. Resets with a colour applied, 600
               pixels into a 1,920-pixel span. After a ring reset alone the span
               keeps its colour, and a READ of MODULATE offered in the first ring
               cycle after the release is taken within 5 ring cycles and returns
               0xFFFFFFFF. After a paint reset alone a span offered in the first
               cycle after the release is taken and painted with the applied
               colour, and MODULATE keeps a write made before the reset. After
               both resets MODULATE reads 0xFFFFFFFF, APPLIED is 0, no span is
               taken for 200 cycles, and the first apply paints with the identity
               colour. Last, each reset alone at the offsets of cdc_sweep across a
               transfer that changes only the colour, and both resets together at
               offsets from 0.3 ns to 900 ns into it, each followed by the same
               checks as after both resets.
modulate_idle  A 6-pixel span on resident texels with ``pix_ready`` held low, so    D-4
               that both groups wait in the output FIFO. STATUS must read IDLE 0
               then, also in every read during an apply, which must still end
               within the bound of *Shingle-PG interface*, section Configuration
               and apply, and leave the six pixels waiting. Once ``pix_ready``
               rises exactly six pixels must leave, checked against the model,
               and IDLE must read 1 again. During an apply on an empty block at
               least one STATUS read must show IDLE 0.
=============  ===================================================================  ==============

Checks of the final revision
----------------------------

Besides its sign-off, ``make signoff`` runs the project's own checks on the final revision's RTL
and layout. Each is a make target that can also run alone.

============================  ====================================================================
Target                        Checks
============================  ====================================================================
modulate-xcheck               Four-state simulation of the patched RTL. No control output may be
                              unknown after reset.
modulate-scan                 Scan shift through every chain of the final revision's routed
                              netlist.
modulate-equivalence          The final revision's routed netlist against its RTL.
supply_check                  The supply wires and vias of the final revision's layout against
                              those of the base, layer by layer. ``test_supply_check`` must see
                              it fail on a copy of the base with one Metal5 stripe moved.
modulate-clock-checks         Insertion delay at every paint-clock sink and skew of the port
                              registers, with the base's limits.
modulate-check-floorplan      Utilization, keep-outs, pin sides, macro orientation, chains and
                              routing layers against the floorplan.
============================  ====================================================================


Revision 1.1
------------

Revision 1.1 runs the base revision's bench with one more run, idle, which is modulate_idle
without the colour: the same spans, reads, applies and checks on the base case
format_argb8888, with the base's latency of 16 cycles and 7 credits. Folds and reduction share
one run, as in the final revision, so that the revision keeps the twelve runs that the limits
allow. ``make test_idle_case`` runs idle on the base RTL and must see it fail. It fails with
seven errors, every one on IDLE: four reads with the six pixels waiting, the ten reads during
the apply, the read after it, and the apply on an empty block, where none of nine reads showed
IDLE 0.

Its own checks are those of the final revision, named ``idle-xcheck``, ``idle-scan``,
``idle-equivalence``, ``idle-supply-check``, ``idle-clock-checks``, ``idle-check-floorplan`` and
``idle-check-route``. The floorplan check reads the final DEF, since the ECO has no placement
stage of its own.

The idle run has known limits. Its waits of 40 cycles and 17 ``ring_clk`` cycles pass, but how
close they lie to what the design needs was not measured. A status copy slower than 17 ring
cycles alone would still pass the reads with the pixels waiting. During the apply on an empty
block one read with IDLE 0 is enough, so a fix that cleared IDLE only briefly there would pass
too. It runs at one seed and the nominal period only.


Results
=======

Every figure in the tables below comes from run 028, the whole ``make signoff`` of commit 1a030d8
from a clean clone, and names the check that gave it. The base revision's figures are the same in
run 027 (commit ad28286), whose bench logs give the run times below. The bench check runs every
run of the revision in Verilator. The coverage and mutants checks repeat all twelve runs and need
every one of them to pass.

Base revision
-------------

The base revision's sign-off gave SIGNOFF PASS in run 028.

=========================  ==========================  =============  ==========================
Figure                     Measured                    Limit          Check in run 028
=========================  ==========================  =============  ==========================
hit_pixels_per_cycle       3.0000                      at least 3     bench, workload
hit_latency_cycles         16                          at most 20     bench, workload
Lines covered              100 % (1,331 of 1,331)      at least 90 %  coverage, twelve runs
Branches covered           99.4 % (519 of 522)         at least 90 %  coverage, twelve runs
Mutants caught, all        96.7 % (29 of 30)           at least 85 %  mutants, twelve runs
Mutants caught, control    95 % (19 of 20)             at least 70 %  mutants, twelve runs
=========================  ==========================  =============  ==========================

Final revision
--------------

The final revision's sign-off gave SIGNOFF PASS in run 028. In run 027 it had failed on its
crossings check alone: synthesis had merged ``rst_n`` past the reset synchronizers' scan bypass
into the logic of 845 paint registers. The bypass muxes of the final revision are kit cells since
then, so its two ``test_mode`` branches of reset_sync are no longer counted as branches.

=========================  ==========================  =============  ==========================
Figure                     Measured                    Limit          Check in run 028
=========================  ==========================  =============  ==========================
hit_pixels_per_cycle       3.0000                      at least 3     bench, workload
hit_latency_cycles         17                          at most 20     bench, workload
Lines covered              100 % (1,355 of 1,355)      at least 90 %  coverage, twelve runs
Branches covered           99.8 % (523 of 524)         at least 90 %  coverage, twelve runs
Mutants caught, all        96.7 % (29 of 30)           at least 85 %  mutants, twelve runs
Mutants caught, control    95 % (19 of 20)             at least 70 %  mutants, twelve runs
=========================  ==========================  =============  ==========================

The hit latency is one cycle longer than the base's, as the modulate stage adds one register
between the filter and the port (*Shingle-PG specification*, section Final revision).

Checks of the final revision in run 028
---------------------------------------

The project's own checks of the final revision ran in run 028 after its sign-off. Their lines
below come from the log of ``make signoff``.

========================  ======  ==============================================================
Target                    Result  From the log
========================  ======  ==============================================================
modulate-xcheck           pass    Every control output known after reset (``axi_arvalid`` from
                                  73.6 ns, the others from 4.2 ns or earlier), 8 row reads, 7
                                  pixels, 0 unknown values.
modulate-scan             pass    16 chains with 9,959 flops, all on chains: 613 or 614 flops on
                                  each paint chain and 750 on the ring chain, 0 wrong bits.
modulate-equivalence      pass    The routed netlist equal to the RTL from a reset of both
                                  domains, with ``scan_en`` and ``test_mode`` held at 0 and the 12
                                  SRAMs compared at their pins, in 85 s.
supply_check              pass    VDD and VSS on Metal1 to TopMetal1 with no piece missing or
                                  added against the base (43 TopMetal1 pieces of each).
test_supply_check         pass    The check fails as it must on the moved Metal5 stripe (VDD, 1
                                  missing, 1 added).
modulate-clock-checks     pass    Latest paint-clock sink 1.842 ns at the slow corner, 1.180 ns
                                  typical and 0.794 ns fast, of 9,221 sinks. 777 port registers
                                  within 500 ps at every corner (0.406 ns at most, slow).
modulate-check-floorplan  pass    Utilization 63.3 %, 9,959 scan flops with their scan pins
                                  connected, pins, layers, halos and macro orientation as
                                  planned.
========================  ======  ==============================================================

Revision 1.1 in run 031
-----------------------

Revision 1.1's sign-off gave SIGNOFF PASS in run 031, a release run of commit d8e674e from a
clean clone. Its bench check passed all twelve runs, idle among them, with the base's figures
(3.0000 pixels a cycle, latency 16). Coverage was 100% of lines and 99.4% of branches, the same
three branches as the base's. The mutants check caught 29 of 30 and 19 of 20 control mutants.
Its two survivors make the same changes on the same lines of ``coord_unit.sv`` and
``miss_queue.sv`` as the base's survivors 15 and 93, files that the patch does not touch, so the
accounts of both above hold for them, and no new survivor appeared. The idle run's log gives 4
STATUS reads with the pixels waiting and 10 during the apply, all with IDLE 0, and 4 of 9 reads
during the apply on an empty block with IDLE 0.

========================  ======  ==============================================================
Target                    Result  From the log of run 031
========================  ======  ==============================================================
idle-xcheck               pass    Every control output known after reset (``axi_arvalid`` from
                                  73.6 ns, the others from 4.2 ns or earlier), 0 unknown values.
idle-scan                 pass    16 chains with 9,564 flops, all on chains: 591 or 592 flops on
                                  each paint chain and 686 on the ring chain, 0 wrong bits.
idle-equivalence          pass    The routed netlist equal to the patched RTL from a reset of
                                  both domains, with ``scan_en`` and ``test_mode`` held at 0 and
                                  the 12 SRAMs compared at their pins, in 69 s.
idle-supply-check         pass    VDD and VSS on Metal1 to TopMetal1 with no piece missing or
                                  added against the base.
idle-clock-checks         pass    Latest paint-clock sink 1.685 ns at the slow corner, of 8,890
                                  sinks, and 746 port registers within 500 ps at every corner.
idle-check-floorplan      pass    Utilization 59.8 % on the final DEF, 9,564 scan flops with
                                  their scan pins connected, pins, layers, halos and macros as
                                  planned.
========================  ======  ==============================================================

Bench runs
----------

Results are those of the bench check in run 027, and times are the wall times that its run logs
give (Verilator, one thread). The simulator's times are not from run 027 and are left out.

=============  ======  =======  ======  =======  ==================================================
Run            Base    Base     Final   Final    Note
               result  time     result  time
=============  ======  =======  ======  =======  ==================================================
workload       pass    0.06 s   pass    0.07 s   13,440 pixels checked in each revision.
misses         pass    0.81 s   pass    0.92 s   1,210 spans and 13,672 row reads in each.
folds          pass    0.05 s   pass    0.27 s   In the final revision folds and reduction run in
                                                 one simulation, timed here.
reduction      pass    0.13 s   pass
formats        pass    0.13 s   pass    0.14 s
resets_paint   pass    0.22 s   pass    0.18 s
resets_ring    pass    0.15 s   pass    0.19 s
resets_both    pass    0.31 s   pass    0.37 s
cdc_sweep      pass    1.28 s   pass    1.70 s   264 trials over a 680 ns transfer in each.
apply          pass    0.05 s   pass    0.05 s   7 spans with the old settings and 7 with the new
                                                 in each.
axi_errors     pass    0.10 s   pass    0.12 s   21 stray beats and 18 error beats, then 96
                                                 STATUS reads in the status order trials, in
                                                 each.
random_start   pass    0.12 s   pass    0.14 s   seed 7
modulate                        pass    6.72 s   Final revision only, in one simulation with
                                                 modulate_idle (below).
modulate_idle                   pass
All runs               3.40 s           10.87 s
=============  ======  =======  ======  =======  ==================================================

The log of the twelfth run shows how far its trials went. The rounding trial met 65,536 pairs
under 64 colours. The colour apply under a stream painted 7 spans with the old colour and 3 with
the new. Each reset alone was tried 228 times across a 680 ns transfer of the colour, and both
resets together 72 times. In modulate_idle, 4 STATUS reads were made with the six pixels waiting
and 9 during the apply that followed, all with IDLE 0, and 4 of 9 reads during the apply on an
empty block showed IDLE 0.

The same three branches stay uncovered in both revisions. The hold arm of the S7 valid register in
coord_unit needs ``grp_hold`` high without a replay load, but group control raises ``grp_hold``
in exactly the cycles of a replay load, so no input reaches it. The two ``test_mode`` arms of
reset_sync belong to scan test, and the testbench holds ``test_mode`` at 0 as the interface
requires in functional operation.

Surviving mutants
-----------------

Two mutants survived the base revision's mutants check in run 028, as in run 027. The table gives what became
of each, and of mutant 101, which survived the check until the status order trials were added to
axi_errors. Numbers are those of the check's draw.

============================================  ==================================================
Mutant                                        Outcome
============================================  ==================================================
15, coord_unit, lane 0: the S7 pixel bit      A real fault, which the check's start state hides.
always taken from the replay history          Still a survivor of the check.
(``rtl/coord_unit.sv`` line 141)
93, miss_queue: an entry allocated in the     Proved equal to the design at the ports of
cycle of a new report keeps its old sequence  miss_queue, for all time from a reset, by
number (``rtl/miss_queue.sv`` line 334)       k-induction in SBY with smtbmc and Z3
                                              (``make mutant_proofs``).
101, config_sync: the ring's copy of          Caught by axi_errors in run 028. The status
READ_ERROR loaded in every ``ring_clk``       order trials of that run were added to catch it.
cycle (``rtl/config_sync.sv`` line 296)
============================================  ==================================================

In mutant 15 the pixel bit of lane 0 only circulates between the S7 register and the two history
entries of the lookup, and no reset clears these three flops. Lane 0 then keeps whatever they held
at power-up. From a start of all ones, which the check's runs use, no input can change them and
the mutant paints exactly like the design. From any start with a 0 among them, lane 0 drops its
pixel. Built from a copy of the RTL with the mutant applied and run from a start of zeros, which
is Verilator's default in ``make bench``, every one of the twelve runs fails on it (the first
error is a mask of 110 where 111 is expected), while all twelve pass on the design from zeros and
from ones. No run can catch it under the check's start state, because nothing at the ports
reaches those flops.

Mutant 101 copies READ_ERROR from the newest snapshot in every ring cycle, while the other bits
wait for the handshake, so one read can mix two snapshots. When a stray beat and an error beat
arrive between two snapshots, the mutant shows READ_ERROR without ID_ERROR (STATUS 0x09), a state
the paint side never had.

The proof of mutant 93 compares two copies of miss_queue, the design and the mutant, with all
inputs shared and free. Both copies power up in the same state, with the registers that no reset
sets free, and ``rst_timed_n`` is low in the first cycle only. The outputs must be equal in every
cycle. To make the claim inductive, three more claims are proved with it: every flip-flop equals
its partner except entry_seq, entry_seq equals its partner wherever entry_valid is set, and a
report that is eligible for the oldest group carries the current sequence number. The proof needs
no assumption on the unit's inputs, so nothing about the surrounding design has to be shown.
The equivalence checker, given the same pair from a reset with the unreset registers coupled,
found no answer within 600 s, so the proof is made with SBY.
``tests/formal/mutate.py`` writes the mutated copy into the build folder at run time, and
``tests/formal/mutant_miter.py`` builds the miter. The same proof was run on mutant 96 of the
draw (miss_queue, an entry that is not current marked as picked once another is picked, which
the mutants check catches, with apply in run 028): it fails in the first cycle after the reset,
and a bounded check of the outputs alone finds them different in that cycle too (``make
test_mutant_proofs``).

The final revision's mutants check in run 028 left the same two survivors, under the numbers of
its own draw. Each makes the same change on the same line of the same file as a base survivor,
and no new survivor appeared.

=======================================  ===========================  ==========================
Final revision's survivor                Same as the base's           Outcome
=======================================  ===========================  ==========================
16 (all), ``rtl/coord_unit.sv`` line     15                           Real fault hidden by the
141, ``replay_load`` stuck at 1 for                                   start state, still a
``quad_pixel`` of lane 0                                              survivor.
93 (control), ``rtl/miss_queue.sv``      93                           Proved equal by
line 334, the term                                                    ``make mutant_proofs``.
``alloc_valid && pick_onehot[k]``
stuck at 0 for ``entry_seq``
=======================================  ===========================  ==========================

The patch does not touch ``rtl/miss_queue.sv`` or ``rtl/coord_unit.sv``. With the patch applied,
both files are identical to the base's, so the proof of mutant 93 holds for the final revision
as well, and so does the account of mutant 15 above. The run of that mutant from a start of zeros
was made on the base only. The final revision's draw also holds mutant 101, with the same change at
line 299 of its ``rtl/config_sync.sv`` (the patch adds three lines above it), and axi_errors
catches it there too.

At release 1.2 the final revision takes ``eco/power.patch`` as well, which changes
``rtl/miss_queue.sv`` (three clock gates and a shorter issue term of the same function) and
leaves ``rtl/coord_unit.sv`` as it was. Its mutants check (run 034) caught 28 of 30 and 19 of 20
on control.

=======================================  ===========================  ==========================
Release 1.2 survivor                     Same as the base's           Outcome
=======================================  ===========================  ==========================
15 (all), ``rtl/coord_unit.sv`` line     15                           Real fault hidden by the
141                                                                   start state, as above.
22 (all), ``rtl/tag_store.sv`` line      none                         A change the bench
103, bit 9 of ``alloc_tile`` stuck at                                 misses on the unpatched
0 in the broadcast tile                                               RTL too. Bench locked.
92 (control), ``rtl/miss_queue.sv``      93                           Proof made on the base's
line 336, the term                                                    file only.
``alloc_valid && pick_onehot[k]``
stuck at 0 for ``entry_seq``
=======================================  ===========================  ==========================

Survivor 22 was planted by hand in the unpatched final revision, and every run of the bench still
passed, so the bench never checks that bit of a tag broadcast. At release 1.2 the bench was
locked, so no run was added for it, and ``make mutant_proofs`` proved survivor 93 on the base's
``miss_queue.sv`` only. Release 1.3 takes up both (section Release 1.3 below).

Two earlier survivors are now caught by the lock rounds of misses: a lane copy that loses the
PENDING or VALID mark of one slot from the hit mask (lane 1, slot 13), and a slot that counts as
PENDING for ever (slot 5). In run 028 both revisions' draws hold the second as mutant 100, which
misses catches.

Before any of this ran on the design, every check was seen to fail on a purpose-made faulty
design with the same ports, one fault at a time: a withdrawn read address in a paint reset, no
cache clear at an apply, no premultiply, a 32-bit sample position, a paint reset that clears
the tracker, an apply that does not wait for idle, a ring that takes messages while its node is
in reset, a wrong pixel bit, an ID reused while outstanding, a lost cycle at span boundaries,
and ``axi_rready`` low one cycle too long. The later checks were seen to fail too. With the
bounds on ``axi_rready`` and ``ring_in_ready`` one cycle tighter than the interface allows,
resets_paint fails at cycles 22,901 and 23,039 and resets_ring at both releases. The lock rounds
fail on a copy of the design whose victim choice ignores the lock bits (from the first round of
lock_lane0) and on one whose lane 1 drops slot 13 from its hit mask (round 13 of lock_lane1).


Release 1.3
===========

Release 1.3 adds the metal revision, ``shingle_pg_modulate_metal``, and the ID field of the final
revision from tie cells (``eco/revision.patch``), which leaves the final revision's ID at
0x53504702 and its bench unchanged.

Metal revision
--------------

The metal revision takes only a premultiplied colour (*Shingle-PG interface*, section Revision
shingle_pg_modulate_metal), so its bench is the final revision's with three changes, all made by
the revision's patch. The package parameter ``PREMULTIPLIED_ONLY`` is set and the expected ID is
0x53504703, which the four runs that read the ID (workload, folds with reduction, resets_ring and
modulate) now expect. The model counts a colour with red, green or blue above alpha as an invalid
configuration, so the generated case modulate_unpremultiplied (0x40FF8020) expects CONFIG_ERROR,
no pixel and no read. The rounding trial of modulate_ramp applies 64 premultiplied colours
instead, with alpha the largest of s, s + 64, s + 128 and s + 192 and the other three rotated
over blue, green and red, so it still tries all 65,536 pairs of filtered value and colour value.

A new trial in the modulate run (test ``premultiplied``, which also runs alone) applies colours at
the edge of the rule on one texture: modulate_equal_alpha (0x80808080, every channel equal to
alpha), then red, green and blue each one above alpha (0x7F807F7F, 0x00000100, 0xFEFEFEFF), then
modulate_equal_alpha again. The equal colour must paint the model's pixels. Each colour above
alpha must set CONFIG_ERROR, consume its spans with no pixel and no row read, and read back from
MODULATE as written. The last apply must clear CONFIG_ERROR. The final revision's own bench and
cases are unchanged.

=====================================  =========================  ==================================
Bench and RTL                          Result                     First failure
=====================================  =========================  ==================================
Metal bench, metal RTL, sign-off       12 of 12 runs, 16 of 16    none
bench check                            items, 3.0 pixels a
                                       cycle, latency 17, 9.3 s
                                       of simulation
Metal bench, final RTL, sign-off       8 of 12 runs               ID reads 0x53504702 in workload,
bench check                                                       folds with reduction, resets_ring
                                                                  and modulate
Premultiplied trial alone, metal RTL   pass                       none
Premultiplied trial alone, final RTL   fail                       modulate_red_above_alpha reads row
                                                                  0x0007B7E0, then pixels with no
                                                                  span pending
Premultiplied trial alone, metal RTL   fail                       modulate_blue_above_alpha reads
without the blue compare                                          row 0x0007B7E0
Premultiplied trial alone, metal RTL   fail                       modulate_equal_alpha paints no
with red compared by >=                                           pixel and reads no row
Final bench, metal RTL                 8 of 12 runs               the same four ID checks, and
                                                                  modulate_unpremultiplied paints
                                                                  nothing
=====================================  =========================  ==================================

The first two rows and the trial alone on the metal and final RTL ran as sign-off bench checks.
The two faulty copies of the metal RTL, made by hand to see the trial fail, and the final bench on
the metal RTL ran in a Verilator build of our own with the same sources and options, compiled
without optimization.

Survivor 22 of release 1.2
--------------------------

Survivor 22 forces bit 9 of the allocated tile to 0 in the PENDING broadcast of ``tag_store``
(``rtl/tag_store.sv`` line 103 of the final revision, line 94 of the base). We planted it by hand
in copies of the base and the final revision and ran all twelve runs of each, and 30 more seeds
of random_start on the base. Every run passed with the mutant, and a running hash of every output
of the design, taken at every ``clk`` edge and of the ring outputs at every ``ring_clk`` edge,
was identical with and without it in all 54 runs. The mutated bit was live: the base's twelve runs
allocated 1,455 tiles with bit 9 set.

No port can show this mutant, so no bench run can catch it. The PENDING broadcast sets only the
present bit and the tile of a slot in each lane's copy, and the VALID broadcast that follows
carries the master tile, which the mutant does not touch. A lane hits only on VALID, so the
wrong tile reaches nothing but the lane's lock mask to the miss queue. There it can change only
the bits of slots that are PENDING, or that turned VALID a few cycles before the lane's copy. A
PENDING slot is never a victim. A slot that has just turned VALID was allocated by the oldest
group, because only the oldest group allocates and a group is confirmed only once all its tiles
hit, and the miss queue holds every slot that the oldest group allocated locked until that group
leaves. The victim choice, and so every read, fill and pixel, is the same. This is an argument and
a simulation result, not a proof. The mutant stays a survivor of the check until a proof at the
ports, as for mutant 93, shows the same. Revision 1.1 and the metal revision were not run with
the mutant. Revision 1.1 has the base's ``tag_store`` and the metal revision the final
revision's.

The white-box check below was tried as well. A checker bound to every ``tag_store`` compared
each broadcast with the master tile and state of its slot, and each allocation of the miss queue
with the PENDING broadcast of the next cycle. With the mutant planted by hand, 10 of the base's
12 runs and 11 of the final revision's failed at the first allocation with bit 9 set (workload:
slot 6 sent tile 0x0002 while the master held 0x0202), and without it all 12 runs of every
revision passed. It did not land. The sign-off's mutants check simulates the design as Yosys
flattens it, with every inner net renamed, so the checker binds to nothing there, and the design
check rejects a ``bind`` in the bench as a reach inside the design. Survivor 22 therefore stays a
survivor of every revision's mutants check, and no bench run kills it.

Proofs on the final revision's sources
--------------------------------------

``make mutant_proofs`` proves survivor 93 twice, on the base's ``miss_queue.sv`` and on the file
of the final revision's patched copy (``make modulate-src``), where the same change is survivor
92 of the release 1.2 draw. In the patched file three clock gates drive the allocation, issue
and AR registers. The miter takes each of the kit's gates as the enable of the flip-flops behind
it. Those flip-flops move onto the gate's clock and load only when the gate's enable or test
enable is high, which is what a latch gate that is transparent while the clock is low does.
Both copies are treated alike, and a gated clock that reaches anything but the clock of a
rising-edge register stops the step. The claims and the SBY run are those of the base's proof.

``make test_mutant_proofs`` runs the same proof on mutant 96 in both revisions, and on one more
change to the patched file that is not from the draw: the allocation gate opens on every picked
tile, where it must open on an allocation only. The proof must fail on each, and a bounded check
of the outputs alone must find them different within 12 cycles. The step was also run once with
that wrong enable added to the mutants that ``make mutant_proofs`` must prove, and it failed.

===================================  ======  ===============================================
Run                                  Time    Result
===================================  ======  ===============================================
``make mutant_proofs``               58 s    93 PASS on the base (SBY 38 s) and on the
                                             final revision (SBY 16 s), with 3 gates taken
                                             as enables of 128 flip-flop bits in each copy
``make test_mutant_proofs``          111 s   96 FAIL on both, proof and outputs at step 1.
                                             Wrong allocation enable FAIL, proof at step 1,
                                             outputs at step 10
``make mutant_proofs`` with the      48 s    The wrong enable FAIL, so the step failed
wrong allocation enable added
===================================  ======  ===============================================

Clock gates against enables
---------------------------

``make power-equivalence`` shows that ``eco/power.patch`` changes no function. Each of the eight
units that the patch gates (config_divider, fill_convert, miss_queue, read_tracker, ring_node,
span_walker with its stages, tag_lookup and tag_store) is synthesized from the final revision's
copy and proved by the equivalence checker against the same unit in a copy that takes every
patch of the revision except ``eco/power.patch``. The checker reads each of the kit's clock
gates as the enable of the registers behind it, with ``scan_en`` held low. Every input of the
unit is free once its resets have been held for four cycles, so the proof does not depend on the
rest of the design. The unpatched unit gets an unread ``scan_en`` input so that the ports match.
The patch's top-level and lane changes only carry ``scan_en`` to the units, and no proof covers
them. ``make test_power_equivalence`` plants one wrong enable in a copy of the patched sources.
The ring node's output register is then clocked whenever a message is offered, not only when one
is accepted, and the checker must find a difference on ``ring_out_data``.

=================================  ======  ==================================================
Run                                Time    Result
=================================  ======  ==================================================
``make power-equivalence``         43 s    All eight units equivalent. span_walker took
                                           23 s and each of the others 1 to 5 s
``make test_power_equivalence``    1.5 s   Not equivalent (exit 1) on ``ring_out_data``, with
                                           the output gate named as the place to mend
Trial: miss_queue's allocation     4 s     Not equivalent on ``ar_slot[1]``, with the
gate opened on every pick                  allocation gate named as the place to mend
=================================  ======  ==================================================

We first checked the whole final revision in one run, its synthesized netlist against the
unpatched RTL (``make power-equivalence-top``). It gave no answer. One run was stopped after
about 1,830 s, and the target's own run ended undecided at its 600 s budget with 11,070
compare points open, among them ``axi_araddr``. A trial that compared both designs after the
reset, with the unreset registers coupled, ended undecided at 900 s with 2,621 points open.
The same job against the patched RTL passed in 17 s. With only the ring node's or only the miss queue's gates
missing from the reference, the checker was still undecided after 150 s, on points spread over
the lanes and far from the changed unit. We have not found out why, so the proof is made unit by
unit. The planted wrong enable was found in the whole-design run too, after 27 s of checking.

All times are wall times on four threads, on a machine that other jobs kept at a load of about
20.

Two-cycle path of the metal revision
------------------------------------

The metal revision judges the colour in APPLY_START, one cycle after the rest of the
configuration, and its constraints give the path from the colour's registers to the error flag
two cycles (*Shingle-PG specification*, section Premultiplied colour check). ``make
metal-multicycle-proof`` proves it on the metal revision's ``config_sync.sv``. A copy of the file
gains an assertion that whenever the flag takes the comparison, with ``rst_both_n`` high, the
colour holds the value it had one cycle before. The harness puts the paint reset synchronizer in
front, as the top does, holds both resets for the first 12 cycles and leaves every other input
free, and the ring domain's registers are cut to free inputs, so the proof holds for any ratio of
the two clocks. SBY proves it by k-induction at depth 40 in about 2 s. ``make
test_metal_multicycle_proof`` moves the colour check to APPLY_CHECK, the cycle after the colour
loads, and the same proof must fail. It fails at step 26 of the base case.

Routed netlists of the final and metal revisions
------------------------------------------------

``make modulate-equivalence`` and ``make metal-equivalence`` prove the routed netlist equal to
the revision's RTL in two steps. The first proves the synthesized netlist against the RTL, with
synthesis's stages as hints, and the second the routed netlist against the synthesized one. Both
steps claim the same thing, that each power-up of the candidate acts as one of the golden after
both resets with ``scan_en`` and ``test_mode`` held low, so the chain claims it for the routed
netlist. The one-step check of release 1.2 gave no answer on the final revision with its spares:
it used its 3,600 s with 10,026 compare points open, the first of them deep in an arithmetic
cone of 3,629 gates, and the 170 spare flops and 32 registers of the reference without a partner.
The two steps passed in 28 s for the final revision and 97 s for the metal revision, each step
with exit 0 and the certificate accepted. The second step lets off four cells of the routed
netlist that only load a net, as its pass line says. With one ``sg13g2_nand2_1`` of the final
revision's routed netlist changed to a ``sg13g2_nor2_1``, the second step ended undecided after
583 s (exit 2), which the step counts as a failure, as it counts every exit but 0. The base and
revision 1.1 keep the one-step check.


Faster grade
------------

The faster grade is judged by the metal revision's bench, unchanged but for its expected ID
(``eco/fast_id.patch``), with every run at the grade's period of 5.739 ns (``+period_ns`` in the
grade's design description). The table gives the whole sign-off of run 043.

======================================  ==========================================================
Check                                   Result, run 043
======================================  ==========================================================
Bench on the RTL                        16 of 16 items, 3.0 pixels a cycle, hit latency 17 cycles
Bench on both netlists                  every run from three random starts and from all ones
Coverage                                lines 100% (1,448), branches 99.8% (513 of 514; the
                                        missing one is an else arm of ``coord_unit``)
Mutants                                 28 of 30 (one more proved equivalent), control 19 of 20
Routed against synthesized netlist      10,945 of 10,945 registers, 201 outputs proved
Routed netlist against the RTL          9,946 of 10,942 registers' next states proved, and no
                                        difference in 64 random runs of 20,000 cycles (the
                                        sign-off's rtl check)
======================================  ==========================================================

``make fast-equivalence`` proves the routed netlist equal to the grade's RTL in the two steps of
the section above, 25 s on four threads. ``make fast-multicycle-proof`` proves the colour path's
two cycles on the grade's ``config_sync.sv``, and ``make test_fast_multicycle_proof`` fails as it
should when the colour is judged in APPLY_CHECK. ``make test_fast_sdc`` reads the grade's
constraints on its own synthesized netlist and on a copy in which one colour register has
another name, where the register query must stop with "matched 31 registers, planned 32".

Three mutants survived. Survivor 22 and the ``miss_queue`` allocation term are those of the
metal revision (section Survivor 22 of release 1.2). The third is new in the grade's fold: bit 8
of a carry term of the prefix sum in lane 2's fold of v, stuck at 0. That bit changes the fold
only for a mirror or clamp texture taller than about 128 texels on v, and no case of the locked
bench has one, so no run can catch it in this release. While the RTL was written, the fold was
compared with the metal revision's over every width from 1 to 2048, mode and index, and the
lane was run against the metal revision's lane for about 20 million random cycles, with no
difference. Those runs were one-off probes and are not part of the project's checks.

A weakness of the bench was found while the walker's forms were tried. Its check of a reset's
minimum length compares times as floating-point numbers, and at about 1.05 ms of simulated time a
reset of exactly 200 ns measured 199.99999999988 ns and failed the run ``cdc_sweep``. Any change
that moves the apply's timing can meet it. The grade's RTL keeps the metal revision's timing of
the apply and passes, and the bench is locked, so the weakness is listed here and left as it is.
Release 1.5 mends both (section Release 1.5, Findings of release 1.4's review).


Release 1.5
===========

Proofs of the span input, the colour path and the miss queue
------------------------------------------------------------

The faster grade's span input must keep ``span_ready``, the busy flag that the apply waits on and
every span that the walker sees as the metal revision has them, cycle by cycle (*Shingle-PG
specification*, section Faster grade). ``make fast-span-proof`` proves it. The miter holds the metal
revision's ``span_input`` and the grade's, with every input shared and free and the paint reset low
in the first cycle only, so later resets are covered too. ``span_ready``, ``span_accepted``,
``command_valid`` and ``busy`` must be equal in every cycle, and the span's three fields in every
cycle in which ``command_valid`` is high. The walker reads the fields only in those cycles. In the
others they do differ, because the metal revision's command register has no reset and keeps the last
span, while the grade shows its port register. A trial that compared the fields in every cycle
failed for that reason in the reset cycle. SBY proves the claim with ABC's PDR, which needs no
induction depth. k-induction with smtbmc and Z3 failed its induction step at depth 20, and a bounded
check with Z3 to depth 30 found no difference. ``make test_fast_span_proof`` runs the same proof on
a copy of the grade's file in which ``span_ready`` falls a cycle late, only once the head and the
tail will both hold a span, and the proof must fail.

``make single-multicycle-proof`` makes the colour path's two-cycle proof on the single-lane
derivative's ``config_sync.sv`` (``make single-src``), and ``make
test_single_multicycle_proof`` must fail with the colour judged in APPLY_CHECK. The derivative's
``config_sync.sv`` and the other files of the harness equal the metal revision's byte for byte,
and the top instantiates the synchronizer with the same parameter, so this proof repeats the
metal revision's on the derivative's own copy.

``make mutant_proofs`` now proves survivor 93 on the derivative's ``miss_queue.sv`` as well. That
file, the package and the clock gate equal the final revision's byte for byte, but the
derivative's top sets ``LANES`` to 1, so the unit is elaborated with one lane and one waiting
entry. The miter takes the lane count as a parameter, and the claims of lanes 1 and 2 drop out
(``tests/formal/miss_queue_single.claims``). ``make test_mutant_proofs`` rejects mutant 96 and the
wrong allocation enable on the derivative too. Mutant 96 is not equal with one lane either,
because the mutated pick never marks the first current entry as picked. The metal revision's and
the faster grade's ``miss_queue.sv``, ``shingle_pg_pkg.sv`` and ``clock_gate.sv`` equal the final
revision's byte for byte (``cmp``), with three lanes in both tops, so the final revision's proof
covers them and they are not proved again.

=====================================  ======  ==============================================
Run                                    Time    Result
=====================================  ======  ==============================================
``make fast-span-proof``               1.7 s   PASS, under 1 s in SBY
``make test_fast_span_proof``          1.0 s   FAIL on ``span_ready`` at step 5
``make single-multicycle-proof``       1.4 s   PASS
``make test_single_multicycle_proof``  1.0 s   FAIL at step 26, as on the metal revision
``make mutant_proofs``                 51 s    93 PASS on the base (SBY 31 s), the final
                                               revision (16 s) and the derivative (1 s)
``make test_mutant_proofs``            146 s   96 FAIL on all three, proof and outputs at
                                               step 1. Wrong allocation enable FAIL on the
                                               final revision and the derivative, proof at
                                               step 1, outputs at step 10
=====================================  ======  ==============================================

Each target ran once, on a machine that other jobs kept at a load of about 10 to 13.

Survivor 22 is still not proved. From the RTL, we expect its mutant to show at the ports of the miss
queue and the master tags with the lanes' tag copies, where the oldest group is a free input and may
change while a slot that has just turned VALID is still PENDING with the wrong tile in a lane's
copy. The lock mask, the victim and the read address would then differ, although no such trace was
made. The argument of section Survivor 22 of release 1.2 rests on the lookups and the decision loop,
which keep the oldest group until its tile hits. A miter of that larger boundary was tried: for
three lanes the coordinate and lookup stages, the decision loop, the miss queue, the master tags and
the fill bus, with the paint reset made as the reset synchronizer makes it and every other input
free, 2,953 flip-flop bits in each copy. A bounded check of its outputs with ABC reached 10 cycles
in 240 s and no further in 900 s, while by our count of the stages a difference needs about 20
cycles to reach an output, and PDR stopped undecided at its 2,400 s limit in frame 9. The trial is
not a make target, and the mutant stays a survivor of every revision's mutants check.

Single-lane derivative
----------------------

The bench takes its lane count from ``SHINGLE_PG_LANES``, which only the derivative's design
description sets (to 1), so the three-lane revisions build it as before. At one lane every run
checks the same pixels, since pixels, rows and tiles do not depend on the lane count, and the
fold runs time the groups and extra phases of the design's own lane count. The workload asks
for one pixel a cycle for each lane. The lock rounds of ``misses`` use a one-quad group for a
single lane, where a quad holds the resident tile and a missing one.

===================================  ==========================================================
Check of the derivative, run 047     Result
===================================  ==========================================================
Bench, twelve runs                   all pass; 1.0000 pixels a cycle, hit latency 17 cycles
Gate-level runs                      24 of 24 on the synthesized and routed netlists
Coverage                             lines 100% (1,327), branches 99.6% (482 of 484)
Mutants                              27 of 30, control 18 of 20 (2 and 1 proved equivalent)
Scan flush (``make single-scan``)    16 chains, 15 of 317 flops and one of 770, none wrong
Four-state (``make single-xcheck``)  no control output unknown after the resets
Equivalence                          routed netlist against the RTL through the synthesized
                                     one, both steps exit 0 (``make single-equivalence``)
Colour path, constraints             ``make single-multicycle-proof`` and its failing case;
                                     ``make test_single_sdc`` stops with "matched 31
                                     registers, planned 32"
===================================  ==========================================================

Four mutants survived at one lane. Survivor 18 is survivor 22 of the earlier draws. Survivors 13
and 94 hold the presence bit of lane 0's pixel at 1, in one entry of the output FIFO and at its
head. Lane 0 carries the first pixel of every group, so with one lane every group's bit is 1,
and the port register takes the bit only with a group (``(stored | push) & head_pixel``), so
``pix_mask`` is 0 while ``pix_valid`` is low whatever the bit holds. We read this from ``pixel_output.sv``. It is an argument, since the mutants check left
both undecided and no proof of ours covers them, and no bench run can catch a change that no
port shows. Survivor 24 holds bank 3's ``A_MEN`` high, so the bank reads while idle and nothing
takes the data. The check's analysis of mutants on a RAM's pins did not finish at this size.

Faster grade's mutants again
----------------------------

The cases ``folds_mirror_tall`` and ``folds_clamp_tall`` of run ``folds`` walk a 200 x 200
mirror texture and a 256 x 256 clamp texture so that every lane folds indices from 256 up on
both axes. The faster grade's mutants check ran again with them (run 047). Its survivor of
release 1.4, bit 8 of a carry term in lane 2's fold of v, now fails run ``folds,reduction``. The
check caught 29 of 30, one proved equivalent, and 19 of 20, where run 043 caught 28 of 30 and
19 of 20. The two that survive are survivor 22 and the miss queue's allocation term, which
``make mutant_proofs`` proves equal at the miss queue's ports on the final revision's file, the
same bytes as the grade's.

Findings of release 1.4's review
--------------------------------

The bench's check of a reset's minimum length now counts whole picoseconds, from ``$time`` in a
package whose time unit is 1 ps. Run ``cdc_sweep`` holds a paint reset of exactly 200 ns that
starts 179.999 ns before 2^20 ns (1,048,576 ns), where real times in nanoseconds change their
spacing. With the old check, which compared real times in nanoseconds, put back into the bench of
commit 264af55, the run failed there ("paint reset shorter than its minimum" at 1,048,596,001
ps, a Verilator build of our own on the base RTL). With the new check it passes on every design
(run 048).

G-2 asked for a case that sweeps the allocation's latency around a VALID victim replaced while
both tiles are looked up. ``replace_valid`` in run ``misses`` brings sixteen tiles in, then a
group whose lane 0 asks for its second tile once the first is VALID while lane 1 misses another,
and the groups behind it look up the evicted tiles. The fabric answers oldest first and holds the
last row of lane 0's first tile back 20 to 51 cycles, 32 trials, which moves the completion of
lane 1's tile from 11 cycles after to 20 cycles before the new tile's write. A fault planted by
hand, masks that drop a slot one cycle late, failed the case on the faster grade's RTL built at
two lanes, and without it the case passed. At one lane it passed with the fault too, and at
three lanes so did the bench one step before this case's last form.
The traces show why: the oldest group's lookups of the new tile land at W + 3k at three lanes and
W - 1 + 3k at one lane, counted from the cycle W in which the lane's tag-write register holds it,
while the fault shows only at W + 1. The tag broadcast passes one fill-bus stage for each lane,
and fills complete at most one row every four cycles, so no fabric timing that the bench controls
puts a lookup at W + 1 at one or three lanes. The window is then out of reach of any bench run at
the lane counts that ship, and the design's handling of it there rests on the RTL's structure.

The fold cases and the faster grade's survivor are in section Faster grade's mutants again.
Survivor 22 and the miss queue's allocation term were planted by hand on the faster grade and
the derivative. All twelve runs passed with each, with cycle counts equal to the design's, so no
case of ours shows either at a port. The allocation term is proved equal at the miss queue's
ports (``make mutant_proofs``), and survivor 22's proof stayed undecided, as above.

After commit 264af55, which run 048 signed off, the case's sweep was changed from ARREADY held 0 to
11 cycles at fabric latencies of 0 to 2 to the late row above, and the patches' bench sections were rebuilt to apply without offsets. Their
RTL sections, and so every design's RTL, are unchanged. Every run of all six designs passed on
the final bench in ``signoff run --only design,bench``.


Release 1.6
===========

Status revision
---------------

Revision ``shingle_pg_modulate_status`` reports a refused colour in STATUS.COLOUR_ERROR (bit 6)
beside CONFIG_ERROR, and its ID reads 0x53504706. Its bench is the metal revision's with
``eco/colour_status_bench.patch`` on top. The model sets bit 6 of header word 8 for every colour
with red, green or blue above alpha, so the check of each case's STATUS compares bit 6 as well,
and every other STATUS read of the bench expects it clear where the applied colour is
premultiplied. The headers of ``modulate_unpremultiplied`` and of the three cases above alpha
change from 0x04 to 0x44, and the four runs that read the ID expect the new value.

The premultiplied trial of run ``modulate`` ends with seven applies on the texture of
``modulate_equal_alpha``. Each STATUS read must equal the whole word, so each bit is seen set and
cleared by an apply, and COLOUR_ERROR is seen cleared by an apply that is refused for its pitch
alone. The first two rows are the interface's example.

==========================  ==========  =========  ==========
Apply                       MODULATE    TEX_PITCH  STATUS
==========================  ==========  =========  ==========
``status_colour_refused``   0x80818080  64         0x00000065
``modulate_equal_alpha``    0x80808080  64         0x00000021
``status_pitch_refused``    0x80808080  32         0x00000025
``status_colour_refused``   0x80818080  64         0x00000065
``status_pitch_refused``    0x80808080  32         0x00000025
``status_both_refused``     0x80818080  32         0x00000065
``modulate_equal_alpha``    0x80808080  64         0x00000021
==========================  ==========  =========  ==========

The reset runs end with sweeps across the status snapshot, with ``status_colour_refused`` applied
first. Each trial restarts the snapshot's four-phase cycle with a paint reset, then starts the
reset under test 0.3 to 300 ns later in steps of 0.93 ``clk`` cycles, 52 trials over more than
one cycle of the snapshot (about 220 ns). A STATUS read is offered so that the ring takes it in
the first ring cycle after the release (at the first ring edge after a paint reset, or once
``ring_in_ready`` rises after a ring reset), and a second read follows once the copy has caught
up. APPLIED, CONFIG_ERROR and COLOUR_ERROR must all read 1 after a reset alone and all 0 after
both.

================  ====================================================  =======================
Run               Sweeps                                                Also read
================  ====================================================  =======================
``resets_paint``  paint reset alone                                     during the reset
``resets_ring``   ring reset alone; ring reset, then a paint reset      while the paint side is
                  from 1 ns after its release                           in reset
``resets_both``   both, released together; both, with the ring          while the paint side is
                  released 200 ns before the paint side                 in reset
================  ====================================================  =======================

A ring reset alone can't show a lost ring copy by itself. The paint side keeps its request high
through the ring reset, so the ring copies the paint side's bit at the first edge after its
register file leaves reset, one edge before ``ring_in_ready`` rises. The second sweep of
``resets_ring`` holds that copy off with the paint reset behind it, and the second sweep of
``resets_both`` does the same for the clear of both resets. That every cycle of the transfer is
reached rests on the sweep's length against the snapshot's cycle, since the snapshot's phase is
not visible at the ports.

Each check below was shown to fail on a bad input. The faulty copies ran in a Verilator build of
our own with the same sources and options as the sign-off's, each fault chosen by a plusarg in a
scratch copy of ``config_sync.sv`` and ``ring_node.sv``. With no fault chosen all twelve runs
passed. The bench stops after 40 errors.

=============================================  ===========================  ================================
Fault                                          Runs that fail               First failure
=============================================  ===========================  ================================
colour bit never set                           4 (resets, modulate)         ``modulate_unpremultiplied``
                                                                            reads 0x25, expected 0x65
ring copy cleared by a ring reset alone        1 (``resets_ring``)          first cycle after a ring
                                                                            reset with a paint reset behind
paint bit cleared by a paint reset alone       2                            paint reset alone
paint bit kept through both resets             1                            both resets, first cycle
                                                                            after the release
bit set by any invalid configuration           2 (formats, modulate)        ``format_bad_pitch`` reads
                                                                            0x65, expected 0x25
snapshot bit cleared by a paint reset          1                            during a paint reset
ring copy kept through both resets             1                            ring released 200 ns first
refused texture keeps an old colour bit        1 (modulate)                 ``status_pitch_refused``
revision field 0x03                            4                            ID reads 0x53504703
bit in position 7                              4                            STATUS reads 0xa5
=============================================  ===========================  ================================

Without the second sweeps, all 52 trials of the plain ring-reset sweep passed with the ring copy
cleared by a ring reset alone, and the plain sweep of both resets passed with the ring copy kept
through them. The second sweeps were added for these two faults.

==================  ====================================================================
Check               Result on the status revision's RTL, run 050 and release run 051
==================  ====================================================================
Bench               12 of 12 runs, 3.0 pixels a cycle, hit latency 17, 8.2 s of
                    simulation, and every run on the synthesized and routed netlists
Coverage            100% of 1,370 lines, 99.8% of 505 branches (the else at
                    ``coord_unit.sv`` line 124 missed)
Mutants             28 of 30 and 19 of 20 on control. Survivors 15, 22 and 92 are the
                    metal revision's (section Surviving mutants), 92 proved equal on the
                    same ``miss_queue.sv``; no mutant was drawn in the new logic
==================  ====================================================================

The two-cycle path of the refused colour's register is proved with the colour check's proof on
the revision's ``config_sync.sv`` (``make status-multicycle-proof``): beside the colour's
assertion, ``colour_error`` must hold in every cycle outside APPLY_CHECK and APPLY_START while
``rst_both_n`` is high. ``make test_status_multicycle_proof`` lets the register take the
comparison in every cycle and fails. The four-state check now reads STATUS and ID over the ring
after the apply, on every revision, and fails on an unknown bit in the response.

Survivors of the derivative
---------------------------

Survivors 13, 94 and 24 of the derivative's mutants check are now proved equal to its RTL at one
lane (``make survivor-proofs``). At one lane the top connects lane 0's output FIFO straight to
``pix_valid``, ``pix_mask[0]`` and ``pix_data``, so 13 and 94 are proved at ``pixel_output`` with
the top's depth of eight groups. The inputs are free, except that ``scan_en`` is low and every
push carries lane 0's pixel. Two more proofs on the derivative's copy back that second condition:
the walker and the broadcast set lane 0's bit in every group they send, and the lane with its
decision loop, the filter and the modulate stage push only groups with that bit. The FIFO miters
are proved by ABC's PDR on the outputs alone, because the claim that every stored entry holds a
pixel spans the pointers.

Survivor 24 holds bank 3's ``A_MEN`` high. Its data reaches the ports only through the capture at
the SRAM pins, the gather stage and a confirmed group, so it is proved at the lane with
``group_control`` (``tests/formal/lane_loop.sv``), with the quad compared as the filter's input
register takes it. The group word from S6, its fold phase and last mark included, is a free
input there, which allows every order of phases that S6 can send and more. Each SRAM is modelled by its output register as the kit's behavioural model
has it, with every mask bit set and BIST off, and a read loads a value that both copies share.
That stands for equal arrays, so the miter also claims in every cycle that both copies write
alike and read one address. k-induction at depth 6 with smtbmc and Z3 proves it, with every
register equal except bank 3's output, its capture and the quad registers. With ``scan_en`` high
the copies differ, since the mutant's bank then works during shift. That shows only at the SRAM
pins, and no check of ours covers an SRAM's enable during shift. ``make test_survivor_proofs``
must fail on faults that the ports show, and it does.

==============================  ======  ======================================================
Run                             Time    Result
==============================  ======  ======================================================
``make survivor-proofs``        475 s   13 PASS (PDR, 189 s), 94 PASS (PDR, 159 s), 24 PASS
                                        (k-induction, 113 s), lane 0's pixel bit PASS at the
                                        walker (4 s) and at the lane (1 s)
``make test_survivor_proofs``   24 s    FAIL for entry 1's and the head's presence bit stuck at
                                        0 (steps 5 and 2), bank 3 enabled for writes only (step
                                        5), the walker leaving out lane 0's pixel (step 8) and a
                                        replay losing it (step 28)
==============================  ======  ======================================================

A PDR run on survivor 24's outputs without the register claims stopped undecided at its
1,200 s limit in frame 8, and is not a target. The derivative's check of release 1.5 also left
survivor 104 of the control draw, ``load_snapshot`` held at 1 in the logic of
``snapshot_spans``, which the section Single-lane derivative did not name. The snapshot of the
span count then reloads in every cycle, and the ring side copies it with the synchronized
request, so a read can show a count a few cycles fresher than the held snapshot. From the RTL we
expect no run to see it, since every count the bench reads has settled, but no proof of ours
covers it and it stays a survivor.

Lookups after a tag write
-------------------------

``make lookup-proof`` proves that every lookup sees the tags as the tag store broadcast them, on
the final revision's copy at three lanes and on the derivative's at one lane (finding G-2). The
harness (``tests/formal/lookup_harness.sv``) holds the tag store, the fill bus and every lane's
``tag_lookup``, with quads, the group's fold phase and last-pass mark, and fill writes free. Allocations and completions are
free within the tag store's own rules, and no completion comes at an apply. The paint reset is
held for LANES + 2 cycles and then released. A reference table takes each broadcast write
LANES + 1 cycles after it leaves the tag store, when it stands in every lane's write register. In
every later cycle each corner must hit a slot exactly when that slot holds the corner's tile as
VALID, in the write register or in the table. That includes the cycle after the write register
takes a new tile: the lookup hits the slot with the new tile only when it is VALID, and never
with the old one. Claims that the write register and the tag copy follow the reference make the
proof inductive at depth 6 (smtbmc, Z3), and cover statements reach the review's case, a VALID
tile replaced and a lookup of the old or the new tile in the next cycle.

The same proof covers the bank side of every lookup, by the rule of section Tile cache of
*Shingle-PG specification*: texel (x, y) is read from bank 2 · (y & 1) + (x & 1) at address
{slot, y[2:1], x[2:1]}. Each bank reads the texel of its column and row parity, and on an axis
whose two indices share a parity it reads index 0 in phase 0 and index 1 in phase 1. The lane
takes its phase from the group's phase p by rule 8: (p & 1, p >> 1) when it splits both axes,
and p & 1 on the one axis that it splits. The claims are these:

* ``bank_check``: a bank that reads a texel whose tile is VALID in some slot is enabled and
  carries the texel's row and column bits with that corner's ``hit_slot``.
* ``hit_slot_check``: each corner's ``hit_slot`` is the slot that holds its tile as VALID, in
  the write register or in the table. The harness allocates tiles freely and can put one tile in
  two slots, which the miss queue's merge (rule 4) never does, so this claim is made where
  exactly one slot holds the tile.
* ``fill_check``: a bank is written exactly when the lane's fill register owns its bank pair, at
  the fill's address. A reference fill register takes each fill write LANES + 1 cycles after it
  enters the bus.
* ``select_check``: in the next cycle the read description gives S10 each corner's bank
  (the parities), the split flags and the phase of that lookup.
* ``ok_check``: in the next cycle the lane report carries the pass's last mark, and
  ``lane_ok`` is set for a pixel lane exactly when all four tiles hit, no bank that its phase
  reads is written by a fill, and the pass is not the group's last or is the lane's own last
  phase. It takes the hits from the lookup, which ``tile_check`` ties to the reference.

Together the first two give the address {slot, y[2:1], x[2:1]} for every hit on a tile that one
slot holds, the cycle after the write register takes a new tile included. Each ``bank_check`` has
its corner as a constant. An earlier form with one claim per bank over a variable corner and the
reference's slot stopped at the 1,200 s limit at three lanes (TIMEOUT, base case passed at depth
6, induction step at depth 6 still open), while one lane passed in 84 s. Two more cover
statements reach a bank read of the new tile in the review's case and a bank read in the last
phase of a corner seam, and a further one reaches the group's last pass of a corner seam with all
four tiles hit and no fill in the way, where ``lane_ok`` must rise.

``make test_lookup_proof`` plants six faults, and a bounded check of the lookup's own claims
must fail on each at both lane counts, on the claim that the table names. Masks that take a write
a cycle late fail first on a tile that turns VALID in the write register and misses in the next
cycle, which is not the replacement case itself. A bank address that takes its slot from the
copy's hits alone reads slot 0 for a hit through the bypass. It fails in the first cycle in which
a VALID tile can stand in the write register, and no hit claim fails with it. A bank row that
follows the low bit of the group's phase reads the wrong row only in a lane that splits both axes,
and only a bank claim sees it. A ``lane_ok`` that waits for the lane's last phase on every pass
blocks the advance of an earlier phase.

=============================================================  ======================  =========
Fault                                                          Claims that fail        Step at
                                                                                       3 and 1
                                                                                       lanes
=============================================================  ======================  =========
Valid and present masks take a write a cycle late              ``slot_check``,         12, 8
                                                               ``tile_check``,
                                                               ``hit_slot_check``
Bank address takes its slot from the copy's hits alone         ``hit_slot_check``      11, 7
Bank row follows the low bit of the group's phase              ``bank_check``          11, 7
Fill write goes to the other bank pair                         ``fill_check``          9, 5
Read description carries the group's column phase             ``select_check``        6, 4
``lane_ok`` waits for the lane's last phase on every pass      ``ok_check``            12, 8
=============================================================  ======================  =========

==========================  ======  ==========================================================
Run                         Time    Result
==========================  ======  ==========================================================
``make lookup-proof``       1108 s  three lanes PASS (1027 s), cover PASS (15 s); one lane PASS
                                    (48 s), cover PASS (8 s)
``make test_lookup_proof``  367 s   FAIL on each of the six faults at both lane counts, on
                                    the claims named above
==========================  ======  ==========================================================

The three-lane proof takes 1,027 s, so its time limit is 2,400 s: a proof that runs out of time
fails, and the release run shares the machine with other steps. ``ok_check`` adds little to it
(the same induction without that claim took 976 s). Each target ran on a machine shared with
other jobs, and other proofs ran beside the three-lane proof.

Fold phases and the lane split
------------------------------

S6 counts the fold phases of a group from the walker's positions, while each lane finds its own
split in S8 from the folded indices. ``make phase-proof`` proves that the two always agree, so
that at a group's last pass every pixel lane is at its own last phase. ``lane_ok`` then never
waits on a phase that S6 does not send, and no lane blends a texel of an earlier phase in place
of its last one. The harness (``tests/formal/phase_harness.sv``) holds the walker's last stage
(``walker_step``, one for each axis), ``group_broadcast``, and every lane's ``coord_unit`` and
``tag_lookup``, wired as in the lane, with the lookup's replay history feeding S7. Accumulator
starts, steps, span loads, group valid and mask, ``grp_hold`` and ``dec_replay`` are free. The
configuration is any valid one (width and height 1 to 2,048, each axis clamp, wrap or mirror) and
stays fixed. The proof runs on the final revision's copy at three lanes and on the derivative's at
one lane. The base's units are the same apart from the tag copy's clock gate, which the split
does not use.

The claims are these:

* ``split_check``: for every pixel lane in S8, ``tag_lookup``'s split on each axis (two different
  indices of one parity) is set exactly when S6's seam test found that lane's position on a
  seam (wrap, odd size above 1, integer index equal to the size less 1).
* ``last_check``: on the pass that S6 marks as the group's last, every pixel lane's phase is its
  last (``last_phase`` of ``tag_lookup``).
* ``range_check_u``, ``range_check_v``: under clamp the walker's positions have an integer part
  from -1 to N. Below -1 the clamp fold would split a quad with no seam, so the claim is needed
  and is proved from the walker's saturation.

The seam bits and the group's last phase are carried along with each pass into S7 and through
the replay history. Claims that S6 sends phases 0 to the group's end and marks the last, that the
fold of each S6 position splits exactly where the seam test found a seam, and that each pass in
S7 lies within its group's phases make the proof inductive at depth 6 (smtbmc, Z3). Cover
statements reach a corner seam at its last pass, a clamped lane at -1 on a group with a seam in y
and, at three lanes, a lane that splits x alone on the fourth pass of a corner seam.

``make test_phase_proof`` plants two faults in ``group_broadcast``, and a bounded check of the
proof's own claims, without the claims that make it inductive, must fail on each at both lane
counts.

=====================================  =================  =========
Fault                                  Claim that fails   Step at
                                                          3 and 1
                                                          lanes
=====================================  =================  =========
Seam test takes an even width          ``split_check``    4, 4
Corner seam sent in two phases         ``last_check``     5, 5
=====================================  =================  =========

=========================  ======  ===========================================================
Run                        Time    Result
=========================  ======  ===========================================================
``make phase-proof``       200 s   three lanes PASS (149 s), cover PASS (29 s); one lane PASS
                                   (5 s), cover PASS (11 s)
``make test_phase_proof``  242 s   FAIL on both faults at both lane counts, on the claims
                                   named above
=========================  ======  ===========================================================

Most of the faults' time is the bounded check of the two-phase corner at three lanes (217 s).

Mutants after the fold phases
-----------------------------

The draw over the RTL with the fold phases first left one new survivor in every design: bit 2 of
``height - 1`` stuck at 1 in S6's seam compare, which no fold case told apart because every
height in them had that bit set. ``folds_51x59`` kills it, and the bench's generator now checks
that bits 1 to 5 of each axis's last index take both values across the fold cases. With that
case, ``make check`` of the sign-off's mutants leaves these survivors:

=====================  ==========  ==========================================================
Design                 Caught      Survivors
=====================  ==========  ==========================================================
Base, revision 1.1     30/30,      93, the miss queue's allocation term
                       19/20
Final, metal, status   29/30,      23, bit 9 of ``tag_store``'s PENDING broadcast (survivor 22
                       19/20       of the earlier draws), and 92, the allocation term
Faster grade           29/30,      23 and 91, the same two
                       19/20
Derivative             27/30,      13, 94 and 24 (proved equal, section Survivors of the
                       18/20       derivative), 19, the ``tag_store`` bit, and 104, the span
                                   count's snapshot
=====================  ==========  ==========================================================
