-- Shingle-PG tile cache, message model of lane reports, waiting entries, allocation, reads,
-- fills and tag broadcasts

const
  LANES: 2;
  SLOTS: 4;
  IDS: 2;
  ROWS: 2;
  BEATS: 1;
  GROUPS: 3;
  WINDOW: 3;
  TILES: 5;
  REPORT_DEPTH: 2;
  BUS_DEPTH: 2;

type
  lane_t: 0 .. LANES - 1;
  slot_t: scalarset(SLOTS);
  id_t: scalarset(IDS);
  tile_t: scalarset(TILES);
  row_t: 0 .. ROWS - 1;
  beat_t: 0 .. BEATS - 1;
  group_t: 0 .. GROUPS - 1;
  count_t: 0 .. GROUPS;
  state_t: enum { INVALID, PENDING, VALID };
  message_t: enum { TAG_WRITE, FILL_WRITE };

  tag_t: record
    state: state_t;
    tile: tile_t;
  end;

  -- what one lane's lookup sends to the miss queue
  lane_report_t: record
    miss: boolean;
    matched: boolean;
    slot: slot_t;
  end;

  report_t: record
    group: group_t;
    confirm: boolean;
    lane: array [lane_t] of lane_report_t;
  end;

  entry_t: record
    valid: boolean;
    group: group_t;
  end;

  issue_t: record
    valid: boolean;
    slot: slot_t;
    row: row_t;
  end;

  -- one stage of the fill bus carries tag writes and fill writes in one order
  bus_t: record
    kind: message_t;
    slot: slot_t;
    tile: tile_t;
    state: state_t;
    row: row_t;
    beat: beat_t;
  end;

  read_t: record
    busy: boolean;
    slot: slot_t;
    row: row_t;
    tile: tile_t;
    beats: 0 .. BEATS;
  end;

  address_t: record
    valid: boolean;
    id: id_t;
  end;

var
  -- group stream and progress
  stream: array [group_t] of array [lane_t] of tile_t;
  issued: count_t;
  oldest: count_t;
  look: count_t;

  -- lanes
  copy: array [slot_t] of tag_t;
  bank_tile: array [slot_t] of tile_t;
  bank_beats: array [slot_t] of array [row_t] of 0 .. BEATS;

  -- lane reports on their way to the miss queue, in lookup order
  report: array [0 .. REPORT_DEPTH - 1] of report_t;
  report_count: 0 .. REPORT_DEPTH;

  -- miss queue and tag store
  current: count_t;
  entry: array [lane_t] of entry_t;
  lock: array [slot_t] of boolean;
  allocations: array [group_t] of 0 .. LANES + 1;
  allocation_valid: boolean;
  allocation_slot: slot_t;
  issue: issue_t;
  master: array [slot_t] of tag_t;
  refill: array [slot_t] of boolean;
  rows_left: array [slot_t] of 0 .. ROWS;
  bus: array [0 .. BUS_DEPTH - 1] of bus_t;
  bus_count: 0 .. BUS_DEPTH;

  -- read port
  address: address_t;
  tracker: array [id_t] of read_t;
  accepted: array [id_t] of boolean;

function tiles_of(g: group_t): 0 .. LANES;
var n: 0 .. LANES;
begin
  n := 1;
  if stream[g][0] != stream[g][1] then
    n := 2;
  end;
  return n;
end;

function in_master(t: tile_t): boolean;
begin
  return exists s: slot_t do master[s].state != INVALID & master[s].tile = t end;
end;

-- A beat that completes its tile needs room for the VALID write behind it
function completes(i: id_t): 0 .. 1;
begin
  if tracker[i].beats = BEATS - 1 & rows_left[tracker[i].slot] = 1 then
    return 1;
  end;
  return 0;
end;

