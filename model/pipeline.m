-- Slice pipeline model

const
  LINE_COUNT: 2;
  WAY_COUNT: 2;
  CAM_DEPTH: 1;
  LOCK_LIMIT: 1;
  MSHR_COUNT: 2;
  ID_COUNT: 2;

type
  line_t: scalarset(LINE_COUNT);
  id_t: scalarset(ID_COUNT);
  mshr_t: 0..MSHR_COUNT - 1;
  way_t: 0..WAY_COUNT - 1;
  cam_t: 0..CAM_DEPTH - 1;
  beat_t: 0..1;
  position_t: 0..ID_COUNT - 1;
  arrival_t: 0..MSHR_COUNT;
  cam_search: 0..CAM_DEPTH;

  request_op_t: enum { READ, WRITE, LOCK, UNLOCK, UNLOCK_ALL };
  kind_t: enum { EMPTY, REQUEST, FILL, MOVE_READ, SWEEP };
  mshr_kind_t: enum { FETCH, MOVE };
  waiter_t: enum { NO_WAITER, READER, WRITER };

  state_row: record
    lock: array[way_t] of boolean;
    pending: array[way_t] of boolean;
    plru: way_t;
    count: 0..WAY_COUNT - 1;
  end;

  tag_entry: record
    valid: boolean;
    line: line_t;
  end;

  tag_row: array[way_t] of tag_entry;

  cam_entry: record
    valid: boolean;
    pending: boolean;
    line: line_t;
    locked: boolean;
  end;

  operation: record
    kind: kind_t;
    id: id_t;
    op: request_op_t;
    line: line_t;
    beat: beat_t;
    mshr: mshr_t;
    state: state_row;
    tags: tag_row;
    cam_hit: array[cam_t] of boolean;
    cam_stale: boolean;
  end;

  forward_register: record
    valid: boolean;
    state: state_row;
  end;

  window_entry: record
    id: id_t;
    op: request_op_t;
    line: line_t;
    beat: beat_t;
    issued: boolean;
  end;

  mshr_record: record
    busy: boolean;
    kind: mshr_kind_t;
    line: line_t;
    to_cam: boolean;
    way: way_t;
    entry: cam_t;
    lock: boolean;
    move_issued: boolean;
    arrived: array[beat_t] of boolean;
    fill_issued: array[beat_t] of boolean;
    filled: array[beat_t] of boolean;
    waiter: array[beat_t] of waiter_t;
    reader: array[beat_t] of id_t;
  end;

var
  -- arrays and tables
  set_state: state_row;
  tags: tag_row;
  cam: array[cam_t] of cam_entry;
  mshr: array[mshr_t] of mshr_record;

  -- request window in age order
  window: array[position_t] of window_entry;
  window_count: 0..ID_COUNT;
  sweep_pending: boolean;
  sweep_issued: boolean;

  -- stages and forwarding
  stage_t: operation;
  stage_c: operation;
  stage_l: operation;
  forward_one: forward_register;
  forward_two: forward_register;
  req_ready: boolean;

  -- fabric
  outstanding: array[id_t] of boolean;

-- Operation helpers

procedure clear_operation(var o: operation);
begin
  o.kind := EMPTY;
  undefine o.id;
  undefine o.op;
  undefine o.line;
  undefine o.beat;
  undefine o.mshr;
  undefine o.state;
  undefine o.tags;
  undefine o.cam_hit;
  undefine o.cam_stale;
end;

function tag_writing(o: operation): boolean;
begin
  if o.kind != FILL then
    return false;
  end;
  if mshr[o.mshr].kind = FETCH then
    return o.beat = 0 & !mshr[o.mshr].to_cam;
  end;
  return o.beat = 1;
end;

function has_line(o: operation): boolean;
begin
  return o.kind != EMPTY & o.kind != SWEEP & !(o.kind = REQUEST & o.op = UNLOCK_ALL);
end;

function same_line(o: operation; x: line_t): boolean;
begin
  return has_line(o) & o.line = x;
end;

function tags_equal(a: tag_row; b: tag_row): boolean;
begin
  for w: way_t do
    if a[w].valid != b[w].valid then
      return false;
    end;
    if a[w].valid & a[w].line != b[w].line then
      return false;
    end;
  end;
  return true;
end;

