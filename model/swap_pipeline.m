-- Swap pipeline, cycle by cycle

const
  SLOT_COUNT: 2;
  WORD_COUNT: 8;
  BUFFER_DEPTH: 2;
  RESPONSE_DEPTH: 2;
  READ_LIMIT: 2;
  DMA_PORT: 3;
  NOT_RESIDENT: 2;
  NO_SLOT: SLOT_COUNT;

  -- Set to false for a tile that keeps issuing stores while its swap
  -- request waits for an empty input buffer.
  HOLD_LATER_REQUESTS: true;

  -- Set to false for store reads issued as soon as their save write is
  -- pushed, with no limit on the reads outstanding.
  READS_LIMITED: true;

  -- Set to false for a load stage that writes the scratch on its fixed cycles.
  LOAD_WAITS_FOR_DATA: true;

  -- The data run follows one store word of each slot, chosen at reset, with
  -- tile 2 loading that word's bank. The timing run follows no data and
  -- takes every request without the table, but adds stores from tiles 0
  -- and 1 on both banks and checks for deadlock.
  TIMING_RUN: false;

type
  swap_tile_t: 0..1;
  port_t: 0..3;
  slot_t: 0..SLOT_COUNT-1;
  word_t: 0..WORD_COUNT-1;
  tracked_t: 0..WORD_COUNT;
  bank_t: 0..1;
  owner_t: 0..NOT_RESIDENT;
  holding_t: 0..NO_SLOT;
  fill_t: 0..BUFFER_DEPTH;
  entry_t: 0..BUFFER_DEPTH-1;
  response_fill_t: 0..RESPONSE_DEPTH;
  response_entry_t: 0..RESPONSE_DEPTH-1;

  -- firmware action of tile 0 or tile 1 in one cycle
  action_t: 0..15;
  firmware_t: 0..26;

  request_t: record
    out_valid: boolean;
    out_slot: slot_t;
    in_valid: boolean;
    in_slot: slot_t;
  end;

  swap_state_t: enum { IDLE, HELD, PENDING, BUSY };

  -- tile input buffer entry; only the tracked word carries a slot and data
  tile_access_t: record
    bank: bank_t;
    tracked: boolean;
    is_store: boolean;
    slot: slot_t;
    value: boolean;
  end;

  tile_buffer_t: record
    fill: fill_t;
    entry: array [entry_t] of tile_access_t;
  end;

  dma_access_t: record
    is_write: boolean;
    tile: swap_tile_t;
    tracked: boolean;
    slot: slot_t;
    value: boolean;
  end;

  dma_buffer_t: record
    fill: fill_t;
    entry: array [entry_t] of dma_access_t;
  end;

  -- granted access in the bank's request register; only tracked writes
  -- and reads are kept
  bank_access_t: record
    valid: boolean;
    is_write: boolean;
    to_dma: boolean;
    tracked: boolean;
    slot: slot_t;
    value: boolean;
  end;

  read_data_t: record
    valid: boolean;
    to_dma: boolean;
    tracked: boolean;
    value: boolean;
  end;

  response_t: record
    tracked: boolean;
    value: boolean;
  end;

  response_queue_t: record
    fill: response_fill_t;
    entry: array [response_entry_t] of response_t;
  end;

  tile_state_t: record
    swap_state: swap_state_t;
    request: request_t;
    drain: fill_t;
    area: boolean;
    buffer: tile_buffer_t;
  end;

  save_stage_t: record
    valid: boolean;
    tile: swap_tile_t;
    step: 0..2*WORD_COUNT-1;
  end;

  -- last word's store write, and the wait for the load stage
  tail_stage_t: record
    valid: boolean;
    tile: swap_tile_t;
    pushed: boolean;
    handed: boolean;
  end;

  load_stage_t: record
    valid: boolean;
    tile: swap_tile_t;
    step: 0..2*WORD_COUNT;
  end;

  state_t: record
    tiles: array [swap_tile_t] of tile_state_t;
    load_busy: boolean;
    load_slot: slot_t;
    load_expected: boolean;

    store: array [slot_t] of boolean;
    bank_pointer: array [bank_t] of port_t;
    request_register: array [bank_t] of bank_access_t;
    sram_output: array [bank_t] of read_data_t;
    bank_response: array [bank_t] of read_data_t;

    dma_buffer: array [bank_t] of dma_buffer_t;
    dma_response: array [bank_t] of response_queue_t;
    take_pointer: swap_tile_t;
    save: save_stage_t;
    tail: tail_stage_t;
    load: load_stage_t;
    writes_left: array [swap_tile_t] of 0..WORD_COUNT;
    read_count: array [swap_tile_t] of array [bank_t] of 0..WORD_COUNT/2;
    outstanding: array [bank_t] of 0..WORD_COUNT;
    load_expected_area: array [swap_tile_t] of boolean;

    slot_owner: array [slot_t] of owner_t;
    area_slot: array [swap_tile_t] of holding_t;

    expected_store: array [slot_t] of boolean;
    taken_fill: 0..2;
    taken: array [0..1] of swap_tile_t;
  end;

