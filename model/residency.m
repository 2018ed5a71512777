-- Context residency, message level

const
  TILE_COUNT: 2;
  SLOT_COUNT: 2;
  WORD_COUNT: 2;
  BUFFER_DEPTH: 2;
  SWAP_DEPTH: 2;
  NOT_RESIDENT: TILE_COUNT;
  NO_SLOT: SLOT_COUNT;

  -- Set to true for a save that leaves the area empty whichever slot it names.
  SAVE_EMPTIES_AREA: false;

  -- Set to false for a tile that keeps issuing stores and loads while its
  -- swap request waits.
  HOLD_LATER_REQUESTS: true;

type
  tile_t: 0..TILE_COUNT-1;
  slot_t: 0..SLOT_COUNT-1;
  word_t: 0..WORD_COUNT-1;
  owner_t: 0..NOT_RESIDENT;
  holding_t: 0..NO_SLOT;
  fill_t: 0..BUFFER_DEPTH;
  entry_t: 0..BUFFER_DEPTH-1;
  queue_fill_t: 0..SWAP_DEPTH;
  queue_t: 0..SWAP_DEPTH-1;
  step_t: 0..2*WORD_COUNT;

  request_t: record
    out_valid: boolean;
    out_slot: slot_t;
    in_valid: boolean;
    in_slot: slot_t;
  end;

  swap_state_t: enum { IDLE, HELD, PENDING, BUSY };
  done_t: enum { NO_DONE, DONE_OK, DONE_ERROR };

  -- Tile requests to the tracked word, in one ordered buffer for both banks
  access_t: record
    is_store: boolean;
    slot: slot_t;
    value: boolean;
  end;

  tile_buffer_t: record
    fill: fill_t;
    entry: array [entry_t] of access_t;
  end;

  -- DMA requests to one bank, tagged with the swap's tile
  dma_access_t: record
    is_write: boolean;
    tile: tile_t;
    slot: slot_t;
    value: boolean;
  end;

  dma_buffer_t: record
    fill: fill_t;
    entry: array [entry_t] of dma_access_t;
  end;

  read_data_t: record
    tile: tile_t;
    value: boolean;
  end;

  response_queue_t: record
    fill: queue_fill_t;
    entry: array [queue_t] of read_data_t;
  end;

  tile_state_t: record
    swap_state: swap_state_t;
    request: request_t;
    done: done_t;
    load_busy: boolean;
    load_expected: boolean;
    load_arrived: boolean;
    load_value: boolean;
  end;

  swap_t: record
    tile: tile_t;
    request: request_t;
    step: step_t;
    writes_left: 0..WORD_COUNT;
    loaded: array [word_t] of boolean;
    expected: boolean;
    older: 0..SWAP_DEPTH-1;
  end;

var
  -- store word that carries data, chosen at reset
  tracked: word_t;

  -- one context area per tile, holding its tracked word
  tiles: array [tile_t] of tile_state_t;
  area: array [tile_t] of boolean;
  tile_buffer: array [tile_t] of tile_buffer_t;

  store: array [slot_t] of boolean;
  dma_buffer: array [word_t] of dma_buffer_t;
  dma_response: array [word_t] of response_queue_t;

  slot_owner: array [slot_t] of owner_t;
  area_slot: array [tile_t] of holding_t;
  next_tile: tile_t;
  swaps: array [queue_t] of swap_t;
  swap_fill: queue_fill_t;

  expected_store: array [slot_t] of boolean;

  -- firmware stops for good, so that only the hardware can move
  quiet: boolean;

-- Queue helpers

procedure push_tile_access(t: tile_t; is_store: boolean; s: slot_t; v: boolean);
begin
  alias b: tile_buffer[t] do
    b.entry[b.fill].is_store := is_store;
    b.entry[b.fill].slot := s;
    if is_store then
      b.entry[b.fill].value := v;
    end;
    b.fill := b.fill + 1;
  end;
end;

procedure pop_tile_access(t: tile_t);
begin
  alias b: tile_buffer[t] do
    for i: entry_t do
      if i + 1 < b.fill then
        b.entry[i] := b.entry[i + 1];
      end;
    end;
    b.fill := b.fill - 1;
    undefine b.entry[b.fill];
  end;
end;

procedure push_dma_access(w: word_t; is_write: boolean; t: tile_t; s: slot_t);
begin
  alias b: dma_buffer[w] do
    b.entry[b.fill].is_write := is_write;
    b.entry[b.fill].tile := t;
    b.entry[b.fill].slot := s;
    if is_write & w = tracked then
      b.entry[b.fill].value := area[t];
    end;
    b.fill := b.fill + 1;
  end;
