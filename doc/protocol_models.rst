Protocol models of the tile cache
=================================

The tile cache takes misses from three lanes in lockstep, fetches tile rows over AXI with
interleaved, out-of-order beats, and lets a speculative lookup pipeline replay against tags that
change under it. We checked its ordering and replay rules with two small Murphi models before
the RTL was written, and the models now follow the tables and timing of the RTL as built. Both
run under Rumur, and ``make model`` (``make -C model/murphi``) builds and runs them and fails if
either reports an error.

The message model (``model/murphi/messages.m``) holds the traffic between lanes, miss queue,
tag store, read tracker, fabric and fill bus as atomic steps in any order. The pipeline model
(``model/murphi/pipeline.m``) holds the S8 lookup, the decision loop, the replay from the lanes'
history and the miss queue's register stages cycle by cycle, with one rule per paint clock
edge. The rules that the RTL follows are collected in `Rules the models settled`_ and the tests
they call for in `Scenarios for the bench`_.

The tile cache as built
-----------------------

The models are written against the following timing. A group is in S8 in cycle c, where the
S7 register feeds the lookup. S is the number of fill bus stages, which equals the lane count
(three).

======== ====================================================================================
cycle    event
======== ====================================================================================
c        Each lane compares the quad's tiles with its tag copy and with ``tag_wr_q`` (bypass).
         A fill write in ``fill_q`` owns its bank pair.
c+1      The lane registers hold ``lane_ok``, ``lane_last``, ``lane_hit_mask`` (slots matched
         PENDING or VALID), ``lane_miss_valid`` and the first tile that is not VALID. Group
         control judges the pass if its sequence number is the oldest and neither c nor c+1
         holds a replay decision.
c+2      The decision (confirm, advance or replay) reaches S10, the oldest sequence number
         moves on a confirm, and on a replay S7 reloads the lookup of cycle c. The miss queue's input register holds the
         reports with the oldest sequence number of c+1, and compares the tiles of the
         oldest group's misses with the master tags and with this cycle's allocation.
c+3      The miss queue's report register is merged and locks are taken. A new tile goes into
         its lane's waiting entry at the end of the cycle.
c+4      The earliest allocation of that tile.
c+3..c+5 The replayed pass and the two behind it are in S8 again, and S7 takes S6 from the end
         of c+5.
======== ====================================================================================

An allocation valid in cycle A marks the master tag PENDING at the end of A, and the tag store's
broadcast register holds the PENDING write in A+1. It passes S bus stages and is in
``tag_wr_q`` in A+S+2. The allocation register holds the tile from A+1 until the row issue takes
it, and no other allocation is made meanwhile. The first AR is valid in A+3 at the earliest, and
the first converted fill write leaves ``fill_convert`` in A+9 at the earliest. Fill writes and tag
writes ride the same bus stages, so the lanes see them in the order in which they entered. When
the last write of a tile's last row leaves the converter in cycle F, the tag turns VALID and its
broadcast register is loaded at the end of F. An allocation waits in that cycle. The lanes see
the write in ``fill_q`` in F+S+1 and VALID in ``tag_wr_q`` in F+S+2.

The miss queue keeps these tables.

======================= =============================================================================
table                   contents and rules
======================= =============================================================================
input register          per lane: valid, sequence number, hit mask, miss, tile; the oldest sequence
                        number and its valid bit, one cycle old
report register         per lane: eligible (oldest group, miss, inside the texture), master compare
                        per slot, compare with the allocated tile; the merged slots and the hit
                        slots of the oldest group's lanes; the oldest sequence number, two cycles old
waiting entry           one per lane: valid, sequence number, tile. An entry whose sequence number
                        is not the miss queue's oldest is dropped at the next edge. A lane's report is
                        written into its entry only if the entry is free or allocated in this cycle,
                        else the report is dropped and comes again at the next replay.
merge                   a report is not entered if its tile is in a master slot (the slot allocated
                        in the previous cycle compared with the allocated tile), in any valid
                        waiting entry, or in the eligible report of a lower lane
locks                   the locked set is the report's merged and hit slots plus the held set, which
                        is kept while the oldest sequence number stands; each allocation locks its
                        victim
allocation              the lowest lane with a current waiting entry, when a victim exists, the
                        broadcast register is free and the allocation register is empty
victim                  an INVALID unlocked slot first, else the first slot from a round pointer that
                        is neither PENDING nor locked, else the lowest such slot. The pointer moves
                        past a VALID slot that is taken.