procedure push_tag(s: slot_t; t: tile_t; st: state_t);
begin
  assert bus_count < BUS_DEPTH "fill bus overrun";
  bus[bus_count].kind := TAG_WRITE;
  bus[bus_count].slot := s;
  bus[bus_count].tile := t;
  bus[bus_count].state := st;
  undefine bus[bus_count].row;
  undefine bus[bus_count].beat;
  bus_count := bus_count + 1;
end;

procedure push_fill(s: slot_t; t: tile_t; r: row_t; b: beat_t);
begin
  assert bus_count < BUS_DEPTH "fill bus overrun";
  bus[bus_count].kind := FILL_WRITE;
  bus[bus_count].slot := s;
  bus[bus_count].tile := t;
  undefine bus[bus_count].state;
  bus[bus_count].row := r;
  bus[bus_count].beat := b;
  bus_count := bus_count + 1;
end;

-- Every lane writes its banks; the first write of a new tile leaves no texel of the old one
procedure write_banks(s: slot_t; t: tile_t; r: row_t; b: beat_t);
begin
  assert copy[s].state = PENDING & copy[s].tile = t "fill write to a slot the lanes do not hold pending";
  assert master[s].state != INVALID & master[s].tile = t "fill write to a slot the miss queue does not hold";
  if refill[s] then
    refill[s] := false;
    bank_tile[s] := t;
    for k: row_t do
      bank_beats[s][k] := 0;
    end;
  end;
  assert bank_beats[s][r] = b "fill beats out of order within a row";
  bank_beats[s][r] := bank_beats[s][r] + 1;
end;


startstate "reset"
begin
  undefine stream;
  issued := 0;
  oldest := 0;
  look := 0;
  for s: slot_t do
    copy[s].state := INVALID;
    undefine copy[s].tile;
    master[s].state := INVALID;
    undefine master[s].tile;
    lock[s] := false;
    rows_left[s] := 0;
    refill[s] := false;
  end;
  undefine bank_tile;
  for s: slot_t do
    for r: row_t do
      bank_beats[s][r] := 0;
    end;
  end;
  undefine report;
  report_count := 0;
  current := 0;
  for l: lane_t do
    entry[l].valid := false;
    undefine entry[l].group;
  end;
  for g: group_t do
    allocations[g] := 0;
  end;
  allocation_valid := false;
  undefine allocation_slot;
  issue.valid := false;
  undefine issue.slot;
  undefine issue.row;
  undefine bus;
  bus_count := 0;
  address.valid := false;
  undefine address.id;
  for i: id_t do
    tracker[i].busy := false;
    undefine tracker[i].slot;
    undefine tracker[i].row;
    undefine tracker[i].tile;
    undefine tracker[i].beats;
    accepted[i] := false;
  end;
end;

-- Walker issues the next group into the speculative window
ruleset t0: tile_t; t1: tile_t do
  rule "walker issues a group"
    issued < GROUPS & issued < oldest + WINDOW
  ==>
  begin
    stream[issued][0] := t0;
    stream[issued][1] := t1;
    issued := issued + 1;
  end;
end;

-- Every lane looks up the group in lockstep, and group control decides on the oldest group.
-- Lookups cycle through the window in order, oldest first, as the replay does. The lanes'
-- reports reach the miss queue later, in lookup order.
rule "lanes look up a group"
  look < issued & report_count < REPORT_DEPTH
==>
var g: group_t;
    t: tile_t;
    hit: boolean;
    all_hit: boolean;