-- Read the arrays for an operation entering T
procedure read_arrays(var o: operation);
begin
  o.state := set_state;
  o.tags := tags;
  if o.kind = REQUEST & has_line(o) then
    for e: cam_t do
      o.cam_hit[e] := (cam[e].valid | cam[e].pending) & cam[e].line = o.line;
    end;
    o.cam_stale := false;
  end;
end;

function position_of(id: id_t): position_t;
begin
  for p: position_t do
    if p < window_count & window[p].id = id then
      return p;
    end;
  end;
  error "request missing from the window";
  return 0;
end;

procedure retire(id: id_t);
var
  position: position_t;
begin
  position := position_of(id);
  for p: position_t do
    if p >= position & p + 1 < window_count then
      window[p] := window[p + 1];
    end;
  end;
  window_count := window_count - 1;
  undefine window[window_count];
end;

procedure answer(id: id_t);
begin
  assert outstanding[id] "second response to one request";
  outstanding[id] := false;
end;

procedure release_window(id: id_t);
begin
  window[position_of(id)].issued := false;
end;

-- Put a cancelled operation back into its source
procedure cancel(var o: operation);
begin
  switch o.kind
  case REQUEST:
    release_window(o.id);
  case FILL:
    mshr[o.mshr].fill_issued[o.beat] := false;
    cover "fill cancelled and kept in its MSHR" true;
  case MOVE_READ:
    mshr[o.mshr].move_issued := false;
  case SWEEP:
    sweep_issued := false;
  end;
  clear_operation(o);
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

function free_mshr(): mshr_t;
begin
  for m: mshr_t do
    if !mshr[m].busy then
      return m;
    end;
  end;
  error "no free MSHR";
  return 0;
end;

-- Take the lowest invalid candidate, else follow the PLRU bit
function pick_victim(view: state_row; copy: tag_row): 0..WAY_COUNT;
begin
  for w: way_t do
    if !view.lock[w] & !view.pending[w] & !copy[w].valid then
      return w;
    end;
  end;
  if !view.lock[view.plru] & !view.pending[view.plru] then
    return view.plru;
  end;
  for w: way_t do
    if !view.lock[w] & !view.pending[w] then
      return w;
    end;
  end;
  return WAY_COUNT;
end;

-- Pick the lowest invalid entry, else the lowest valid unlocked one
function pick_entry(): 0..CAM_DEPTH;
begin
  for e: cam_t do
    if !cam[e].valid & !cam[e].pending then
      return e;
    end;
  end;
  for e: cam_t do
    if cam[e].valid & !cam[e].locked & !cam[e].pending then
      return e;
    end;
  end;
  return CAM_DEPTH;
end;

procedure touch(var view: state_row; w: way_t);
begin
  view.plru := (w = 0) ? 1 : 0;
end;

procedure start_mshr(m: mshr_t; kind: mshr_kind_t; x: line_t; lock: boolean);
begin
  undefine mshr[m];
  mshr[m].busy := true;
  mshr[m].kind := kind;
  mshr[m].line := x;
  mshr[m].lock := lock;
  mshr[m].move_issued := false;
  for b: beat_t do
    mshr[m].arrived[b] := false;
    mshr[m].fill_issued[b] := false;
    mshr[m].filled[b] := false;
    mshr[m].waiter[b] := NO_WAITER;
  end;
end;

-- Evict the line of an overflow entry before its reuse
procedure take_entry(m: mshr_t; e: cam_t; x: line_t);
begin
  if cam[e].valid then
    assert !cam[e].locked "locked overflow line evicted";
  end;
  mshr[m].to_cam := true;
  mshr[m].entry := e;
  cam[e].valid := false;
  cam[e].pending := true;
  cam[e].line := x;
  cam[e].locked := false;
end;

-- Drop a hit on a rewritten CAM entry, or replay an operation to its line
procedure drop_cam_hit(var o: operation; e: cam_t);
begin
  if o.kind = REQUEST & has_line(o) then
    if cam[e].line = o.line then
      o.cam_stale := true;
      cover "replay behind a CAM write to the same line" true;
    else
      o.cam_hit[e] := false;
    end;
  end;
end;

-- Request at L

procedure commit_request(var o: operation; var view: state_row;
                         var rejected: boolean; var cam_written: cam_search);
var
  position: position_t;
  x: line_t;
  b: beat_t;
  hit_way: 0..WAY_COUNT;
  hit_entry: 0..CAM_DEPTH;
  victim: 0..WAY_COUNT;
  entry: 0..CAM_DEPTH;
  m: mshr_t;
