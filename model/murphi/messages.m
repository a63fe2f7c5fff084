-- Shingle-PG tile cache, message model of misses, allocation, reads, fills and tag broadcasts

const
  LANES: 2;
  SLOTS: 4;
  IDS: 2;
  ROWS: 2;
  BEATS: 2;
  GROUPS: 3;
  WINDOW: 3;
  TILES: 5;
  BROADCAST_DEPTH: 2;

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

  tag_t: record
    state: state_t;
    tile: tile_t;
  end;

  request_t: record
    full: boolean;
    tile: tile_t;
  end;

  broadcast_t: record
    slot: slot_t;
    tile: tile_t;
    state: state_t;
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

  fill_t: record
    valid: boolean;
    slot: slot_t;
    row: row_t;
    beat: beat_t;
    tile: tile_t;
  end;

var
  -- group stream and progress
  stream: array [group_t] of array [lane_t] of tile_t;
  issued: count_t;
  oldest: count_t;
  look: count_t;
  allocations: 0 .. 2 * LANES;

  -- lanes
  copy: array [slot_t] of tag_t;
  bank_tile: array [slot_t] of tile_t;
  bank_beats: array [slot_t] of array [row_t] of 0 .. BEATS;

  -- miss queue and tag store
  master: array [slot_t] of tag_t;
  lock: array [slot_t] of boolean;
  request: request_t;
  refill: array [slot_t] of boolean;
  rows_issued: array [slot_t] of 0 .. ROWS;
  rows_filled: array [slot_t] of 0 .. ROWS;
  broadcast: array [0 .. BROADCAST_DEPTH - 1] of broadcast_t;
  broadcast_count: 0 .. BROADCAST_DEPTH;

  -- read port
  address: address_t;
  tracker: array [id_t] of read_t;
  accepted: array [id_t] of boolean;
  fill: fill_t;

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

procedure push_broadcast(s: slot_t; t: tile_t; st: state_t);
begin
  assert broadcast_count < BROADCAST_DEPTH "broadcast register overrun";
  broadcast[broadcast_count].slot := s;
  broadcast[broadcast_count].tile := t;
  broadcast[broadcast_count].state := st;
  broadcast_count := broadcast_count + 1;
end;


startstate "reset"
begin
  undefine stream;
  issued := 0;
  oldest := 0;
  look := 0;
  allocations := 0;
  for s: slot_t do
    copy[s].state := INVALID;
    undefine copy[s].tile;
    master[s].state := INVALID;
    undefine master[s].tile;
    lock[s] := false;
    rows_issued[s] := 0;
    rows_filled[s] := 0;
    refill[s] := false;
  end;
  undefine bank_tile;
  for s: slot_t do
    for r: row_t do
      bank_beats[s][r] := 0;
    end;
  end;
  request.full := false;
  undefine request.tile;
  undefine broadcast;
  broadcast_count := 0;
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
  fill.valid := false;
  undefine fill.slot;
  undefine fill.row;
  undefine fill.beat;
  undefine fill.tile;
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

-- Every lane looks up the group in lockstep. The miss queue takes the reports at once:
-- the oldest group locks every slot it matched, and its first new tile is queued for
-- allocation. Lookups cycle through the window in order, oldest first, as the replay
-- buffer does.
rule "lanes look up a group"
  look < issued
==>
var g: group_t;
    t: tile_t;
    found: boolean;
    all_hit: boolean;
begin
  g := look;
  all_hit := true;
  for l: lane_t do
    t := stream[g][l];
    found := false;
    for s: slot_t do
      if copy[s].state != INVALID then
        if copy[s].tile = t then
          assert !found "two lane tags hold one tile";
          found := true;
          if g = oldest then
            lock[s] := true;
          end;
          if copy[s].state = VALID then
            assert !isundefined(bank_tile[s]) "hit reads a bank never filled";
            assert bank_tile[s] = t "hit reads another tile's texels";
            for r: row_t do
              assert bank_beats[s][r] = BEATS "hit reads a bank before its last fill write";
            end;
          else
            found := false;
          end;
        end;
      end;
    end;
    if !found then
      all_hit := false;
      if g = oldest & !in_master(t) & !request.full then
        request.full := true;
        request.tile := t;
      end;
    end;
  end;

  if g = oldest & all_hit then
    oldest := oldest + 1;
    allocations := 0;
    for s: slot_t do
      lock[s] := false;
    end;
  end;

  if g >= oldest + WINDOW - 1 | g + 1 >= GROUPS then
    look := oldest;
  else
    look := g + 1;
  end;
end;