begin
  g := look;
  all_hit := true;
  report[report_count].group := g;
  for l: lane_t do
    t := stream[g][l];
    hit := false;
    report[report_count].lane[l].matched := false;
    undefine report[report_count].lane[l].slot;
    for s: slot_t do
      if copy[s].state != INVALID then
        if copy[s].tile = t then
          assert !report[report_count].lane[l].matched "two lane tags hold one tile";
          report[report_count].lane[l].matched := true;
          report[report_count].lane[l].slot := s;
          if copy[s].state = VALID then
            hit := true;
            assert !isundefined(bank_tile[s]) "hit reads a bank never filled";
            assert bank_tile[s] = t "hit reads another tile's texels";
            for r: row_t do
              assert bank_beats[s][r] = BEATS "hit reads a bank before its last fill write";
            end;
          end;
        end;
      end;
    end;
    report[report_count].lane[l].miss := !hit;
    if !hit then
      all_hit := false;
    end;
  end;

  report[report_count].confirm := g = oldest & all_hit;
  report_count := report_count + 1;
  if g = oldest & all_hit then
    oldest := oldest + 1;
  end;

  if g >= oldest + WINDOW - 1 | g + 1 >= GROUPS then
    look := oldest;
  else
    look := g + 1;
  end;
end;

-- The miss queue takes the oldest report. Only the oldest group's report counts: it locks
-- every slot its lanes matched or merged with, and each new tile waits in its lane's entry
-- unless that entry is already waiting. A confirm retires the group's locks and entries.
rule "miss queue takes a lane report"
  report_count > 0
==>
var g: group_t;
    t: tile_t;
    merged: boolean;
begin
  g := report[0].group;
  if g = current then
    for l: lane_t do
      if report[0].lane[l].matched then
        lock[report[0].lane[l].slot] := true;
      end;
    end;
    for l: lane_t do
      if report[0].lane[l].miss then
        t := stream[g][l];
        merged := false;
        for s: slot_t do
          if master[s].state != INVALID & master[s].tile = t then
            merged := true;
            lock[s] := true;
          end;
        end;
        for j: lane_t do
          if entry[j].valid then
            if stream[entry[j].group][j] = t then
              merged := true;
            end;
          end;
          if j < l & report[0].lane[j].miss then
            if stream[g][j] = t then
              merged := true;
            end;
          end;
        end;
        if !merged & !entry[l].valid then
          entry[l].valid := true;
          entry[l].group := g;
        end;
      end;
    end;
  end;

  if report[0].confirm then
    assert g = current "miss queue confirms a group that is not its oldest";
    current := current + 1;
    for s: slot_t do
      lock[s] := false;
    end;
    for l: lane_t do
      entry[l].valid := false;
      undefine entry[l].group;
    end;
  end;

  for k: 0 .. REPORT_DEPTH - 1 do
    if k + 1 < REPORT_DEPTH then
      report[k] := report[k + 1];
    end;
  end;
  undefine report[REPORT_DEPTH - 1];
  report_count := report_count - 1;
end;

-- Allocation takes the lowest lane's waiting entry into a victim that is neither PENDING nor
-- locked. The allocation register holds it until the row issue takes it.
ruleset v: slot_t do
  rule "miss queue allocates a victim"
    (entry[0].valid | entry[1].valid) & !allocation_valid & bus_count < BUS_DEPTH
    & master[v].state != PENDING & !lock[v]
  ==>
  var l: lane_t;
      g: group_t;
      t: tile_t;
  begin
    if entry[0].valid then
      l := 0;
    else
      l := 1;
    end;
    g := entry[l].group;
    t := stream[g][l];
    assert g = oldest "allocation for a group that is not the oldest";
    assert !in_master(t) "tile allocated to a second slot";
    allocations[g] := allocations[g] + 1;
    assert allocations[g] <= tiles_of(g) "oldest group allocated a tile twice";
    master[v].state := PENDING;
    master[v].tile := t;
    lock[v] := true;
    refill[v] := true;
    rows_left[v] := ROWS;
    push_tag(v, t, PENDING);
    allocation_valid := true;
    allocation_slot := v;
    entry[l].valid := false;
    undefine entry[l].group;
  end;
end;

rule "miss queue finds no victim"
  (entry[0].valid | entry[1].valid) & forall v: slot_t do master[v].state = PENDING | lock[v] end
==>
begin
  error "no victim for the oldest group";
end;

rule "row issue takes the allocation"
  allocation_valid & !issue.valid
==>
begin
  issue.valid := true;
  issue.slot := allocation_slot;
  issue.row := 0;
  allocation_valid := false;
  undefine allocation_slot;