end;

procedure pop_dma_access(w: word_t);
begin
  alias b: dma_buffer[w] do
    for i: entry_t do
      if i + 1 < b.fill then
        b.entry[i] := b.entry[i + 1];
      end;
    end;
    b.fill := b.fill - 1;
    undefine b.entry[b.fill];
  end;
end;

procedure pop_response(w: word_t);
begin
  alias q: dma_response[w] do
    for i: queue_t do
      if i + 1 < q.fill then
        q.entry[i] := q.entry[i + 1];
      end;
    end;
    q.fill := q.fill - 1;
    undefine q.entry[q.fill];
  end;
end;

procedure pop_swap();
begin
  for i: queue_t do
    if i + 1 < swap_fill then
      swaps[i] := swaps[i + 1];
      if swaps[i].older > 0 then
        swaps[i].older := swaps[i].older - 1;
      end;
    end;
  end;
  swap_fill := swap_fill - 1;
  undefine swaps[swap_fill];
end;

-- Firmware discipline

function names_slot(r: request_t; s: slot_t): boolean;
begin
  return (r.out_valid & r.out_slot = s) | (r.in_valid & r.in_slot = s);
end;

function buffered_access(t: tile_t; s: slot_t): boolean;
begin
  for i: entry_t do
    if i < tile_buffer[t].fill then
      if tile_buffer[t].entry[i].slot = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function swap_names_slot(s: slot_t): boolean;
begin
  for i: queue_t do
    if i < swap_fill then
      if names_slot(swaps[i].request, s) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- A tile uses the store window on a slot only while no swap can move the
-- slot and no other tile is using it.
function direct_access_allowed(t: tile_t; s: slot_t): boolean;
begin
  if slot_owner[s] != NOT_RESIDENT | swap_names_slot(s) then
    return false;
  end;
  for u: tile_t do
    if tiles[u].swap_state != IDLE then
      if names_slot(tiles[u].request, s) then
        return false;
      end;
    end;
    if u != t & buffered_access(u, s) then
      return false;
    end;
  end;
  return true;
end;

-- The tile holds later stores and loads until the DMA takes its request.
function request_waiting(t: tile_t): boolean;
begin
  return HOLD_LATER_REQUESTS
    & (tiles[t].swap_state = HELD | tiles[t].swap_state = PENDING);
end;

function request_allowed(t: tile_t; out_valid: boolean; out_slot: slot_t; in_valid: boolean; in_slot: slot_t): boolean;
begin
  for u: tile_t do
    if u != t then
      if (out_valid & buffered_access(u, out_slot)) | (in_valid & buffered_access(u, in_slot)) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Residency rules

function out_legal(t: tile_t; r: request_t): boolean;
begin
  if !r.out_valid then
    return true;
  end;
  return slot_owner[r.out_slot] = NOT_RESIDENT | area_slot[t] = r.out_slot;
end;

function in_legal(r: request_t): boolean;
begin
  if !r.in_valid then
    return true;
  end;
  if r.out_valid & r.out_slot = r.in_slot then
    return true;
  end;
  return slot_owner[r.in_slot] = NOT_RESIDENT;
end;

function turn_distance(t: tile_t): tile_t;
begin
  return (t + TILE_COUNT - next_tile) % TILE_COUNT;
end;

-- Save and load issue

function issue_word(i: queue_t): word_t;
begin
  return swaps[i].step / 2;
end;

function issue_pushes(i: queue_t): boolean;
begin
  if swaps[i].step % 2 = 0 then
    return swaps[i].request.out_valid;
  end;
  return swaps[i].request.in_valid;
end;

ruleset word: word_t do
  startstate "reset"
  begin
    tracked := word;

    for t: tile_t do
      tiles[t].swap_state := IDLE;
      undefine tiles[t].request;
      tiles[t].done := NO_DONE;
      tiles[t].load_busy := false;
      undefine tiles[t].load_expected;
      tiles[t].load_arrived := false;
      undefine tiles[t].load_value;
      area[t] := false;
      tile_buffer[t].fill := 0;
      undefine tile_buffer[t].entry;
      area_slot[t] := NO_SLOT;
    end;

    for s: slot_t do
      slot_owner[s] := NOT_RESIDENT;
      store[s] := false;
      expected_store[s] := false;
    end;

    for w: word_t do
      dma_buffer[w].fill := 0;
      undefine dma_buffer[w].entry;
      dma_response[w].fill := 0;
      undefine dma_response[w].entry;
    end;

    next_tile := 0;
    swap_fill := 0;
    undefine swaps;
    quiet := false;
  end;
end;

-- Firmware