begin
  rejected := true;
  position := position_of(o.id);

  -- Hold every request behind an unlock-all until its sweep is done
  if sweep_pending then
    return;
  end;

  -- Let an unlock-all wait for every older request and every busy MSHR
  if o.op = UNLOCK_ALL then
    if position > 0 | exists n: mshr_t do mshr[n].busy endexists then
      cover "unlock-all waits for the MSHRs" exists n: mshr_t do mshr[n].busy endexists;
      return;
    end;
    cover "unlock-all commits" true;
    sweep_pending := true;
    answer(o.id);
    retire(o.id);
    rejected := false;
    return;
  end;

  x := o.line;
  if o.op = READ | o.op = WRITE then
    b := o.beat;
  end;

  -- Replay an operation that a CAM write to its own line overtook
  if o.cam_stale then
    return;
  end;

  -- Reject behind an older request to the line
  for p: position_t do
    if p < position & (window[p].op = UNLOCK_ALL | window[p].line = x) then
      return;
    end;
  end;

  -- Join or reject on a pending line
  for n: mshr_t do
    if mshr[n].busy & mshr[n].line = x then
      if !((o.op = READ | o.op = WRITE) & mshr[n].kind = FETCH
           & mshr[n].waiter[b] = NO_WAITER & !mshr[n].filled[0]) then
        return;
      end;
      if o.op = READ then
        mshr[n].waiter[b] := READER;
        mshr[n].reader[b] := o.id;
        cover "read joins a fetch" true;
      else
        mshr[n].waiter[b] := WRITER;
        answer(o.id);
      end;
      retire(o.id);
      rejected := false;
      return;
    end;
  end;

  -- Hit on a way or on an overflow entry
  hit_way := WAY_COUNT;
  for w: way_t do
    if o.tags[w].valid & o.tags[w].line = x & !view.pending[w] then
      hit_way := w;
    end;
  end;
  hit_entry := CAM_DEPTH;
  for e: cam_t do
    if o.cam_hit[e] & cam[e].valid & !cam[e].pending then
      hit_entry := e;
    end;
  end;

  if hit_way < WAY_COUNT then
    switch o.op
    case READ:
      touch(view, hit_way);
    case WRITE:
      touch(view, hit_way);
    case UNLOCK:
      if view.lock[hit_way] then
        view.lock[hit_way] := false;
        view.count := view.count - 1;
      end;
    case LOCK:
      if view.lock[hit_way] then
        cover "repeated lock" true;
      elsif view.count < LOCK_LIMIT then
        view.lock[hit_way] := true;
        view.count := view.count + 1;
        touch(view, hit_way);
      else
        entry := pick_entry();
        if entry < CAM_DEPTH then
          if !free_mshr_exists() then
            return;
          end;
          m := free_mshr();
          start_mshr(m, MOVE, x, true);
          mshr[m].way := hit_way;
          view.pending[hit_way] := true;
          take_entry(m, entry, x);
          cover "lock moves a line to the overflow buffer" true;
          cam_written := entry;
        end;
      end;
    end;
    answer(o.id);
    retire(o.id);
    rejected := false;
    return;
  end;

  if hit_entry < CAM_DEPTH then
    switch o.op
    case LOCK:
      cam[hit_entry].locked := true;
    case UNLOCK:
      cam[hit_entry].locked := false;
    end;
    answer(o.id);
    retire(o.id);
    rejected := false;
    return;
  end;

  -- Miss
  if o.op = UNLOCK then
    answer(o.id);
    retire(o.id);
    rejected := false;
    return;
  end;

  if o.op = LOCK & view.count >= LOCK_LIMIT then
    entry := pick_entry();
    if entry < CAM_DEPTH then
      if !free_mshr_exists() then
        return;
      end;
      m := free_mshr();
      start_mshr(m, FETCH, x, true);
      take_entry(m, entry, x);
      cam_written := entry;
    end;
    answer(o.id);
    retire(o.id);
    rejected := false;
    return;
  end;

  victim := pick_victim(view, o.tags);
  if victim = WAY_COUNT | !free_mshr_exists() then
    return;
  end;

  assert !set_state.lock[victim] & !set_state.pending[victim]
    "locked or pending way chosen as victim";

  m := free_mshr();
  start_mshr(m, FETCH, x, o.op = LOCK);
  mshr[m].to_cam := false;
  mshr[m].way := victim;
  view.pending[victim] := true;

  switch o.op
  case READ:
    mshr[m].waiter[b] := READER;
    mshr[m].reader[b] := o.id;
  case WRITE:
    mshr[m].waiter[b] := WRITER;
    answer(o.id);
  case LOCK:
    view.count := view.count + 1;
    answer(o.id);
  end;
  retire(o.id);
  rejected := false;