tag store               per slot: state, tile, rows left; one broadcast register, VALID first
row issue               one tile at a time, rows in order, each on the lowest read ID that is neither
                        outstanding nor in the AR register
read tracker            per ID: outstanding, stale, beats left, slot and row. A paint reset alone
                        marks outstanding IDs stale and their beats are dropped until they drain;
                        only both resets clear it. The AR register also survives a paint reset and
                        is marked stale.
======================= =============================================================================

A paint reset clears the lane and miss queue registers, the waiting entries, locks, allocation
and row issue, turns every master tag INVALID and clears the lane copies through the bus.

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
lane reports                 up to two lookups on their way to the miss queue, in order:
                             group, decision, and per lane the miss and the matched slot
miss queue                   its own oldest group, a waiting entry per lane, lock bits,
                             allocation register, row issue (slot and next row)
master tags                  state, tile and rows left of each slot
fill bus                     tag writes and fill writes in one order, two deep
AR register                  one read address waiting for the fabric
read tracker                 per read ID: slot, row, tile and beats received
fabric                       per read ID: address accepted, beats left to return
============================ ==============================================================

Rules
~~~~~

The walker issues a group into the window. The lanes look the groups of the window up in order,
oldest first and wrapping, as the replay does, and a lookup of the oldest group in which every
lane hits confirms it. Each lookup sends one report to the miss queue, which takes the reports
in lookup order at any later step. The miss queue follows its own oldest group, which moves on
when it takes a confirming report. It acts only on a report of that group. The report locks
every slot that a lane matched, PENDING or VALID, and every master slot that a missed tile
merged with. A missed tile that is in no master slot, no waiting entry and no lower lane's
report goes into the lane's waiting entry, unless that entry is already waiting. A confirming
report clears the locks and the entries.

The miss queue allocates the lowest lane's waiting entry into any victim that is neither
PENDING nor locked, pushes the PENDING write onto the bus and holds the tile in the allocation
register until the row issue takes it. The row issue sends one read per row, in row order, each
on a drained ID. The fabric accepts the address at any time and returns the beats of different
IDs in any interleaving. Each beat leaves the converter as a fill write onto the bus, and the
last one of a tile also makes the master tag VALID and pushes the VALID write behind it. The
lanes take the bus in order.

A message that the receiving state does not expect stops the check: a beat for an ID that is not
outstanding, a fill write into a slot the lanes or the master do not hold for that tile, a
VALID write for a slot the lanes do not hold PENDING or before its last fill write, a PENDING
write over a slot the lanes hold PENDING, an address for an ID that is still busy, a beat out of
order within its row, a row read for a slot that is not PENDING, and an allocation for a group
that is not the oldest.

Pipeline model
--------------

State
~~~~~

============================ ==============================================================
item                         contents
============================ ==============================================================
group stream                 three groups, one tile per lane from a three-tile alphabet;
                             lane 0's quad may be folded, chosen at reset, and S6 then sends
                             the group in two passes, phase 0 and the last, phase 1
S7 register, history         the pass in S8 with its group, phase and last mark; the
                             lookups of the last two cycles, bubbles included;
                             ``replay_second``, ``replay_third``, ``grp_hold``
S9, S10                      the pass and, per lane, whether the read happened, the lane's
                             phase and the tile whose texels the bank returned
lane registers               the pass, ``lane_ok``, the miss and the matched slots of each
                             lane
holding registers            per lane: the group that wrote it and the texels of phase 0
``tag_wr_q``, ``fill_q``     the lanes' tag write and fill write registers; the tag write
                             is bypassed into S8