var
  tracked_word: tracked_t;
  quiet: boolean;
  now: state_t;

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

function names_slot(r: request_t; s: slot_t): boolean;
begin
  return (r.out_valid & r.out_slot = s) | (r.in_valid & r.in_slot = s);
end;

function active_request_names(t: swap_tile_t; s: slot_t): boolean;
begin
  return now.tiles[t].swap_state != IDLE & names_slot(now.tiles[t].request, s);
end;

function tile0_uses_slot(s: slot_t): boolean;
begin
  if now.load_busy & now.load_slot = s then
    return true;
  end;
  for i: entry_t do
    if i < now.tiles[0].buffer.fill then
      if now.tiles[0].buffer.entry[i].tracked & now.tiles[0].buffer.entry[i].slot = s then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Tile 0 uses the store window on a slot only while no swap can move it.
function direct_access_allowed(s: slot_t): boolean;
begin
  return now.slot_owner[s] = NOT_RESIDENT
    & !active_request_names(0, s)
    & !active_request_names(1, s);
end;

function bank_of(w: word_t): bank_t;
begin
  return w % 2;
end;

function traffic_bank_allowed(b: bank_t): boolean;
begin
  return TIMING_RUN | b = bank_of(tracked_word);
end;

-- Tile actions: 0 idle, 1 area write, 2..9 SWAP_REQ. Tile 0 also has
-- 10..11 tracked store, 12..13 tracked load and 14..15 other store to bank
-- 0 or 1, and tile 1 has 11 other store to bank 1.
function action_allowed(t: swap_tile_t; a: action_t): boolean;
var r: request_t;
begin
  alias tile: now.tiles[t] do
    if a = 0 then
      return true;
    elsif quiet | (t = 0 & now.load_busy) then
      return false;
    elsif a = 1 then
      return tile.swap_state = IDLE & !TIMING_RUN;
    elsif a <= 9 then
      if tile.swap_state != IDLE then
        return false;
      end;
      -- The timing run asks only for swaps with a load part, to stay within
      -- five minutes. Save-only swaps are in the data run.
      if TIMING_RUN then
        return a = 4 | a = 6;
      end;
      if t = 1 then
        r := decode_request(a - 2);
        for s: slot_t do
          if names_slot(r, s) & tile0_uses_slot(s) then
            return false;
          end;
        end;
      end;
      return true;
    elsif tile.buffer.fill = BUFFER_DEPTH then
      return false;
    elsif HOLD_LATER_REQUESTS & (tile.swap_state = HELD | tile.swap_state = PENDING) then
      return false;
    elsif t = 1 then
      -- Tile 1 stores to bank 1 only, to keep the timing run within five
      -- minutes. Bank 1 still sees all four initiators.
      return TIMING_RUN & a = 11;
    elsif a <= 13 then
      return !TIMING_RUN & tile.swap_state = IDLE & direct_access_allowed((a - 10) % 2);
    end;
    return TIMING_RUN;
  end;
end;

-- One firmware action per cycle: 0 none, 1..15 tile 0, 16..26 tile 1
function firmware_tile(f: firmware_t): swap_tile_t;
begin
  if f <= 15 then
    return 0;
  end;
  return 1;
end;

function firmware_action(f: firmware_t): action_t;
begin
  if f <= 15 then
    return f;
  end;
  return f - 15;
end;

-- Residency rules

function out_legal(t: swap_tile_t; r: request_t): boolean;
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

-- Buffer helpers, applied to the next state

procedure pop_tile(var b: tile_buffer_t);
begin
  for i: entry_t do
    if i + 1 < b.fill then
      b.entry[i] := b.entry[i + 1];
    end;
  end;
  b.fill := b.fill - 1;
  undefine b.entry[b.fill];
end;