ruleset t: tile_t do

  rule "firmware writes its area"
    !quiet & tiles[t].swap_state = IDLE & !tiles[t].load_busy
  ==>
  begin
    area[t] := !area[t];
  end;

  ruleset out_valid: boolean; out_slot: slot_t; in_valid: boolean; in_slot: slot_t do
    rule "firmware writes SWAP_REQ"
      !quiet & tiles[t].swap_state = IDLE & !tiles[t].load_busy & (out_valid | in_valid)
      & (out_valid | out_slot = 0) & (in_valid | in_slot = 0)
      & request_allowed(t, out_valid, out_slot, in_valid, in_slot)
    ==>
    begin
      tiles[t].request.out_valid := out_valid;
      tiles[t].request.in_valid := in_valid;
      if out_valid then
        tiles[t].request.out_slot := out_slot;
      end;
      if in_valid then
        tiles[t].request.in_slot := in_slot;
      end;
      tiles[t].swap_state := HELD;
    end;
  end;

  ruleset s: slot_t do
    rule "firmware posts a store"
      !quiet & !tiles[t].load_busy & tile_buffer[t].fill < BUFFER_DEPTH
      & !request_waiting(t) & direct_access_allowed(t, s)
    ==>
    begin
      expected_store[s] := !expected_store[s];
      push_tile_access(t, true, s, expected_store[s]);
    end;

    rule "firmware issues a load"
      !quiet & !tiles[t].load_busy & tile_buffer[t].fill < BUFFER_DEPTH
      & !request_waiting(t) & direct_access_allowed(t, s)
    ==>
    begin
      push_tile_access(t, false, s, false);
      tiles[t].load_busy := true;
      tiles[t].load_expected := expected_store[s];
    end;
  end;

  rule "swap request leaves the tile"
    tiles[t].swap_state = HELD & tile_buffer[t].fill = 0
  ==>
  begin
    tiles[t].swap_state := PENDING;
  end;

  rule "tile receives swap done"
    tiles[t].done != NO_DONE
  ==>
  begin
    if tiles[t].swap_state != BUSY then
      error "swap done without a busy swap";
    end;
    tiles[t].done := NO_DONE;
    tiles[t].swap_state := IDLE;
    undefine tiles[t].request;
  end;

  rule "tile receives load data"
    tiles[t].load_arrived
  ==>
  begin
    if !tiles[t].load_busy then
      error "load data without a load";
    end;
    assert tiles[t].load_value = tiles[t].load_expected "direct load returns stale data";
    tiles[t].load_busy := false;
    tiles[t].load_arrived := false;
    undefine tiles[t].load_expected;
    undefine tiles[t].load_value;
  end;

  -- Store serves the tile's oldest request
  rule "bank grants a tile request"
    tile_buffer[t].fill > 0
  ==>
  begin
    alias a: tile_buffer[t].entry[0] do
      if a.is_store then
        store[a.slot] := a.value;
      else
        if tiles[t].load_arrived then
          error "second load data for one tile";
        end;
        tiles[t].load_arrived := true;
        tiles[t].load_value := store[a.slot];
      end;
    end;
    pop_tile_access(t);
  end;

  -- DMA takes a waiting request in round-robin order
  rule "DMA takes a request"
    tiles[t].swap_state = PENDING & swap_fill < SWAP_DEPTH
    & forall u: tile_t do
        (u != t & tiles[u].swap_state = PENDING) -> turn_distance(t) < turn_distance(u)
      end
  ==>
  var r: request_t;
  begin
    r := tiles[t].request;
    next_tile := (t + 1) % TILE_COUNT;
    tiles[t].swap_state := BUSY;

    -- refuse without touching the table
    if !(out_legal(t, r) & in_legal(r)) then
      if tiles[t].done != NO_DONE then
        error "second swap done for one tile";
      end;
      tiles[t].done := DONE_ERROR;
    else
      alias n: swaps[swap_fill] do
        n.tile := t;
        n.request := r;
        n.step := 0;
        n.writes_left := 0;
        n.older := swap_fill;
        for w: word_t do
          n.loaded[w] := false;
        end;

        -- apply the save
        if r.out_valid then
          slot_owner[r.out_slot] := NOT_RESIDENT;
          if SAVE_EMPTIES_AREA | area_slot[t] = r.out_slot then
            area_slot[t] := NO_SLOT;
          end;
          n.writes_left := WORD_COUNT;
          expected_store[r.out_slot] := area[t];
        end;

        -- apply the load, releasing an unsaved slot
        if r.in_valid then
          if area_slot[t] != NO_SLOT then
            slot_owner[area_slot[t]] := NOT_RESIDENT;
          end;
          slot_owner[r.in_slot] := t;
          area_slot[t] := r.in_slot;
          n.expected := expected_store[r.in_slot];
        end;
      end;
      swap_fill := swap_fill + 1;
    end;
  end;

