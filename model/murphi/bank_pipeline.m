-- Rotala-ZRWA bank pipeline, one rule for each core_clk cycle

const
  ZONES: 2;
  LANES: 2;                  -- sectors of a table word, one word for each zone
  SLOTS: 4;                  -- bitmap bits, ROWS * ROW_BITS
  MISSING: 3;                -- zone 1 has no lane 1, and slot 3 does not exist
  ROWS: 2;
  ROW_BITS: 2;
  INFLIGHT: 3;
  HALF_FULL: 2;
  PREFETCH: 2;
  RELEASE: 3;                -- free queue, as deep as the in-flight table
  WAIT_LIMIT: 2;
  WAIT_BOUND: 10;            -- WAIT_LIMIT + 8, as 32 + 8 in the real bank
  DRAIN_BOUND: 40;

  -- front-end requests: 0 none, then UPDATE, LOOKUP and FLUSH patterns
  INPUTS: 8;

type
  zone_t: 0..ZONES-1;
  lane_t: 0..LANES-1;
  slot_t: 0..SLOTS-1;
  row_t: 0..ROWS-1;
  bit_t: 0..ROW_BITS-1;
  wtag_t: 0..1;
  input_t: 0..INPUTS-1;
  target_t: 0..ZONES;        -- ZONES: no completion this cycle
  wait_t: 0..WAIT_BOUND;

  entry_t: record
    valid: boolean;
    slot: slot_t;
    wtag: wtag_t;
  end;

  inflight_t: record
    zone: zone_t;
    lane: lane_t;
    slot: slot_t;
    wtag: wtag_t;
    superseded: boolean;
    reused: boolean;
    held: boolean;
  end;

  op_t: enum { LOOKUP, UPDATE, FLUSH };

  request_t: record
    valid: boolean;
    op: op_t;
    zone: zone_t;
    lane: lane_t;
    lanes: array [zone_t] of array [lane_t] of boolean;
  end;

  user_t: enum { NOBODY, LOOKUP_READ, INPLACE_READ, DRAIN_READ, WALK_READ,
                 CLEANUP_READ, DRAIN_WRITE, CLEANUP_WRITE, INPLACE_WRITE };

  requester_t: enum { BY_LOOKUP, BY_DRAIN, BY_WALK, BY_CLEANUP };

  merge_t: enum { IDLE, WAITING, ROW_READ, WORD_READ, WORD_DATA, OWED,
                  CLEANUP_PENDING, CLEANING };

var
  request: request_t;
  flushing: array [zone_t] of boolean;
  table: array [zone_t] of array [lane_t] of entry_t;
  bitmap: array [zone_t] of array [lane_t] of boolean;

  inflight: array [0..INFLIGHT-1] of inflight_t;
  inflight_count: 0..INFLIGHT;

  -- table macro output, valid in the cycle after the read
  rdata: record
    user: user_t;
    zone: zone_t;
    entries: array [lane_t] of entry_t;
  end;

  -- registered in the drain read cycle
  drain: record
    pending: boolean;
    zone: zone_t;
    retire: array [0..INFLIGHT-1] of boolean;
    release: array [0..INFLIGHT-1] of boolean;
    newest: array [lane_t] of 0..INFLIGHT;
    capture: array [lane_t] of boolean;
  end;

  -- registered in the in-place read cycle
  inplace: record
    pending: boolean;
    zone: zone_t;
    lane: lane_t;
  end;

  -- sector-valid row read for the head UPDATE, decided on in the next cycle
  probe: record
    armed: boolean;
    row: array [lane_t] of boolean;
    unstaged: boolean;
  end;

  -- lane 0 search hit of the head UPDATE, accepted on that slot in the next cycle
  hit: record
    armed: boolean;
    slot: slot_t;
  end;

  -- allocator and release path
  slot_bits: array [slot_t] of boolean;
  alloc: record
    pending: boolean;
    row: row_t;
    bits: array [bit_t] of boolean;
  end;
  alloc_row: row_t;
  prefetch: array [0..PREFETCH-1] of slot_t;
  prefetch_count: 0..PREFETCH;
  release: array [0..RELEASE-1] of slot_t;
  release_count: 0..RELEASE;
  free_count: 0..SLOTS;

  waits: array [requester_t] of wait_t;

  -- merge and cleanup
  merge: array [zone_t] of merge_t;
  walk_queue: array [0..ZONES-1] of zone_t;
  walk_count: 0..ZONES;
  cleanup: record
    active: boolean;
    zone: zone_t;
    word_pending: boolean;
    write_pending: boolean;
  end;

  -- newest accepted UPDATE of every sector
  ghost: array [zone_t] of array [lane_t] of entry_t;


