-- Shingle-PG S8 lookup, decision loop and replay, one rule per paint clock cycle

const
  LANES: 2;
  SLOTS: 2;
  ROWS: 2;
  GROUPS: 3;
  TILES: 3;
  BUFFER: 3;
  CREDITS: 2;

type
  lane_t: 0 .. LANES - 1;
  slot_t: 0 .. SLOTS - 1;
  row_t: 0 .. ROWS - 1;
  tile_t: scalarset(TILES);
  group_t: 0 .. GROUPS - 1;
  count_t: 0 .. GROUPS;
  phase_t: 0 .. 1;
  state_t: enum { INVALID, PENDING, VALID };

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

  -- what one lane read in one lookup; data names the tile whose texels each row held
  read_t: record
    done: boolean;
    phase: phase_t;
    data: array [row_t] of tile_t;
  end;

  stage_t: record
    valid: boolean;
    group: group_t;
    read: array [lane_t] of read_t;
  end;

  lane_out_t: record
    valid: boolean;
    group: group_t;
    ok: array [lane_t] of boolean;
    miss: array [lane_t] of boolean;
    tile: array [lane_t] of tile_t;
    hit: array [lane_t] of array [slot_t] of boolean;
  end;

  fold_t: record
    valid: boolean;
    group: group_t;
    phase: phase_t;
    hold_group: group_t;
    hold: array [row_t] of tile_t;
  end;

  decision_t: record
    valid: boolean;
    confirm: boolean;
    group: group_t;
  end;

var
  -- stream: one tile per lane and group; lane 0's quad may fold (two phases)
  stream: array [group_t] of array [lane_t] of tile_t;
  folded: array [group_t] of boolean;

  -- walker and lanes
  next_entry: count_t;
  s8: stage_t;
  s9: stage_t;
  s10: stage_t;
  lane_out: lane_out_t;
  fold: array [lane_t] of fold_t;
  copy: array [slot_t] of tag_t;
  tag_write: tag_write_t;
  fill_lane: fill_t;
  bank: array [slot_t] of array [row_t] of tile_t;

  -- group control and replay buffer
  decision: decision_t;
  oldest: count_t;
  buffer: array [0 .. BUFFER - 1] of group_t;
  buffer_count: 0 .. BUFFER;
  replay_step: 0 .. BUFFER;
  reserved: 0 .. CREDITS;
  fifo: 0 .. CREDITS;
  delivered: count_t;

  -- miss queue, tag store and fill bus
  miss_in: lane_out_t;
  master: array [slot_t] of tag_t;
  lock: array [slot_t] of boolean;
  broadcast: tag_write_t;
  row_sent: array [slot_t] of array [row_t] of boolean;
  fill_bus: fill_t;

function last_phase(g: group_t; l: lane_t): phase_t;
begin
  if l = 0 & folded[g] then
    return 1;
  end;
  return 0;
end;

function seq_equal(a: group_t; b: count_t): boolean;
begin
  -- the hardware compares two-bit sequence numbers
  return (a % 4) = (b % 4);
end;

function in_master(t: tile_t): boolean;
begin
  return exists s: slot_t do master[s].state != INVALID & master[s].tile = t end;
end;

procedure clear_stage(var x: stage_t);
begin
  x.valid := false;
  undefine x.group;
  undefine x.read;
end;

procedure clear_lane_out(var x: lane_out_t);
begin
  x.valid := false;
  undefine x.group;
  undefine x.ok;
  undefine x.miss;
  undefine x.tile;
  undefine x.hit;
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
  undefine x.phase;
  undefine x.hold_group;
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
    clear_stage(s8);
    clear_stage(s9);
    clear_stage(s10);
    clear_lane_out(lane_out);
    clear_lane_out(miss_in);
    for l: lane_t do
      clear_fold(fold[l]);
    end;
    for s: slot_t do
      copy[s].state := INVALID;
      undefine copy[s].tile;
      master[s].state := INVALID;
      undefine master[s].tile;
      lock[s] := false;
      for r: row_t do
        row_sent[s][r] := false;
      end;
    end;
    undefine bank;
    clear_tag_write(tag_write);
    clear_tag_write(broadcast);
    clear_fill(fill_lane);
    clear_fill(fill_bus);
    decision.valid := false;
    undefine decision.confirm;
    undefine decision.group;
    oldest := 0;
    undefine buffer;
    buffer_count := 0;
    replay_step := 0;
    reserved := 0;
    fifo := 0;
    delivered := 0;
  end;