end;

-- Save and load issue, one swap at a time in take order

ruleset i: queue_t do
  rule "DMA issues a save write or a load read"
    i < swap_fill
    & (i = 0 | swaps[i - 1].step = 2 * WORD_COUNT)
    & swaps[i].step < 2 * WORD_COUNT
    & (!issue_pushes(i) | dma_buffer[issue_word(i)].fill < BUFFER_DEPTH)
  ==>
  begin
    alias s: swaps[i] do
      if issue_pushes(i) then
        if s.step % 2 = 0 then
          push_dma_access(issue_word(i), true, s.tile, s.request.out_slot);
        else
          push_dma_access(issue_word(i), false, s.tile, s.request.in_slot);
        end;
      end;
      s.step := s.step + 1;
    end;
  end;
end;

ruleset w: word_t do
  rule "bank grants a DMA request"
    dma_buffer[w].fill > 0
  ==>
  var found: boolean;
  begin
    alias a: dma_buffer[w].entry[0] do
      found := false;
      for i: queue_t do
        if i < swap_fill then
          if swaps[i].tile = a.tile then
            found := true;
            if a.is_write then
              if swaps[i].writes_left = 0 then
                error "store write for a swap with no write left";
              end;
              swaps[i].writes_left := swaps[i].writes_left - 1;
            end;
          end;
        end;
      end;
      if !found then
        error "DMA request for no busy swap";
      end;

      if a.is_write then
        if w = tracked then
          store[a.slot] := a.value;
        end;
      else
        if dma_response[w].fill = SWAP_DEPTH then
          error "DMA response queue overflows";
        end;
        alias d: dma_response[w].entry[dma_response[w].fill] do
          d.tile := a.tile;
          if w = tracked then
            d.value := store[a.slot];
          end;
        end;
        dma_response[w].fill := dma_response[w].fill + 1;
      end;
    end;
    pop_dma_access(w);
  end;

  rule "DMA loads read data into the area"
    dma_response[w].fill > 0
  ==>
  var found: boolean;
  begin
    alias d: dma_response[w].entry[0] do
      found := false;
      for i: queue_t do
        if i < swap_fill then
          if swaps[i].tile = d.tile then
            if !swaps[i].request.in_valid | swaps[i].loaded[w] | swaps[i].step <= 2 * w + 1 then
              error "read data that the swap did not ask for";
            end;
            found := true;
            if w = tracked then
              area[d.tile] := d.value;
            end;
            swaps[i].loaded[w] := true;
          end;
        end;
      end;
      if !found then
        error "read data for no busy swap";
      end;
    end;
    pop_response(w);
  end;
end;

rule "DMA raises swap done"
  swap_fill > 0
  & swaps[0].step = 2 * WORD_COUNT
  & swaps[0].writes_left = 0
  & (!swaps[0].request.in_valid | forall w: word_t do swaps[0].loaded[w] end)
==>
var t: tile_t;
begin
  t := swaps[0].tile;
  if tiles[t].done != NO_DONE then
    error "second swap done for one tile";
  end;
  assert swaps[0].older = 0 "swaps complete out of order";
  if swaps[0].request.in_valid then
    assert area[t] = swaps[0].expected "loaded context is stale";
  end;
  tiles[t].done := DONE_OK;
  pop_swap();
end;

-- Ownership

invariant "slot owner holds the slot"
  forall s: slot_t do
    slot_owner[s] != NOT_RESIDENT -> area_slot[slot_owner[s]] = s
  end;

invariant "area holds a slot owned by it"
  forall t: tile_t do
    area_slot[t] != NO_SLOT -> slot_owner[area_slot[t]] = t
  end;

-- Data at rest

invariant "resting slot holds its last value"
  forall s: slot_t do
    (slot_owner[s] = NOT_RESIDENT & !swap_names_slot(s)
     & forall u: tile_t do !buffered_access(u, s) end)
    -> store[s] = expected_store[s]
  end;

-- Progress

-- Once firmware is quiet, every state must move on until all is idle. The
-- checker is run with stuck-state detection, which makes this the deadlock
-- check.
rule "firmware stops"
  !quiet
==>
begin
  quiet := true;
end;

rule "firmware resumes"
  quiet & swap_fill = 0
  & forall t: tile_t do
      tiles[t].swap_state = IDLE & !tiles[t].load_busy & tile_buffer[t].fill = 0
    end
==>
begin
  quiet := false;
end;
