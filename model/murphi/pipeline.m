-- Shingle-PG S8 lookup, decision loop, replay and miss queue, one rule per paint clock cycle

const
  LANES: 2;
  SLOTS: 2;
  ROWS: 1;
  GROUPS: 3;
  TILES: 3;
  HISTORY: 2;
  CREDITS: 1;
  BUS_STAGES: 3;

type
  lane_t: 0 .. LANES - 1;
  slot_t: 0 .. SLOTS - 1;
  pointer_t: 0 .. SLOTS;
  row_t: 0 .. ROWS - 1;
  tile_t: scalarset(TILES);
  group_t: 0 .. GROUPS - 1;
  count_t: 0 .. GROUPS;
  phase_t: 0 .. 1;
  stage_index_t: 0 .. BUS_STAGES - 1;
  state_t: enum { INVALID, PENDING, VALID };
  slot_set_t: array [slot_t] of boolean;

  tag_t: record
    state: state_t;
    tile: tile_t;
  end;

  tag_write_t: record
    valid: boolean;
    slot: slot_t;
    tag: tag_t;
  end;

  fill_t: record
    valid: boolean;
    slot: slot_t;
    row: row_t;
    tile: tile_t;
  end;

  bus_stage_t: record
    tag: tag_write_t;
    fill: fill_t;
  end;

  decision_kind_t: enum { CONFIRM, ADVANCE, REPLAY };

  -- what one lane read in one lookup; data names the tile whose texels each row held
  read_t: record
    done: boolean;
    phase: phase_t;
    data: array [row_t] of tile_t;
  end;

  -- a pass of a group from S6: its phase and whether it is the last
  stage_t: record
    valid: boolean;
    group: group_t;
    phase: phase_t;
    last: boolean;
    read: array [lane_t] of read_t;
  end;

  slot_record_t: record
    valid: boolean;
    group: group_t;
  end;

  pass_t: record
    valid: boolean;
    group: group_t;
    phase: phase_t;
    last: boolean;
  end;

  -- lane registers; the miss tile is the lane's tile of the group
  lane_out_t: record
    valid: boolean;
    group: group_t;
    phase: phase_t;
    last: boolean;
    ok: array [lane_t] of boolean;
    miss: array [lane_t] of boolean;
    hit: array [lane_t] of slot_set_t;
  end;

  -- holding register of a lane, with the group that wrote it
  fold_t: record
    valid: boolean;
    group: group_t;
    hold: array [row_t] of tile_t;
  end;

  decision_t: record
    valid: boolean;
    kind: decision_kind_t;
    group: group_t;
    phase: phase_t;
  end;

  oldest_view_t: record
    valid: boolean;
    oldest: count_t;
  end;

  -- miss queue report register, one compare stage after the input register
  report_t: record
    group: group_t;
    eligible: array [lane_t] of boolean;
    master: array [lane_t] of slot_set_t;
    allocated: array [lane_t] of boolean;
    merged_slots: slot_set_t;
    merged_allocated: boolean;
    hits: slot_set_t;
  end;

var
  -- stream: one tile per lane and group; lane 0's quad may fold (two phases)
  stream: array [group_t] of array [lane_t] of tile_t;
  folded: array [group_t] of boolean;

  -- S6 to S10
  next_entry: count_t;
  next_phase: phase_t;
  s8: pass_t;
  history: array [0 .. HISTORY - 1] of pass_t;
  replay_second: boolean;
  replay_third: boolean;
  grp_hold: boolean;
  hold_third: boolean;
  s9: stage_t;
  s10: stage_t;
  lane_out: lane_out_t;
  fold: array [lane_t] of fold_t;
  copy: array [slot_t] of tag_t;
  tag_write: tag_write_t;
  fill_lane: fill_t;
  bank: array [slot_t] of array [row_t] of tile_t;

  -- group control
  decision: decision_t;
  oldest: count_t;
  oldest_valid: boolean;
  credits: 0 .. CREDITS;
  pop: boolean;
  fifo: 0 .. CREDITS;
  delivered: count_t;

  -- miss queue
  input: lane_out_t;
  input_current: oldest_view_t;
  report: report_t;
  current: oldest_view_t;
  changed: slot_set_t;
  entry: array [lane_t] of slot_record_t;
  lock_held: slot_set_t;
  lock_kept: boolean;
  round_pointer: pointer_t;
  allocation: slot_record_t;
  allocation_slot: slot_t;
  allocations: array [group_t] of 0 .. LANES + 1;

  -- tag store, fill source and fill bus
  master: array [slot_t] of tag_t;
  row_sent: array [slot_t] of array [row_t] of boolean;
  broadcast: tag_write_t;
  fill_source: fill_t;
  bus: array [stage_index_t] of bus_stage_t;