procedure pop_dma(var b: dma_buffer_t);
begin
  for i: entry_t do
    if i + 1 < b.fill then
      b.entry[i] := b.entry[i + 1];
    end;
  end;
  b.fill := b.fill - 1;
  undefine b.entry[b.fill];
end;

procedure pop_response(var q: response_queue_t);
begin
  for i: response_entry_t do
    if i + 1 < q.fill then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  q.fill := q.fill - 1;
  undefine q.entry[q.fill];
end;

procedure clear_access(var a: bank_access_t);
begin
  undefine a;
  a.valid := false;
end;

procedure clear_read(var d: read_data_t);
begin
  undefine d;
  d.valid := false;
end;

-- Arbitration

function requests_bank(p: port_t; b: bank_t; other_bank: 0..2): boolean;
begin
  if p = DMA_PORT then
    return now.dma_buffer[b].fill > 0;
  elsif p = 2 then
    return other_bank = b + 1;
  end;
  return now.tiles[p].buffer.fill > 0 & now.tiles[p].buffer.entry[0].bank = b;
end;

-- Firmware actions, applied to the next state

procedure apply_action(var next: state_t; t: swap_tile_t; a: action_t);
var s: slot_t;
begin
  if a = 0 then
    return;
  end;
  alias tile: next.tiles[t] do
    if a = 1 then
      tile.area := !now.tiles[t].area;
    elsif a <= 9 then
      tile.swap_state := HELD;
      tile.request := decode_request(a - 2);
      tile.drain := tile.buffer.fill;
    else
      alias e: tile.buffer.entry[tile.buffer.fill] do
        if t = 0 & a <= 13 then
          s := (a - 10) % 2;
          e.bank := bank_of(tracked_word);
          e.tracked := true;
          e.is_store := a <= 11;
          e.slot := s;
          if a <= 11 then
            next.expected_store[s] := !now.expected_store[s];
            e.value := next.expected_store[s];
          else
            next.load_busy := true;
            next.load_slot := s;
            next.load_expected := now.expected_store[s];
          end;
        else
          if t = 0 then
            e.bank := a - 14;
          else
            e.bank := a - 10;
          end;
          e.tracked := false;
          e.is_store := true;
        end;
      end;
      tile.buffer.fill := tile.buffer.fill + 1;
    end;
  end;
end;

-- Store write or read of word w for the swap of tile t. A full bank buffer
-- holds the issue, and a part that the request does not have is skipped.
procedure push_dma(var next: state_t; t: swap_tile_t; w: word_t; is_write: boolean; var pushed: boolean);
var r: request_t;
begin
  r := now.tiles[t].request;
  pushed := true;
  if (is_write & r.out_valid) | (!is_write & r.in_valid) then
    if now.dma_buffer[bank_of(w)].fill = BUFFER_DEPTH then
      pushed := false;
    else
      alias q: next.dma_buffer[bank_of(w)] do
        q.entry[q.fill].is_write := is_write;
        q.entry[q.fill].tile := t;
        q.entry[q.fill].tracked := w = tracked_word;
        if w = tracked_word then
          if is_write then
            q.entry[q.fill].slot := r.out_slot;
            q.entry[q.fill].value := now.tiles[t].area;
          else
            q.entry[q.fill].slot := r.in_slot;
          end;
        end;
        q.fill := q.fill + 1;
      end;
    end;
  end;
end;

-- Word k's save write is in its bank buffer once the save stage has passed
-- step 2k+2, or the tail has pushed it for the last word.
function write_pushed(t: swap_tile_t; k: word_t): boolean;
begin
  if now.save.valid & now.save.tile = t then
    return now.save.step > 2 * k + 2;
  elsif now.tail.valid & now.tail.tile = t then
    return k < WORD_COUNT - 1 | now.tail.pushed;
  end;
  return true;
end;

-- The store read of a word follows its save write. A younger swap reads
-- only once the older one has pushed every write and read.
function read_ready(t: swap_tile_t; b: bank_t; i: 0..1): boolean;
var r: request_t;
var older: swap_tile_t;
begin
  r := now.tiles[t].request;
  if !r.in_valid | now.read_count[t][b] = WORD_COUNT / 2 then
    return false;
  end;
  if r.out_valid & !write_pushed(t, 2 * now.read_count[t][b] + b) then
    return false;
  end;
  if i = 1 then
    older := now.taken[0];
    if !write_pushed(older, WORD_COUNT - 1) then
      return false;
    end;
    if now.tiles[older].request.in_valid then
      for c: bank_t do
        if now.read_count[older][c] < WORD_COUNT / 2 then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- Tile 2 is traffic only: other_bank is 0 for no request or 1 + its bank.
