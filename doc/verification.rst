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
included) and the number of replays that fold phases alone cost.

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
              high. Throughput over the six spans must be at least 3 pixels a
              cycle and the hit latency of the first at most 20 cycles. Register
              read-back, ID, unmapped and read-only registers, pass-through
              messages. Each row read exactly once. This run also gives the
              activity for power.
misses        Misses that move from lane to lane in consecutive groups; steps of   DR-1, DR-2
              two tiles per pixel on tile corners, so every group needs 12 new
              tiles, first with random latency and then with rows answered in the
              first cycle after their address; a group missing two tiles on
              different lanes, repeated at each fabric latency from 0 to 12.
              Locks: sixteen tiles resident, then a group in which one lane alone
              hits a resident tile while the other two miss, for each lane in 16
              rounds. Each round starts with a paint reset, and in round r the
              hit tile is the (r+1)th fetched and r more tiles evict first, so
              that a victim choice rotating from slot 0 reaches its slot. Its
              rows must be read once.
folds         Width and height 13 under wrap with the corner seam, 13 x 1, 1 x     DR-3, R2-2
              13, 1 x 1, a diagonal walk over a 13 x 13 texture, mirror at odd
              sizes, and H = 5 with y0 = 4 and y1 = 0 in every group, once more
              with ``pix_ready`` at 50%. COUNT_REPLAYS must rise at least by the
              fold phases' cost.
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
              across it.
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


Results
=======

Each figure below names the run that gave it. Times are those of ``make bench`` (Verilator) and
``make bench-sim`` (the simulator). Coverage and mutants are the sign-off checks of those names,
which repeat all twelve runs.

=========================  ==========================  ===========  ============================
Figure                     Measured                    Limit        Run
=========================  ==========================  ===========  ============================
hit_pixels_per_cycle       3.0000                      at least 3   workload
hit_latency_cycles         16                          at most 20   workload
Lines covered              100 % (1,322 of 1,322)      at least 90  coverage check, twelve runs
Branches covered           99.4 % (517 of 520)         at least 90  coverage check, twelve runs
Mutants caught, all        29 of 30                    26 of 30     mutants check, twelve runs
Mutants caught, control    18 of 20                    14 of 20     mutants check, twelve runs
=========================  ==========================  ===========  ============================

The coverage and mutant figures were taken before the last two trials of resets_both were
added. Both checks need every run to pass, and those trials fail on the design as it stands.

============  ======  =========  =========  ===============================================
Run           Result  Verilator  Simulator  Note
============  ======  =========  =========  ===============================================
workload      pass    0.1 s      0.3 s
misses        pass    0.6 s      1.2 s      48 rounds of the lock cases.
folds         pass    0.0 s      0.3 s
reduction     pass    0.1 s      0.5 s
formats       pass    0.1 s      0.5 s
resets_paint  pass    0.2 s      0.6 s
resets_ring   pass    0.2 s      0.7 s
resets_both   fail    0.2 s      0.8 s      See below.
cdc_sweep     pass    1.1 s      1.4 s      264 trials over a 680 ns transfer.
apply         pass    0.1 s      0.3 s      7 spans with the old settings and 7 with the new.
axi_errors    pass    0.1 s      0.5 s      21 stray beats and 18 error beats, then 96
                                             STATUS reads in the status order trials.
random_start  pass    0.1 s      0.5 s      seed 7
All runs              2.9 s      7.2 s
============  ======  =========  =========  ===============================================

The times of axi_errors are those of its run with the status order trials, the others predate
them. With those trials all runs took 2.8 s in Verilator and 9.2 s in the simulator.

Both simulators give the same results and the same failing cycles. resets_both fails in its two
last trials, where one reset starts 1 ns after the other ends. A ring reset right after a paint
reset is taken by the paint side as both resets: ``axi_rready`` falls in cycles 28,363 and
28,364, and at cycle 28,459 STATUS reads 0x20, so APPLIED and the applied configuration were
cleared and spans are no longer taken. The paint side compares its clock-timed reset, which
releases four edges after ``rst_n`` rises, with a two-flop copy of ``ring_rst_n``, so it sees an
overlap that the ports never had. In the other order the ring side does the same with its own
timed reset, and a STATUS read during the paint reset returns 0 at cycle 33,493 instead of the
last copy. The interface defines both resets as both low together for at least 200 ns, so each
of these resets acts alone.

Three branches stay uncovered. The hold arm of the S7 valid register in coord_unit needs
``grp_hold`` high without a replay load, but group control raises ``grp_hold`` in exactly the
cycles of a replay load, so no input reaches it. The two ``test_mode`` arms of reset_sync belong
to scan test, and the testbench holds ``test_mode`` at 0 as the interface requires in functional
operation.

Three mutants survived the mutants check on the base revision. The table gives what became of
each. Numbers are those of the check's draw.

============================================  ==================================================
Mutant                                        Outcome
============================================  ==================================================
15, coord_unit, lane 0: the S7 pixel bit      A real fault, which the check's start state hides.
always taken from the replay history          Still a survivor of the check.
93, miss_queue: an entry allocated in the     Proved equal to the design at the ports of
cycle of a new report keeps its old sequence  miss_queue, for all time from a reset, by
number                                        k-induction in SBY with smtbmc and Z3
                                              (``make mutant_proofs``, 34 s).
101, config_sync: the ring's copy of          Caught by axi_errors, in two of the twelve status
READ_ERROR loaded in every ``ring_clk``       order trials.
cycle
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
axi_errors catches): it fails in the first cycle after the reset, and a bounded check of the
outputs alone finds them different in that cycle too (``make test_mutant_proofs``).

Two earlier survivors are now caught by the lock rounds of misses: a lane copy that loses the
PENDING or VALID mark of one slot from the hit mask (lane 1, slot 13), and a slot that counts as
PENDING for ever (slot 5).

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