-- common functions

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.slot;
  undefine e.wtag;
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  if a.valid != b.valid then return false; end;
  if !a.valid then return true; end;
  return a.slot = b.slot & a.wtag = b.wtag;
end;

function zone_in_flight(z: zone_t): boolean;
begin
  for i := 0 to INFLIGHT-1 do
    if i < inflight_count then
      if inflight[i].zone = z then return true; end;
    end;
  end;
  return false;
end;

function walk_running(): boolean;
begin
  return exists z: zone_t do
    merge[z] = ROW_READ | merge[z] = WORD_READ | merge[z] = WORD_DATA end;
end;

function word_zone(): zone_t;
begin
  for z := 0 to ZONES-1 do
    if merge[z] = WORD_READ then return z; end;
  end;
  error "no walk word read";
end;

function first_lookup_zone(): zone_t;
begin
  for z := 0 to ZONES-1 do
    for l := 0 to LANES-1 do
      if request.lanes[z][l] then return z; end;
    end;
  end;
  error "LOOKUP with no lane left";
end;

function lookup_left(): boolean;
begin
  return exists z: zone_t do exists l: lane_t do request.lanes[z][l] end end;
end;

procedure release_slot(k: slot_t);
begin
  if release_count = RELEASE then error "free queue overflow"; end;
  release[release_count] := k;
  release_count := release_count + 1;
  free_count := free_count + 1;
end;

procedure clear_request();
begin
  request.valid := false;
  undefine request.op;
  undefine request.zone;
  undefine request.lane;
  undefine request.lanes;
end;

procedure load_request(c: input_t);
begin
  clear_request();
  request.valid := true;
  for z := 0 to ZONES-1 do
    for l := 0 to LANES-1 do request.lanes[z][l] := false; end;
  end;
  if c <= 3 then
    -- 1 to 3: UPDATE of sector 0 or 1 of zone 0, or sector 0 of zone 1
    request.op := UPDATE;
    request.zone := (c - 1) / 2;
    request.lane := (c - 1) % 2;
    undefine request.lanes;
  elsif c <= 5 then
    -- 4, 5: LOOKUP of zone 0 sector 1, or of sector 0 in both words
    request.op := LOOKUP;
    if c = 4 then
      request.lanes[0][1] := true;
    else
      request.lanes[0][0] := true;
      request.lanes[1][0] := true;
    end;
  else
    -- 6, 7: FLUSH of a zone
    request.op := FLUSH;
    request.zone := c - 6;
    undefine request.lanes;
  end;
end;

procedure count_wait(r: requester_t; wanted: boolean; served: boolean);
begin
  if served | !wanted then
    waits[r] := 0;
  else
    if waits[r] = WAIT_BOUND then error "table port wait over its bound"; end;
    waits[r] := waits[r] + 1;
  end;
end;


-- one core_clk cycle

