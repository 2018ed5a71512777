-- Swap pipeline, cycle by cycle

const
  TILE_COUNT: 2;
  SLOT_COUNT: 2;
  WORD_COUNT: 8;
  INDEX_COUNT: 16;
  ROW_COUNT: 4;
  BUFFER_DEPTH: 2;
  READ_LIMIT: 2;
  DMA: TILE_COUNT;
  NO_GRANT: TILE_COUNT + 1;
  NOT_RESIDENT: TILE_COUNT;
  NO_SLOT: SLOT_COUNT;
  TILE_GRANT_BOUND: 2 * TILE_COUNT;
  DMA_GRANT_BOUND: 2;
  STALL_LIMIT: 4;
  ACTION_COUNT: 12;

  -- 1 for two tiles, ACTION_COUNT for three
  THIRD_TILE_ACTIONS: 1;

  -- Set to false for a tile that keeps issuing stores while its swap
  -- request waits for an empty input buffer.
  HOLD_LATER_REQUESTS: true;

  -- Set to false for store reads issued with no limit on the words that
  -- wait for port B.
  READS_LIMITED: true;

  -- Set to false for a back swap that writes port B whether or not its
  -- store word has arrived.
  LOAD_WAITS_FOR_DATA: true;

  -- The data run follows one store word, chosen at reset, and keeps the
  -- residency table. The timing run follows no data, takes every request
  -- into slot 0 and lets the tiles store, unless STORES is false.
  TIMING_RUN: false;
  STORES: true;

type
  tile_t: 0..TILE_COUNT-1;
  requester_t: 0..TILE_COUNT;
  grant_t: 0..NO_GRANT;
  slot_t: 0..SLOT_COUNT-1;
  bank_t: 0..1;
  half_t: 0..1;
  index_t: 0..INDEX_COUNT-1;
  count_t: 0..ROW_COUNT;
  word_t: 0..WORD_COUNT-1;
  tracked_t: 0..WORD_COUNT;
  row_t: 0..ROW_COUNT-1;
  version_t: 0..TILE_COUNT;
  owner_t: 0..NOT_RESIDENT;
  holding_t: 0..NO_SLOT;
  fill_t: 0..BUFFER_DEPTH;
  entry_t: 0..BUFFER_DEPTH-1;
  stage_t: 1..3;
  wait_t: 0..TILE_GRANT_BOUND;
  stall_t: 0..STALL_LIMIT;

  -- 0 none, 1 and 2 a store to bank 0 or 1, 3 an area write, 4 to 11 SWAP_REQ
  action_t: 0..ACTION_COUNT-1;
  third_action_t: 0..THIRD_TILE_ACTIONS-1;

  -- input buffer head of a tile: 0 empty, or 1 + the bank it asks for
  head_t: 0..2;

  request_t: record
    out_valid: boolean;
    out_slot: slot_t;
    in_valid: boolean;
    in_slot: slot_t;
  end;

  -- Only the followed store word carries a value, in both halves alike.
  data_t: record
    tracked: boolean;
    value: boolean;
  end;

  -- store read data, tagged with the reading swap's tile and the row
  load_t: record
    tile: tile_t;
    row: row_t;
    tracked: boolean;
    value: boolean;
  end;

  tile_state_t: record
    head: head_t;
    swap_pending: boolean;
    swap_valid: boolean;
    swap_busy: boolean;
    request: request_t;

    -- the head was queued before the SWAP_REQ write
    ahead: boolean;

    area: array [half_t] of boolean;
  end;

  swap_t: record
    valid: boolean;
    tile: tile_t;
    request: request_t;
    index: index_t;
    read_done: boolean;
  end;

  -- scratch read on its way to the DMA, tagged as in the RTL
  read_stage_t: record
    valid: boolean;
    tile: tile_t;
    index: index_t;
    slot: slot_t;
    data: data_t;
  end;

  -- save word waiting for its bank buffer; the tile tag is the model's own
  hold_t: record
    valid: boolean;
    tile: tile_t;
    row: row_t;
    slot: slot_t;
    data: data_t;
  end;

  dma_access_t: record
    is_write: boolean;
    tile: tile_t;
    row: row_t;
    tracked: boolean;
    slot: slot_t;
    value: boolean;
  end;

  dma_buffer_t: record
    fill: fill_t;
    entry: array [entry_t] of dma_access_t;
  end;

  kind_queue_t: record
    valid: array [entry_t] of boolean;
    store: array [entry_t] of boolean;
    fence: array [entry_t] of boolean;
  end;

  arbiter_t: record
    served: array [requester_t] of boolean;
    tile_served: array [tile_t] of boolean;
  end;

  -- a DMA access in the bank's request register; tile accesses carry nothing
  bank_access_t: record
    valid: boolean;
    is_write: boolean;
    tile: tile_t;
    row: row_t;
    tracked: boolean;
    slot: slot_t;
    value: boolean;
  end;

  read_data_t: record
    valid: boolean;
    data: load_t;
  end;

  state_t: record
    tiles: array [tile_t] of tile_state_t;

    -- DMA
    take_served: array [tile_t] of boolean;
    swap_accept: array [tile_t] of boolean;
    swap_done: array [tile_t] of boolean;
    swap_error: array [tile_t] of boolean;
    next_valid: boolean;
    next_checked: boolean;
    next_tile: tile_t;
    next_request: request_t;
    front: swap_t;
    back: swap_t;
    stage: array [stage_t] of read_stage_t;
    save_low: data_t;
    save_low_tile: tile_t;
    save_low_index: index_t;
    hold: array [bank_t] of hold_t;
    front_writes: array [bank_t] of count_t;
    front_reads: array [bank_t] of count_t;
    back_writes: array [bank_t] of count_t;
    back_reads: array [bank_t] of count_t;
    front_fenced: array [bank_t] of boolean;
    back_fenced: array [bank_t] of boolean;
    -- wider than in the RTL, for the run without the read limit
    outstanding: array [bank_t] of 0..7;

    kind: array [bank_t] of kind_queue_t;
    held: array [bank_t] of boolean;
    parked: array [bank_t] of boolean;
    load_data: array [bank_t] of load_t;
    finish_valid: boolean;
    finish_tile: tile_t;

    -- crossbar and store
    dma_buffer: array [bank_t] of dma_buffer_t;
    arbiter: array [bank_t] of arbiter_t;
    grant: array [bank_t] of grant_t;
    bank_request: array [bank_t] of bank_access_t;
    read_pending: array [bank_t] of read_data_t;
    bank_response: array [bank_t] of read_data_t;
    dma_response_valid: array [bank_t] of boolean;
    dma_response_data: array [bank_t] of load_t;
    store: array [slot_t] of boolean;

    -- checks of the timing run: cycles each requester has asked in vain,
    -- and the tile of the last swap whose write of a row was granted
    waiting: array [bank_t] of array [requester_t] of wait_t;
    store_version: array [bank_t] of array [row_t] of version_t;

    -- cycles in which the DMA had work and nothing moved
    stalled: stall_t;

    -- residency table and expected data
    slot_owner: array [slot_t] of owner_t;
    area_slot: array [tile_t] of holding_t;
    expected_store: array [slot_t] of boolean;
    expected_area: array [tile_t] of boolean;
    taken_fill: 0..TILE_COUNT;
    taken: array [tile_t] of tile_t;
  end;