procedure clock(f: firmware_t; other_bank: 0..2);
var next: state_t;
var winner: port_t;
var found: boolean;
var p: port_t;
var t: swap_tile_t;
var r: request_t;
var k: word_t;
var taken: boolean;
var pushed: boolean;
var tail_pushing: boolean;
var reading: boolean;
var granted_fill: array [bank_t] of fill_t;
begin
  next := now;

  -- Grant one request per bank, round-robin from the pointer
  for b: bank_t do
    found := false;
    winner := 0;
    for i: port_t do
      p := (now.bank_pointer[b] + i) % 4;
      if !found & requests_bank(p, b, other_bank) then
        found := true;
        winner := p;
      end;
    end;
    clear_access(next.request_register[b]);
    if found then
      next.bank_pointer[b] := (winner + 1) % 4;
      if winner = DMA_PORT then
        alias e: now.dma_buffer[b].entry[0] do
          if e.is_write then
            if next.writes_left[e.tile] = 0 then
              error "DMA write granted for a swap with no write left";
            end;
            next.writes_left[e.tile] := next.writes_left[e.tile] - 1;
          end;
          if e.tracked | !e.is_write then
            next.request_register[b].valid := true;
            next.request_register[b].is_write := e.is_write;
            next.request_register[b].to_dma := true;
            next.request_register[b].tracked := e.tracked;
            if e.tracked then
              next.request_register[b].slot := e.slot;
              if e.is_write then
                next.request_register[b].value := e.value;
              end;
            end;
          end;
        end;
        pop_dma(next.dma_buffer[b]);
      elsif winner < 2 then
        alias e: now.tiles[winner].buffer.entry[0] do
          if e.tracked then
            next.request_register[b].valid := true;
            next.request_register[b].is_write := e.is_store;
            next.request_register[b].to_dma := false;
            next.request_register[b].tracked := true;
            next.request_register[b].slot := e.slot;
            if e.is_store then
              next.request_register[b].value := e.value;
            end;
          end;
        end;
        pop_tile(next.tiles[winner].buffer);
        if next.tiles[winner].drain > 0 then
          next.tiles[winner].drain := next.tiles[winner].drain - 1;
        end;
      end;
    end;
  end;

  -- SRAM cycle, then bank response register
  for b: bank_t do
    clear_read(next.sram_output[b]);
    alias a: now.request_register[b] do
      if a.valid then
        if a.is_write then
          next.store[a.slot] := a.value;
        else
          next.sram_output[b].valid := true;
          next.sram_output[b].to_dma := a.to_dma;
          next.sram_output[b].tracked := a.tracked;
          if a.tracked then
            next.sram_output[b].value := now.store[a.slot];
          end;
        end;
      end;
    end;
    next.bank_response[b] := now.sram_output[b];
  end;

  -- Load stage: one scratch write per cycle, each pair from one store word
  if now.load.valid then
    t := now.load.tile;
    r := now.tiles[t].request;
    if r.in_valid & now.load.step < 2 * WORD_COUNT then
      k := now.load.step / 2;
      if now.dma_response[bank_of(k)].fill > 0 then
        alias head: now.dma_response[bank_of(k)].entry[0] do
          if head.tracked != (k = tracked_word) then
            error "read data out of order";
          end;
          if now.load.step % 2 = 1 then
            if head.tracked then
              next.tiles[t].area := head.value;
            end;
            pop_response(next.dma_response[bank_of(k)]);
            next.outstanding[bank_of(k)] := now.outstanding[bank_of(k)] - 1;
          end;
        end;
        next.load.step := now.load.step + 1;
      elsif !LOAD_WAITS_FOR_DATA then
        error "load writes the scratch before its data has arrived";
      end;
    elsif now.writes_left[t] = 0 then
      -- swap done, in the order taken
      assert now.taken_fill > 0 & now.taken[0] = t "swaps complete out of order";
      if now.taken_fill = 2 then
        next.taken[0] := now.taken[1];
      else
        undefine next.taken[0];
      end;
      undefine next.taken[1];
      next.taken_fill := now.taken_fill - 1;
      if r.in_valid & !TIMING_RUN then
        assert now.tiles[t].area = now.load_expected_area[t] "loaded context is stale";
      end;
      next.tiles[t].swap_state := IDLE;
      undefine next.tiles[t].request;
      undefine next.load_expected_area[t];
      for b: bank_t do
        next.read_count[t][b] := 0;
      end;
      next.load.valid := false;
      undefine next.load.tile;
      undefine next.load.step;
    end;
  end;

  -- Initiator response registers
  for b: bank_t do
    alias d: now.bank_response[b] do
      if d.valid then
        if d.to_dma then
          alias q: next.dma_response[b] do
            if q.fill = RESPONSE_DEPTH then
              error "DMA response queue overflows";
            end;
            q.entry[q.fill].tracked := d.tracked;
            if d.tracked then
              q.entry[q.fill].value := d.value;
            end;
            q.fill := q.fill + 1;
          end;
        elsif !now.load_busy then
          error "load data reaches tile 0 without a load";
        else
          assert d.value = now.load_expected "direct load returns stale data";
          next.load_busy := false;
          undefine next.load_slot;
          undefine next.load_expected;
        end;
      end;
    end;
  end;

  -- Note each bank buffer's fill after the grants
  for b: bank_t do
    granted_fill[b] := next.dma_buffer[b].fill;
  end;

  -- Tail: store write of the last word, then the hand-over
  tail_pushing := now.tail.valid & !now.tail.pushed;
  if now.tail.valid then
    t := now.tail.tile;
    if tail_pushing then
      push_dma(next, t, WORD_COUNT - 1, true, pushed);
      next.tail.pushed := pushed;
    end;
    if !now.tail.handed & !now.load.valid then
      next.tail.handed := true;
      next.load.valid := true;
      next.load.tile := t;
      next.load.step := 0;
    end;
    if next.tail.pushed & next.tail.handed then
      next.tail.valid := false;
      undefine next.tail.tile;
      undefine next.tail.pushed;
      undefine next.tail.handed;
    end;
  end;

  -- Save stage: scratch reads in steps 0 to 15, store write of word k in
  -- step 2k+2, the last word in the tail
  if now.save.valid then
    t := now.save.tile;
    pushed := true;
    if now.save.step >= 2 & now.save.step % 2 = 0 then
      if tail_pushing then
        pushed := false;
      else
        push_dma(next, t, (now.save.step - 2) / 2, true, pushed);
      end;
    end;
    if pushed then
      if now.save.step < 2 * WORD_COUNT - 1 then
        next.save.step := now.save.step + 1;
      elsif !now.tail.valid then
        next.tail.valid := true;
        next.tail.tile := t;
        next.tail.pushed := false;
        next.tail.handed := false;
        next.save.valid := false;
        undefine next.save.tile;
        undefine next.save.step;
      end;
    end;
  end;

  -- Issue store reads, oldest swap first, one push for each bank in a cycle
  for b: bank_t do
    reading := false;
    for i: 0..1 do
      if !reading & i < now.taken_fill then
        t := now.taken[i];
        if read_ready(t, b, i) then
          reading := true;
          if now.dma_buffer[b].fill < BUFFER_DEPTH & next.dma_buffer[b].fill = granted_fill[b]
             & (!READS_LIMITED | now.outstanding[b] < READ_LIMIT) then
            k := 2 * now.read_count[t][b] + b;
            alias q: next.dma_buffer[b] do
              q.entry[q.fill].is_write := false;
              q.entry[q.fill].tile := t;
              q.entry[q.fill].tracked := k = tracked_word;
              if k = tracked_word then
                q.entry[q.fill].slot := now.tiles[t].request.in_slot;
              end;
              q.fill := q.fill + 1;
            end;
            next.read_count[t][b] := now.read_count[t][b] + 1;
            next.outstanding[b] := next.outstanding[b] + 1;
          end;
        end;
      end;
    end;
  end;

  -- Take a pending request round-robin when the save stage is free
  taken := false;
  if !now.save.valid then
    for i: swap_tile_t do
      t := (now.take_pointer + i) % 2;
      if !taken & now.tiles[t].swap_state = PENDING then
        taken := true;
        next.take_pointer := (t + 1) % 2;
        r := now.tiles[t].request;
        if !TIMING_RUN & !(out_legal(t, r) & in_legal(r)) then
          -- refused, done with error
          next.tiles[t].swap_state := IDLE;
          undefine next.tiles[t].request;
        else
          next.tiles[t].swap_state := BUSY;
          next.taken[next.taken_fill] := t;
          next.taken_fill := next.taken_fill + 1;
          next.save.valid := true;
          next.save.tile := t;
          next.save.step := 0;
          if TIMING_RUN then
            -- timing run: every request is taken and the table is not kept
            if r.out_valid then
              next.writes_left[t] := WORD_COUNT;
            end;
          elsif r.out_valid then
            next.slot_owner[r.out_slot] := NOT_RESIDENT;
            if now.area_slot[t] = r.out_slot then
              next.area_slot[t] := NO_SLOT;
            end;
            next.writes_left[t] := WORD_COUNT;
            next.expected_store[r.out_slot] := now.tiles[t].area;
          end;
          if !TIMING_RUN & r.in_valid then
            if next.area_slot[t] != NO_SLOT then
              next.slot_owner[next.area_slot[t]] := NOT_RESIDENT;
            end;
            next.slot_owner[r.in_slot] := t;
            next.area_slot[t] := r.in_slot;
            next.load_expected_area[t] := next.expected_store[r.in_slot];
          end;
        end;
      end;
    end;
  end;

  -- Held requests leave the tile
  for u: swap_tile_t do
    alias tile: now.tiles[u] do
      if tile.swap_state = HELD then
        if tile.buffer.fill = 0 then
          next.tiles[u].swap_state := PENDING;
        elsif tile.drain = 0 then
          error "swap request waits behind a later store";
        end;
      end;
    end;
  end;

  apply_action(next, firmware_tile(f), firmware_action(f));

  now := next;
