-- Node cache pipeline

-- One rule firing of "clock" is one unstalled clock edge. A stalled cycle
-- changes nothing that the stall holds, so it is the gap between two clock
-- rules, in which the L1 response and the invalidate write still happen.

const
  WAYS: 2;
  LINES: 3;
  RAYS: 2;
  QUEUE: 2;
  FILLS: 2;          -- one L1 tag per fill
  UPDATES: 1;        -- host updates of node memory

type
  way_t: 0..WAYS-1;
  line_t: 0..LINES-1;
  ray_t: scalarset(RAYS);
  slot_t: 0..QUEUE-1;
  fill_t: 0..FILLS-1;
  version_t: 0..UPDATES;
  op_t: enum { NONE, LOOKUP, INSTALL, ANSWER };
  fill_state_t: enum { FREE, WANTED, REQUESTED, READ, BUFFERED, INSTALLED };

  stage: record
    op: op_t;
    ray: ray_t;
    line: line_t;
    fill: fill_t;
    need: version_t;
    tags: array [way_t] of line_t;     -- tag macro outputs
    data: array [way_t] of version_t;  -- data macro outputs, as the version of the line
    hit: boolean;
    version: version_t;
  end;

  parked: record
    valid: boolean;
    ray: ray_t;
    fill: fill_t;
    need: version_t;
  end;

  fill_entry: record
    state: fill_state_t;
    line: line_t;
    no_install: boolean;
    version: version_t;
  end;

var
  -- macros and flops of the set
  tag: array [way_t] of line_t;
  data: array [way_t] of version_t;
  valid: array [way_t] of boolean;
  lru: way_t;

  -- pipeline: A after accept, R after the macro read, C after the compare
  a: stage;
  r: stage;
  c: stage;
  queue: array [slot_t] of parked;
  fills: array [fill_t] of fill_entry;
  pending: boolean;

  -- traversal unit and host
  outstanding: array [ray_t] of boolean;
  line_of: array [ray_t] of line_t;
  memory: array [line_t] of version_t;
  need: array [line_t] of version_t;
  updates_left: 0..UPDATES;

procedure clear_stage(var s: stage);
begin
  s.op := NONE;
  undefine s.ray;
  undefine s.line;
  undefine s.fill;
  undefine s.need;
  undefine s.tags;
  undefine s.data;
  undefine s.hit;
  undefine s.version;
end;

procedure clear_fill(f: fill_t);
begin
  fills[f].state := FREE;
  undefine fills[f].line;
  undefine fills[f].no_install;
  undefine fills[f].version;
end;

function lookups_in_flight(): 0..3;
var count: 0..3;
begin
  count := 0;
  if a.op = LOOKUP then count := count + 1; endif;
  if r.op = LOOKUP then count := count + 1; endif;
  if c.op = LOOKUP then count := count + 1; endif;
  return count;
end;

function parked_count(): 0..QUEUE;
var count: 0..QUEUE;
begin
  count := 0;
  for q: slot_t do
    if queue[q].valid then count := count + 1; endif;
  endfor;
  return count;
end;

-- The fill engine's next slot: install a buffered fill, then answer its parked lookups in order
function engine_fill(): 0..FILLS;
begin
  for f: fill_t do
    if fills[f].state = BUFFERED | fills[f].state = INSTALLED then return f; endif;
  endfor;
  return FILLS;
end;

function first_parked(f: fill_t): 0..QUEUE;
begin
  for q: slot_t do
    if queue[q].valid & queue[q].fill = f then return q; endif;
  endfor;
  return QUEUE;
end;

function ready(): boolean;
begin
  return engine_fill() = FILLS & parked_count() + lookups_in_flight() < QUEUE;
end;

procedure respond(ray: ray_t; line: line_t; version: version_t; request_need: version_t);
begin
  assert outstanding[ray] "response for a ray with no lookup";
  assert line_of[ray] = line "response carries another line";
  assert version >= request_need "response with a line older than the invalidate";
  outstanding[ray] := false;
  undefine line_of[ray];
end;

procedure park(s: stage);
var joined: boolean;
var slot: 0..QUEUE;
var target: 0..FILLS;
begin
  target := FILLS;
  for f: fill_t do
    if fills[f].state != FREE & !fills[f].no_install & fills[f].line = s.line then target := f; endif;
  endfor;
  if target = FILLS then
    for f: fill_t do
      if target = FILLS & fills[f].state = FREE then target := f; endif;
    endfor;
    assert target != FILLS "miss with no fill entry left";
    fills[target].state := WANTED;
    fills[target].line := s.line;
    fills[target].no_install := false;
  endif;
  slot := QUEUE;
  for q: slot_t do
    if slot = QUEUE & !queue[q].valid then slot := q; endif;
  endfor;
  assert slot != QUEUE "miss queue overflow";
  queue[slot].valid := true;
  queue[slot].ray := s.ray;
  queue[slot].fill := target;
  queue[slot].need := s.need;
end;

procedure unpark(q: slot_t);
var i: slot_t;
begin
  -- keep the queue in parking order
  i := q;
  while i < QUEUE - 1 do
    queue[i] := queue[i + 1];
    i := i + 1;
  endwhile;
  queue[QUEUE - 1].valid := false;
  undefine queue[QUEUE - 1].ray;
  undefine queue[QUEUE - 1].fill;
  undefine queue[QUEUE - 1].need;
end;

