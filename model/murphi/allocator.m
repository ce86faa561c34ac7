const
  ENTRIES: 2;
  POOL: 4;
  POSITIONS: 2;
  SLOTS: 2;
  TILES: 3;
  MAX_LINES: 2;
  WATCHDOG: 6;

type
  entry_t: 0..ENTRIES - 1;
  pool_t: 0..POOL - 1;
  line_t: 0..POOL + POSITIONS - 1;
  position_t: 0..POSITIONS - 1;
  slot_t: 0..SLOTS - 1;
  slot_count_t: 0..SLOTS;
  tile_t: 0..TILES - 1;
  count_t: 0..TILES;
  tag_t: 0..TILES;
  lines_t: 0..MAX_LINES;
  consumed_t: 0..POOL + MAX_LINES;

  tile_state_t: enum { T_QUEUED, T_GRANTED, T_HEADER, T_DONE };

  tile_r: record
    state: tile_state_t;
    lines: lines_t;
    position: position_t;
    start: pool_t;
    next: pool_t;
    issued: lines_t;
    has_slot: boolean;
    slot: slot_t;
  end;

  entry_r: record
    busy: boolean;
    line: line_t;
    tile: tile_t;
    is_header: boolean;
  end;

  -- run path registers after PL, CM and RD
  run_r: record
    valid: boolean;
    tile: tile_t;
    start: pool_t;
    h0: pool_t;
    next: pool_t;
    consumed: consumed_t;
    match: array [entry_t] of boolean;
    room_release: pool_t;
    room_drain: pool_t;
    overlap: boolean;
    fits_release: boolean;
    fits_drain: boolean;
  end;

  -- header path registers after HS, HC and HR
  header_r: record
    valid: boolean;
    tile: tile_t;
    from_bypass: boolean;
    line_match: array [entry_t] of boolean;
    slot_match: array [entry_t] of boolean;
    older_hit: boolean;
    hit: boolean;
  end;

  request_r: record
    valid: boolean;
    tile: tile_t;
  end;

  response_r: record
    valid: boolean;
    id: entry_t;
  end;

  aw_r: record
    valid: boolean;
    entry: entry_t;
  end;

  fabric_r: record
    pending: boolean;
    line: line_t;
    data: tag_t;
    is_header: boolean;
  end;

var
  -- pool
  head: pool_t;
  drain: pool_t;
  release: pool_t;
  head_granted: pool_t;

  -- run path
  read: count_t;
  placed: run_r;
  compared: run_r;
  reduced: run_r;

  -- pending-write table and write issue
  entries: array [entry_t] of entry_r;
  just_freed: array [entry_t] of boolean;
  response: response_r;
  aw: aw_r;
  header_request: request_r;

  -- slot ring and tiles waiting for headers
  slot_tile: array [slot_t] of tag_t;
  done: array [slot_t] of boolean;
  slot_alloc: slot_t;
  slot_issue: slot_t;
  waiting: slot_count_t;
  used: slot_count_t;
  peek: slot_count_t;
  bypass: request_r;
  bypass_in_pipe: boolean;

  -- header path
  selected: header_r;
  header_compared: header_r;
  header_reduced: header_r;

  -- tiles, fabric and memory
  tiles: array [tile_t] of tile_r;
  created: count_t;
  last_header: tag_t;
  fabric: array [entry_t] of fabric_r;
  memory: array [line_t] of tag_t;
  owner: array [line_t] of tag_t;
  pool_stall: boolean;
  stuck: 0..WATCHDOG;
  quick_reuse: boolean;

function room(limit: pool_t; from: pool_t): pool_t;
begin
  return (limit + 2 * POOL - from - 1) % POOL;
end;

function ring(a: pool_t; b: pool_t): pool_t;
begin
  return (b + POOL - a) % POOL;
end;

function header_line(t: tile_t): line_t;
begin
  return POOL + tiles[t].position;
end;

function in_run(x: line_t; start: pool_t; lines: lines_t): boolean;
begin
  return x >= start & x < start + lines;
end;