end;

-- Fill beat at L

procedure commit_fill(var o: operation; var view: state_row;
                      var tag_written: boolean; var cam_written: cam_search);
var
  m: mshr_t;
begin
  m := o.mshr;
  alias entry: mshr[m] do
    if entry.waiter[o.beat] = READER then
      answer(entry.reader[o.beat]);
    end;
    entry.fill_issued[o.beat] := false;
    entry.filled[o.beat] := true;

    -- Rewrite the whole tag row from the copy that the operation read
    if entry.kind = FETCH & !entry.to_cam & o.beat = 0 then
      tags := o.tags;
      tags[entry.way].valid := true;
      tags[entry.way].line := entry.line;
      tag_written := true;
    end;

    if o.beat = 1 then
      if entry.kind = MOVE then
        tags := o.tags;
        tags[entry.way].valid := false;
        undefine tags[entry.way].line;
        tag_written := true;
        view.pending[entry.way] := false;
      end;
      if entry.to_cam then
        cam[entry.entry].valid := true;
        cam[entry.entry].pending := false;
        cam[entry.entry].locked := true;
        cam_written := entry.entry;
      else
        view.pending[entry.way] := false;
        view.lock[entry.way] := entry.lock;
        touch(view, entry.way);
      end;
      undefine mshr[m];
      mshr[m].busy := false;
    end;
  end;
end;

-- Arbiter choice for T

function fill_ready(m: mshr_t): boolean;
begin
  return mshr[m].busy & mshr[m].arrived[0] & mshr[m].arrived[1];
end;

procedure pick_internal(var o: operation; behind_tag_write: boolean);
var
  picked: boolean;
begin
  clear_operation(o);
  picked := false;

  if sweep_pending & !sweep_issued then
    o.kind := SWEEP;
    sweep_issued := true;
    return;
  end;

  for m: mshr_t do
    for b: beat_t do
      if !picked & fill_ready(m) & !mshr[m].filled[b] & !mshr[m].fill_issued[b]
         & (b = 0 | mshr[m].filled[0] | mshr[m].fill_issued[0]) then
        o.kind := FILL;
        o.mshr := m;
        o.beat := b;
        o.line := mshr[m].line;
        if behind_tag_write & tag_writing(o) then
          clear_operation(o);
        else
          mshr[m].fill_issued[b] := true;
          picked := true;
        end;
      end;
    end;
  end;
  if picked then
    return;
  end;

  for m: mshr_t do
    if !picked & mshr[m].busy & mshr[m].kind = MOVE & !mshr[m].arrived[0] & !mshr[m].move_issued then
      o.kind := MOVE_READ;
      o.mshr := m;
      o.line := mshr[m].line;
      mshr[m].move_issued := true;
      picked := true;
    end;
  end;
  if picked then
    return;
  end;

  -- Replay the oldest request waiting in the window
  for p: position_t do
    if !picked & p < window_count & !window[p].issued then
      o.kind := REQUEST;
      o.id := window[p].id;
      o.op := window[p].op;
      if o.op != UNLOCK_ALL then
        o.line := window[p].line;
      end;
      if o.op = READ | o.op = WRITE then
        o.beat := window[p].beat;
      end;
      window[p].issued := true;
      read_arrays(o);
      picked := true;
    end;
  end;
end;

function work_waiting(): boolean;
begin
  if sweep_pending & !sweep_issued then
    return true;
  end;
  for m: mshr_t do
    if fill_ready(m) & (!mshr[m].filled[0] & !mshr[m].fill_issued[0]
                        | !mshr[m].filled[1] & !mshr[m].fill_issued[1]) then
      return true;
    end;
    if mshr[m].busy & mshr[m].kind = MOVE & !mshr[m].arrived[0] & !mshr[m].move_issued then
      return true;
    end;
  end;
  for p: position_t do
    if p < window_count & !window[p].issued then
      return true;
    end;
  end;
  return false;
end;