var
  tracked_word: tracked_t;
  now: state_t;

-- Index and word helpers

function odd(i: index_t): boolean;
begin
  return i % 2 = 1;
end;

function index_bank(i: index_t): bank_t;
begin
  return (i / 2) % 2;
end;

function index_tracked(i: index_t): boolean;
begin
  return i / 2 = tracked_word;
end;

function row_tracked(b: bank_t; row: count_t): boolean;
begin
  return tracked_word < WORD_COUNT & b = tracked_word % 2 & row = tracked_word / 2;
end;

-- Request codes: 0..1 save only, 2..3 load only, 4..7 save and load

function decode_request(code: 0..7): request_t;
var r: request_t;
begin
  r.out_valid := code < 2 | code >= 4;
  r.in_valid := code >= 2;
  if code < 2 then
    r.out_slot := code;
  elsif code < 4 then
    r.in_slot := code - 2;
  else
    r.out_slot := (code - 4) / 2;
    r.in_slot := (code - 4) % 2;
  end;
  return r;
end;

-- Residency rules

function out_legal(t: tile_t; r: request_t): boolean;
begin
  if !r.out_valid then
    return true;
  end;
  return now.slot_owner[r.out_slot] = NOT_RESIDENT | now.area_slot[t] = r.out_slot;
end;

function in_legal(r: request_t): boolean;
begin
  if !r.in_valid then
    return true;
  end;
  if r.out_valid & r.out_slot = r.in_slot then
    return true;
  end;
  return now.slot_owner[r.in_slot] = NOT_RESIDENT;
end;

-- Store bank arbiter

function requests_bank(p: requester_t; b: bank_t): boolean;
begin
  if p = DMA then
    return now.dma_buffer[b].fill > 0;
  end;
  return now.tiles[p].head = b + 1;
end;

-- Requests above the last winner first, then the lowest
function bank_grant(b: bank_t): grant_t;
begin
  for p: requester_t do
    if requests_bank(p, b) & !now.arbiter[b].served[p] then
      return p;
    end;
  end;
  for p: requester_t do
    if requests_bank(p, b) then
      return p;
    end;
  end;
  return NO_GRANT;
end;

function tile_granted(t: tile_t): boolean;
begin
  return now.tiles[t].head != 0 & now.grant[now.tiles[t].head - 1] = t;
end;

-- Firmware actions