end;

-- One paint clock cycle. The fabric chooses the next fill bus row and the compositor pix_ready.
ruleset fill_go: boolean; fill_slot: slot_t; fill_row: row_t; ready: boolean do
  rule "cycle"
    (fill_go -> (master[fill_slot].state = PENDING & !row_sent[fill_slot][fill_row]))
    & (!fill_go -> (fill_slot = 0 & fill_row = 0))
    & delivered < GROUPS
  ==>
  var
    view: array [slot_t] of tag_t;
    s8_next: stage_t;
    s9_next: stage_t;
    lane_out_next: lane_out_t;
    decision_next: decision_t;
    broadcast_next: tag_write_t;
    fill_bus_next: fill_t;
    oldest_next: count_t;
    phase: phase_t;
    hit: boolean;
    found: boolean;
    port_busy: boolean;
    conflict: boolean;
    slot: slot_t;
    victim: slot_t;
    victim_found: boolean;
    allocated: boolean;
    t: tile_t;
    all_ok: boolean;
    confirm: boolean;
    commit: boolean;
    g: group_t;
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
      lane_out_next.valid := true;
      lane_out_next.group := g;
      s9_next.valid := true;
      s9_next.group := g;
      for l: lane_t do
        t := stream[g][l];
        phase := 0;
        if fold[l].valid then
          if fold[l].group = g then
            phase := fold[l].phase;
          end;
        end;
        found := false;
        hit := false;
        for s: slot_t do
          lane_out_next.hit[l][s] := false;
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
        lane_out_next.ok[l] := hit & !conflict & phase = last_phase(g, l);
        lane_out_next.miss[l] := !hit;
        if !hit then
          lane_out_next.tile[l] := t;
        end;
      end;
    end;

    -- S10: write on to S11 on a confirm of its own sequence number, else kill
    confirm := false;
    commit := false;
    if s10.valid & decision.valid then
      confirm := decision.confirm & seq_equal(s10.group, decision.group);
      commit := !decision.confirm & seq_equal(s10.group, decision.group);
    end;
    if confirm then
      g := s10.group;
      assert g = delivered "group leaves out of span order";
      for l: lane_t do
        assert s10.read[l].done & s10.read[l].phase = last_phase(g, l)
          "confirmed group did not read its last phase";
        for r: row_t do
          assert s10.read[l].data[r] = stream[g][l] "confirmed group carries another tile's texels";
        end;
        if last_phase(g, l) = 1 then
          assert fold[l].valid & fold[l].group = g & fold[l].phase = 1
            "confirmed folded quad without its first phase";
          assert fold[l].hold_group = g "holding register written by another group";
          for r: row_t do
            assert fold[l].hold[r] = stream[g][l] "holding register carries another tile's texels";
          end;
        end;
        clear_fold(fold[l]);
      end;
      delivered := delivered + 1;
      fifo := fifo + 1;
    end;

    -- Fold phase commit, only for the oldest group on replay
    if commit then
      g := s10.group;
      for l: lane_t do
        if s10.read[l].done & s10.read[l].phase < last_phase(g, l) then
          fold[l].valid := true;
          fold[l].group := g;
          fold[l].phase := s10.read[l].phase + 1;
          fold[l].hold_group := g;
          fold[l].hold := s10.read[l].data;
        end;
      end;
    end;

    -- Group control registers the AND of lane_ok and decides for the oldest group only
    decision_next.valid := false;
    undefine decision_next.confirm;
    undefine decision_next.group;
    oldest_next := oldest;
    if lane_out.valid then
      if seq_equal(lane_out.group, oldest) then
        all_ok := forall l: lane_t do lane_out.ok[l] end;
        decision_next.valid := true;
        decision_next.group := lane_out.group;
        decision_next.confirm := all_ok & reserved < CREDITS;
        if decision_next.confirm then
          reserved := reserved + 1;
          oldest_next := oldest + 1;
        end;
      end;
    end;

    -- Replay buffer frees the confirmed group at the edge that may load a new one
    if decision.valid & decision.confirm then
      assert buffer_count > 0 & seq_equal(buffer[0], decision.group) "confirmed group is not the buffer head";
      for k: 0 .. BUFFER - 2 do
        if k + 1 < buffer_count then
          buffer[k] := buffer[k + 1];
        else
          undefine buffer[k];
        end;
      end;
      undefine buffer[BUFFER - 1];
      buffer_count := buffer_count - 1;
    end;

    -- S8 input: replay buffer for three cycles after a replay, else S7
    clear_stage(s8_next);
    if decision.valid & !decision.confirm then
      assert buffer_count > 0 & seq_equal(buffer[0], decision.group) "replayed group is not the buffer head";
      replay_step := 1;
      s8_next.valid := true;
      s8_next.group := buffer[0];
    elsif replay_step > 0 & replay_step < BUFFER then
      if replay_step < buffer_count then
        s8_next.valid := true;
        s8_next.group := buffer[replay_step];
      end;
      replay_step := replay_step + 1;
    else
      replay_step := 0;
      if next_entry < GROUPS then
        assert buffer_count < BUFFER "replay buffer overflow";
        s8_next.valid := true;
        s8_next.group := next_entry;
        buffer[buffer_count] := next_entry;
        buffer_count := buffer_count + 1;
        next_entry := next_entry + 1;
      end;
    end;
    clear_tag_write(broadcast_next);

    -- Tag store: the last row of a tile makes it VALID at the edge that loads fill_lane.
    -- VALID has the broadcast register first; a miss that loses is reported again.
    if fill_bus.valid then
      slot := fill_bus.slot;
      if forall r: row_t do row_sent[slot][r] end then
        master[slot].state := VALID;
        broadcast_next.valid := true;
        broadcast_next.slot := slot;
        broadcast_next.tag := master[slot];
      end;
    end;
    -- Miss queue: lock and allocate for the oldest group only
    if miss_in.valid then
      if seq_equal(miss_in.group, oldest) then
        for l: lane_t do
          for s: slot_t do
            if miss_in.hit[l][s] then
              lock[s] := true;
            end;
          end;
        end;
      end;
    end;
    allocated := false;
    if miss_in.valid then
      if seq_equal(miss_in.group, oldest) then
        for l: lane_t do
          if miss_in.miss[l] & !allocated & !broadcast_next.valid then
            if !in_master(miss_in.tile[l]) then
              victim_found := false;
              for s: slot_t do
                if !victim_found & master[s].state = INVALID & !lock[s] then
                  victim_found := true;
                  victim := s;
                end;
              end;
              for s: slot_t do
                if !victim_found & master[s].state != PENDING & !lock[s] then
                  victim_found := true;
                  victim := s;
                end;
              end;
              assert victim_found "no victim for the oldest group";
              allocated := true;
              master[victim].state := PENDING;
              master[victim].tile := miss_in.tile[l];
              lock[victim] := true;
              for r: row_t do
                row_sent[victim][r] := false;
              end;
              broadcast_next.valid := true;
              broadcast_next.slot := victim;
              broadcast_next.tag := master[victim];
            end;
          end;
        end;
      end;
    end;
    if oldest_next != oldest then
      for s: slot_t do
        lock[s] := false;
      end;
    end;

    clear_fill(fill_bus_next);
    if fill_go then
      fill_bus_next.valid := true;
      fill_bus_next.slot := fill_slot;
      fill_bus_next.row := fill_row;
      fill_bus_next.tile := master[fill_slot].tile;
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

    -- Output FIFO
    if ready & fifo > 0 then
      fifo := fifo - 1;
      reserved := reserved - 1;
    end;

    -- Clock edge
    tag_write := broadcast;
    broadcast := broadcast_next;
    fill_lane := fill_bus;
    fill_bus := fill_bus_next;
    miss_in := lane_out;
    lane_out := lane_out_next;
    decision := decision_next;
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

invariant "pending slots belong to the oldest group"
  forall s: slot_t do master[s].state = PENDING -> lock[s] end;

liveness "every group delivered"
  delivered = GROUPS;
