Protocol models of the tile cache
=================================

The tile cache takes misses from three lanes in lockstep, fetches tile rows over AXI with
interleaved, out-of-order beats, and lets a speculative lookup pipeline replay against tags that
change under it. We checked its ordering and replay rules with two small Murphi models before
the RTL was written. Both run under Rumur, and ``make model`` (``make -C model/murphi``) builds
and runs them and fails if either reports an error.

The message model (``model/murphi/messages.m``) holds the traffic between lanes, miss queue,
tag store, read tracker, fabric and fill bus as atomic steps in any order. The pipeline model
(``model/murphi/pipeline.m``) holds the S8 lookup, the decision loop and the replay buffer cycle
by cycle, with one rule per paint clock edge. The rules the RTL must follow are collected in
`Rules the models settled`_ and the tests they call for in `Scenarios for the bench`_.

Message model
-------------

State
~~~~~

============================ ==============================================================
item                         contents
============================ ==============================================================
group stream                 one tile per lane and group, chosen by the walker from a
                             five-tile alphabet as each group enters the window
window                       the oldest unconfirmed group and up to two younger ones
lane tag copy                state and tile of each slot, one copy (every lane sees every
                             tag write in the same cycle)
banks                        for each slot, the tile whose texels it holds and the beats
                             written into each row
master tags and lock         state and tile of each slot, one lock bit per slot
allocation request           the first new tile that the oldest group missed
tag broadcast                tag writes in flight to the lanes, in order, two deep
AR register                  one read address waiting for the fabric
read tracker                 per read ID: slot, row, tile and beats received
fabric                       per read ID: address accepted, beats left to return
fill register                one beat on its way to every lane's banks
============================ ==============================================================

Rules
~~~~~

The walker issues a group into the window. The lanes look the groups of the window up in order,
oldest first and wrapping, as the replay buffer does. A lookup of the oldest group sets the lock
bit of every slot that any lane matched, VALID or PENDING, and queues the first tile that is
neither in the lane copy as VALID nor in the master tags. A lookup of the oldest group in which
every lane hits confirms it. The miss queue allocates any victim that is neither PENDING nor
locked, marks it PENDING and locked, and sends the PENDING write to the lanes. A row read is
issued for a PENDING slot only when the lanes already hold it as PENDING, and only on a read ID
that has drained. The fabric accepts the address at any time and returns the beats of different
IDs in any interleaving, each ID's beats in order. Every beat is written into the banks of every
lane, and the last beat of the last row makes the master tag VALID and sends the VALID write.

A message that the receiving state does not expect stops the check: a beat for an ID that is not
outstanding, a fill write into a slot the lanes or the master do not hold PENDING for that tile,
a VALID write for a slot the lanes do not hold PENDING, a PENDING write over a slot the lanes
hold PENDING, an address for an ID that is still busy, and a beat out of order within its row.

Pipeline model
--------------

State
~~~~~

============================ ==============================================================
item                         contents
============================ ==============================================================
group stream                 three groups, one tile per lane from a three-tile alphabet;
                             lane 0's quad may be folded (two phases), chosen at reset
S7 to S8                     the next group from the walker; S8 holds one group
S9, S10                      the group and, per lane, whether the read happened, its phase
                             and the tile whose texels each bank row returned
lane registers               ``lane_ok``, the miss and the matched slots of each lane,
                             registered at the end of the S8 cycle
fold registers               per lane: owning group, phase, holding register with the
                             owner and the texels of phase 0
``tag_wr_q``, ``fill_q``     the lanes' tag write and fill write registers; the tag write
                             is bypassed into S8
lane tag copy, banks         as in the message model, with one row written per fill cycle
group control                decision register, oldest group, three-entry replay buffer,
                             replay step, output credits