procedure cycle(c: input_t; target: target_t);
var
  data: record user: user_t; zone: zone_t; entries: array [lane_t] of entry_t; end;
  want_lookup: boolean;
  want_inplace: boolean;
  in_place: boolean;
  staged: boolean;
  want_drain: boolean;
  want_walk: boolean;
  want_cleanup: boolean;
  grant: user_t;
  request_done: boolean;
  release_empty: boolean;
  bitmap_writes: 0..2;
  slot_bit_written: boolean;
  e: entry_t;
  stored: entry_t;
  z: zone_t;
  kept: 0..INFLIGHT;
  found: boolean;
  k: slot_t;
  inflight_start: 0..INFLIGHT;
  zone_busy: array [zone_t] of boolean;
  bits_start: array [slot_t] of boolean;
  bitmap_start: array [zone_t] of array [lane_t] of boolean;
  flushing_start: array [zone_t] of boolean;
  head_update: boolean;
  head_hit: boolean;
  head_slot: slot_t;
  hit_ready: boolean;
  update_accept: boolean;
  hit_accept: boolean;
  answer: slot_t;
  probing: boolean;
  cleanup_row_read: boolean;
begin
  -- registers as they stand at the start of the cycle
  inflight_start := inflight_count;
  for y := 0 to ZONES-1 do zone_busy[y] := zone_in_flight(y); end;
  bits_start := slot_bits;
  bitmap_start := bitmap;
  flushing_start := flushing;
  data := rdata;
  rdata.user := NOBODY;
  undefine rdata.zone;
  undefine rdata.entries;
  request_done := false;
  release_empty := release_count = 0;
  bitmap_writes := 0;
  slot_bit_written := false;
  cleanup_row_read := false;

  -- lane 0 search of the in-flight table
  head_update := request.valid & request.op = UPDATE;
  head_hit := false;
  undefine head_slot;
  if head_update then
    for i := 0 to INFLIGHT-1 do
      if i < inflight_count then
        if inflight[i].zone = request.zone & inflight[i].lane = request.lane
           & !inflight[i].superseded then
          head_hit := true;
          head_slot := inflight[i].slot;
        end;
      end;
    end;
  end;
  probing := head_update & prefetch_count = 0 & !probe.unstaged & !hit.armed;
  hit_ready := head_update & prefetch_count = 0 & !flushing[request.zone]
             & inflight_count < INFLIGHT & head_hit;

  -- in place with no free slot at all, or on an armed probe with the bit set
  -- An armed probe asks for the table port before its bit is looked at, so
  -- with the bit clear the grant goes unused.
  want_inplace := false;
  in_place := false;
  staged := false;
  if head_update then
    -- The bank registers the zero-count check, so it is never set in the cycle
    -- after a search hit. The model decides in the cycle itself and must skip it.
    if !flushing[request.zone] & free_count = 0 & inflight_count = 0 & release_empty
       & !hit.armed then
      want_inplace := true;
      in_place := true;
    end;
    if probe.armed then
      staged := probe.row[request.lane];
      want_inplace := true;
      if staged then in_place := true; end;
    end;
  end;

  -- table port requests
  want_lookup := request.valid & request.op = LOOKUP;
  want_drain := inflight_count > 0 & release_empty & !drain.pending;
  want_walk := exists y: zone_t do merge[y] = WORD_READ end;
  want_cleanup := cleanup.active & cleanup.word_pending & !cleanup.write_pending;

  -- arbitration
  if drain.pending then
    grant := DRAIN_WRITE;
  elsif cleanup.active & cleanup.write_pending then
    grant := CLEANUP_WRITE;
  elsif inplace.pending then
    grant := INPLACE_WRITE;
  elsif (want_lookup | want_inplace) & waits[BY_LOOKUP] >= WAIT_LIMIT then
    grant := (want_lookup ? LOOKUP_READ : INPLACE_READ);
  elsif want_drain & waits[BY_DRAIN] >= WAIT_LIMIT then
    grant := DRAIN_READ;
  elsif want_walk & waits[BY_WALK] >= WAIT_LIMIT then
    grant := WALK_READ;
  elsif want_cleanup & waits[BY_CLEANUP] >= WAIT_LIMIT then
    grant := CLEANUP_READ;
  elsif want_drain & inflight_count >= HALF_FULL then
    grant := DRAIN_READ;
  elsif want_lookup then
    grant := LOOKUP_READ;
  elsif want_inplace then
    grant := INPLACE_READ;
  elsif want_drain then
    grant := DRAIN_READ;
  elsif want_walk then
    grant := WALK_READ;
  elsif want_cleanup then
    grant := CLEANUP_READ;
  else
    grant := NOBODY;
  end;

  count_wait(BY_LOOKUP, want_lookup | want_inplace, grant = LOOKUP_READ | grant = INPLACE_READ);
  count_wait(BY_DRAIN, want_drain, grant = DRAIN_READ);
  count_wait(BY_WALK, want_walk, grant = WALK_READ);
  count_wait(BY_CLEANUP, want_cleanup, grant = CLEANUP_READ);

  -- in-place answer from the read data
  -- The request left the head in the read cycle, so a younger lookup can be
  -- at the head now. The answer is taken before any lookup of this cycle.
  if data.user = INPLACE_READ then
    alias g: ghost[inplace.zone][inplace.lane] do
      if !data.entries[inplace.lane].valid then
        error "UPDATE in place of a sector that is not staged";
      end;
      if !g.valid | g.slot != data.entries[inplace.lane].slot then
        error "UPDATE in place answers a slot that is not its sector's newest";
      end;
      g.valid := true;
      g.slot := data.entries[inplace.lane].slot;
      g.wtag := 1;
    end;
  end;

  -- in-place write: the read word with the sector's write tag replaced
  if grant = INPLACE_WRITE then
    z := inplace.zone;
    if data.user != INPLACE_READ | data.zone != z then
      error "in-place write without the read data of its word";
    end;
    for l := 0 to LANES-1 do
      e := data.entries[l];
      stored := table[z][l];
      if l = inplace.lane then
        e.wtag := 1;
        stored.wtag := 1;
      end;
      if !same_entry(e, stored) then
        error "in-place write changes more than the write tag of its sector";
      end;
      table[z][l] := e;
    end;
    inplace.pending := false;
    undefine inplace.zone;
    undefine inplace.lane;
  end;

  -- drain write: read data of the word with the newest fields inserted
  if grant = DRAIN_WRITE then
    z := drain.zone;
    if data.user != DRAIN_READ | data.zone != z then
      error "drain write without the read data of its word";
    end;
    for i := 0 to INFLIGHT-1 do
      if drain.release[i] then release_slot(inflight[i].slot); end;
    end;
    for l := 0 to LANES-1 do
      e := data.entries[l];
      if drain.newest[l] < INFLIGHT then
        alias n: inflight[drain.newest[l]] do
          if e.valid & drain.capture[l] then release_slot(e.slot); end;
          e.valid := true;
          e.slot := n.slot;
          e.wtag := n.wtag;
        end;
        bitmap[z][l] := true;
      end;
      table[z][l] := e;
    end;
    bitmap_writes := bitmap_writes + 1;

    kept := 0;
    for i := 0 to INFLIGHT-1 do
      if i < inflight_count & !drain.retire[i] then
        inflight[kept] := inflight[i];
        kept := kept + 1;
      end;
    end;
    for i := 0 to INFLIGHT-1 do
      if i >= kept then undefine inflight[i]; end;
    end;
    inflight_count := kept;
    drain.pending := false;
    undefine drain.zone;
    undefine drain.retire;
    undefine drain.release;
    undefine drain.newest;
    undefine drain.capture;
  end;

  -- cleanup write: zero the word and release its slots in the same cycle
  if grant = CLEANUP_WRITE then
    z := cleanup.zone;
    if data.user != CLEANUP_READ | data.zone != z then
      error "cleanup write without the read data of its word";
    end;
    for l := 0 to LANES-1 do
      if data.entries[l].valid then release_slot(data.entries[l].slot); end;
      clear_entry(table[z][l]);
      clear_entry(ghost[z][l]);
    end;
    cleanup.write_pending := false;
  end;

  -- drain read: match vector, releases, and newest entry of each sector
  -- The table's old slot goes back only if an entry of the sector took a new
  -- slot, because a reusing entry writes the slot that the table holds.
  if grant = DRAIN_READ then
    z := inflight[0].zone;
    drain.pending := true;
    drain.zone := z;
    for l := 0 to LANES-1 do
      drain.newest[l] := INFLIGHT;
      drain.capture[l] := false;
    end;
    for i := 0 to INFLIGHT-1 do
      drain.retire[i] := false;
      drain.release[i] := false;
      if i < inflight_count then
        alias n: inflight[i] do
          if n.zone = z then
            drain.retire[i] := true;
            drain.release[i] := n.superseded & !n.reused & !n.held;
            if !n.reused then drain.capture[n.lane] := true; end;
            if !n.superseded then
              if drain.newest[n.lane] != INFLIGHT then
                error "two current in-flight entries of one sector";
              end;
              drain.newest[n.lane] := i;
            end;
          end;
        end;
      end;
    end;
    rdata.user := DRAIN_READ;
    rdata.zone := z;
    rdata.entries := table[z];
  end;

  -- lookup read: newest in-flight match wins over the table
  if grant = LOOKUP_READ then
    z := first_lookup_zone();
    for l := 0 to LANES-1 do
      if request.lanes[z][l] then
        e := table[z][l];
        for i := 0 to INFLIGHT-1 do
          if i < inflight_count then
            if inflight[i].zone = z & inflight[i].lane = l then
              e.valid := true;
              e.slot := inflight[i].slot;
              e.wtag := inflight[i].wtag;
            end;
          end;
        end;
        if !same_entry(e, ghost[z][l]) then
          error "LOOKUP does not return the newest accepted UPDATE";
        end;
        request.lanes[z][l] := false;
      end;
    end;
    request_done := !lookup_left();
  end;

  if grant = INPLACE_READ & in_place then
    rdata.user := INPLACE_READ;
    rdata.zone := request.zone;
    rdata.entries := table[request.zone];
    inplace.pending := true;
    inplace.zone := request.zone;
    inplace.lane := request.lane;
  end;

  if grant = WALK_READ then
    z := word_zone();
    rdata.user := WALK_READ;
    rdata.zone := z;
    rdata.entries := table[z];
    merge[z] := WORD_DATA;
  end;

  if grant = CLEANUP_READ then
    rdata.user := CLEANUP_READ;
    rdata.zone := cleanup.zone;
    rdata.entries := table[cleanup.zone];
    cleanup.word_pending := false;
    cleanup.write_pending := true;
  end;

  -- UPDATE and FLUSH at the head of the request queue
  -- The write tag is 1 for an UPDATE that keeps its sector's slot (in place or
  -- on a search hit) and 0 for one with a new slot. That is all a lookup needs
  -- to tell the new entry from the one it replaces.
  if request.valid & request.op = UPDATE then
    z := request.zone;
    update_accept := !flushing[z] & prefetch_count > 0 & inflight_start < INFLIGHT
                   & !probe.armed & !hit.armed;
    hit_accept := hit.armed & !flushing[z] & inflight_start < INFLIGHT;
    if flushing[z] then
      request_done := true;
    elsif grant = INPLACE_READ & in_place then
      request_done := true;
    elsif update_accept | hit_accept then
      answer := (hit.armed ? hit.slot : prefetch[0]);
      alias g: ghost[z][request.lane] do
        if hit.armed then
          if !g.valid | g.slot != answer then
            error "UPDATE on a search hit answers a slot that is not its sector's newest";
          end;
        elsif exists y: zone_t do exists l: lane_t do
                ghost[y][l].valid & ghost[y][l].slot = answer end end then
          error "UPDATE with a new slot answers a slot that a sector holds";
        end;
        if inflight_count = INFLIGHT then error "insert into a full in-flight table"; end;

        -- older entries of the sector
        -- The entry whose slot is reused is held, so that its drain keeps the
        -- slot. An insert with a new slot ends every hold of the sector.
        for i := 0 to INFLIGHT-1 do
          if i < inflight_count then
            alias o: inflight[i] do
              if o.zone = z & o.lane = request.lane then
                o.held := hit.armed & (o.held | !o.superseded);
                o.superseded := true;
              end;
            end;
          end;
        end;

        alias n: inflight[inflight_count] do
          n.zone := z;
          n.lane := request.lane;
          n.slot := answer;
          n.wtag := (hit.armed ? 1 : 0);
          n.superseded := false;
          n.reused := hit.armed;
          n.held := false;
          g.valid := true;
          g.slot := n.slot;
          g.wtag := n.wtag;
        end;
      end;
      inflight_count := inflight_count + 1;
      if update_accept then
        free_count := free_count - 1;
        for i := 0 to PREFETCH-2 do
          if i + 1 < prefetch_count then prefetch[i] := prefetch[i+1]; end;
        end;
        undefine prefetch[prefetch_count-1];
        prefetch_count := prefetch_count - 1;
      end;
      request_done := true;
    end;
  end;

  if request.valid & request.op = FLUSH then
    z := request.zone;
    if !flushing[z] then
      flushing[z] := true;
      merge[z] := WAITING;
      walk_queue[walk_count] := z;
      walk_count := walk_count + 1;
    end;
    request_done := true;
  end;

  -- allocator: the set write of the row read in the last cycle
  if alloc.pending then
    found := false;
    for b := 0 to ROW_BITS-1 do
      if !found & !alloc.bits[b] then
        found := true;
        k := alloc.row * ROW_BITS + b;
        if slot_bits[k] then error "allocator takes an allocated slot"; end;
        slot_bits[k] := true;
        slot_bit_written := true;
        prefetch[prefetch_count] := k;
        prefetch_count := prefetch_count + 1;
      end;
    end;
    alloc.pending := false;
    undefine alloc.row;
    undefine alloc.bits;
  end;

  -- free queue head: prefetch queue while it has room, else the bitmap
  if !release_empty then
    k := release[0];
    found := false;
    if prefetch_count < PREFETCH then
      prefetch[prefetch_count] := k;
      prefetch_count := prefetch_count + 1;
      found := true;
    elsif !slot_bit_written then
      slot_bits[k] := false;
      slot_bit_written := true;
      found := true;
    end;
    if found then
      for i := 0 to RELEASE-2 do
        if i + 1 < release_count then release[i] := release[i+1]; end;
      end;
      undefine release[release_count-1];
      release_count := release_count - 1;
    end;
  end;

  -- allocator read when neither source supplies a slot
  if release_empty & prefetch_count < PREFETCH then
    alloc.pending := true;
    alloc.row := alloc_row;
    for b := 0 to ROW_BITS-1 do
      alloc.bits[b] := bits_start[alloc_row * ROW_BITS + b];
    end;
    alloc_row := (alloc_row + 1) % ROWS;
  end;

  -- merge walk: bitmap copy row, then the table word
  if data.user = WALK_READ then
    z := data.zone;
    for l := 0 to LANES-1 do
      if !same_entry(data.entries[l], ghost[z][l]) then
        error "walk does not see the newest slot of a staged sector";
      end;
    end;
    merge[z] := OWED;
  end;

  for y := 0 to ZONES-1 do
    if merge[y] = ROW_READ & !zone_busy[y] then
      found := false;
      for l := 0 to LANES-1 do
        if bitmap[y][l] != ghost[y][l].valid then
          error "bitmap copy row does not match the staged sectors";
        end;
        if bitmap[y][l] then found := true; end;
      end;
      merge[y] := (found ? WORD_READ : OWED);
    end;
  end;

  if !walk_running() & walk_count > 0 & merge[walk_queue[0]] = WAITING then
    merge[walk_queue[0]] := ROW_READ;
    for i := 0 to ZONES-2 do
      if i + 1 < walk_count then walk_queue[i] := walk_queue[i+1]; end;
    end;
    undefine walk_queue[walk_count-1];
    walk_count := walk_count - 1;
  end;

  -- flash path completion
  if target < ZONES then
    if merge[target] != OWED then error "completion for a zone that is not owed one"; end;
    merge[target] := CLEANUP_PENDING;
  end;

  -- cleanup: finish, or take a request and read the sector-valid row
  if cleanup.active & !cleanup.word_pending & !cleanup.write_pending then
    if grant != DRAIN_WRITE then
      z := cleanup.zone;
      for l := 0 to LANES-1 do bitmap[z][l] := false; end;
      bitmap_writes := bitmap_writes + 1;
      flushing[z] := false;
      merge[z] := IDLE;
      cleanup.active := false;
      undefine cleanup.zone;
      undefine cleanup.word_pending;
      undefine cleanup.write_pending;
    end;
  elsif !cleanup.active then
    found := false;
    for y := 0 to ZONES-1 do
      if !found & merge[y] = CLEANUP_PENDING then
        found := true;
        if !flushing[y] then error "cleanup refused: zone is not flushing"; end;
        merge[y] := CLEANING;
        cleanup.active := true;
        cleanup.zone := y;
        cleanup.word_pending := bitmap[y][0] | bitmap[y][1];
        cleanup.write_pending := false;
        cleanup_row_read := true;
      end;
    end;
  end;

  if bitmap_writes > 1 then error "two writes on the bitmap write port"; end;

  -- probe of the sector-valid row, behind the cleanup on the read port
  -- Only the head inserts in-flight entries and only a cleanup of a flushing
  -- zone clears bits, so a bit read here still stands in the next cycle.
  if request_done then
    probe.unstaged := false;
  elsif probe.armed & !staged then
    probe.unstaged := true;
  end;
  if probing & !(probe.armed & !staged) & !cleanup_row_read & !flushing_start[request.zone]
     & !head_hit & !request_done then
    probe.armed := true;
    probe.row := bitmap_start[request.zone];
  else
    probe.armed := false;
    undefine probe.row;
  end;

  -- search hit armed for the next cycle, keeping the slot of the first hit
  if hit_ready & !request_done then
    if !hit.armed then hit.slot := head_slot; end;
    hit.armed := true;
  else
    hit.armed := false;
    undefine hit.slot;
  end;

  -- next request from the front end
  if request_done then clear_request(); end;
  if c != 0 & !request.valid then load_request(c); end;