-- lines of granted runs that have not been issued
function unissued(x: line_t): boolean;
begin
  return exists t: tile_t do
    t < created & tiles[t].state = T_GRANTED & tiles[t].issued < tiles[t].lines
    & in_run(x, tiles[t].start + tiles[t].issued, tiles[t].lines - tiles[t].issued)
  end;
end;

function slots_in_use(): slot_count_t;
var count: slot_count_t;
begin
  count := 0;
  for s: slot_t do
    if slot_tile[s] != TILES then count := count + 1; endif;
  end;
  return count;
end;

function idle(): boolean;
begin
  return forall t: tile_t do t >= created | tiles[t].state = T_DONE end
    & read = created & !placed.valid & !compared.valid & !reduced.valid
    & !selected.valid & !header_compared.valid & !header_reduced.valid
    & !header_request.valid & !aw.valid & !response.valid & !bypass.valid & used = 0
    & forall e: entry_t do !entries[e].busy end;
end;

procedure clear_run(var r: run_r);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_header(var h: header_r);
begin
  undefine h;
  h.valid := false;
end;

procedure clear_request(var q: request_r);
begin
  undefine q;
  q.valid := false;
end;

procedure reset();
begin
  head := 0;
  drain := 0;
  release := 0;
  head_granted := 0;
  read := 0;
  clear_run(placed);
  clear_run(compared);
  clear_run(reduced);
  for e: entry_t do
    undefine entries[e];
    entries[e].busy := false;
    just_freed[e] := false;
    undefine fabric[e];
    fabric[e].pending := false;
  end;
  undefine response;
  response.valid := false;
  undefine aw;
  aw.valid := false;
  clear_request(header_request);
  for s: slot_t do
    slot_tile[s] := TILES;
    done[s] := false;
  end;
  slot_alloc := 0;
  slot_issue := 0;
  waiting := 0;
  used := 0;
  peek := 0;
  clear_request(bypass);
  bypass_in_pipe := false;
  clear_header(selected);
  clear_header(header_compared);
  clear_header(header_reduced);
  undefine tiles;
  created := 0;
  last_header := TILES;
  for x: line_t do
    memory[x] := TILES;
    owner[x] := TILES;
  end;
  pool_stall := false;
  stuck := 0;
  quick_reuse := false;
end;

startstate "reset"
begin
  reset();
end;

-- packer: one superblock entry per tile, lines = 0 for a fully cleared tile

-- positions are symmetric, so the first tile takes position 0
ruleset lines: lines_t; position: position_t do
  rule "tile arrives"
    created < TILES & (created > 0 | position = 0)
  ==>
  begin
    undefine tiles[created];
    tiles[created].state := T_QUEUED;
    tiles[created].lines := lines;
    tiles[created].position := position;
    tiles[created].issued := 0;
    tiles[created].has_slot := false;
    created := created + 1;
  end;
end;

-- commit: release at once, never past the head that software can see

ruleset target: pool_t do
  rule "commit release"
    target != release & ring(release, target) <= ring(release, head_granted)
  ==>
  begin
    release := target;
  end;

  -- the model loads head only before the first tile, the pipeline being as empty as at any later idle point
  rule "commit with LOAD_HEAD"
    created = 0 & idle() & target != head
  ==>
  begin
    head := target;
    drain := target;
    release := target;
    head_granted := target;
  end;
end;

-- one clock edge: the fabric's B choice (ENTRIES for none) and the AXI unit's readiness are the inputs
-- unknown IDs are left to the message model

