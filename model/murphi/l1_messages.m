-- L1 port messages

-- Block side: two caches of one line each (node, instance), one ray ID with one
-- spill block, four tags and the credit counter. L1 side: its request slots,
-- the requests left from before a core reset, the credits it owes and the memory.

const
  TAGS: 2;
  CREDITS: 2;
  RAYS: 2;           -- ray records for the one ray ID
  RESETS: 1;
  VIOLATIONS: 1;     -- ray records for the active ID
  VERSIONS: 1;       -- host updates of the node line

type
  tag_t: scalarset(TAGS);
  credit_t: 0..CREDITS;
  cache_t: 0..1;     -- 0 node, 1 instance
  fill_t: 0..1;
  version_t: 0..VERSIONS;
  value_t: 0..3;
  client_t: enum { NODE_FILL, INSTANCE_FILL, SPILL, REFILL };
  tag_state_t: enum { TAG_FREE, TAG_WAIT, TAG_FULL };
  fill_state_t: enum { FILL_NONE, FILL_WANTED, FILL_SENT };
  ray_state_t: enum { RAY_FREE, RAY_ACTIVE, RAY_RETIRING };
  stack_op_t: enum { OP_NONE, OP_WAIT_ACK, OP_WANTED, OP_SENT };

  fill_entry: record
    state: fill_state_t;
    tag: tag_t;
    no_install: boolean;
    need: version_t;      -- oldest version a parked lookup may be answered with
  end;

  cache_entry: record
    valid: boolean;
    version: version_t;
    fills: array [fill_t] of fill_entry;
    lookups_left: 0..2;
    updates_left: 0..VERSIONS;
    need: version_t;      -- version in memory at the last invalidate
  end;

  tag_entry: record
    state: tag_state_t;
    client: client_t;
    fill: fill_t;
    data: value_t;
  end;

  request: record
    valid: boolean;
    client: client_t;
    fill: fill_t;
    data: value_t;
  end;

var
  -- block
  in_reset: boolean;
  link_up: boolean;
  credits: credit_t;
  tags: array [tag_t] of tag_entry;
  caches: array [cache_t] of cache_entry;
  ray_state: ray_state_t;
  spilled: boolean;
  spill: stack_op_t;
  spill_tag: tag_t;
  stale: boolean;          -- a spill of the ray's previous stack is in flight
  stale_tag: tag_t;
  violated: boolean;
  violations_left: 0..VIOLATIONS;
  refill: stack_op_t;
  expected: value_t;       -- data of the ray's last spill
  next_value: value_t;
  rays_left: 0..RAYS;
  resets_left: 0..RESETS;

  -- L1 partner
  link_seen: boolean;
  current: array [tag_t] of request;
  old: array [tag_t] of request;
  owed: credit_t;
  memory: array [cache_t] of version_t;
  block_memory: value_t;

-- Helpers

function free_tag_exists(): boolean;
begin
  return exists t: tag_t do tags[t].state = TAG_FREE endexists;
end;

function can_request(): boolean;
begin
  return !in_reset & link_up & credits > 0 & free_tag_exists();
end;

procedure clear_tag(t: tag_t);
begin
  tags[t].state := TAG_FREE;
  undefine tags[t].client;
  undefine tags[t].fill;
  undefine tags[t].data;
end;

procedure clear_fill(c: cache_t; f: fill_t);
begin
  caches[c].fills[f].state := FILL_NONE;
  undefine caches[c].fills[f].tag;
  undefine caches[c].fills[f].no_install;
  undefine caches[c].fills[f].need;
end;

procedure clear_request(var r: request);
begin
  r.valid := false;
  undefine r.client;
  undefine r.fill;
  undefine r.data;
end;

procedure send(t: tag_t; client: client_t; f: fill_t; data: value_t);
begin
  assert !current[t].valid "L1 holds two requests with one tag";
  credits := credits - 1;
  tags[t].state := TAG_WAIT;
  tags[t].client := client;
  if client = NODE_FILL | client = INSTANCE_FILL then tags[t].fill := f; endif;
  current[t].valid := true;
  current[t].client := client;
  if client = NODE_FILL | client = INSTANCE_FILL then current[t].fill := f; endif;
  if client = SPILL then current[t].data := data; endif;
end;

function sum_requests(): credit_t;
var count: credit_t;
begin
  count := 0;
  for t: tag_t do
    if current[t].valid then count := count + 1; endif;
  endfor;
  return count;
end;

function pending_work(): boolean;
begin
  return (exists t: tag_t do tags[t].state != TAG_FREE endexists)
       | (exists c: cache_t do exists f: fill_t do caches[c].fills[f].state != FILL_NONE endexists endexists)
       | spill != OP_NONE | stale | refill != OP_NONE | ray_state = RAY_RETIRING;
end;

procedure core_reset();
begin
  in_reset := true;
  link_up := false;
  credits := 0;
  for t: tag_t do clear_tag(t); endfor;
  for c: cache_t do
    caches[c].valid := false;
    undefine caches[c].version;
    for f: fill_t do clear_fill(c, f); endfor;
  endfor;
  ray_state := RAY_FREE;
  spilled := false;
  spill := OP_NONE;
  undefine spill_tag;
  stale := false;
  undefine stale_tag;
  violated := false;
  refill := OP_NONE;
  undefine expected;
