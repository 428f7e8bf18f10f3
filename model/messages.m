-- Slice message model

const
  LINE_COUNT: 2;
  WAY_COUNT: 1;
  OVERFLOW_DEPTH: 1;
  LOCATION_COUNT: WAY_COUNT + OVERFLOW_DEPTH;

  -- Stand for a set whose other ways are all locked at the limit, so that
  -- the two lines compete for one way and every lock goes to the overflow
  -- buffer.
  LOCK_LIMIT: 0;
  MSHR_COUNT: 2;
  WRITEBACK_SLOTS: 1;
  QUEUE_DEPTH: MSHR_COUNT + WRITEBACK_SLOTS;
  EVICT_CREDITS: 1;
  ID_COUNT: 2;
  VALUE_COUNT: 2;

  -- One credit for every line-buffer beat, because a line is written into
  -- the array only when both of its beats are in.
  FILL_CREDITS: 2 * MSHR_COUNT;

type
  line_t: scalarset(LINE_COUNT);
  id_t: scalarset(ID_COUNT);
  mshr_t: scalarset(MSHR_COUNT);
  beat_t: 0..1;
  value_t: 0..VALUE_COUNT - 1;
  location_t: 0..LOCATION_COUNT - 1;
  location_search: 0..LOCATION_COUNT;
  way_t: 0..WAY_COUNT - 1;
  slot_t: 0..WRITEBACK_SLOTS - 1;
  position_t: 0..ID_COUNT - 1;

  op_t: enum { READ, WRITE, LOCK, UNLOCK };
  status_t: enum { DONE, LOCKED_SET, LOCKED_OVF, LOCK_REFUSED };
  mshr_kind_t: enum { FETCH, MOVE };
  waiter_t: enum { NO_WAITER, READER, WRITER };
  command_t: enum { FILL_REQUEST, WRITE_BACK };

  beat_values: array[beat_t] of value_t;
  beat_flags: array[beat_t] of boolean;

  request_record: record
    busy: boolean;
    op: op_t;
    line: line_t;
    beat: beat_t;
    value: value_t;
  end;

  location_record: record
    valid: boolean;
    line: line_t;
    dirty: boolean;
    locked: boolean;
    pending: boolean;
    data: beat_values;
  end;

  mshr_record: record
    busy: boolean;
    kind: mshr_kind_t;
    line: line_t;
    target: location_t;
    source: location_t;
    lock: boolean;
    evicting: boolean;
    slot: slot_t;
    arrived: beat_flags;
    written: beat_flags;
    buffer: beat_values;
    waiter: array[beat_t] of waiter_t;
    reader: array[beat_t] of id_t;
  end;

  writeback_record: record
    busy: boolean;
    line: line_t;
    ready: beat_flags;
    data: beat_values;
    sent: 0..2;
  end;

  queue_entry: record
    command: command_t;
    mshr: mshr_t;
    slot: slot_t;
  end;

  link_message: record
    command: command_t;
    line: line_t;
    mshr: mshr_t;
    beat: beat_t;
    data: value_t;
  end;

  controller_fill_record: record
    busy: boolean;
    line: line_t;
    sent: beat_flags;
  end;

var
  -- fabric
  request: array[id_t] of request_record;

  -- slice
  window: array[position_t] of id_t;
  window_count: 0..ID_COUNT;
  location: array[location_t] of location_record;
  lock_count: 0..WAY_COUNT - 1;
  mshr: array[mshr_t] of mshr_record;
  writeback: array[slot_t] of writeback_record;
  queue: array[0..QUEUE_DEPTH - 1] of queue_entry;
  queue_count: 0..QUEUE_DEPTH;
  evict_credits: 0..EVICT_CREDITS;
  committed_value: array[line_t] of beat_values;

  -- evict link in flight
  link: array[0..EVICT_CREDITS - 1] of link_message;
  link_count: 0..EVICT_CREDITS;

  -- memory controller
  memory: array[line_t] of beat_values;
  controller_fill: array[mshr_t] of controller_fill_record;
  writeback_open: boolean;
  writeback_line: line_t;
  fill_credits: 0..FILL_CREDITS;

-- Location helpers

function is_way(l: location_t): boolean;
begin
  return l < WAY_COUNT;