end;

-- Each row is one read on a drained ID
ruleset i: id_t do
  rule "miss queue issues a row read"
    issue.valid & !address.valid & !tracker[i].busy
  ==>
  begin
    assert master[issue.slot].state = PENDING "row read for a slot that is not pending";
    address.valid := true;
    address.id := i;
    tracker[i].busy := true;
    tracker[i].slot := issue.slot;
    tracker[i].row := issue.row;
    tracker[i].tile := master[issue.slot].tile;
    tracker[i].beats := 0;
    if issue.row = ROWS - 1 then
      issue.valid := false;
      undefine issue.slot;
      undefine issue.row;
    else
      issue.row := issue.row + 1;
    end;
  end;
end;

rule "fabric accepts the read address"
  address.valid
==>
begin
  assert !accepted[address.id] "read ID reused before it drained";
  accepted[address.id] := true;
  address.valid := false;
  undefine address.id;
end;

-- R beats of different IDs interleave in any order. Each beat leaves the converter as a
-- fill write, and the last write of a tile's last row makes the master tag VALID, whose
-- broadcast follows it on the bus.
ruleset i: id_t do
  rule "fabric returns a beat"
    accepted[i] & bus_count < BUS_DEPTH - completes(i)
  ==>
  var s: slot_t;
      t: tile_t;
  begin
    assert tracker[i].busy "beat for a read ID that is not outstanding";
    s := tracker[i].slot;
    t := tracker[i].tile;
    push_fill(s, t, tracker[i].row, tracker[i].beats);
    tracker[i].beats := tracker[i].beats + 1;
    if tracker[i].beats = BEATS then
      accepted[i] := false;
      tracker[i].busy := false;
      undefine tracker[i].slot;
      undefine tracker[i].row;
      undefine tracker[i].tile;
      undefine tracker[i].beats;
      assert master[s].state = PENDING & master[s].tile = t "row completes a slot that is not pending";
      rows_left[s] := rows_left[s] - 1;
      if rows_left[s] = 0 then
        master[s].state := VALID;
        push_tag(s, t, VALID);
      end;
    end;
  end;
end;

-- Every lane takes the head of the fill bus in the same cycle
rule "lanes take the fill bus"
  bus_count > 0
==>
var s: slot_t;
begin
  s := bus[0].slot;
  if bus[0].kind = FILL_WRITE then
    write_banks(s, bus[0].tile, bus[0].row, bus[0].beat);
  else
    if bus[0].state = PENDING then
      assert copy[s].state != PENDING "pending slot victimized";
    elsif bus[0].state = VALID then
      assert copy[s].state = PENDING & copy[s].tile = bus[0].tile "VALID for a slot the lanes do not hold pending";
      assert bank_tile[s] = bus[0].tile "VALID over another tile's texels";
      for r: row_t do
        assert bank_beats[s][r] = BEATS "VALID before the last fill write";
      end;
    end;
    copy[s].state := bus[0].state;
    copy[s].tile := bus[0].tile;
  end;
  for k: 0 .. BUS_DEPTH - 2 do
    bus[k] := bus[k + 1];
  end;
  undefine bus[BUS_DEPTH - 1];
  bus_count := bus_count - 1;
end;

-- Ownership
invariant "one slot per tile in the master tags"
  forall a: slot_t do forall b: slot_t do
    (a != b & master[a].state != INVALID & master[b].state != INVALID) -> master[a].tile != master[b].tile
  end end;

invariant "pending slots belong to the oldest group"
  forall s: slot_t do master[s].state = PENDING -> lock[s] end;

-- Order
invariant "groups confirmed in order"
  oldest <= issued & current <= oldest;

-- Progress
liveness "every group confirmed"
  oldest = GROUPS;

-- The stream ends here; the empty rule keeps the final state from counting as stuck
rule "stream finished"
  oldest = GROUPS
==>
begin
end;