-- Clock edge

procedure clock_edge(present: boolean; incoming: window_entry; arrival: arrival_t);
var
  view: state_row;
  rejected: boolean;
  tag_written: boolean;
  cam_written: cam_search;
  next_op: operation;
begin
  -- Check the tag port
  if tag_writing(stage_l) then
    assert stage_t.kind = EMPTY "tag read in the cycle of a tag write";
    assert !tag_writing(stage_c) "tag write directly behind a tag write";
  end;

  -- Forward the state of the two operations ahead
  if forward_one.valid then
    view := forward_one.state;
  elsif forward_two.valid then
    view := forward_two.state;
    cover "state forwarded from two ahead" stage_l.kind != EMPTY;
  elsif stage_l.kind != EMPTY then
    view := stage_l.state;
  else
    view := set_state;
  end;

  rejected := false;
  tag_written := false;
  cam_written := CAM_DEPTH;

  if stage_l.kind != EMPTY then
    assert view = set_state "state at L differs from the in-order state";
    if stage_l.kind = REQUEST | tag_writing(stage_l) then
      assert tags_equal(stage_l.tags, tags) "tag copy at L differs from the tag array";
    end;
    if stage_l.kind = REQUEST & has_line(stage_l) then
      for e: cam_t do
        if stage_l.cam_hit[e] then
          assert (cam[e].valid | cam[e].pending) & cam[e].line = stage_l.line
            "stale overflow hit at L";
        end;
        if cam[e].valid & !cam[e].pending & cam[e].line = stage_l.line & !stage_l.cam_stale then
          assert stage_l.cam_hit[e] "overflow hit lost at L";
        end;
      end;
    end;
  end;

  -- Commit or reject
  switch stage_l.kind
  case REQUEST:
    commit_request(stage_l, view, rejected, cam_written);
  case FILL:
    commit_fill(stage_l, view, tag_written, cam_written);
  case MOVE_READ:
    mshr[stage_l.mshr].arrived[0] := true;
    mshr[stage_l.mshr].arrived[1] := true;
    mshr[stage_l.mshr].move_issued := false;
  case SWEEP:
    for w: way_t do
      view.lock[w] := false;
    end;
    view.count := 0;
    for e: cam_t do
      cam[e].locked := false;
    end;
    sweep_pending := false;
    sweep_issued := false;
  end;

  -- Cancel younger operations to the rejected line
  if rejected then
    if stage_l.op != UNLOCK_ALL then
      cover "younger operation cancelled"
        same_line(stage_c, stage_l.line) | same_line(stage_t, stage_l.line);
      if same_line(stage_c, stage_l.line) then
        cancel(stage_c);
      end;
      if same_line(stage_t, stage_l.line) then
        cancel(stage_t);
      end;
    end;
    release_window(stage_l.id);
  end;

  -- Hold the requests behind a committed unlock-all
  if stage_l.kind = REQUEST & !rejected & stage_l.op = UNLOCK_ALL then
    if stage_c.kind = REQUEST then
      cancel(stage_c);
    end;
    if stage_t.kind = REQUEST then
      cancel(stage_t);
    end;
  end;

  -- Write the state row and shift the forwarding registers
  set_state := view;
  forward_two := forward_one;
  forward_one.valid := stage_l.kind != EMPTY;
  if forward_one.valid then
    forward_one.state := view;
  else
    undefine forward_one.state;
  end;

  -- Correct the operation behind a tag or CAM write
  if tag_written & stage_c.kind != EMPTY then
    cover "tag row copy corrected" !tags_equal(stage_c.tags, tags);
    stage_c.tags := tags;
  end;
  if cam_written < CAM_DEPTH then
    drop_cam_hit(stage_c, cam_written);
    drop_cam_hit(stage_t, cam_written);
  end;

  -- Take link events
  if arrival > 0 then
    mshr[arrival - 1].arrived[0] := true;
    mshr[arrival - 1].arrived[1] := true;
  end;

  -- Shift the stages
  stage_l := stage_c;
  stage_c := stage_t;
  clear_operation(next_op);
  if req_ready then
    if present & window_count < ID_COUNT then
      outstanding[incoming.id] := true;
      window[window_count] := incoming;
      window_count := window_count + 1;
      next_op.kind := REQUEST;
      next_op.id := incoming.id;
      next_op.op := incoming.op;
      if incoming.op != UNLOCK_ALL then
        next_op.line := incoming.line;
      end;
      if incoming.op = READ | incoming.op = WRITE then
        next_op.beat := incoming.beat;
      end;
      read_arrays(next_op);
    end;
  elsif !tag_writing(stage_l) then
    pick_internal(next_op, tag_writing(stage_c));
  end;
  stage_t := next_op;
  if stage_t.kind != EMPTY & stage_t.kind != REQUEST then
    read_arrays(stage_t);
  end;

  -- Lower req_ready for planned work and for the next tag-write bubble
  req_ready := !tag_writing(stage_c) & !work_waiting() & window_count < ID_COUNT;