end;

function hit_location(x: line_t): location_search;
begin
  for l: location_t do
    if location[l].valid & !location[l].pending & location[l].line = x then
      return l;
    end;
  end;
  return LOCATION_COUNT;
end;

function victim_candidate(l: location_t): boolean;
begin
  return !location[l].locked & !location[l].pending;
end;

function victim_exists(): boolean;
begin
  for w: way_t do
    if victim_candidate(w) then
      return true;
    end;
  end;
  return false;
end;

-- Take the lowest invalid candidate first, else any candidate, since
-- leaving the tree-PLRU choice open covers every order it can produce.
function victim_allowed(w: way_t): boolean;
begin
  if !victim_candidate(w) then
    return false;
  end;
  for lower: way_t do
    if lower < w & victim_candidate(lower) & !location[lower].valid then
      return false;
    end;
  end;
  if location[w].valid then
    for other: way_t do
      if victim_candidate(other) & !location[other].valid then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Pick the lowest invalid entry, else the lowest valid unlocked one
function overflow_entry(): location_search;
begin
  for l: location_t do
    if !is_way(l) & !location[l].valid & !location[l].pending then
      return l;
    end;
  end;
  for l: location_t do
    if !is_way(l) & location[l].valid & !location[l].locked & !location[l].pending then
      return l;
    end;
  end;
  return LOCATION_COUNT;
end;

function free_mshr_exists(): boolean;
begin
  for m: mshr_t do
    if !mshr[m].busy then
      return true;
    end;
  end;
  return false;
end;

function free_slot_exists(): boolean;
begin
  for s: slot_t do
    if !writeback[s].busy then
      return true;
    end;
  end;
  return false;
end;

-- A dirty victim needs an evict-buffer slot
function eviction_possible(l: location_t): boolean;
begin
  return !(location[l].valid & location[l].dirty) | free_slot_exists();
end;

-- Responses

procedure respond(id: id_t; status: status_t; value: value_t);
begin
  alias r: request[id] do
    assert r.busy "response for an idle ID";

    switch r.op
    case READ:
      assert status = DONE "read answered with a lock status";
      assert value = r.value "read returns other data than the last accepted write";
    case WRITE, UNLOCK:
      assert status = DONE "write or unlock answered with a lock status";
    case LOCK:
      assert status != DONE "lock answered DONE";
    end;

    if r.op = LOCK & status != LOCK_REFUSED then
      assert (exists l: location_t do
                location[l].valid & !location[l].pending & location[l].line = r.line
                & location[l].locked & is_way(l) = (status = LOCKED_SET)
              endexists)
             | (exists m: mshr_t do
                  mshr[m].busy & mshr[m].line = r.line & mshr[m].lock
                  & is_way(mshr[m].target) = (status = LOCKED_SET)
                endexists)
        "lock status names the wrong place";
    end;

    r.busy := false;
    undefine r.op;
    undefine r.line;
    undefine r.beat;
    undefine r.value;
  end;
end;

-- Evict queue

procedure push_queue(command: command_t; m: mshr_t; s: slot_t);
begin
  assert queue_count < QUEUE_DEPTH "evict queue overflow";
  queue[queue_count].command := command;
  if command = FILL_REQUEST then
    queue[queue_count].mshr := m;
  else
    queue[queue_count].slot := s;
  end;
  queue_count := queue_count + 1;
end;