ruleset b: 0..ENTRIES; accept: boolean do
  rule "clock"
    b = ENTRIES | fabric[b].pending
  ==>
  var
    progress: boolean;
    replay: boolean;
    header_replay: boolean;
    take_header: boolean;
    pick_found: boolean;
    pick: entry_t;
    payload_found: boolean;
    payload_tile: tile_t;
    wants_slot: boolean;
    slot_ok: boolean;
    grant: boolean;
    candidate_found: boolean;
    candidate: header_r;
    offset_slot: slot_t;
    t: tile_t;
    x: line_t;
    new_placed: run_r;
    new_compared: run_r;
    new_reduced: run_r;
    new_selected: header_r;
    new_header_compared: header_r;
    new_header_reduced: header_r;
    new_header_request: request_r;
    new_entries: array [entry_t] of entry_r;
    new_just_freed: array [entry_t] of boolean;
    new_response: response_r;
    new_aw: aw_r;
    new_head: pool_t;
    new_drain: pool_t;
    new_read: count_t;
    new_peek: slot_count_t;
  begin
    progress := false;
    new_entries := entries;
    new_head := head;
    new_drain := drain;
    new_read := read;
    new_peek := peek;
    new_header_request := header_request;
    for e: entry_t do new_just_freed[e] := false; end;

    -- slots retire in ring order, one an edge
    if used > 0 then
      offset_slot := (slot_alloc + SLOTS - used) % SLOTS;
      if done[offset_slot] then
        slot_tile[offset_slot] := TILES;
        done[offset_slot] := false;
        used := used - 1;
      endif;
    endif;

    -- B register frees its entry
    if response.valid then
      progress := true;
      assert entries[response.id].busy "response for an entry not in use";
      alias entry: entries[response.id] do
        if entry.is_header then
          alias tile: tiles[entry.tile] do
            assert tile.state = T_HEADER "header response for a tile without a header write";
            tile.state := T_DONE;
            if tile.has_slot then
              done[tile.slot] := true;
            endif;
          end;
        endif;
      end;
      undefine new_entries[response.id];
      new_entries[response.id].busy := false;
      new_just_freed[response.id] := true;
    endif;

    -- B transfer, the write lands with it
    undefine new_response;
    new_response.valid := false;
    if b < ENTRIES then
      memory[fabric[b].line] := fabric[b].data;
      undefine fabric[b];
      fabric[b].pending := false;
      new_response.valid := true;
      new_response.id := b;
    endif;

    -- AW transfer, axi_awready held at 1
    if aw.valid then
      alias entry: entries[aw.entry] do
        assert !fabric[aw.entry].pending "AW with an ID still in use at the fabric";
        assert !(exists e: entry_t do fabric[e].pending & fabric[e].line = entry.line end)
          "line written while another write to it is pending";
        if entry.is_header then
          assert !(exists e: entry_t do fabric[e].pending & !fabric[e].is_header & fabric[e].data = entry.tile end)
            "header line before a payload response of its tile";
          assert tiles[entry.tile].issued = tiles[entry.tile].lines "header line before its payload lines";
          assert last_header = TILES | last_header < entry.tile "header lines out of tile order";
          last_header := entry.tile;
        endif;
        fabric[aw.entry].pending := true;
        fabric[aw.entry].line := entry.line;
        fabric[aw.entry].data := entry.tile;
        fabric[aw.entry].is_header := entry.is_header;
      end;
    endif;

    -- WI: header lines before payload lines
    undefine new_aw;
    new_aw.valid := false;
    take_header := false;
    payload_found := false;
    for u: tile_t do
      if !payload_found & u < created then
        if tiles[u].state = T_GRANTED & tiles[u].issued < tiles[u].lines then
          payload_found := true;
          payload_tile := u;
        endif;
      endif;
    end;
    pick_found := false;
    for e: entry_t do
      if !pick_found & !entries[e].busy then
        pick_found := true;
        pick := e;
      endif;
    end;
    quick_reuse := false;
    if accept & pick_found & (header_request.valid | payload_found) then
      progress := true;
      quick_reuse := just_freed[pick];
      new_aw.valid := true;
      new_aw.entry := pick;
      new_entries[pick].busy := true;
      if header_request.valid then
        take_header := true;
        new_entries[pick].line := header_line(header_request.tile);
        new_entries[pick].tile := header_request.tile;
        new_entries[pick].is_header := true;
        clear_request(new_header_request);
      else
        alias tile: tiles[payload_tile] do
          new_entries[pick].line := tile.start + tile.issued;
          new_entries[pick].tile := payload_tile;
          new_entries[pick].is_header := false;
          tile.issued := tile.issued + 1;
          if tile.issued = tile.lines then
            new_drain := tile.next;
          endif;
        end;
      endif;
    endif;

    -- HD: pass or replay
    header_replay := false;
    if header_reduced.valid then
      t := header_reduced.tile;
      if header_reduced.hit | (header_request.valid & !take_header) then
        header_replay := true;
      else
        progress := true;
        new_header_request.valid := true;
        new_header_request.tile := t;
        tiles[t].state := T_HEADER;
        if header_reduced.from_bypass then
          clear_request(bypass);
          bypass_in_pipe := false;
        else
          assert slot_tile[slot_issue] = t "header of a slot out of ring order";
          slot_issue := (slot_issue + 1) % SLOTS;
          waiting := waiting - 1;
          new_peek := new_peek - 1;
        endif;
      endif;
    endif;

    clear_header(new_selected);
    clear_header(new_header_compared);
    clear_header(new_header_reduced);
    if header_replay then
      new_peek := 0;
      bypass_in_pipe := false;
    else
      -- HR: reduce, freed entries dropped
      if header_compared.valid then
        new_header_reduced.valid := true;
        new_header_reduced.tile := header_compared.tile;
        new_header_reduced.from_bypass := header_compared.from_bypass;
        new_header_reduced.hit := header_compared.older_hit
          | (exists e: entry_t do entries[e].busy & (header_compared.line_match[e] | header_compared.slot_match[e]) end)
          | (header_reduced.valid & header_line(header_reduced.tile) = header_line(header_compared.tile))
          | (header_request.valid & header_line(header_request.tile) = header_line(header_compared.tile));
      endif;

      -- HC: compare with every entry and with older headers
      if selected.valid then
        new_header_compared := selected;
        x := header_line(selected.tile);
        for e: entry_t do
          new_header_compared.line_match[e] := entries[e].busy & entries[e].line = x;
          new_header_compared.slot_match[e] := entries[e].busy & !entries[e].is_header & entries[e].tile = selected.tile;
        end;
        new_header_compared.older_hit :=
          (header_reduced.valid & header_line(header_reduced.tile) = x)
          | (header_request.valid & header_line(header_request.tile) = x);
      endif;

      -- HS: bypass register first, then the ring
      candidate_found := false;
      if bypass.valid & !bypass_in_pipe then
        candidate_found := true;
        clear_header(candidate);
        candidate.valid := true;
        candidate.tile := bypass.tile;
        candidate.from_bypass := true;
        bypass_in_pipe := true;
      elsif new_peek < waiting then
        offset_slot := (slot_issue + new_peek) % SLOTS;
        t := slot_tile[offset_slot];
        if tiles[t].state = T_GRANTED & tiles[t].issued = tiles[t].lines then
          candidate_found := true;
          clear_header(candidate);
          candidate.valid := true;
          candidate.tile := t;
          candidate.from_bypass := false;
          new_peek := new_peek + 1;
        endif;
      endif;
      if candidate_found then
        new_selected := candidate;
      endif;
    endif;

    -- GR: grant or replay
    replay := false;
    if reduced.valid then
      t := reduced.tile;
      alias tile: tiles[t] do
        wants_slot := tile.lines > 0
          | waiting > 0 | bypass.valid
          | selected.valid | header_compared.valid | header_reduced.valid;
        slot_ok := !wants_slot | used < SLOTS;
        grant := !reduced.overlap & reduced.fits_release & reduced.fits_drain & slot_ok;
        if grant then
          progress := true;
          pool_stall := false;
          if tile.lines > 0 then
            for i: 0..MAX_LINES - 1 do
              if i < tile.lines then
                assert !unissued(reduced.start + i) "run granted over a line not yet written";
                owner[reduced.start + i] := t;
              endif;
            end;
            tile.start := reduced.start;
            tile.next := reduced.next;
            head_granted := reduced.next;
          endif;
          if wants_slot then
            assert slot_tile[slot_alloc] = TILES "slot taken twice";
            slot_tile[slot_alloc] := t;
            tile.slot := slot_alloc;
            tile.has_slot := true;
            slot_alloc := (slot_alloc + 1) % SLOTS;
            waiting := waiting + 1;
            used := used + 1;
          else
            assert !bypass.valid "bypass register taken twice";
            bypass.valid := true;
            bypass.tile := t;
          endif;
          tile.state := T_GRANTED;
        else
          replay := true;
          if !reduced.fits_release | !slot_ok then pool_stall := true; endif;
          new_head := reduced.h0;
          new_read := t;
        endif;
      end;
    endif;

    clear_run(new_placed);
    clear_run(new_compared);
    clear_run(new_reduced);
    if !replay then
      -- RD: reduce, freed entries dropped
      if compared.valid then
        new_reduced := compared;
        new_reduced.overlap := exists e: entry_t do compared.match[e] & entries[e].busy end;
        new_reduced.fits_release := compared.consumed <= compared.room_release;
        new_reduced.fits_drain := compared.consumed <= compared.room_drain;
        undefine new_reduced.match;
        undefine new_reduced.room_release;
        undefine new_reduced.room_drain;
      endif;

      -- CM: range compare and room
      if placed.valid then
        new_compared := placed;
        for e: entry_t do
          new_compared.match[e] := entries[e].busy
            & tiles[placed.tile].lines > 0
            & in_run(entries[e].line, placed.start, tiles[placed.tile].lines);
        end;
        new_compared.room_release := room(release, placed.h0);
        new_compared.room_drain := room(drain, placed.h0);
      endif;

      -- PL: place, head moves on at once
      if read < created then
        t := read;
        new_placed.valid := true;
        new_placed.tile := t;
        new_placed.h0 := head;
        if tiles[t].lines = 0 then
          new_placed.consumed := 0;
        elsif head + tiles[t].lines > POOL then
          new_placed.start := 0;
          new_placed.next := tiles[t].lines % POOL;
          new_placed.consumed := POOL - head + tiles[t].lines;
          new_head := new_placed.next;
        else
          new_placed.start := head;
          new_placed.next := (head + tiles[t].lines) % POOL;
          new_placed.consumed := tiles[t].lines;
          new_head := new_placed.next;
        endif;
        new_read := read + 1;
      endif;
    endif;

    -- watchdog: no progress although the pool is released and the fabric holds nothing
    if !progress & accept & release = head_granted & created > 0
       & !(forall u: tile_t do u >= created | tiles[u].state = T_DONE end)
       & !(exists e: entry_t do fabric[e].pending end) then
      assert stuck < WATCHDOG - 1 "tiles stuck although the pool is released";
      stuck := stuck + 1;
    else
      stuck := 0;
    endif;

    placed := new_placed;
    compared := new_compared;
    reduced := new_reduced;
    selected := new_selected;
    header_compared := new_header_compared;
    header_reduced := new_header_reduced;
    header_request := new_header_request;
    entries := new_entries;
    just_freed := new_just_freed;
    response := new_response;
    aw := new_aw;
    head := new_head;
    drain := new_drain;
    read := new_read;
    peek := new_peek;
  end;