end;

function all_idle(): boolean;
begin
  if now.load_busy | now.save.valid | now.tail.valid | now.load.valid then
    return false;
  end;
  for t: swap_tile_t do
    if now.tiles[t].swap_state != IDLE | now.tiles[t].buffer.fill > 0 then
      return false;
    end;
  end;
  for b: bank_t do
    if now.dma_buffer[b].fill > 0 | now.dma_response[b].fill > 0
       | now.request_register[b].valid | now.sram_output[b].valid | now.bank_response[b].valid then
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
    quiet := false;
    undefine now;
    for t: swap_tile_t do
      now.tiles[t].swap_state := IDLE;
      now.tiles[t].drain := 0;
      now.tiles[t].area := false;
      now.tiles[t].buffer.fill := 0;
      now.writes_left[t] := 0;
      for b: bank_t do
        now.read_count[t][b] := 0;
      end;
      now.area_slot[t] := NO_SLOT;
    end;
    now.load_busy := false;
    for s: slot_t do
      now.store[s] := false;
      now.expected_store[s] := false;
      now.slot_owner[s] := NOT_RESIDENT;
    end;
    for b: bank_t do
      now.bank_pointer[b] := 0;
      now.request_register[b].valid := false;
      now.sram_output[b].valid := false;
      now.bank_response[b].valid := false;
      now.dma_buffer[b].fill := 0;
      now.dma_response[b].fill := 0;
      now.outstanding[b] := 0;
    end;
    now.take_pointer := 0;
    now.taken_fill := 0;
    now.save.valid := false;
    now.tail.valid := false;
    now.load.valid := false;
  end;
end;

ruleset f: firmware_t; other_bank: 0..2 do
  rule "clock"
    (f = 0 | action_allowed(firmware_tile(f), firmware_action(f)))
    & (other_bank = 0 | (!quiet & traffic_bank_allowed(other_bank - 1)))
  ==>
  begin
    clock(f, other_bank);
  end;
end;

-- Progress

-- Firmware and tile 2 stop for good, so that only the DMA and the store
-- move. The checker treats a clock that changes nothing as a deadlock.
rule "firmware stops"
  TIMING_RUN & !quiet
==>
begin
  quiet := true;
end;

rule "firmware resumes"
  quiet & all_idle()
==>
begin
  quiet := false;
end;

-- Ownership

invariant "slot owner holds the slot"
  forall s: slot_t do
    now.slot_owner[s] != NOT_RESIDENT -> now.area_slot[now.slot_owner[s]] = s
  end;

invariant "area holds a slot owned by it"
  forall t: swap_tile_t do
    now.area_slot[t] != NO_SLOT -> now.slot_owner[now.area_slot[t]] = t
  end;

-- Data at rest

invariant "idle store holds the last values"
  all_idle() -> forall s: slot_t do now.store[s] = now.expected_store[s] end;