miss queue                   input register (the lanes' registers one cycle later), master
                             tags, lock bits, broadcast register, fill bus register
============================ ==============================================================

Rules
~~~~~

One rule is one clock edge. In it the fabric chooses which row, if any, of a PENDING tile goes
onto the fill bus register, and the compositor chooses ``pix_ready``. Everything else follows
the decision loop of the specification. A group in S8 during cycle c is looked up against the tag copy with the
bypass of ``tag_wr_q``. Its lane registers are valid in c+1, group control registers its
decision at the end of c+1, and the decision steers the S8 input mux and reaches S10 in c+2.
A replayed group is in S8 in c+3, the younger two follow from the replay buffer in c+4 and c+5,
and S7 resumes in c+6. The miss queue sees the lane registers in c+2 and its PENDING write is in
``tag_wr_q`` in c+4. A fill row is in the fill bus register in cycle f-1 and in ``fill_q`` in
cycle f, when the banks are written. A lookup in a cycle in which ``fill_q`` is valid fails
(every quad in the model needs both bank pairs). Victims are chosen as the first INVALID unlocked
slot, else the lowest slot that is neither PENDING nor locked.

Properties
----------

Both models check the same four kinds of property.

============ ================================================================================
kind         checks
============ ================================================================================
ownership    a tile is in at most one master slot and one lane slot; a PENDING slot is never
             the victim; every PENDING slot is locked; a tile is never allocated to a second
             slot
data         a hit reads a slot only after the last fill write of its own tile; VALID follows
             the last fill write; a fill writes only a slot the lanes hold PENDING for that
             tile; a lookup that counts a read got the bank port; a confirmed group carries
             its own tile's texels in every phase, and its holding register was written by
             that group (pipeline)
order        groups are confirmed and leave in span order, none lost or twice; a replay starts
             at the buffer head; the replay buffer never overflows (pipeline)
progress     every group is confirmed (Rumur ``liveness``: from every reachable state a state
             with all groups confirmed is reachable, so fair memory always lets the stream
             finish); no state without a successor; the oldest group allocates each of its
             tiles at most once (no thrash)
============ ================================================================================

Sizes and what the models leave out
-----------------------------------

============================ ================= ================= ==========================
item                         design            message model     pipeline model
============================ ================= ================= ==========================
lanes                        3                 2                 2
tag slots                    16                4                 2
read IDs                     8                 2                 not held
rows per tile, beats per row 8, 1 to 4         2, 2              2, one write per row
groups in the stream         unbounded         3                 3
tile alphabet                any               5                 3
tiles per quad               up to 4           1                 1
fold phases per quad         up to 3           not held          up to 2, lane 0 only
output credits               FIFO depth        not held          2
============================ ================= ================= ==========================

Requests still collide at these sizes. Two lanes give two misses in one lookup, of one tile or
two. Three groups fill the window of the oldest group and two speculative ones, so every replay
kills and replays a full buffer. Five tiles against four slots (three against two in the
pipeline) force evictions, with the victim chosen among slots that a speculative group has just
hit. Two IDs against two rows per tile make beats of one tile interleave and make a second
tile wait for a drained ID. Two rows give a fill write in either bank pair in the cycle of a
lookup, and a folded lane 0 beside an unfolded lane 1 gives a group that finished its phases in
one lane and missed in the other.

Left out: quads spanning several tiles (the lane reports one miss per lookup, so more tiles only
mean more replays), three-phase folds at a corner seam, short last groups, span boundaries,
error responses and unexpected IDs (rule 7 drops them before the tracker), resets, and applies.
The pipeline model abstracts the read fabric to the fill bus register, with a row at the
earliest one cycle after its PENDING write left the broadcast register, and it checks only the
victim order above, while the message model checks every victim choice. The message model
takes the lanes' reports in the same step as the lookup; the report latency is the pipeline
model's job. The RTL's miss queue registers its compare with the master tags once more, so a
report allocates in c+3 rather than the model's c+2. Reports, locks and the oldest sequence
number are all delayed by that cycle alike, and the slot that an allocation changes in the
compare's cycle is compared with the allocated tile, so the model's rules hold unchanged.

Results
-------

Both models are built with ``rumur --threads 4 --deadlock-detection stuck`` and
``cc -O2 -mcx16``, and run with four threads.

=========== ============ ============== ==========
model       states       rules fired    run time
=========== ============ ============== ==========
messages    638,422      1,917,683      24 s
pipeline    847,468      3,339,368      57 s
=========== ============ ============== ==========

Most of each run time is Rumur's liveness pass after the state space is explored. A first
message model with per-lane report channels and beats kept per bank word reached 7.9 million
states and ran for 6.6 minutes, so the report was folded into the lookup step and the banks
kept as one tile per slot with a beat count per row.

Rules the models settled
------------------------

The plan left the following open, or stated them in a form the models showed to be unsafe.
The RTL must follow them as written here.

1. **Lock bits are sticky.** The miss queue keeps a lock bit per slot. It sets the bit of every
   slot that a lane's lookup of the oldest group matched, whether the slot was VALID or
   PENDING, and of every slot that it allocates for the oldest group. All bits clear at the
   edge at which the oldest sequence number advances. ORing only the current cycle's
   ``lane_hit_mask`` is not enough, because the oldest group's lookups reach the miss queue at
   most once every three cycles while allocations happen in between.
2. **``lane_hit_mask`` includes PENDING matches.** A slot whose tile the quad needs is marked
   whether the tag is VALID or PENDING.
3. **Every PENDING slot is locked.** Rules 1 and 2 make the PENDING exclusion of the victim
   choice a second guard, and the RTL can assert that no PENDING slot is unlocked.
4. **One allocation per cycle.** When the lanes report several new tiles for the oldest group in
   one cycle, the lowest lane's tile is allocated and the others are dropped; they are reported
   again at the next replay. A tile is new only if no master tag holds it, PENDING or VALID.
5. **VALID wins the broadcast register.** The PENDING write of an allocation and the VALID write
   of a finished tile can fall in the same cycle, and the tag store has one broadcast register.
   The VALID write goes first, the allocation is dropped, its lock bits are kept, and the miss
   is reported again at the next replay.
6. **VALID timing.** The tag store loads the VALID write into its broadcast register at the edge
   that loads the tile's last row into ``fill_q``, so the lanes see VALID in ``tag_wr_q`` in the
   cycle after the last fill write, which is the earliest that rule 6 of the tile cache allows.
7. **Fills after PENDING.** The first fill write of a newly allocated slot reaches ``fill_q`` no
   earlier than the cycle after its PENDING write is in ``tag_wr_q``. The miss queue therefore
   loads the slot's first AR no earlier than the cycle in which the PENDING write is in the
   broadcast register.
8. **A fill write takes the bank port.** A lookup that needs a bank pair that ``fill_q`` writes
   in this cycle fails and does not count its phase as read.
9. **Decisions only for the oldest group.** Group control decides only on lane registers whose
   sequence number equals the oldest. Lane results of other groups are ignored, and their S10
   entries are killed because no confirm with their number reaches S10. There is at most one
   decision per cycle.
10. **Replay buffer.** The buffer holds, in order, the unconfirmed groups that have entered S8.
    A confirm frees the head at the same edge at which S7 may load a new group; with that,
    three entries never overflow.
11. **Replay sequence.** After a replay decision that is valid in cycle k, S8 loads buffer
    entries 0, 1 and 2 at the ends of k, k+1 and k+2 (a bubble for an empty entry) and S7 from
    the end of k+3. ``grp_hold`` is high in k, k+1 and k+2. No decision arrives in k+1 or k+2,
    because those lane results belong to younger groups.
12. **Fold registers have an owner.** Each lane's phase count and holding registers carry the
    sequence number of the group that wrote them. A lookup uses the stored phase only when its
    group owns it, else phase 0. They are written only at S10, only when the decision for that
    group is a replay, and only for a phase before the last. A finished last phase is therefore
    kept and read again at each replay, and the registers clear when the group is confirmed.
13. **Credits at the decision.** A confirm takes an output credit when group control registers
    it, and the credit returns when the compositor pops the group. Without a credit the group is
    replayed.

Scenarios for the bench
-----------------------

Each scenario comes from a counterexample that one of the models gave during development or
with an injected fault. Tiles are named A, B and C. Unless stated otherwise the texture is
large enough that each named tile is a distinct tag, and pixels are compared with the reference
model.

================================ ==================================================== ==============================================
scenario                         stimulus                                             expected outcome
================================ ==================================================== ==============================================
valid_meets_allocation           Group 0 misses A and B on two lanes. The fabric      Both tiles turn VALID, the dropped allocation
                                 returns A's last row in the cycle in which the miss  is repeated at the next replay, and the pixels
                                 queue allocates B.                                   match. No tag write is lost.
evict_pending                    Groups (A, A), (A, B), (A, A) with only one free     B evicts no PENDING slot. A stays resident
                                 slot: B's allocation finds A's slot VALID and        (locked) until group 1 is confirmed. Pixels
                                 locked.                                              match.
merge_two_lanes                  Both lanes miss A in one group, and A is reported    A is fetched once (one burst per row), and
                                 again while its PENDING write is on its way.         COUNT_FETCHES rises by the row count only.
fill_before_pending              Fabric answers a row read in the first cycle after   No lookup reads the slot before the lanes hold
                                 AR is accepted, while a speculative group hits the   it PENDING; the speculative group reads the
                                 victim's old tile.                                   old tile's texels or replays.
young_miss_no_allocate           Group 0 waits for A while groups 1 and 2 miss B and  Only group 0 allocates. No slot is taken for
                                 C (DR-2 at full size: every group misses 12 tiles).  B or C until group 0 is confirmed; no hang.
lock_hit_tile                    Group (B, A) with A resident and every other slot    A is not evicted; COUNT_FETCHES counts A once.
                                 VALID and unlocked; lane 1 hits A, lane 0 misses B.
fold_after_miss                  Wrap in x with an odd width, folded quads in groups  Each group's pixels use their own phase-0
                                 0, 1 and 2, lane 1 missing in group 0.               texels; three replays' cost per fold, no
                                                                                      mixing of groups (R2-2).
fill_write_collision             A lookup of a resident tile in every cycle in which  The lookup replays; no pixel takes texels
                                 a fill writes either bank pair.                      from a fill cycle.
consecutive_misses               Misses in groups 0, 1 and 2 on different lanes       Pixels leave in span order, exactly once,
                                 (DR-1).                                              with pix_mask per group.
folded_replay_progress           Wrap seam in every group, with pix_ready toggling.   Every group is delivered; no group replays
                                                                                      without reading a new phase or a new tag.
interleaved_rows                 Two rows of one tile on two IDs with their beats     The tile turns VALID after both rows; the ID
                                 interleaved, then a second tile that must wait for   is reused only after its last beat.
                                 an ID.
================================ ==================================================== ==============================================

Injected faults
---------------

``make -C model/murphi faults`` applies each fault of ``model/murphi/faults.tsv`` as a sed script
to a copy of the model under the build folder and fails unless the verifier reports the named
error. On the models as they stand every fault below is reported, and the ten runs take about
four minutes on four threads.

=================== ========= ============================================= ==================================================
fault               kind      change                                        counterexample
=================== ========= ============================================= ==================================================
pending_victim      ownership victim neither PENDING- nor lock-checked      Groups (A, A), (A, B), (A, A). A is fetched into a
                                                                            slot, B is allocated over it, then A is allocated
                                                                            over B's PENDING slot: "pending slot victimized".
no_merge            ownership new tiles not merged against master tags      A reported twice is allocated to a second slot.
early_read          data      AR issued before the lanes hold PENDING       First beat of A lands while the lanes still hold
                                                                            the slot INVALID: "fill write to a slot the lanes
                                                                            do not hold pending".
commit_every_group  data      fold registers committed for every group in   Every group uses tile A and group 1 is folded.
                              S10 that is not confirmed                     Commits by killed groups leave the fold register
                                                                            owned by another group when group 1 is confirmed:
                                                                            "confirmed folded quad without its first phase"
                                                                            (R2-2).
no_fill_conflict    data      lookup ignores a fill write in its cycle      A hit counts a read that the fill took from the
                                                                            bank port.
decide_any_group    order     group control decides for any group           A younger group's failure is replayed ahead of
                                                                            the oldest: "replayed group is not the buffer
                                                                            head".
two_entry_buffer    order     replay buffer of two entries                  Groups 1 and 2 enter S8 before the decision on
                                                                            group 0 arrives, so a replay of group 0 would
                                                                            find group 2 nowhere (DR-1): "replay buffer
                                                                            overflow" in the third cycle.
young_allocates     progress  speculative groups allocate                   Group 1's miss of B takes a slot while group 0
                                                                            waits; the oldest group's allocation budget is
                                                                            exceeded (DR-2's mechanism).
no_lock             progress  victim choice ignores the lock                Group (B, A): lane 1 hits A, lane 0 misses B, B
                                                                            evicts A, and A is fetched again: "oldest group
                                                                            allocated a tile twice".
no_phase_commit     progress  fold phase never committed                    A folded quad reads phase 0 at every replay and
                                                                            never raises lane_ok (DR-3): liveness violated.
=================== ========= ============================================= ==================================================