end;


function quiescent(): boolean;
begin
  return !request.valid & inflight_count = 0 & release_count = 0 & !drain.pending
       & !inplace.pending & !probe.armed & !hit.armed & !cleanup.active & forall z: zone_t do merge[z] = IDLE end;
end;

ruleset c: input_t; target: target_t do
  rule "cycle"
    target = ZONES | merge[target] = OWED
  ==>
  begin
    cycle(c, target);
  end;
end;

-- With no new request and a flash path that answers at once, every request
-- is served and every flush cleaned up within DRAIN_BOUND cycles.
rule "requests stop"
  !quiescent()
==>
var
  steps: 0..DRAIN_BOUND;
  target: target_t;
begin
  steps := 0;
  while !quiescent() do
    if steps = DRAIN_BOUND then
      error "bank does not drain once requests stop";
    end;
    target := ZONES;
    for z := 0 to ZONES-1 do
      if merge[z] = OWED then target := z; end;
    end;
    cycle(0, target);
    steps := steps + 1;
  end;
end;


startstate
begin
  clear_request();
  for z := 0 to ZONES-1 do
    flushing[z] := false;
    merge[z] := IDLE;
    for l := 0 to LANES-1 do
      clear_entry(table[z][l]);
      clear_entry(ghost[z][l]);
      bitmap[z][l] := false;
    end;
  end;
  undefine inflight;
  inflight_count := 0;
  rdata.user := NOBODY;
  undefine rdata.zone;
  undefine rdata.entries;
  drain.pending := false;
  undefine drain.zone;
  undefine drain.retire;
  undefine drain.release;
  undefine drain.newest;
  undefine drain.capture;
  inplace.pending := false;
  undefine inplace.zone;
  undefine inplace.lane;
  probe.armed := false;
  undefine probe.row;
  probe.unstaged := false;
  hit.armed := false;
  undefine hit.slot;

  for k := 0 to SLOTS-1 do slot_bits[k] := (k = MISSING); end;
  alloc.pending := false;
  undefine alloc.row;
  undefine alloc.bits;
  alloc_row := 0;
  undefine prefetch;
  prefetch_count := 0;
  undefine release;
  release_count := 0;
  free_count := SLOTS - 1;
  for r: requester_t do waits[r] := 0; end;

  undefine walk_queue;
  walk_count := 0;
  cleanup.active := false;
  undefine cleanup.zone;
  undefine cleanup.word_pending;
  undefine cleanup.write_pending;