end;

startstate
begin
  in_reset := false;
  link_up := false;
  credits := 0;
  for t: tag_t do
    clear_tag(t);
    clear_request(current[t]);
    clear_request(old[t]);
  endfor;
  for c: cache_t do
    caches[c].valid := false;
    undefine caches[c].version;
    for f: fill_t do clear_fill(c, f); endfor;
    -- The instance cache gets one lookup and no update, to bound the states
    caches[c].lookups_left := c = 0 ? 2 : 1;
    caches[c].updates_left := c = 0 ? VERSIONS : 0;
    caches[c].need := 0;
    memory[c] := 0;
  endfor;
  ray_state := RAY_FREE;
  spilled := false;
  spill := OP_NONE;
  undefine spill_tag;
  stale := false;
  undefine stale_tag;
  violated := false;
  violations_left := VIOLATIONS;
  refill := OP_NONE;
  undefine expected;
  next_value := 0;
  rays_left := RAYS;
  resets_left := RESETS;
  link_seen := false;
  owed := 0;
  undefine block_memory;
end;

-- Link

rule "link rises after reset"
  !in_reset & !link_up & !link_seen
==>
begin
  link_up := true;
end;

rule "core reset"
  resets_left > 0 & !in_reset
==>
begin
  resets_left := resets_left - 1;
  core_reset();
end;

-- The reset lasts long enough for L1 to see the link low
rule "core reset released"
  in_reset & !link_seen
==>
begin
  in_reset := false;
end;

rule "L1 sees the link"
  link_seen != link_up
==>
begin
  link_seen := link_up;
  if link_up then
    owed := CREDITS;
  else
    owed := 0;
    for t: tag_t do
      if current[t].valid then
        assert !old[t].valid "old request from an earlier link still held";
        old[t] := current[t];
        clear_request(current[t]);
      endif;
    endfor;
  endif;
end;

-- L1 partner

ruleset t: tag_t do
  rule "L1 answers a request"
    link_seen & current[t].valid
  ==>
  begin
    owed := owed + 1;
    if current[t].client = SPILL then
      block_memory := current[t].data;
    endif;
    if in_reset then
      -- dropped by the block in reset
    else
      assert tags[t].state = TAG_WAIT "response for a tag that waits for none";
      assert tags[t].client = current[t].client "response for another client";
      tags[t].state := TAG_FULL;
      if current[t].client = NODE_FILL then
        tags[t].data := memory[0];
      elsif current[t].client = INSTANCE_FILL then
        tags[t].data := memory[1];
      elsif current[t].client = REFILL then
        tags[t].data := block_memory;
      endif;
    endif;
    clear_request(current[t]);
  end;

  rule "L1 performs an old write"
    old[t].valid & old[t].client = SPILL
  ==>
  begin
    block_memory := old[t].data;
    clear_request(old[t]);
  end;

  rule "L1 drops an old request"
    old[t].valid
  ==>
  begin
    clear_request(old[t]);
  end;
endruleset;

rule "L1 returns a credit"
  link_seen & owed > 0
  & !(exists t: tag_t do old[t].valid & old[t].client = SPILL endexists)
==>
begin
  owed := owed - 1;
  if !in_reset then
    assert credits < CREDITS "credit beyond the partner's count";
    credits := credits + 1;
  endif;
end;

-- Caches

ruleset c: cache_t do
  rule "lookup"
    !in_reset & link_up & caches[c].lookups_left > 0
    & (caches[c].valid
       | exists f: fill_t do caches[c].fills[f].state != FILL_NONE & !caches[c].fills[f].no_install endexists
       | exists f: fill_t do caches[c].fills[f].state = FILL_NONE endexists)
  ==>
  var joined: boolean;
  begin
    caches[c].lookups_left := caches[c].lookups_left - 1;
    joined := false;
    if caches[c].valid then
      assert caches[c].version >= caches[c].need "hit on a line installed before the invalidate";
    else
      for f: fill_t do
        if !joined & caches[c].fills[f].state != FILL_NONE & !caches[c].fills[f].no_install then
          if caches[c].fills[f].need < caches[c].need then caches[c].fills[f].need := caches[c].need; endif;
          joined := true;
        endif;
      endfor;
      for f: fill_t do
        if !joined & caches[c].fills[f].state = FILL_NONE then
          caches[c].fills[f].state := FILL_WANTED;
          caches[c].fills[f].no_install := false;
          caches[c].fills[f].need := caches[c].need;
          joined := true;
        endif;
      endfor;
    endif;
  end;

  -- The host changes the line in memory, then invalidates
  rule "update and invalidate"
    !in_reset & caches[c].updates_left > 0
  ==>
  begin
    caches[c].updates_left := caches[c].updates_left - 1;
    memory[c] := memory[c] + 1;
    caches[c].need := memory[c];
    caches[c].valid := false;
    undefine caches[c].version;
    for f: fill_t do
      if caches[c].fills[f].state != FILL_NONE then
        caches[c].fills[f].no_install := true;
      endif;
    endfor;
  end;

  ruleset f: fill_t do
    ruleset t: tag_t do
      rule "fill request"
        caches[c].fills[f].state = FILL_WANTED & can_request() & tags[t].state = TAG_FREE
      ==>
      begin
        send(t, c = 0 ? NODE_FILL : INSTANCE_FILL, f, 0);
        caches[c].fills[f].state := FILL_SENT;
        caches[c].fills[f].tag := t;
      end;
    endruleset;
  endruleset;