startstate
begin
  for w: way_t do
    undefine tag[w];
    undefine data[w];
    valid[w] := false;
  endfor;
  lru := 0;
  clear_stage(a);
  clear_stage(r);
  clear_stage(c);
  for q: slot_t do
    queue[q].valid := false;
    undefine queue[q].ray;
    undefine queue[q].fill;
    undefine queue[q].need;
  endfor;
  for f: fill_t do clear_fill(f); endfor;
  pending := false;
  for y: ray_t do
    outstanding[y] := false;
    undefine line_of[y];
  endfor;
  for l: line_t do
    memory[l] := 0;
    need[l] := 0;
  endfor;
  updates_left := UPDATES;
end;

-- Unstalled clock edge, with a lookup offered or not
ruleset offer: boolean do
ruleset y: ray_t do
ruleset l: line_t do
  rule "clock"
    (offer -> !outstanding[y]) & (!offer -> l = 0)
  ==>
  var next_a: stage;
  var next_r: stage;
  var next_c: stage;
  var f: 0..FILLS;
  var q: 0..QUEUE;
  var free_fill: 0..FILLS;
  var answered: 0..QUEUE;
  var way: way_t;
  var install: boolean;
  var accept: boolean;
  var apply: boolean;
  begin
    -- Decide this cycle's slot from the registered state: the fill engine first
    clear_stage(next_a);
    free_fill := FILLS;
    answered := QUEUE;
    accept := false;
    f := engine_fill();
    if f != FILLS then
      if fills[f].state = BUFFERED then
        next_a.op := INSTALL;
        next_a.fill := f;
        next_a.line := fills[f].line;
      else
        q := first_parked(f);
        if q = QUEUE then
          free_fill := f;
        else
          next_a.op := ANSWER;
          next_a.ray := queue[q].ray;
          next_a.line := fills[f].line;
          next_a.need := queue[q].need;
          next_a.version := fills[f].version;
          answered := q;
        endif;
      endif;
    else
      accept := offer & ready();
    endif;
    apply := pending;

    -- Compare stage result leaves as a response
    if c.op = LOOKUP & c.hit then
      respond(c.ray, c.line, c.version, c.need);
    elsif c.op = ANSWER then
      respond(c.ray, c.line, c.version, c.need);
    endif;

    -- Compare the tag macro outputs with the valid flops; both ways' data is registered here
    clear_stage(next_c);
    if answered != QUEUE then unpark(answered); endif;
    if r.op = LOOKUP then
      next_c := r;
      next_c.hit := false;
      for w: way_t do
        if valid[w] & !isundefined(r.tags[w]) then
          if r.tags[w] = r.line then
            next_c.hit := true;
            next_c.version := r.data[w];
            lru := 1 - w;
          endif;
        endif;
      endfor;
      if !next_c.hit then park(r); endif;
      undefine next_c.tags;
      undefine next_c.data;
    elsif r.op = ANSWER then
      next_c := r;
    endif;

    -- Macro access at this edge: read for a lookup, write for an install
    clear_stage(next_r);
    install := false;
    if a.op = LOOKUP then
      next_r := a;
      for w: way_t do
        if !isundefined(tag[w]) then
          next_r.tags[w] := tag[w];
          next_r.data[w] := data[w];
        endif;
      endfor;
    elsif a.op = INSTALL then
      install := !fills[a.fill].no_install;
      way := lru;
      if !valid[1] then way := 1; endif;
      if !valid[0] then way := 0; endif;
      if install then
        tag[way] := a.line;
        data[way] := fills[a.fill].version;
      endif;
    elsif a.op = ANSWER then
      next_r := a;
    endif;

    -- Apply the slot
    if next_a.op = INSTALL then fills[next_a.fill].state := INSTALLED; endif;
    if free_fill != FILLS then clear_fill(free_fill); endif;
    if accept then
      next_a.op := LOOKUP;
      next_a.ray := y;
      next_a.line := l;
      outstanding[y] := true;
      line_of[y] := l;
    endif;

    -- Set the installed way valid, then apply a pending invalidate, which wins
    if install then
      valid[way] := true;
      lru := 1 - way;
    endif;
    if apply then
      pending := false;
      for w: way_t do valid[w] := false; endfor;
      for f2: fill_t do
        if fills[f2].state != FREE then fills[f2].no_install := true; endif;
      endfor;
    endif;
    if accept then next_a.need := need[l]; endif;

    -- Fill requests leave for L1
    for f2: fill_t do
      if fills[f2].state = WANTED then fills[f2].state := REQUESTED; endif;
    endfor;

    a := next_a;
    r := next_r;
    c := next_c;
  end;
endruleset;
endruleset;
endruleset;

-- L1 reads the line, then its response reaches the buffer, stalled or not
ruleset f: fill_t do
  rule "L1 reads the line"
    fills[f].state = REQUESTED
  ==>
  begin
    fills[f].state := READ;
    fills[f].version := memory[fills[f].line];
  end;

  rule "fill returns"
    fills[f].state = READ
  ==>
  begin
    fills[f].state := BUFFERED;
  end;
endruleset;

-- The host changes a node in memory and writes CONTROL
ruleset l: line_t do
  rule "update and invalidate"
    updates_left > 0 & !pending
  ==>
  begin
    updates_left := updates_left - 1;
    memory[l] := memory[l] + 1;
    pending := true;
    need[l] := memory[l];
  end;
endruleset;

rule "invalidate again"
  !pending
==>
begin
  pending := true;
end;

invariant "a line is in one way at most"
  !(valid[0] & valid[1] & tag[0] = tag[1]);

liveness "every lookup is answered"
  forall y: ray_t do !outstanding[y] endforall;