-- Allocation takes any victim that is neither pending nor locked
ruleset v: slot_t do
  rule "miss queue allocates a victim"
    request.full & master[v].state != PENDING & !lock[v]
    & broadcast_count < BROADCAST_DEPTH
  ==>
  begin
    assert !in_master(request.tile) "tile allocated to a second slot";
    master[v].state := PENDING;
    master[v].tile := request.tile;
    lock[v] := true;
    refill[v] := true;
    rows_issued[v] := 0;
    rows_filled[v] := 0;
    push_broadcast(v, request.tile, PENDING);
    allocations := allocations + 1;
    assert allocations <= tiles_of(oldest) "oldest group allocated a tile twice";
    request.full := false;
    undefine request.tile;
  end;
end;

rule "miss queue finds no victim"
  request.full & forall v: slot_t do master[v].state = PENDING | lock[v] end
==>
begin
  error "no victim for the oldest group";
end;

-- Tag broadcast reaches every lane copy in the same cycle
rule "lanes take a tag broadcast"
  broadcast_count > 0
==>
var s: slot_t;
begin
  s := broadcast[0].slot;
  if broadcast[0].state = PENDING then
    assert copy[s].state != PENDING "pending slot victimized";
  elsif broadcast[0].state = VALID then
    assert copy[s].state = PENDING & copy[s].tile = broadcast[0].tile "VALID for a slot the lanes do not hold pending";
    assert bank_tile[s] = broadcast[0].tile "VALID over another tile's texels";
    for r: row_t do
      assert bank_beats[s][r] = BEATS "VALID before the last fill write";
    end;
  end;
  copy[s].state := broadcast[0].state;
  copy[s].tile := broadcast[0].tile;
  for k: 0 .. BROADCAST_DEPTH - 2 do
    broadcast[k] := broadcast[k + 1];
  end;
  undefine broadcast[BROADCAST_DEPTH - 1];
  broadcast_count := broadcast_count - 1;
end;

-- AR issue waits until the lanes hold the slot as pending, and for a drained read ID
ruleset v: slot_t; i: id_t do
  rule "miss queue issues a row read"
    master[v].state = PENDING & rows_issued[v] < ROWS
    & copy[v].state = PENDING & copy[v].tile = master[v].tile
    & !address.valid & !tracker[i].busy
  ==>
  begin
    address.valid := true;
    address.id := i;
    tracker[i].busy := true;
    tracker[i].slot := v;
    tracker[i].row := rows_issued[v];
    tracker[i].tile := master[v].tile;
    tracker[i].beats := 0;
    rows_issued[v] := rows_issued[v] + 1;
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

-- R beats of different IDs interleave in any order
ruleset i: id_t do
  rule "fabric returns a beat"
    accepted[i] & !fill.valid
  ==>
  begin
    assert tracker[i].busy "beat for a read ID that is not outstanding";
    fill.valid := true;
    fill.slot := tracker[i].slot;
    fill.row := tracker[i].row;
    fill.beat := tracker[i].beats;
    fill.tile := tracker[i].tile;
    tracker[i].beats := tracker[i].beats + 1;
    if tracker[i].beats = BEATS then
      accepted[i] := false;
      tracker[i].busy := false;
      undefine tracker[i].slot;
      undefine tracker[i].row;
      undefine tracker[i].tile;
      undefine tracker[i].beats;
    end;
  end;
end;

-- Fill bus writes every lane; the last beat of the last row makes the tile VALID
rule "fill bus writes the banks"
  fill.valid & (fill.beat < BEATS - 1 | rows_filled[fill.slot] < ROWS - 1 | broadcast_count < BROADCAST_DEPTH)
==>
var s: slot_t;
begin
  s := fill.slot;
  assert copy[s].state = PENDING & copy[s].tile = fill.tile "fill write to a slot the lanes do not hold pending";
  assert master[s].state = PENDING & master[s].tile = fill.tile "fill write to a slot the miss queue does not hold pending";
  -- The first write of a new tile leaves no texel of the old one usable
  if refill[s] then
    refill[s] := false;
    bank_tile[s] := fill.tile;
    for r: row_t do
      bank_beats[s][r] := 0;
    end;
  end;
  assert bank_beats[s][fill.row] = fill.beat "fill beats out of order within a row";
  bank_beats[s][fill.row] := bank_beats[s][fill.row] + 1;
  if fill.beat = BEATS - 1 then
    rows_filled[s] := rows_filled[s] + 1;
    if rows_filled[s] = ROWS then
      master[s].state := VALID;
      push_broadcast(s, fill.tile, VALID);
    end;
  end;
  fill.valid := false;
  undefine fill.slot;
  undefine fill.row;
  undefine fill.beat;
  undefine fill.tile;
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
  oldest <= issued;

-- Progress
liveness "every group confirmed"
  oldest = GROUPS;

-- The stream ends here; the empty rule keeps the final state from counting as stuck
rule "stream finished"
  oldest = GROUPS
==>
begin
end;