function last_phase(g: group_t; l: lane_t): phase_t;
begin
  if l = 0 & folded[g] then
    return 1;
  end;
  return 0;
end;

-- S6 sends a group once for each phase of its busiest lane
function phases_of(g: group_t): phase_t;
begin
  if folded[g] then
    return 1;
  end;
  return 0;
end;

-- the lane's phase in a pass; a lane that does not fold reads its only phase in every pass
function lane_phase(g: group_t; l: lane_t; p: phase_t): phase_t;
begin
  if last_phase(g, l) = 1 then
    return p;
  end;
  return 0;
end;

function seq_equal(a: count_t; b: count_t): boolean;
begin
  -- the hardware compares two-bit sequence numbers
  return (a % 4) = (b % 4);
end;

function tiles_of(g: group_t): 0 .. LANES;
begin
  if stream[g][0] = stream[g][1] then
    return 1;
  end;
  return 2;
end;

function in_master(t: tile_t): boolean;
begin
  return exists s: slot_t do master[s].state != INVALID & master[s].tile = t end;
end;

procedure clear_stage(var x: stage_t);
begin
  x.valid := false;
  undefine x.group;
  undefine x.phase;
  undefine x.last;
  undefine x.read;
end;

procedure clear_pass(var x: pass_t);
begin
  x.valid := false;
  undefine x.group;
  undefine x.phase;
  undefine x.last;
end;

procedure clear_record(var x: slot_record_t);
begin
  x.valid := false;
  undefine x.group;
end;

procedure clear_lane_out(var x: lane_out_t);
begin
  x.valid := false;
  undefine x.group;
  undefine x.phase;
  undefine x.last;
  undefine x.ok;
  for l: lane_t do
    x.miss[l] := false;
    for s: slot_t do
      x.hit[l][s] := false;
    end;
  end;
end;

procedure clear_report(var x: report_t);
begin
  undefine x.group;
  x.merged_allocated := false;
  for l: lane_t do
    x.eligible[l] := false;
    x.allocated[l] := false;
    for s: slot_t do
      x.master[l][s] := false;
    end;
  end;
  for s: slot_t do
    x.merged_slots[s] := false;
    x.hits[s] := false;
  end;
end;

procedure clear_fill(var x: fill_t);
begin
  x.valid := false;
  undefine x.slot;
  undefine x.row;
  undefine x.tile;
end;

procedure clear_tag_write(var x: tag_write_t);
begin
  x.valid := false;
  undefine x.slot;
  undefine x.tag;
end;

procedure clear_fold(var x: fold_t);
begin
  x.valid := false;
  undefine x.group;
  undefine x.hold;
end;