lane tag copy, banks         as in the message model, one write per fill cycle
group control                decision register (confirm, advance or replay, with the group
                             and the pass's phase), oldest group and its valid bit, output
                             credit, registered pop
miss queue                   input and report registers, changed slot, waiting entries,
                             held locks and their keep bit, round pointer, allocation
                             register
tag store and fill path      master tags, rows sent, broadcast register, converter output,
                             three fill bus stages
============================ ==============================================================

Rules
~~~~~

One rule is one clock edge, with every register of the state loaded as in the RTL and the
timing of `The tile cache as built`_. In each cycle the environment chooses whether a row of a
PENDING tile leaves the converter, whether the row issue takes the allocation register, and
``pix_ready``. S6 sends the next pass in every cycle in which ``grp_hold`` is low, so the two
passes of a folded group follow each other. A row may leave the converter from the cycle after
the row issue took its tile,
which is earlier than the RTL can, so every order of fills against lookups that the RTL allows
is covered. A lookup in a cycle in which ``fill_q`` is valid fails (every quad in the model
needs the written bank pair).

Properties
----------

Both models check the same four kinds of property.

============ ================================================================================
kind         checks
============ ================================================================================
ownership    a tile is in at most one master slot and one lane slot; a PENDING slot is never
             the victim; every PENDING slot is locked (in the pipeline model the RTL's own
             assertion, while the oldest group is valid); a tile is never allocated to a
             second slot; only the oldest group allocates
data         a hit reads a slot only after the last fill write of its own tile; VALID follows
             the last fill write; a fill writes only a slot the lanes hold PENDING for that
             tile; a lookup that counts a read got the bank port; a confirmed group carries
             its own tile's texels in every phase, and its holding register was written by
             that group (pipeline)
order        groups are confirmed and leave in span order, none lost or twice, and only on
             their last pass; a replay reloads the replayed pass of the oldest group from the
             history, and ``grp_hold`` is high exactly in the cycles that reload S7
             (pipeline)
progress     every group is confirmed (Rumur ``liveness``: from every reachable state a state
             with all groups confirmed is reachable, so fair memory always lets the stream
             finish); no state without a successor; a waiting entry always finds a victim;
             the oldest group allocates each of its tiles at most once (no thrash)
============ ================================================================================

Sizes and what the models leave out
-----------------------------------

============================ ================= ================= ==========================
item                         design            message model     pipeline model
============================ ================= ================= ==========================
lanes                        3                 2                 2
tag slots                    16                4                 2
read IDs                     8                 2                 not held
rows per tile, beats per row 8, 1 to 4         2, 1              1, one write per row
fill bus stages              3                 two-deep queue    3
reports in flight            3                 up to 2           3, as built
groups in the stream         unbounded         3                 3
tile alphabet                any               5                 3
tiles per quad               up to 4           1                 1
fold phases per quad         up to 4           not held          up to 2, lane 0 only
output credits               FIFO depth        not held          1
============================ ================= ================= ==========================

Requests still collide at these sizes. Two lanes give two misses in one lookup, of one tile or
two, and so two waiting entries. Three groups fill the window of the oldest group and two
speculative ones, so every replay reloads a full history. Five tiles against four slots (three
against two in the pipeline) force evictions, with the victim chosen among slots that a
speculative group has just hit. Two IDs against two rows per tile make the rows of one tile
interleave and make a second tile wait for a drained ID. A folded lane 0 beside an unfolded
lane 1 gives a group whose lane 1 reads its only phase in both passes and may miss in
either.

The sizes were cut to keep each run under five minutes. With three reports in flight, a
three-deep bus and two beats per row the message model passed 5.7 million states before we
stopped it, and with two reports and a two-deep bus it passed 4.1 million. With one report in
flight it finished (2,072,399 states, 94 s on two threads), but we kept two reports, which let
a younger group's lookup fall between a lookup and its report, and cut the beats to one per
row. The pipeline model with two rows per tile, two output credits and three bus
stages reached 8.3 million states and did not finish Rumur's liveness pass in 20 minutes, so it
now keeps one row per tile and one credit. It keeps the three bus stages of the design.

Left out of both: quads spanning several tiles (a lane reports one miss per lookup, so more
tiles only mean more replays), four-phase folds at a corner seam, short last groups, span
boundaries, rows outside the texture height, error responses and unexpected IDs (rule 7 drops
them before the tracker), resets and applies. With one tile per quad, a tile that two lanes miss
is always missed by both in the same report, so the merge of a report with another lane's
waiting entry is never the only guard against a second allocation. The merge with the lane's
own entry is, in the cycle in which that entry is allocated, and the pipeline model checks it.
The message model never takes a report and an allocation in one step, so it cannot meet that
case, and a fault that removes the merge with waiting entries leaves it without error. The
message model takes reports two deep rather than the RTL's three,
lets any victim be taken rather than the RTL's order, and moves a beat through tracker and
converter in one step. The pipeline model abstracts the read port to the converter output, with
a row at the earliest one cycle after the row issue took its tile, and lets the row issue take
the allocation register in any cycle, not only when the previous tile's rows are issued. The
walker never leaves a bubble in S6. With at most two passes, the second lookup behind a replayed
pass always belongs to a younger group, whose sequence number group control already rejects, so
the model cannot show why the second report after a replay decision must be ignored. That needs
the four passes of a corner seam, where the third pass of the group follows two behind its first.
The phase proof (*Shingle-PG verification*, section Fold phases and the lane split) covers the
phase count of every group on its own.

Results
-------

Both models are built with ``rumur --threads 4 --deadlock-detection stuck`` and
``cc -O2 -mcx16``, and run with four threads by ``make model``.

=========== ============ ============== ==========
model       states       rules fired    run time
=========== ============ ============== ==========
messages    1,863,082    6,358,884      94 s
pipeline    834,076      2,562,388      104 s
=========== ============ ============== ==========

No property fails. Most of each run time is Rumur's liveness pass after the state space is
explored. With the fold phase committed in S10 instead of sent as passes, the pipeline model had
764,544 states (75 s). The message model has not changed and took 65 s in that earlier run, so
the machine, shared with other jobs, accounts for part of the difference. Every counterexample
met while the models were brought to the RTL came from an error in the model (a register loaded from the decision after the clock edge, which shifted the replay
by one cycle, and a waiting entry read after it was cleared), and none from the RTL.

Rules the models settled
------------------------

The plan left the following open, or stated them in a form the models showed to be unsafe.
The RTL follows them as written here.

1. **Lock bits are sticky.** The miss queue locks every slot that a lane's lookup of the
   oldest group matched, whether the slot was VALID or PENDING, every master slot that one of
   its misses merged with, and every slot that it allocates for the oldest group. The locks
   clear when the miss queue's view of the oldest sequence number moves on. ORing only the
   current report's ``lane_hit_mask`` is not enough, because the oldest group's lookups reach
   the miss queue at most once every three cycles while allocations happen in between.
2. **``lane_hit_mask`` includes PENDING matches.** A slot whose tile the quad needs is marked
   whether the tag is VALID or PENDING.
3. **Every PENDING slot is locked.** Rules 1 and 2 make the PENDING exclusion of the victim
   choice a second guard, and the RTL asserts that no PENDING slot is unlocked.
4. **Waiting entries, one allocation per cycle.** Each lane's new tile of the oldest group waits
   in the lane's own entry until it is allocated, lowest lane first, one a cycle. A tile is new
   only if no master tag holds it, PENDING or VALID, counting the allocation of the cycle
   before, and no waiting entry or lower lane's report has it. A report that finds its lane's
   entry still waiting is dropped and comes again at the next replay. Entries of a group that
   is no longer the oldest are dropped.
5. **VALID wins the broadcast register.** The PENDING write of an allocation and the VALID write
   of a finished tile can fall in the same cycle, and the tag store has one broadcast register.
   The VALID write goes first and the allocation waits in its entry for the next cycle.
6. **VALID timing.** The tag store loads the VALID write into its broadcast register at the edge
   that loads the tile's last fill write onto the bus, so the lanes see VALID in ``tag_wr_q`` in
   the cycle after the last fill write, which is the earliest that rule 6 of the tile cache
   allows.
7. **Fills after PENDING.** Tag writes and fill writes share the bus stages, and the first AR of
   a tile is issued only after its allocation loaded the PENDING write into the broadcast
   register, so every fill write of a new tile reaches the lanes after its PENDING write.
8. **A fill write takes the bank port.** A lookup that needs a bank pair that ``fill_q`` writes
   in this cycle fails and does not count its phase as read.
9. **Decisions only for the oldest group.** Group control decides only on lane registers whose
   sequence number equals the oldest. Lane results of other groups are ignored, and their S10
   entries are killed because no confirm with their number reaches S10. There is at most one
   decision per cycle.
10. **Replay from the history.** The lanes keep the lookups of the last two cycles, bubbles
    included, and a replay reloads them after the replayed lookup in their order. The replay
    needs no list of unconfirmed groups and cannot overflow.
11. **Replay sequence.** After a replay decision that is valid in cycle k, S7 loads the lookups
    of k-2, k-1 and k at the ends of k, k+1 and k+2, and S6 from the end of k+3. ``grp_hold``
    is high in k, k+1 and k+2. No decision arrives in k+1 or k+2, because group control ignores
    the lane results of k and k+1. They belong to the two passes behind the replayed one, which
    can be later passes of the same group with the same sequence number.
12. **Phases are passes, and the holding registers have an owner.** S6 sends a folded group
    once for each phase in consecutive cycles, with one sequence number, and marks the last
    pass. Each pass is judged like a group: advance when every lane read it and it is not the
    last, confirm on the last pass with every lane at its last phase, replay otherwise. A lane's
    holding register is written only at S10, only when the decision on that pass of the oldest
    group is advance and the lane read a phase before its last. A replay reloads S7 from the
    replayed pass on, so a phase already advanced is not read again, and the holding register
    keeps its texels until the group is confirmed.
13. **Credits at the decision.** A confirm takes an output credit when group control registers
    it, and the credit returns in the cycle after the compositor pops the group. Without a
    credit the group is replayed.

Scenarios for the bench
-----------------------

Each scenario comes from a counterexample that one of the models gave during development or
with an injected fault. Tiles are named A, B and C. Unless stated otherwise the texture is
large enough that each named tile is a distinct tag, and pixels are compared with the reference
model.

================================ ==================================================== ==============================================
scenario                         stimulus                                             expected outcome
================================ ==================================================== ==============================================
valid_meets_allocation           Group 0 misses A and B on two lanes. The fabric      Both tiles turn VALID, B's allocation waits in
                                 returns A's last row in the cycle in which the miss  its entry for one cycle, and the pixels match.
                                 queue would allocate B.                              No tag write is lost.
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
                                 0, 1 and 2, lane 1 missing in group 0.               texels; one cycle per extra phase and no
                                                                                      replay once the tiles hit, no mixing of
                                                                                      groups (R2-2).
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
error, given as an extended regular expression. On the models as they stand every fault below
is reported, and the thirteen runs take about five and a half minutes on four threads.

==================== ========= ============================================= ==================================================
fault                kind      change                                        counterexample
==================== ========= ============================================= ==================================================
pending_victim       ownership victim neither PENDING- nor lock-checked      A slot that the lanes hold PENDING is allocated
                                                                             again: "pending slot victimized".
no_merge             ownership new tiles not merged against master tags      A reported again while its PENDING write is on
                                                                             its way is allocated to a second slot.
early_read           data      fill writes skip the bus stages that the      First beat of A lands while the lanes still hold
                               tag writes take                               the slot INVALID: "fill write to a slot the lanes
                                                                             do not hold pending".
hold_every_group     data      holding registers written for every pass in   A killed pass of a younger group overwrites the
                               S10 that is not confirmed                     holding register of a folded group before its
                                                                             confirm: "holding register written by another
                                                                             group" (R2-2).
no_fill_conflict     data      lookup ignores a fill write in its cycle      A hit counts a read that the fill took from the
                                                                             bank port.
no_allocation_bypass ownership report not compared with the previous         Group 0 misses A and B. B is allocated in the
                               cycle's allocation                            cycle in which a replay's reports are compared
                                                                             with the master tags, so the report of B finds
                                                                             neither a master slot nor B's entry, which was
                                                                             just cleared, and enters B again. With two slots
                                                                             its second allocation finds no victim: "no
                                                                             victim for the oldest group".
decide_any_group     order     group control decides for any group, also in  A younger group is confirmed ahead of the oldest:
                               the two cycles after a replay decision        "group leaves out of span order", or, as
                                                                             judge_after_replay, "confirmed folded quad
                                                                             without its first phase", whichever a thread
                                                                             meets first. With the two cycles still ignored,
                                                                             no younger group's pass is ever judged at these
                                                                             sizes, and the model passes.
judge_after_replay   data      the report right after a replay decision is   Phase 0 of a folded group misses and is
                               judged                                        replayed, and the report of phase 1 right behind
                                                                             it is judged and replayed too. From then on
                                                                             every replay is on phase 1, phase 0's report
                                                                             always falls in an ignored cycle, and phase 1
                                                                             is confirmed with the holding register unwritten:
                                                                             "confirmed folded quad without its first
                                                                             phase".
entry_merge          ownership reports not merged with waiting entries       Folded group 0 misses A in both lanes. A waits in
                                                                             lane 0's entry and is allocated in the cycle in
                                                                             which the report of the group's second pass
                                                                             arrives. The report enters A into the entry
                                                                             again, and A is allocated a second time: "oldest
                                                                             group allocated a tile twice".
short_history        order     lanes keep one lookup instead of two          A replay reloads the group after the oldest
                                                                             (DR-1): "replayed group is not the oldest".
young_allocates      progress  speculative groups allocate                   Group 1's miss of B is allocated while group 0
                                                                             waits: "allocation for a group that is not the
                                                                             oldest" (DR-2's mechanism).
no_lock              progress  victim choice ignores the lock                Group (B, A): lane 1 hits A, lane 0 misses B, B
                                                                             evicts A, and A is fetched again: "oldest group
                                                                             allocated a tile twice".
one_pass             progress  S6 sends a folded group in one pass           Lane 0 never reaches its last phase on the last
                                                                             pass and never raises lane_ok (DR-3): liveness
                                                                             violated.
==================== ========= ============================================= ==================================================