function action_allowed(t: tile_t; a: action_t): boolean;
begin
  alias tile: now.tiles[t] do
    if a = 0 then
      return true;
    elsif a <= 2 then
      -- Only the timing run has stores, and only tile 0 stores to bank 0, to
      -- keep the run within five minutes.
      if !TIMING_RUN | !STORES | (t != 0 & a = 1) then
        return false;
      elsif HOLD_LATER_REQUESTS & tile.swap_pending then
        return false;
      end;
      return tile.head = 0 | tile_granted(t);
    elsif a = 3 then
      return !TIMING_RUN & !tile.swap_busy;
    elsif tile.swap_busy then
      return false;
    elsif TIMING_RUN then
      -- one slot is enough without the table
      return a = 4 | a = 6 | a = 8;
    end;
    return true;
  end;
end;

-- Buffer helpers, applied to the next state

procedure pop_dma(var q: dma_buffer_t);
begin
  if q.fill = 2 then
    q.entry[0] := q.entry[1];
  end;
  q.fill := q.fill - 1;
  undefine q.entry[q.fill];
end;

procedure push_dma(var q: dma_buffer_t; e: dma_access_t);
begin
  q.entry[q.fill] := e;
  q.fill := q.fill + 1;
end;

procedure clear_stage(var s: read_stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_swap(var s: swap_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_kind(var k: kind_queue_t; i: entry_t);
begin
  k.valid[i] := false;
  k.store[i] := false;
  k.fence[i] := false;
end;

-- A write of this tile's swap that has not been granted yet
function write_pending(t: tile_t): boolean;
begin
  for s: stage_t do
    if now.stage[s].valid & now.stage[s].tile = t then
      return true;
    end;
  end;
  for b: bank_t do
    if now.hold[b].valid & now.hold[b].tile = t then
      return true;
    end;
    for i: entry_t do
      if i < now.dma_buffer[b].fill then
        if now.dma_buffer[b].entry[i].is_write & now.dma_buffer[b].entry[i].tile = t then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- Latest swap that saves, among those in flight and taken before the one
-- of tile x. Each tile has one swap at a time.
function older_saver(x: tile_t): version_t;
var saver: version_t;
begin
  saver := TILE_COUNT;
  for i: tile_t do
    if i < now.taken_fill then
      if now.taken[i] = x then
        return saver;
      elsif now.tiles[now.taken[i]].request.out_valid then
        saver := now.taken[i];
      end;
    end;
  end;
  error "store access for a swap not taken";
  return saver;
end;

function read_version(x: tile_t): version_t;
begin
  if now.tiles[x].request.out_valid then
    return x;
  end;
  return older_saver(x);
end;

-- Inverting every data value gives an equivalent state, because the
-- checks only compare values. Keep the one with slot 0 of the store false.
procedure invert(var v: boolean);
begin
  if !isundefined(v) then
    v := !v;
  end;
end;

procedure invert_data();
begin
  for t: tile_t do
    invert(now.tiles[t].area[0]);
    invert(now.tiles[t].area[1]);
    invert(now.expected_area[t]);
  end;
  for s: slot_t do
    invert(now.store[s]);
    invert(now.expected_store[s]);
  end;
  for s: stage_t do
    invert(now.stage[s].data.value);
  end;
  invert(now.save_low.value);
  for b: bank_t do
    invert(now.hold[b].data.value);
    for i: entry_t do
      invert(now.dma_buffer[b].entry[i].value);
    end;
    invert(now.bank_request[b].value);
    invert(now.read_pending[b].data.value);
    invert(now.bank_response[b].data.value);
    invert(now.dma_response_data[b].value);
    invert(now.load_data[b].value);
  end;
end;

-- One core cycle

procedure clock(action_0: action_t; action_1: action_t; action_2: third_action_t);
var next: state_t;
var action: array [tile_t] of action_t;
var grant: array [bank_t] of grant_t;
var pick: boolean;
var pick_tile: tile_t;
var check: boolean;
var legal: boolean;
var refuse: boolean;
var promote: boolean;
var ready: array [bank_t] of boolean;
var hold_free: array [bank_t] of boolean;
var usable: array [bank_t] of boolean;
var decide_read: boolean;
var decide_write: boolean;
var front_finished: boolean;
var front_move: boolean;
var release_swap: boolean;
var back_after_valid: boolean;
var back_after_tile: tile_t;
var response_fence: array [bank_t] of boolean;
var response_store: array [bank_t] of boolean;
var back_fence_arrives: array [bank_t] of boolean;
var front_fence_arrives: array [bank_t] of boolean;
var front_fenced_now: array [bank_t] of boolean;
var arrival_high: array [bank_t] of boolean;
var back_owns_read: array [bank_t] of boolean;
var back_owns_write: array [bank_t] of boolean;
var owner_valid: boolean;
var owner: swap_t;
var owner_writes: count_t;
var owner_reads: count_t;
var read_request: array [bank_t] of boolean;
var write_push: array [bank_t] of boolean;
var read_issue: array [bank_t] of boolean;
var front_writes_now: array [bank_t] of count_t;
var front_reads_now: array [bank_t] of count_t;
var stored: array [bank_t] of boolean;
var consume: array [bank_t] of boolean;
var discard: array [bank_t] of boolean;
var access: dma_access_t;
var load_word: load_t;
var bank: bank_t;
var r: request_t;
var t: tile_t;
var request_code: 0..7;
var progress: boolean;
var work: boolean;
begin
  next := now;
  for u: tile_t do
    if u = 0 then
      action[u] := action_0;
    elsif u = 1 then
      action[u] := action_1;
    else
      action[u] := action_2;
    end;
  end;

  -- Take the grants found at the end of the last cycle
  for b: bank_t do
    grant[b] := now.grant[b];
  end;

  -- Take a waiting request, round-robin over the tiles
  pick := false;
  for i: 0..1 do
    for u: tile_t do
      if !pick & !now.next_valid & now.tiles[u].swap_valid & !now.swap_accept[u]
         & (i = 1 | !now.take_served[u]) then
        pick := true;
        pick_tile := u;
      end;
    end;
  end;
  for u: tile_t do
    next.swap_accept[u] := pick & pick_tile = u;
    if pick then
      next.take_served[u] := pick_tile >= u;
    end;
  end;

  -- Check the taken request against residency
  check := now.next_valid & !now.next_checked;
  legal := true;
  if check & !TIMING_RUN then
    legal := out_legal(now.next_tile, now.next_request) & in_legal(now.next_request);
  end;
  refuse := check & !legal;

  -- Port B schedule and the moves between the swap registers
  for b: bank_t do
    ready[b] := now.dma_buffer[b].fill < BUFFER_DEPTH;
    hold_free[b] := !now.hold[b].valid | ready[b];
    usable[b] := now.held[b] | now.dma_response_valid[b];
    response_store[b] := now.kind[b].store[0];
    response_fence[b] := now.kind[b].fence[0];
  end;

  decide_read := false;
  if now.front.valid then
    decide_read := now.front.request.out_valid & !now.front.read_done
                   & (!odd(now.front.index) | hold_free[index_bank(now.front.index)]);
  end;

  decide_write := false;
  if now.back.valid then
    if now.back.request.in_valid then
      if usable[index_bank(now.back.index)] then
        decide_write := true;
      elsif !LOAD_WAITS_FOR_DATA then
        error "load writes the scratch before its data has arrived";
      end;
    end;
  end;

  for b: bank_t do
    back_fence_arrives[b] := false;
    if now.dma_response_valid[b] & response_fence[b] & now.back.valid then
      back_fence_arrives[b] := !now.back.request.in_valid & !now.back_fenced[b];
    end;
    front_fence_arrives[b] := now.dma_response_valid[b] & response_fence[b] & !back_fence_arrives[b];
    front_fenced_now[b] := now.front_fenced[b] | front_fence_arrives[b];
  end;

  release_swap := decide_write & now.back.index = INDEX_COUNT - 1;
  if now.back.valid then
    if !now.back.request.in_valid & now.back_fenced[0] & now.back_fenced[1] then
      release_swap := true;
    end;
  end;

  front_move := false;
  if now.front.valid then
    front_finished := !now.front.request.out_valid | now.front.read_done
                      | (decide_read & now.front.index = INDEX_COUNT - 1);
    front_move := front_finished & (!now.back.valid | release_swap);
  end;
  back_after_valid := front_move | (now.back.valid & !release_swap);
  if front_move then
    back_after_tile := now.front.tile;
  elsif now.back.valid then
    back_after_tile := now.back.tile;
  end;

  -- A swap on the tile that the back swap loads waits for it
  promote := now.next_valid & now.next_checked & (!now.front.valid | front_move);
  if promote & back_after_valid then
    promote := back_after_tile != now.next_tile;
  end;

  -- Port B of the front and back tiles
  if decide_read & decide_write & now.front.tile = now.back.tile then
    error "port B of one tile driven by both swaps";
  end;

  clear_stage(next.stage[1]);
  if decide_read then
    alias s: next.stage[1] do
      s.valid := true;
      s.tile := now.front.tile;
      s.index := now.front.index;
      s.slot := now.front.request.out_slot;
      s.data.tracked := index_tracked(now.front.index);
      if s.data.tracked then
        s.data.value := now.tiles[now.front.tile].area[now.front.index % 2];
      end;
    end;
  end;
  next.stage[2] := now.stage[1];
  next.stage[3] := now.stage[2];

  if decide_write then
    bank := index_bank(now.back.index);
    if now.held[bank] then
      load_word := now.load_data[bank];
    else
      load_word := now.dma_response_data[bank];
    end;
    if load_word.tile != now.back.tile | load_word.row != now.back.index / 4 then
      error "load writes a word read for another swap or row";
    end;
    if index_tracked(now.back.index) then
      if !load_word.tracked then
        error "load writes another store word into the area";
      end;
      next.tiles[now.back.tile].area[now.back.index % 2] := load_word.value;
    elsif load_word.tracked then
      error "load writes the followed store word at the wrong index";
    end;
  end;

  -- Pair the save halves
  if now.stage[3].valid & !odd(now.stage[3].index) then
    next.save_low := now.stage[3].data;
    next.save_low_tile := now.stage[3].tile;
    next.save_low_index := now.stage[3].index;
  end;

  -- Store ports of the DMA, one bank at a time
  for b: bank_t do
    arrival_high[b] := now.stage[3].valid & odd(now.stage[3].index) & index_bank(now.stage[3].index) = b;

    -- Reads belong to the back swap until it has issued four
    back_owns_read[b] := now.back.valid & now.back_reads[b] < ROW_COUNT;
    owner_valid := back_owns_read[b] | now.front.valid;
    if back_owns_read[b] then
      owner := now.back;
      owner_writes := now.back_writes[b];
      owner_reads := now.back_reads[b];
    else
      owner := now.front;
      owner_writes := now.front_writes[b];
      owner_reads := now.front_reads[b];
    end;

    read_request[b] := false;
    if owner_valid then
      read_request[b] := owner_reads < ROW_COUNT & !now.hold[b].valid
                         & (!READS_LIMITED | now.outstanding[b] != READ_LIMIT)
                         & (!owner.request.out_valid | owner_writes > owner_reads);
    end;
    write_push[b] := now.hold[b].valid & ready[b];
    read_issue[b] := read_request[b] & ready[b];

    -- Pop the granted head, then push the new access
    if grant[b] = DMA then
      pop_dma(next.dma_buffer[b]);
    end;
    if write_push[b] then
      undefine access;
      access.is_write := true;
      access.tile := now.hold[b].tile;
      access.row := now.hold[b].row;
      access.tracked := now.hold[b].data.tracked;
      if access.tracked then
        access.slot := now.hold[b].slot;
        access.value := now.hold[b].data.value;
      end;
      push_dma(next.dma_buffer[b], access);
    elsif read_issue[b] then
      undefine access;
      access.is_write := false;
      access.tile := owner.tile;
      access.row := owner_reads;
      access.tracked := row_tracked(b, owner_reads);
      if access.tracked then
        if owner.request.in_valid then
          access.slot := owner.request.in_slot;
        else
          access.slot := owner.request.out_slot;
        end;
      end;
      push_dma(next.dma_buffer[b], access);
    end;

    -- Hold register of the save word
    if arrival_high[b] then
      if now.hold[b].valid & !ready[b] then
        error "save word overwrites a held save word";
      end;
      if now.stage[3].tile != now.save_low_tile | now.stage[3].index != now.save_low_index + 1
         | now.stage[3].data.tracked != now.save_low.tracked then
        error "save pairs the halves of two store words";
      end;
      if now.stage[3].data.tracked then
        if now.stage[3].data.value != now.save_low.value then
          error "save pairs the halves of two store words";
        end;
      end;
      next.hold[b].valid := true;
      next.hold[b].tile := now.stage[3].tile;
      next.hold[b].row := now.stage[3].index / 4;
      next.hold[b].data := now.stage[3].data;
      if now.stage[3].data.tracked then
        next.hold[b].slot := now.stage[3].slot;
      else
        undefine next.hold[b].slot;
      end;
      undefine next.save_low;
      undefine next.save_low_tile;
      undefine next.save_low_index;
    elsif write_push[b] then
      undefine next.hold[b];
      next.hold[b].valid := false;
    end;

    -- Count writes and reads, and carry the front swap's counts back with it
    back_owns_write[b] := false;
    if now.back.valid then
      back_owns_write[b] := now.back.request.out_valid & now.back_writes[b] < ROW_COUNT;
    end;
    if write_push[b] & !back_owns_write[b] & !now.front.valid then
      error "save write with no swap to count it";
    end;
    front_writes_now[b] := now.front_writes[b];
    if write_push[b] & !back_owns_write[b] then
      front_writes_now[b] := now.front_writes[b] + 1;
    end;
    front_reads_now[b] := now.front_reads[b];
    if read_issue[b] & !back_owns_read[b] then
      front_reads_now[b] := now.front_reads[b] + 1;
    end;
    if promote then
      next.front_writes[b] := 0;
      next.front_reads[b] := 0;
    else
      next.front_writes[b] := front_writes_now[b];
      next.front_reads[b] := front_reads_now[b];
    end;
    if front_move then
      next.back_writes[b] := front_writes_now[b];
      next.back_reads[b] := front_reads_now[b];
    else
      if write_push[b] & back_owns_write[b] then
        next.back_writes[b] := now.back_writes[b] + 1;
      end;
      if read_issue[b] & back_owns_read[b] then
        next.back_reads[b] := now.back_reads[b] + 1;
      end;
    end;

    -- Note what each read returns: a load word, or a fence of a save alone
    alias k: next.kind[b] do
      if now.dma_response_valid[b] then
        if !now.kind[b].valid[0] then
          error "store read data arrives for no read";
        end;
        k.valid[0] := now.kind[b].valid[1];
        k.store[0] := now.kind[b].store[1];
        k.fence[0] := now.kind[b].fence[1];
        clear_kind(k, 1);
      end;
      if read_issue[b] then
        if now.kind[b].valid[1] & !now.dma_response_valid[b] then
          error "DMA response queue overflows";
        end;
        if (now.dma_response_valid[b] & !now.kind[b].valid[1])
           | (!now.dma_response_valid[b] & !now.kind[b].valid[0]) then
          k.valid[0] := true;
          k.store[0] := owner.request.in_valid;
          k.fence[0] := !owner.request.in_valid & owner_reads = ROW_COUNT - 1;
        else
          k.valid[1] := true;
          k.store[1] := owner.request.in_valid;
          k.fence[1] := !owner.request.in_valid & owner_reads = ROW_COUNT - 1;
        end;
      end;
    end;

    next.front_fenced[b] := !promote & front_fenced_now[b];
    if front_move then
      next.back_fenced[b] := front_fenced_now[b];
    else
      next.back_fenced[b] := (now.back_fenced[b] | back_fence_arrives[b]) & !release_swap;
    end;

    -- One load word here and one in the crossbar's response register
    stored[b] := now.dma_response_valid[b] & response_store[b];
    discard[b] := now.dma_response_valid[b] & !response_store[b];
    consume[b] := decide_write & odd(now.back.index) & index_bank(now.back.index) = b;
    next.held[b] := (now.held[b] & !consume[b]) | now.parked[b] | stored[b];
    next.parked[b] := now.held[b] & !consume[b] & (now.parked[b] | stored[b]);
    if (stored[b] & !now.held[b]) | (consume[b] & (now.parked[b] | stored[b])) then
      next.load_data[b] := now.dma_response_data[b];
    elsif !next.held[b] then
      undefine next.load_data[b];
    end;
    if read_issue[b] then
      next.outstanding[b] := now.outstanding[b] + 1;
    end;
    if consume[b] then
      next.outstanding[b] := next.outstanding[b] - 1;
    end;
    if discard[b] then
      next.outstanding[b] := next.outstanding[b] - 1;
    end;
  end;

  -- Completion, one edge after the last port B write
  next.finish_valid := release_swap;
  if release_swap then
    next.finish_tile := now.back.tile;
  else
    undefine next.finish_tile;
  end;
  for u: tile_t do
    next.swap_done[u] := (now.finish_valid & now.finish_tile = u) | (refuse & now.next_tile = u);
    next.swap_error[u] := refuse & now.next_tile = u;
  end;

  if now.finish_valid then
    t := now.finish_tile;
    assert now.taken_fill > 0 & now.taken[0] = t "swaps complete out of order";
    for i: tile_t do
      if i + 1 < now.taken_fill then
        next.taken[i] := now.taken[i + 1];
      end;
    end;
    next.taken_fill := now.taken_fill - 1;
    undefine next.taken[next.taken_fill];
    if write_pending(t) then
      error "swap done before its store writes are granted";
    end;
    for b: bank_t do
      for row: row_t do
        if now.store_version[b][row] = t then
          next.store_version[b][row] := TILE_COUNT;
        end;
      end;
    end;
    if !isundefined(now.expected_area[t]) then
      assert now.tiles[t].area[0] = now.expected_area[t] & now.tiles[t].area[1] = now.expected_area[t]
        "loaded context is stale";
      undefine next.expected_area[t];
    end;
  end;

  -- Next, front and back swap registers
  if pick then
    next.next_valid := true;
    next.next_checked := false;
    next.next_tile := pick_tile;
    next.next_request := now.tiles[pick_tile].request;
  elsif refuse | promote then
    next.next_valid := false;
    undefine next.next_checked;
    undefine next.next_tile;
    undefine next.next_request;
  elsif check then
    next.next_checked := true;
  end;

  if promote then
    next.front.valid := true;
    next.front.tile := now.next_tile;
    next.front.request := now.next_request;
    next.front.index := 0;
    next.front.read_done := false;
  elsif front_move then
    clear_swap(next.front);
  elsif decide_read then
    next.front.index := (now.front.index + 1) % INDEX_COUNT;
    if now.front.index = INDEX_COUNT - 1 then
      next.front.read_done := true;
    end;
  end;

  if front_move then
    next.back := now.front;
    next.back.index := 0;
    undefine next.back.read_done;
  elsif release_swap then
    clear_swap(next.back);
  elsif decide_write then
    next.back.index := now.back.index + 1;
  end;

  -- Residency table, updated when the check passes
  if check & legal then
    t := now.next_tile;
    r := now.next_request;
    next.taken[next.taken_fill] := t;
    next.taken_fill := next.taken_fill + 1;
    if !TIMING_RUN then
      if r.out_valid then
        next.slot_owner[r.out_slot] := NOT_RESIDENT;
        if now.area_slot[t] = r.out_slot then
          next.area_slot[t] := NO_SLOT;
        end;
        next.expected_store[r.out_slot] := now.tiles[t].area[0];
      end;
      if r.in_valid then
        if next.area_slot[t] != NO_SLOT then
          next.slot_owner[next.area_slot[t]] := NOT_RESIDENT;
        end;
        next.slot_owner[r.in_slot] := t;
        next.area_slot[t] := r.in_slot;
        next.expected_area[t] := next.expected_store[r.in_slot];
      end;
    end;
  end;

  -- Store banks: grant, request register, array, response registers
  for b: bank_t do
    undefine next.bank_request[b];
    next.bank_request[b].valid := false;
    if grant[b] = DMA then
      alias e: now.dma_buffer[b].entry[0] do
        -- With one slot for every swap, each read must find the row as its
        -- own save or the older swap's save left it, and each write must
        -- follow the older swap's write of the row.
        if TIMING_RUN then
          if e.is_write then
            if now.store_version[b][e.row] != older_saver(e.tile) then
              error "save write overtakes another access to its row";
            end;
            next.store_version[b][e.row] := e.tile;
          elsif now.store_version[b][e.row] != read_version(e.tile) then
            error "store read does not see the last save of its row";
          end;
        end;
        if !e.is_write | e.tracked then
          next.bank_request[b].valid := true;
          next.bank_request[b].is_write := e.is_write;
          next.bank_request[b].tracked := e.tracked;
          if !e.is_write then
            next.bank_request[b].tile := e.tile;
            next.bank_request[b].row := e.row;
          end;
          if e.tracked then
            next.bank_request[b].slot := e.slot;
            if e.is_write then
              next.bank_request[b].value := e.value;
            end;
          end;
        end;
      end;
    elsif grant[b] != NO_GRANT then
      next.tiles[grant[b]].head := 0;
    end;

    if grant[b] != NO_GRANT then
      if grant[b] = DMA then
        next.arbiter[b].served[DMA] := true;
        for u: tile_t do
          next.arbiter[b].served[u] := now.arbiter[b].tile_served[u];
        end;
      else
        next.arbiter[b].served[DMA] := false;
        for u: tile_t do
          next.arbiter[b].served[u] := requests_bank(DMA, b) | grant[b] >= u;
          next.arbiter[b].tile_served[u] := grant[b] >= u;
        end;
      end;
    end;

    -- A requester that keeps asking is granted within its bound
    for p: requester_t do
      if TIMING_RUN & requests_bank(p, b) & grant[b] != p then
        next.waiting[b][p] := now.waiting[b][p] + 1;
        if p = DMA & next.waiting[b][p] >= DMA_GRANT_BOUND then
          error "DMA waits longer than its bound at a store bank";
        elsif p != DMA & next.waiting[b][p] >= TILE_GRANT_BOUND then
          error "tile waits longer than its bound at a store bank";
        end;
      else
        next.waiting[b][p] := 0;
      end;
    end;

    undefine next.read_pending[b];
    next.read_pending[b].valid := false;
    alias a: now.bank_request[b] do
      if a.valid then
        if a.is_write then
          next.store[a.slot] := a.value;
        else
          next.read_pending[b].valid := true;
          next.read_pending[b].data.tile := a.tile;
          next.read_pending[b].data.row := a.row;
          next.read_pending[b].data.tracked := a.tracked;
          if a.tracked then
            next.read_pending[b].data.value := now.store[a.slot];
          end;
        end;
      end;
    end;
    next.bank_response[b] := now.read_pending[b];

    next.dma_response_valid[b] := now.bank_response[b].valid;
    if now.bank_response[b].valid then
      if now.parked[b] & !consume[b] then
        error "DMA response queue overflows";
      end;
      next.dma_response_data[b] := now.bank_response[b].data;
    elsif !next.parked[b] then
      undefine next.dma_response_data[b];
    end;
  end;

  -- The DMA moves at least once in every few cycles while it has work
  progress := pick | check | promote | front_move | release_swap | decide_read | decide_write;
  work := now.next_valid | now.front.valid | now.back.valid | now.finish_valid;
  for b: bank_t do
    progress := progress | write_push[b] | read_issue[b] | grant[b] = DMA | now.dma_response_valid[b]
                | now.bank_request[b].valid | now.read_pending[b].valid | now.bank_response[b].valid;
    work := work | now.hold[b].valid | now.held[b] | now.dma_buffer[b].fill > 0;
  end;
  for s: stage_t do
    progress := progress | now.stage[s].valid;
  end;
  for u: tile_t do
    work := work | now.tiles[u].swap_valid;
  end;
  if progress | !work then
    next.stalled := 0;
  elsif now.stalled = STALL_LIMIT - 1 then
    error "DMA makes no progress";
  else
    next.stalled := now.stalled + 1;
  end;

  -- Tiles: swap request registers and firmware
  for u: tile_t do
    alias tile: next.tiles[u] do
      if (now.swap_done[u] | now.swap_error[u]) & !now.tiles[u].swap_busy then
        error "swap done reaches a tile with no swap";
      end;
      if now.tiles[u].swap_pending & !now.tiles[u].swap_valid & now.tiles[u].head != 0
         & !now.tiles[u].ahead then
        error "swap request waits behind a later store";
      end;
      if now.swap_accept[u] then
        tile.swap_pending := false;
        tile.swap_valid := false;
        undefine tile.ahead;
      elsif now.tiles[u].swap_pending & !now.tiles[u].swap_valid & now.tiles[u].head = 0 then
        tile.swap_valid := true;
      end;
      if now.swap_done[u] | now.swap_error[u] then
        tile.swap_busy := false;
        undefine tile.request;
      end;
      if tile.swap_pending & tile.head = 0 then
        tile.ahead := false;
      end;

      if action[u] = 1 | action[u] = 2 then
        tile.head := action[u];
      elsif action[u] = 3 then
        tile.area[0] := !now.tiles[u].area[0];
        tile.area[1] := tile.area[0];
      elsif action[u] >= 4 then
        request_code := action[u] - 4;
        tile.swap_pending := true;
        tile.swap_busy := true;
        tile.request := decode_request(request_code);
        tile.ahead := tile.head != 0;
      end;
    end;
  end;

  -- Arbitrate for the coming cycle, so that the rule guards see the grants
  now := next;
  for b: bank_t do
    now.grant[b] := bank_grant(b);
  end;
  if now.store[0] then
    invert_data();
  end;
end;

function all_idle(): boolean;
begin
  if now.next_valid | now.front.valid | now.back.valid | now.finish_valid then
    return false;
  end;
  for t: tile_t do
    if now.tiles[t].swap_busy | now.tiles[t].head != 0 | now.swap_done[t] then
      return false;
    end;
  end;
  for s: stage_t do
    if now.stage[s].valid then
      return false;
    end;
  end;
  for b: bank_t do
    if now.hold[b].valid | now.held[b] | now.kind[b].valid[0] | now.dma_buffer[b].fill > 0
       | now.bank_request[b].valid | now.read_pending[b].valid | now.bank_response[b].valid
       | now.dma_response_valid[b] then
      return false;
    end;
  end;
  return true;
end;

ruleset word: word_t do
  startstate "reset"
  begin
    if TIMING_RUN then
      tracked_word := WORD_COUNT;
    else
      tracked_word := word;
    end;
    undefine now;
    for t: tile_t do
      now.tiles[t].head := 0;
      now.tiles[t].swap_pending := false;
      now.tiles[t].swap_valid := false;
      now.tiles[t].swap_busy := false;
      now.tiles[t].area[0] := false;
      now.tiles[t].area[1] := false;
      now.take_served[t] := false;
      now.swap_accept[t] := false;
      now.swap_done[t] := false;
      now.swap_error[t] := false;
      now.area_slot[t] := NO_SLOT;
    end;
    now.next_valid := false;
    now.front.valid := false;
    now.back.valid := false;
    for s: stage_t do
      now.stage[s].valid := false;
    end;
    for b: bank_t do
      now.hold[b].valid := false;
      now.front_writes[b] := 0;
      now.front_reads[b] := 0;
      now.back_writes[b] := 0;
      now.back_reads[b] := 0;
      now.front_fenced[b] := false;
      now.back_fenced[b] := false;
      now.outstanding[b] := 0;
      for i: entry_t do
        clear_kind(now.kind[b], i);
      end;
      now.held[b] := false;
      now.parked[b] := false;
      now.dma_buffer[b].fill := 0;
      for p: requester_t do
        now.arbiter[b].served[p] := false;
        now.waiting[b][p] := 0;
      end;
      for row: row_t do
        now.store_version[b][row] := TILE_COUNT;
      end;
      for t: tile_t do
        now.arbiter[b].tile_served[t] := false;
      end;
      now.bank_request[b].valid := false;
      now.read_pending[b].valid := false;
      now.bank_response[b].valid := false;
      now.dma_response_valid[b] := false;
    end;
    now.finish_valid := false;
    for s: slot_t do
      now.store[s] := false;
      now.expected_store[s] := false;
      now.slot_owner[s] := NOT_RESIDENT;
    end;
    now.taken_fill := 0;
    now.stalled := 0;
    for b: bank_t do
      now.grant[b] := NO_GRANT;
    end;
  end;
end;

ruleset action_0: action_t; action_1: action_t; action_2: third_action_t do
  rule "clock"
    action_allowed(0, action_0) & action_allowed(1, action_1)
    & (action_2 = 0 | action_allowed(TILE_COUNT - 1, action_2))
  ==>
  begin
    clock(action_0, action_1, action_2);
  end;
end;

-- Ownership

invariant "slot owner holds the slot"
  forall s: slot_t do
    now.slot_owner[s] != NOT_RESIDENT -> now.area_slot[now.slot_owner[s]] = s
  end;

invariant "area holds a slot owned by it"
  forall t: tile_t do
    now.area_slot[t] != NO_SLOT -> now.slot_owner[now.area_slot[t]] = t
  end;

-- Credits

invariant "each credit is a read in flight or a waiting load word"
  forall b: bank_t do
    now.outstanding[b] = (now.kind[b].valid[0] ? 1 : 0) + (now.kind[b].valid[1] ? 1 : 0)
                         + (now.held[b] ? 1 : 0) + (now.parked[b] ? 1 : 0)
  end;

-- Data at rest

invariant "idle store holds the last values"
  all_idle() -> forall s: slot_t do now.store[s] = now.expected_store[s] end;