end;

-- Clock edge with and without a request

function fill_expected(m: mshr_t): boolean;
begin
  return mshr[m].busy & mshr[m].kind = FETCH & !mshr[m].arrived[0];
end;

ruleset arrival: arrival_t do
  rule "clock edge"
    arrival = 0 | fill_expected(arrival - 1)
  ==>
  var
    incoming: window_entry;
  begin
    undefine incoming;
    clock_edge(false, incoming, arrival);
  end;
end;

ruleset arrival: arrival_t; id: id_t; op: request_op_t; x: line_t; b: beat_t do
  rule "clock edge with request"
    !outstanding[id] & op != UNLOCK_ALL & (op = READ | op = WRITE | b = 0)
    & (arrival = 0 | fill_expected(arrival - 1))
  ==>
  var
    incoming: window_entry;
  begin
    undefine incoming;
    incoming.id := id;
    incoming.op := op;
    incoming.line := x;
    if op = READ | op = WRITE then
      incoming.beat := b;
    end;
    incoming.issued := true;
    clock_edge(true, incoming, arrival);
  end;
end;

ruleset arrival: arrival_t; id: id_t do
  rule "clock edge with unlock-all"
    !outstanding[id]
    & (arrival = 0 | fill_expected(arrival - 1))
  ==>
  var
    incoming: window_entry;
  begin
    undefine incoming;
    incoming.id := id;
    incoming.op := UNLOCK_ALL;
    incoming.issued := true;
    clock_edge(true, incoming, arrival);
  end;
end;

-- Reset state

startstate "after reset"
begin
  for w: way_t do
    set_state.lock[w] := false;
    set_state.pending[w] := false;
    tags[w].valid := false;
  end;
  set_state.plru := 0;
  set_state.count := 0;
  for e: cam_t do
    cam[e].valid := false;
    cam[e].pending := false;
    cam[e].locked := false;
  end;
  for m: mshr_t do
    mshr[m].busy := false;
  end;
  window_count := 0;
  sweep_pending := false;
  sweep_issued := false;
  clear_operation(stage_t);
  clear_operation(stage_c);
  clear_operation(stage_l);
  forward_one.valid := false;
  forward_two.valid := false;
  req_ready := true;
  for id: id_t do
    outstanding[id] := false;
  end;
end;

-- Checks

function locked_ways(): 0..WAY_COUNT;
var
  count: 0..WAY_COUNT;
  locking: boolean;
begin
  count := 0;
  for w: way_t do
    locking := set_state.lock[w];
    for m: mshr_t do
      if mshr[m].busy & mshr[m].kind = FETCH & !mshr[m].to_cam & mshr[m].lock & mshr[m].way = w then
        locking := true;
      end;
    end;
    if locking then
      count := count + 1;
    end;
  end;
  return count;
end;

function places(x: line_t): 0..WAY_COUNT + CAM_DEPTH + MSHR_COUNT;
var
  count: 0..WAY_COUNT + CAM_DEPTH + MSHR_COUNT;
begin
  count := 0;
  for w: way_t do
    if tags[w].valid & !set_state.pending[w] & tags[w].line = x then
      count := count + 1;
    end;
  end;
  for e: cam_t do
    if cam[e].valid & !cam[e].pending & cam[e].line = x then
      count := count + 1;
    end;
  end;
  for m: mshr_t do
    if mshr[m].busy & mshr[m].line = x then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "count equals locked ways"
  set_state.count = locked_ways();

invariant "one place per line"
  forall x: line_t do
    places(x) <= 1
  endforall;

invariant "locked way never pending"
  forall w: way_t do
    !(set_state.lock[w] & set_state.pending[w])
  endforall;

ruleset id: id_t do
  liveness "every request answered"
    !outstanding[id];
end;