procedure pop_queue();
begin
  for q := 0 to QUEUE_DEPTH - 1 do
    if q + 1 < queue_count then
      queue[q] := queue[q + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure clear_location(l: location_t);
begin
  location[l].valid := false;
  location[l].dirty := false;
  location[l].locked := false;
  location[l].pending := false;
  undefine location[l].line;
  undefine location[l].data;
end;

procedure clear_mshr(m: mshr_t);
begin
  undefine mshr[m];
  mshr[m].busy := false;
end;

-- Miss allocation

procedure allocate(m: mshr_t; kind: mshr_kind_t; x: line_t;
                   target: location_t; source: location_t; lock: boolean);
begin
  alias entry: mshr[m] do
    entry.busy := true;
    entry.kind := kind;
    entry.line := x;
    entry.target := target;
    if kind = MOVE then
      entry.source := source;
      location[source].pending := true;
    end;
    entry.lock := lock;
    entry.evicting := false;
    for b: beat_t do
      entry.arrived[b] := false;
      entry.written[b] := false;
      entry.waiter[b] := NO_WAITER;
    end;

    -- Queue the victim write-back ahead of the line's own fill request
    if location[target].valid then
      assert !location[target].locked "locked line evicted";
      cover "overflow entry reused" !is_way(target);
      if location[target].dirty then
        for s: slot_t do
          if !entry.evicting & !writeback[s].busy then
            writeback[s].busy := true;
            writeback[s].line := location[target].line;
            writeback[s].ready[0] := false;
            writeback[s].ready[1] := false;
            writeback[s].sent := 0;
            entry.evicting := true;
            entry.slot := s;
            push_queue(WRITE_BACK, m, s);
            cover "dirty victim written back" true;
          end;
        end;
        assert entry.evicting "dirty victim without an evict-buffer slot";
      end;
    end;

    -- Keep only the data that the evict reads still need
    location[target].valid := false;
    location[target].dirty := false;
    location[target].pending := true;
    undefine location[target].line;
    if !entry.evicting then
      undefine location[target].data;
    end;

    if kind = FETCH then
      push_queue(FILL_REQUEST, m, 0);
      cover "line fetched behind its own write-back"
        exists s: slot_t do writeback[s].busy & writeback[s].line = x endexists;
    end;
  end;
end;

-- Commit at L

procedure retire(position: position_t);
begin
  for p: position_t do
    if p >= position & p + 1 < window_count then
      window[p] := window[p + 1];
    end;
  end;
  window_count := window_count - 1;
  undefine window[window_count];
end;

-- Return without a change for a reject, which the slice replays later.
-- The way argument is the victim that the PLRU walk gave.
procedure commit(position: position_t; way: way_t);
var
  id: id_t;
  x: line_t;
  b: beat_t;
  op: op_t;
  hit: location_search;
  entry: location_search;
  free: mshr_t;
  joined: boolean;
begin
  id := window[position];
  op := request[id].op;
  x := request[id].line;
  if op = READ | op = WRITE then
    b := request[id].beat;
  end;

  -- Reject behind an older request to the line
  for p := 0 to ID_COUNT - 1 do
    if p < position & request[window[p]].line = x then
      return;
    end;
  end;

  -- Join or reject on a pending line
  for m: mshr_t do
    if mshr[m].busy & mshr[m].line = x then
      joined := (op = READ | op = WRITE) & mshr[m].kind = FETCH
                & mshr[m].waiter[b] = NO_WAITER
                & !mshr[m].written[0] & !mshr[m].written[1];
      if !joined then
        cover "request to a pending line rejected" true;
        return;
      end;
      if op = READ then
        mshr[m].waiter[b] := READER;
        mshr[m].reader[b] := id;
        cover "read joins a fetch" true;
      else
        mshr[m].waiter[b] := WRITER;
        mshr[m].buffer[b] := request[id].value;
        committed_value[x][b] := request[id].value;
        respond(id, DONE, 0);
        cover "write joins a fetch" true;
      end;
      retire(position);
      return;
    end;
  end;

  -- Pick a free MSHR for a miss or a move
  for m: mshr_t do
    if !mshr[m].busy then
      free := m;
    end;
  end;

  hit := hit_location(x);
  if hit < LOCATION_COUNT then
    alias l: location[hit] do
      switch op
      case READ:
        respond(id, DONE, l.data[b]);
      case WRITE:
        l.data[b] := request[id].value;
        l.dirty := true;
        committed_value[x][b] := request[id].value;
        respond(id, DONE, 0);
      case UNLOCK:
        if l.locked & is_way(hit) then
          lock_count := lock_count - 1;
        end;
        l.locked := false;
        respond(id, DONE, 0);
      case LOCK:
        if l.locked then
          respond(id, is_way(hit) ? LOCKED_SET : LOCKED_OVF, 0);
        elsif !is_way(hit) then
          l.locked := true;
          respond(id, LOCKED_OVF, 0);
        elsif lock_count < LOCK_LIMIT then
          l.locked := true;
          lock_count := lock_count + 1;
          respond(id, LOCKED_SET, 0);
        else
          entry := overflow_entry();
          if entry = LOCATION_COUNT then
            respond(id, LOCK_REFUSED, 0);
          elsif !free_mshr_exists() | !eviction_possible(entry) then
            return;
          else
            allocate(free, MOVE, x, entry, hit, true);
            cover "lock moves a line to the overflow buffer" true;
            respond(id, LOCKED_OVF, 0);
          end;
        end;
      end;
    end;
    retire(position);
    return;
  end;

  -- Miss
  if op = UNLOCK then
    respond(id, DONE, 0);
    retire(position);
    return;
  end;

  if op = LOCK & lock_count >= LOCK_LIMIT then
    entry := overflow_entry();
    if entry = LOCATION_COUNT then
      respond(id, LOCK_REFUSED, 0);
      cover "lock refused" true;
    elsif !free_mshr_exists() | !eviction_possible(entry) then
      return;
    else
      allocate(free, FETCH, x, entry, 0, true);
      cover "lock fills the overflow buffer" true;
      respond(id, LOCKED_OVF, 0);
    end;
    retire(position);
    return;
  end;

  if !free_mshr_exists() | !victim_exists() then
    return;
  end;
  if !victim_allowed(way) | !eviction_possible(way) then
    return;
  end;
  allocate(free, FETCH, x, way, 0, op = LOCK);

  switch op
  case READ:
    mshr[free].waiter[b] := READER;
    mshr[free].reader[b] := id;
  case WRITE:
    mshr[free].waiter[b] := WRITER;
    mshr[free].buffer[b] := request[id].value;
    committed_value[x][b] := request[id].value;
    respond(id, DONE, 0);
  case LOCK:
    lock_count := lock_count + 1;
    respond(id, LOCKED_SET, 0);
  end;
  retire(position);
end;

-- Owner of the newest data

function below(x: line_t; b: beat_t): value_t;
begin
  for s: slot_t do
    if writeback[s].busy & writeback[s].line = x then
      if writeback[s].ready[b] then
        return writeback[s].data[b];
      end;
      for m: mshr_t do
        if mshr[m].busy & mshr[m].evicting & mshr[m].slot = s then
          return location[mshr[m].target].data[b];
        end;
      end;
    end;
  end;
  for q := 0 to EVICT_CREDITS - 1 do
    if q < link_count & link[q].command = WRITE_BACK & link[q].line = x & link[q].beat = b then
      return link[q].data;
    end;
  end;
  return memory[x][b];
end;

function newest(x: line_t; b: beat_t): value_t;
var
  hit: location_search;
begin
  for m: mshr_t do
    if mshr[m].busy & mshr[m].line = x then
      if mshr[m].written[b] then
        return location[mshr[m].target].data[b];
      elsif mshr[m].waiter[b] = WRITER | mshr[m].arrived[b] then
        return mshr[m].buffer[b];
      elsif mshr[m].kind = MOVE then
        return location[mshr[m].source].data[b];
      else
        return below(x, b);
      end;
    end;
  end;
  hit := hit_location(x);
  if hit < LOCATION_COUNT then
    return location[hit].data[b];
  end;
  return below(x, b);
end;

function id_holders(id: id_t): 0..ID_COUNT + 2 * MSHR_COUNT;
var
  count: 0..ID_COUNT + 2 * MSHR_COUNT;
begin
  count := 0;
  for p: position_t do
    if p < window_count & window[p] = id then
      count := count + 1;
    end;
  end;
  for m: mshr_t do
    for b: beat_t do
      if mshr[m].busy & mshr[m].waiter[b] = READER & !mshr[m].written[b]
         & mshr[m].reader[b] = id then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function link_beats_held(): 0..FILL_CREDITS;
var
  count: 0..FILL_CREDITS;
begin
  count := 0;
  for m: mshr_t do
    for b: beat_t do
      if mshr[m].busy & mshr[m].kind = FETCH & mshr[m].arrived[b] & !mshr[m].written[b] then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function owner_count(x: line_t): 0..2;
var
  count: 0..2;
begin
  count := 0;
  if hit_location(x) < LOCATION_COUNT then
    count := count + 1;
  end;
  for m: mshr_t do
    if mshr[m].busy & mshr[m].line = x & count < 2 then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Take the youngest write in the window, else the committed value
function accepted_value(x: line_t; b: beat_t): value_t;
var
  value: value_t;
begin
  value := committed_value[x][b];
  for p: position_t do
    if p < window_count & request[window[p]].op = WRITE
       & request[window[p]].line = x & request[window[p]].beat = b then
      value := request[window[p]].value;
    end;
  end;
  return value;
end;

-- Fabric

-- Give a write to beat 0 a value other than the present one, because a
-- write of the same value cannot expose a stale read. Beat 1 keeps value 0
-- to hold the state count down and still takes every other step.
ruleset id: id_t; op: op_t; x: line_t; b: beat_t do
  rule "accept request"
    !request[id].busy & window_count < ID_COUNT
    & (op = READ | op = WRITE | b = 0)
  ==>
  begin
    request[id].busy := true;
    request[id].op := op;
    request[id].line := x;
    switch op
    case READ:
      request[id].beat := b;
      request[id].value := accepted_value(x, b);
    case WRITE:
      request[id].beat := b;
      request[id].value := (b = 0) ? (accepted_value(x, b) + 1) % VALUE_COUNT : 0;
    end;
    window[window_count] := id;
    window_count := window_count + 1;
  end;
end;

-- Slice

ruleset position: position_t; way: way_t do
  rule "commit request"
    position < window_count
  ==>
  begin
    commit(position, way);
  end;
end;

ruleset m: mshr_t do
  rule "evict reads"
    mshr[m].busy & mshr[m].evicting
  ==>
  begin
    writeback[mshr[m].slot].data := location[mshr[m].target].data;
    writeback[mshr[m].slot].ready[0] := true;
    writeback[mshr[m].slot].ready[1] := true;
    mshr[m].evicting := false;
    undefine mshr[m].slot;
    undefine location[mshr[m].target].data;
  end;

  rule "move reads"
    mshr[m].busy & mshr[m].kind = MOVE & !mshr[m].arrived[0]
  ==>
  begin
    mshr[m].buffer := location[mshr[m].source].data;
    mshr[m].arrived[0] := true;
    mshr[m].arrived[1] := true;
  end;
end;

-- Write beat 0 first, since its operation carries the tag write
ruleset m: mshr_t; b: beat_t do
  rule "fill operation"
    mshr[m].busy & mshr[m].arrived[0] & mshr[m].arrived[1] & !mshr[m].written[b]
    & (b = 0 | mshr[m].written[0])
    & !mshr[m].evicting
  ==>
  var
    dirty: boolean;
  begin
    alias entry: mshr[m] do
    alias target: location[entry.target] do
      target.data[b] := entry.buffer[b];
      if b = 0 then
        target.line := entry.line;
      end;

      -- Return the credit even for a kept beat, whose link data was dropped
      if entry.kind = FETCH then
        assert fill_credits < FILL_CREDITS "fill credit returned twice";
        fill_credits := fill_credits + 1;
      end;

      if entry.waiter[b] = READER then
        respond(entry.reader[b], DONE, entry.buffer[b]);
      end;
      entry.written[b] := true;

      if entry.written[0] & entry.written[1] then
        dirty := entry.waiter[0] = WRITER | entry.waiter[1] = WRITER;
        if entry.kind = MOVE then
          dirty := dirty | location[entry.source].dirty;
          clear_location(entry.source);
        end;
        target.valid := true;
        target.line := entry.line;
        target.dirty := dirty;
        target.locked := entry.lock;
        target.pending := false;
        clear_mshr(m);
      end;
    end;
    end;
  end;
end;

rule "send on evict link"
  queue_count > 0 & evict_credits > 0
  & (queue[0].command = FILL_REQUEST
     | writeback[queue[0].slot].ready[writeback[queue[0].slot].sent])
==>
begin
  alias head: queue[0] do
  alias message: link[link_count] do
    message.command := head.command;
    if head.command = FILL_REQUEST then
      message.line := mshr[head.mshr].line;
      message.mshr := head.mshr;
      pop_queue();
    else
      alias slot: writeback[head.slot] do
        message.line := slot.line;
        message.beat := slot.sent;
        message.data := slot.data[slot.sent];
        slot.sent := slot.sent + 1;
        if slot.sent = 2 then
          undefine slot;
          slot.busy := false;
          pop_queue();
        end;
      end;
    end;
  end;
  end;
  link_count := link_count + 1;
  evict_credits := evict_credits - 1;
end;

-- Memory controller

rule "controller takes evict beat"
  link_count > 0
==>
begin
  alias message: link[0] do
    if message.command = FILL_REQUEST then
      assert !controller_fill[message.mshr].busy "second fill request for one MSHR";
      for b: beat_t do
        if mshr[message.mshr].waiter[b] != WRITER then
          assert memory[message.line][b] = committed_value[message.line][b]
            "fill request reads stale memory";
        end;
      end;
      assert !writeback_open "fill request inside a write-back";
      for s: slot_t do
        assert !(writeback[s].busy & writeback[s].line = message.line)
          "fill request overtakes the write-back of its line";
      end;
      controller_fill[message.mshr].busy := true;
      controller_fill[message.mshr].line := message.line;
      controller_fill[message.mshr].sent[0] := false;
      controller_fill[message.mshr].sent[1] := false;
    elsif message.beat = 0 then
      assert !writeback_open "write-back beat 0 inside a write-back";
      writeback_open := true;
      writeback_line := message.line;
      memory[message.line][0] := message.data;
    else
      assert writeback_open & writeback_line = message.line "write-back beat 1 without beat 0";
      writeback_open := false;
      undefine writeback_line;
      memory[message.line][1] := message.data;
    end;
  end;

  for q := 0 to EVICT_CREDITS - 1 do
    if q + 1 < link_count then
      link[q] := link[q + 1];
    end;
  end;
  link_count := link_count - 1;
  undefine link[link_count];

  assert evict_credits < EVICT_CREDITS "evict credit beyond the count";
  evict_credits := evict_credits + 1;
end;

ruleset m: mshr_t; b: beat_t do
  rule "controller sends fill beat"
    controller_fill[m].busy & !controller_fill[m].sent[b] & fill_credits > 0
  ==>
  begin
    fill_credits := fill_credits - 1;
    cover "fill credits used up" fill_credits = 0;
    controller_fill[m].sent[b] := true;

    alias entry: mshr[m] do
      assert entry.busy & entry.kind = FETCH & entry.line = controller_fill[m].line
        & !entry.arrived[b] "unexpected fill beat";
      if entry.waiter[b] != WRITER then
        entry.buffer[b] := memory[controller_fill[m].line][b];
      end;
      entry.arrived[b] := true;
    end;

    if controller_fill[m].sent[0] & controller_fill[m].sent[1] then
      undefine controller_fill[m];
      controller_fill[m].busy := false;
    end;
  end;
end;

-- Reset state

startstate "after reset"
begin
  for id: id_t do
    request[id].busy := false;
  end;
  for x: line_t do
    for b: beat_t do
      committed_value[x][b] := 0;
      memory[x][b] := 0;
    end;
  end;
  window_count := 0;
  for l: location_t do
    clear_location(l);
  end;
  lock_count := 0;
  for m: mshr_t do
    clear_mshr(m);
    controller_fill[m].busy := false;
  end;
  for s: slot_t do
    writeback[s].busy := false;
  end;
  queue_count := 0;
  evict_credits := EVICT_CREDITS;
  link_count := 0;
  writeback_open := false;
  fill_credits := FILL_CREDITS;
end;

-- Checks

invariant "one owner of a line"
  forall x: line_t do
    owner_count(x) <= 1
  endforall;

invariant "newest data at its owner"
  forall x: line_t do
    forall b: beat_t do
      newest(x, b) = committed_value[x][b]
    endforall
  endforall;

invariant "every busy ID held once"
  forall id: id_t do
    id_holders(id) = (request[id].busy ? 1 : 0)
  endforall;

invariant "evict credits conserved"
  evict_credits + link_count = EVICT_CREDITS;

invariant "fill credits conserved"
  fill_credits + link_beats_held() = FILL_CREDITS;

ruleset id: id_t do
  liveness "every request answered"
    !request[id].busy;
end;