endruleset;

ruleset t: tag_t do
  rule "consume a fill"
    !in_reset & tags[t].state = TAG_FULL
    & (tags[t].client = NODE_FILL | tags[t].client = INSTANCE_FILL)
  ==>
  var c: cache_t;
  var f: fill_t;
  begin
    c := tags[t].client = NODE_FILL ? 0 : 1;
    f := tags[t].fill;
    assert caches[c].fills[f].state = FILL_SENT & caches[c].fills[f].tag = t "fill for no outstanding miss";
    assert tags[t].data >= caches[c].fills[f].need "parked lookup answered with a stale line";
    if !caches[c].fills[f].no_install then
      caches[c].valid := true;
      caches[c].version := tags[t].data;
    endif;
    clear_fill(c, f);
    clear_tag(t);
  end;
endruleset;

-- Ray and stack

rule "ray record"
  !in_reset & link_up & ray_state = RAY_FREE & rays_left > 0
==>
begin
  rays_left := rays_left - 1;
  ray_state := RAY_ACTIVE;
  spilled := false;
  violated := false;
end;

-- A ray record for the active ID restarts the stack with its spill still in flight
rule "ray record for the active ID"
  !in_reset & ray_state = RAY_ACTIVE & spill = OP_SENT & !stale & refill = OP_NONE
  & violations_left > 0
==>
begin
  violations_left := violations_left - 1;
  stale := true;
  stale_tag := spill_tag;
  spill := OP_NONE;
  undefine spill_tag;
  spilled := false;
  violated := true;
end;

rule "PUSH that spills the block"
  ray_state = RAY_ACTIVE & !spilled & refill = OP_NONE
==>
begin
  assert spill = OP_NONE "second spill of one block in flight";
  spilled := true;
  spill := OP_WANTED;
  next_value := (next_value + 1) % 4;
  expected := next_value;
end;

rule "POP that refills the block"
  ray_state = RAY_ACTIVE & spilled & refill = OP_NONE
==>
begin
  refill := OP_WAIT_ACK;
end;

rule "refill waits for the spill acknowledge"
  refill = OP_WAIT_ACK & spill = OP_NONE & !stale
==>
begin
  refill := OP_WANTED;
end;

ruleset t: tag_t do
  rule "spill request"
    spill = OP_WANTED & can_request() & tags[t].state = TAG_FREE
  ==>
  begin
    send(t, SPILL, 0, expected);
    spill := OP_SENT;
    spill_tag := t;
  end;

  rule "refill request"
    refill = OP_WANTED & can_request() & tags[t].state = TAG_FREE
  ==>
  begin
    send(t, REFILL, 0, 0);
    refill := OP_SENT;
  end;

  rule "consume a write acknowledge"
    !in_reset & tags[t].state = TAG_FULL & tags[t].client = SPILL
  ==>
  begin
    if stale & stale_tag = t then
      stale := false;
      undefine stale_tag;
    else
      assert spill = OP_SENT & spill_tag = t "write acknowledge with no spill in flight";
      spill := OP_NONE;
      undefine spill_tag;
    endif;
    clear_tag(t);
  end;

  rule "consume a refill"
    !in_reset & tags[t].state = TAG_FULL & tags[t].client = REFILL
  ==>
  begin
    assert refill = OP_SENT "refill data with no refill in flight";
    -- After a repeated ray record two writes of the block can be in flight, and L1
    -- may perform them in either order, so only the ray's own data is unspecified.
    assert violated | tags[t].data = expected "refill returned another spill's data";
    refill := OP_NONE;
    spilled := false;
    clear_tag(t);
  end;
endruleset;

-- RETIRE comes only after every stack response of the ray
rule "RETIRE"
  ray_state = RAY_ACTIVE & refill = OP_NONE
==>
begin
  ray_state := RAY_RETIRING;
end;

rule "RETIRED"
  ray_state = RAY_RETIRING & spill = OP_NONE & !stale
==>
begin
  ray_state := RAY_FREE;
  spilled := false;
  violated := false;
  undefine expected;
end;

-- Stay in a finished state, so that only a state with work left can be stuck
rule "idle"
  !pending_work()
==>
begin
end;

-- Properties

-- Credits held, owed and in use add up to the partner's count on a live link
invariant "credits conserved"
  (!in_reset & link_up & link_seen)
  -> credits + owed + (sum_requests()) = CREDITS;

invariant "one owner per tag"
  forall t: tag_t do
    (current[t].valid -> tags[t].state = TAG_WAIT | in_reset)
  endforall;

liveness "all work drains"
  !pending_work() & !in_reset & link_up;