end;


-- every slot is in exactly one place: bitmap, prefetch queue, free queue or
-- named, where entries of one sector that share a slot count as one place

function slots_consistent(): boolean;
var
  holder: array [slot_t] of 0..SLOTS;
  places: array [slot_t] of 0..4;
  free_total: 0..SLOTS;
  n: 0..SLOTS;
begin
  for k := 0 to SLOTS-1 do
    holder[k] := SLOTS;
    places[k] := (slot_bits[k] ? 0 : 1);
  end;
  places[MISSING] := 1;
  for z := 0 to ZONES-1 do
    for l := 0 to LANES-1 do
      if table[z][l].valid then holder[table[z][l].slot] := z * LANES + l; end;
    end;
  end;
  for i := 0 to INFLIGHT-1 do
    if i < inflight_count then
      alias e: inflight[i] do
        n := e.zone * LANES + e.lane;
        if holder[e.slot] != SLOTS & holder[e.slot] != n then
          error "slot held by two sectors";
        end;
        holder[e.slot] := n;
      end;
    end;
  end;
  for k := 0 to SLOTS-1 do
    if holder[k] != SLOTS then places[k] := places[k] + 1; end;
  end;
  for i := 0 to PREFETCH-1 do
    if i < prefetch_count then places[prefetch[i]] := places[prefetch[i]] + 1; end;
  end;
  for i := 0 to RELEASE-1 do
    if i < release_count then places[release[i]] := places[release[i]] + 1; end;
  end;

  free_total := prefetch_count + release_count;
  for k := 0 to SLOTS-1 do
    if places[k] = 0 then error "slot lost"; end;
    if places[k] > 1 then error "slot free and held, or held twice"; end;
    if !slot_bits[k] then free_total := free_total + 1; end;
  end;
  if !slot_bits[MISSING] then error "missing slot freed"; end;
  if free_total != free_count then error "free count wrong"; end;
  return true;
end;

invariant "slot ownership"
  slots_consistent();

-- exactly the newest in-flight entry of a sector is current
invariant "superseded flags"
  forall i: 0..INFLIGHT-1 do
    i >= inflight_count
    | inflight[i].superseded = exists j: 0..INFLIGHT-1 do
        j > i & j < inflight_count & inflight[j].zone = inflight[i].zone
        & inflight[j].lane = inflight[i].lane end
  end;

-- outside a flush the sector-valid bit is the table entry's valid bit
invariant "sector-valid bitmap"
  forall z: zone_t do forall l: lane_t do
    flushing[z] | (bitmap[z][l] = table[z][l].valid)
  end end;