ruleset a0: tile_t; a1: tile_t; b0: tile_t; b1: tile_t; c0: tile_t; c1: tile_t;
        fa: boolean; fb: boolean; fc: boolean do
  startstate "reset"
  begin
    stream[0][0] := a0;
    stream[0][1] := a1;
    stream[1][0] := b0;
    stream[1][1] := b1;
    stream[2][0] := c0;
    stream[2][1] := c1;
    folded[0] := fa;
    folded[1] := fb;
    folded[2] := fc;
    next_entry := 0;
    next_phase := 0;
    clear_pass(s8);
    for h: 0 .. HISTORY - 1 do
      clear_pass(history[h]);
    end;
    replay_second := false;
    replay_third := false;
    grp_hold := false;
    hold_third := false;
    clear_stage(s9);
    clear_stage(s10);
    clear_lane_out(lane_out);
    for l: lane_t do
      clear_fold(fold[l]);
      clear_record(entry[l]);
    end;
    for s: slot_t do
      copy[s].state := INVALID;
      undefine copy[s].tile;
      master[s].state := INVALID;
      undefine master[s].tile;
      lock_held[s] := false;
      changed[s] := false;
      for r: row_t do
        row_sent[s][r] := false;
      end;
    end;
    undefine bank;
    clear_tag_write(tag_write);
    clear_tag_write(broadcast);
    clear_fill(fill_lane);
    clear_fill(fill_source);
    for k: stage_index_t do
      clear_tag_write(bus[k].tag);
      clear_fill(bus[k].fill);
    end;
    decision.valid := false;
    undefine decision.kind;
    undefine decision.group;
    undefine decision.phase;
    oldest := 0;
    oldest_valid := false;
    credits := CREDITS;
    pop := false;
    fifo := 0;
    delivered := 0;
    clear_lane_out(input);
    input_current.valid := false;
    input_current.oldest := 0;
    clear_report(report);
    current.valid := false;
    current.oldest := 0;
    lock_kept := false;
    round_pointer := 0;
    clear_record(allocation);
    undefine allocation_slot;
    for g: group_t do
      allocations[g] := 0;
    end;
  end;
end;