end;

-- checks

invariant "slots have one owner"
  forall s: slot_t do
    slot_tile[s] = TILES
    | (tiles[slot_tile[s]].has_slot & tiles[slot_tile[s]].slot = s
       & (tiles[slot_tile[s]].state = T_DONE) = done[s])
  end;

invariant "slot count matches the ring"
  used = slots_in_use();

invariant "memory ends with the latest tile and every payload"
  !(created = TILES & idle())
  | ((forall x: line_t do x >= POOL | memory[x] = owner[x] end)
     & (forall p: position_t do
          (exists u: tile_t do tiles[u].position = p end)
          -> (memory[POOL + p] != TILES
              & tiles[memory[POOL + p]].position = p
              & !(exists u: tile_t do u > memory[POOL + p] & tiles[u].position = p end))
        end));

invariant "POOL_STALL only while a run waits"
  !pool_stall | exists u: tile_t do u < created & tiles[u].state = T_QUEUED end;

cover "entry reused three edges after its response"
  quick_reuse;

cover "head advances on two edges in a row"
  placed.valid & compared.valid & tiles[placed.tile].lines > 0 & tiles[compared.tile].lines > 0;

cover "fully cleared tile takes a slot while an older header waits"
  exists u: tile_t do u < created & tiles[u].lines = 0 & tiles[u].has_slot end;

cover "run replayed for the drain limit"
  reduced.valid & !reduced.fits_drain;