-- One paint clock cycle. The fabric chooses the next converted row, if any, and whether the
-- row issue takes the allocation register; the compositor chooses pix_ready.
ruleset fill_go: boolean; fill_slot: slot_t; fill_row: row_t; take: boolean; ready: boolean do
  rule "cycle"
    (fill_go -> (master[fill_slot].state = PENDING & !row_sent[fill_slot][fill_row]
                 & !(allocation.valid & allocation_slot = fill_slot)))
    & (!fill_go -> (fill_slot = 0 & fill_row = 0))
    & (take -> allocation.valid)
    & delivered < GROUPS
  ==>
  var
    view: array [slot_t] of tag_t;
    lane_out_next: lane_out_t;
    s8_next: pass_t;
    s9_next: stage_t;
    decision_next: decision_t;
    broadcast_next: tag_write_t;
    fill_source_next: fill_t;
    report_next: report_t;
    oldest_next: count_t;
    replay_load: boolean;
    dec_replay: boolean;
    issue: boolean;
    phase: phase_t;
    hit: boolean;
    found: boolean;
    port_busy: boolean;
    conflict: boolean;
    slot: slot_t;
    t: tile_t;
    all_ok: boolean;
    judge: boolean;
    confirm: boolean;
    advance: boolean;
    keep: boolean;
    g: group_t;
    p: phase_t;
    input_oldest: boolean;
    master_match: slot_set_t;
    report_merged: boolean;
    report_insert: array [lane_t] of boolean;
    merged_slots: slot_set_t;
    lock_now: slot_set_t;
    entry_current: array [lane_t] of boolean;
    pick_valid: boolean;
    pick: lane_t;
    pick_tile: tile_t;
    pick_group: group_t;
    victim_found: boolean;
    victim: slot_t;
    empty_found: boolean;
    after_found: boolean;
    alloc_valid: boolean;
    tile_complete: boolean;
    replace: boolean;
  begin
    -- S8 lookup against the lane copy with the bypass of tag_write
    for s: slot_t do
      view[s] := copy[s];
      if tag_write.valid then
        if tag_write.slot = s then
          view[s] := tag_write.tag;
        end;
      end;
    end;
    port_busy := fill_lane.valid;
    conflict := fill_lane.valid;

    clear_lane_out(lane_out_next);
    clear_stage(s9_next);
    if s8.valid then
      g := s8.group;
      p := s8.phase;
      lane_out_next.valid := true;
      lane_out_next.group := g;
      lane_out_next.phase := p;
      lane_out_next.last := s8.last;
      s9_next.valid := true;
      s9_next.group := g;
      s9_next.phase := p;
      s9_next.last := s8.last;
      for l: lane_t do
        t := stream[g][l];
        phase := lane_phase(g, l, p);
        found := false;
        hit := false;
        for s: slot_t do
          if view[s].state != INVALID then
            if view[s].tile = t then
              assert !found "two lane tags hold one tile";
              found := true;
              slot := s;
              lane_out_next.hit[l][s] := true;
              hit := view[s].state = VALID;
            end;
          end;
        end;
        assert !(hit & !conflict & port_busy) "hit counted a read that a fill write took from the bank";
        s9_next.read[l].done := hit & !conflict;
        s9_next.read[l].phase := phase;
        if hit & !conflict then
          for r: row_t do
            assert !isundefined(bank[slot][r]) & bank[slot][r] = t
              "hit reads a bank before its tile's last fill write";
            s9_next.read[l].data[r] := bank[slot][r];
          end;
        end;
        lane_out_next.ok[l] := hit & !conflict & (!s8.last | phase = last_phase(g, l));
        lane_out_next.miss[l] := !hit;
      end;
    end;

    -- S10: confirm or keep a phase by sequence number, else the pass is killed
    confirm := false;
    keep := false;
    if s10.valid & decision.valid then
      if seq_equal(s10.group, decision.group) then
        confirm := decision.kind = CONFIRM;
        keep := decision.kind = ADVANCE;
      end;
    end;
    if confirm then
      g := s10.group;
      assert g = delivered "group leaves out of span order";
      assert s10.last "confirmed a phase before the last";
      for l: lane_t do
        assert s10.read[l].done & s10.read[l].phase = last_phase(g, l)
          "confirmed group did not read its last phase";
        for r: row_t do
          assert s10.read[l].data[r] = stream[g][l] "confirmed group carries another tile's texels";
        end;
        if last_phase(g, l) = 1 then
          assert fold[l].valid "confirmed folded quad without its first phase";
          assert fold[l].group = g "holding register written by another group";
          for r: row_t do
            assert fold[l].hold[r] = stream[g][l] "holding register carries another tile's texels";
          end;
        end;
        clear_fold(fold[l]);
      end;
      delivered := delivered + 1;
      fifo := fifo + 1;
    end;

    -- Holding register on an advance of a phase that the lane read, before its last
    if keep then
      g := s10.group;
      for l: lane_t do
        advance := s10.read[l].done & s10.read[l].phase < last_phase(g, l);
        if advance then
          fold[l].valid := true;
          fold[l].group := g;
          fold[l].hold := s10.read[l].data;
        end;
      end;
    end;

    -- Group control judges the lane registers of the oldest group only. The passes of a group
    -- share its sequence number, so the two reports after a replay decision are ignored.
    dec_replay := false;
    if decision.valid then
      dec_replay := decision.kind = REPLAY;
    end;
    decision_next.valid := false;
    undefine decision_next.kind;
    undefine decision_next.group;
    undefine decision_next.phase;
    oldest_next := oldest;
    judge := false;
    if lane_out.valid then
      judge := seq_equal(lane_out.group, oldest) & !dec_replay & !hold_third;
    end;
    if judge then
      all_ok := forall l: lane_t do lane_out.ok[l] end;
      decision_next.valid := true;
      decision_next.group := lane_out.group;
      decision_next.phase := lane_out.phase;
      if all_ok & lane_out.last & (credits > 0 | pop) then
        decision_next.kind := CONFIRM;
        oldest_next := oldest + 1;
      elsif all_ok & !lane_out.last then
        decision_next.kind := ADVANCE;
      else
        decision_next.kind := REPLAY;
      end;
    end;

    -- S7 input: the lanes' history during a replay, else the next pass from S6
    replay_load := dec_replay | replay_second | replay_third;
    assert replay_load = grp_hold "S6 held in a cycle without a replay load";
    issue := !grp_hold & next_entry < GROUPS;
    clear_pass(s8_next);
    if replay_load then
      if dec_replay then
        assert history[HISTORY - 1].valid & history[HISTORY - 1].group = decision.group
               & history[HISTORY - 1].phase = decision.phase
          "replayed group is not the oldest";
      end;
      s8_next := history[HISTORY - 1];
    elsif issue then
      s8_next.valid := true;
      s8_next.group := next_entry;
      s8_next.phase := next_phase;
      s8_next.last := next_phase = phases_of(next_entry);
      if s8_next.last then
        next_entry := next_entry + 1;
        next_phase := 0;
      else
        next_phase := next_phase + 1;
      end;
    end;

    -- Miss queue, report stage: merge, lock and pick
    for l: lane_t do
      report_insert[l] := false;
      if report.eligible[l] then
        t := stream[report.group][l];
        report_merged := false;
        for s: slot_t do
          if changed[s] then
            master_match[s] := report.allocated[l];
          else
            master_match[s] := report.master[l][s];
          end;
          if master_match[s] then
            report_merged := true;
          end;
        end;
        for j: lane_t do
          if entry[j].valid then
            if stream[entry[j].group][j] = t then
              report_merged := true;
            end;
          end;
          if j < l & report.eligible[j] then
            if stream[report.group][j] = t then
              report_merged := true;
            end;
          end;
        end;
        report_insert[l] := !report_merged;
      end;
    end;
    for s: slot_t do
      if changed[s] then
        merged_slots[s] := report.merged_allocated;
      else
        merged_slots[s] := report.merged_slots[s];
      end;
      lock_now[s] := merged_slots[s] | report.hits[s] | (lock_kept & lock_held[s]);
    end;
    if current.valid then
      for s: slot_t do
        assert master[s].state != PENDING | lock_now[s] "pending slot without a lock";
      end;
    end;

    pick_valid := false;
    for l: lane_t do
      entry_current[l] := false;
      if entry[l].valid & current.valid then
        entry_current[l] := seq_equal(entry[l].group, current.oldest);
      end;
      if entry_current[l] & !pick_valid then
        pick_valid := true;
        pick := l;
        pick_group := entry[l].group;
        pick_tile := stream[pick_group][l];
      end;
    end;

    -- Victim: an INVALID slot first, else the next free one from the round pointer
    empty_found := false;
    after_found := false;
    victim_found := false;
    for s: slot_t do
      if master[s].state = INVALID & !lock_now[s] & !empty_found then
        empty_found := true;
        victim := s;
      end;
    end;
    for s: slot_t do
      if master[s].state != PENDING & !lock_now[s] & s >= round_pointer & !empty_found & !after_found then
        after_found := true;
        victim := s;
      end;
    end;
    for s: slot_t do
      if master[s].state != PENDING & !lock_now[s] then
        if !empty_found & !after_found & !victim_found then
          victim := s;
        end;
        victim_found := true;
      end;
    end;
    assert !pick_valid | victim_found "no victim for the oldest group";

    tile_complete := false;
    if fill_source.valid then
      tile_complete := forall r: row_t do row_sent[fill_source.slot][r] end;
    end;
    alloc_valid := pick_valid & victim_found & !tile_complete & !allocation.valid;

    -- Miss queue, input stage: eligibility and the compare with the master tags
    clear_report(report_next);
    input_oldest := false;
    if input.valid & input_current.valid then
      input_oldest := seq_equal(input.group, input_current.oldest);
    end;
    if input_oldest then
      report_next.group := input.group;
      for l: lane_t do
        report_next.eligible[l] := input.miss[l];
        for s: slot_t do
          report_next.hits[s] := report_next.hits[s] | input.hit[l][s];
        end;
        if input.miss[l] then
          t := stream[input.group][l];
          for s: slot_t do
            report_next.master[l][s] := master[s].state != INVALID & master[s].tile = t;
            report_next.merged_slots[s] := report_next.merged_slots[s] | report_next.master[l][s];
          end;
          if alloc_valid then
            report_next.allocated[l] := pick_tile = t;
            report_next.merged_allocated := report_next.merged_allocated | report_next.allocated[l];
          end;
        end;
      end;
    end;

    -- Miss queue registers
    for l: lane_t do
      replace := !entry_current[l] | (alloc_valid & pick = l);
      if replace then
        clear_record(entry[l]);
        if report_insert[l] then
          entry[l].valid := true;
          entry[l].group := report.group;
        end;
      end;
    end;
    lock_held := lock_now;
    for s: slot_t do
      changed[s] := false;
    end;
    lock_kept := current.valid & input_current.valid & seq_equal(current.oldest, input_current.oldest);
    if alloc_valid then
      g := pick_group;
      assert g = oldest "allocation for a group that is not the oldest";
      allocations[g] := allocations[g] + 1;
      assert allocations[g] <= tiles_of(g) "oldest group allocated a tile twice";
      assert !in_master(pick_tile) "tile allocated to a second slot";
      lock_held[victim] := true;
      changed[victim] := true;
      if master[victim].state = VALID then
        round_pointer := victim + 1;
      end;
      allocation.valid := true;
      allocation.group := g;
      allocation_slot := victim;
    elsif take then
      clear_record(allocation);
      undefine allocation_slot;
    end;
    current := input_current;
    input_current.valid := oldest_valid;
    input_current.oldest := oldest;
    report := report_next;
    input := lane_out;

    -- Tag store: the last row of a tile makes it VALID as it leaves the converter, and an
    -- allocation waits for that cycle's broadcast register
    clear_tag_write(broadcast_next);
    if tile_complete then
      slot := fill_source.slot;
      master[slot].state := VALID;
      broadcast_next.valid := true;
      broadcast_next.slot := slot;
      broadcast_next.tag := master[slot];
    elsif alloc_valid then
      assert master[victim].state != PENDING "pending slot victimized";
      master[victim].state := PENDING;
      master[victim].tile := pick_tile;
      for r: row_t do
        row_sent[victim][r] := false;
      end;
      broadcast_next.valid := true;
      broadcast_next.slot := victim;
      broadcast_next.tag := master[victim];
    end;

    clear_fill(fill_source_next);
    if fill_go then
      fill_source_next.valid := true;
      fill_source_next.slot := fill_slot;
      fill_source_next.row := fill_row;
      fill_source_next.tile := master[fill_slot].tile;
      row_sent[fill_slot][fill_row] := true;
    end;

    -- Lane registers: tag copy and banks take this cycle's writes
    if tag_write.valid then
      if tag_write.tag.state = PENDING then
        assert copy[tag_write.slot].state != PENDING "pending slot victimized";
      end;
      copy[tag_write.slot] := tag_write.tag;
    end;
    if fill_lane.valid then
      assert copy[fill_lane.slot].state = PENDING & copy[fill_lane.slot].tile = fill_lane.tile
        "fill write to a slot the lanes do not hold pending";
      bank[fill_lane.slot][fill_lane.row] := fill_lane.tile;
    end;

    -- Output FIFO and credits
    if decision_next.valid & decision_next.kind = CONFIRM then
      if !pop then
        credits := credits - 1;
      end;
    elsif pop then
      credits := credits + 1;
    end;
    pop := false;
    if ready & fifo > 0 then
      fifo := fifo - 1;
      pop := true;
    end;

    -- Clock edge
    tag_write := bus[BUS_STAGES - 1].tag;
    fill_lane := bus[BUS_STAGES - 1].fill;
    for k: stage_index_t do
      if k < BUS_STAGES - 1 then
        bus[BUS_STAGES - 1 - k] := bus[BUS_STAGES - 2 - k];
      end;
    end;
    bus[0].tag := broadcast;
    bus[0].fill := fill_source;
    broadcast := broadcast_next;
    fill_source := fill_source_next;
    lane_out := lane_out_next;
    decision := decision_next;
    for h: 0 .. HISTORY - 1 do
      if h < HISTORY - 1 then
        history[HISTORY - 1 - h] := history[HISTORY - 2 - h];
      end;
    end;
    history[0] := s8;
    grp_hold := (decision_next.valid & decision_next.kind = REPLAY) | dec_replay | hold_third;
    hold_third := dec_replay;
    replay_third := replay_second;
    replay_second := dec_replay;
    oldest_valid := next_entry - (oldest_next) != 0;
    oldest := oldest_next;
    s10 := s9;
    s9 := s9_next;
    s8 := s8_next;
  end;
end;

rule "stream finished"
  delivered = GROUPS
==>
begin
end;

invariant "one slot per tile in the master tags"
  forall a: slot_t do forall b: slot_t do
    (a != b & master[a].state != INVALID & master[b].state != INVALID) -> master[a].tile != master[b].tile
  end end;

liveness "every group delivered"
  delivered = GROUPS;
