-- Lookup exchange of two engines with one shard, the hub and the merge queue

const
  ENGINES: 2;
  SLOTS: 1;
  CREDITS: 1;
  QUEUE: 2;
  TAGS: 3;
  WAYS: 2;
  COUNT_SPACE: 8;
  AGE_LIMIT: 4;
  SCRUB_PERIOD: 2;
  KEEP: 4;

  -- ticks from the shard to the engine response register
  PATH_0: 2;
  PATH_1: 2;
  PATH_MAX: 2;

  -- a due scrub takes the shard ahead of a waiting lookup
  SCRUB_FIRST: true;

type
  engine_t: 0..ENGINES-1;
  slot_t: scalarset(SLOTS);
  tag_t: scalarset(TAGS);

  -- a digest of the modelled set, or of one of the sets not modelled
  digest_t: record
    other: boolean;
    tag: tag_t;
  end;
  way_t: 0..WAYS-1;
  rank_t: 0..WAYS-1;
  count_t: 0..COUNT_SPACE-1;
  credit_t: 0..CREDITS;
  fill_t: 0..QUEUE;
  position_t: 0..PATH_MAX-1;

  response_t: record
    slot: slot_t;
    hit: boolean;
    ref: count_t;
    digest: digest_t;
  end;

  descriptor_t: record
    engine: engine_t;
    hit: boolean;
    ref: count_t;
    digest: digest_t;
  end;

  request_t: record
    slot: slot_t;
    digest: digest_t;
  end;

  slot_state_t: record
    full: boolean;
    digest: digest_t;
  end;

  engine_state_t: record
    slots: array [slot_t] of slot_state_t;
    credits: credit_t;
    in_flight: boolean;
    flight_slot: slot_t;
    response: response_t;
  end;

  way_state_t: record
    valid: boolean;
    tag: tag_t;
    count: count_t;
    rank: rank_t;
  end;

var
  engines: array [engine_t] of engine_state_t;
  hub: array [engine_t] of request_t;
  lines: array [engine_t] of array [position_t] of response_t;
  credit_returns: array [engine_t] of credit_t;

  ways: array [way_t] of way_state_t;
  allocations: count_t;
  scrub_pending: 0..1;
  scrub_other: boolean;
  shard_busy: boolean;

  merge: array [0..QUEUE-1] of descriptor_t;
  merge_fill: fill_t;

  kept: array [count_t] of digest_t;
  last_literal: count_t;

function path_length(e: engine_t): position_t;
begin
  if e = 0 then
    return PATH_0 - 1;
  else
    return PATH_1 - 1;
  endif;
end;

function age(c: count_t): count_t;
begin
  return (allocations + COUNT_SPACE - c) % COUNT_SPACE;
end;

function lookups_of(e: engine_t): 0..4;
var n: 0..4;
begin
  n := 0;
  if !isundefined(hub[e].slot) then n := n + 1; endif;
  for p: position_t do
    if !isundefined(lines[e][p].slot) then n := n + 1; endif;
  endfor;
  if !isundefined(engines[e].response.slot) then n := n + 1; endif;
  return n;
end;

function queued_of(e: engine_t): fill_t;
var n: fill_t;
begin
  n := 0;
  for i: 0..QUEUE-1 do
    if i < merge_fill then
      if merge[i].engine = e then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function lookup_waiting(): boolean;
begin
  return exists e: engine_t do !isundefined(hub[e].slot) endexists;
end;

procedure allocate();
begin
  allocations := (allocations + 1) % COUNT_SPACE;
  if allocations % SCRUB_PERIOD = 0 then
    assert scrub_pending = 0 "scrub due while one is still pending";
    scrub_pending := 1;
  endif;
end;

-- index rule
procedure serve(e: engine_t);
var
  found: boolean;
  hit: boolean;
  way: way_t;
  old_rank: rank_t;
  any_invalid: boolean;
  response: response_t;
begin
  response.slot := hub[e].slot;
  response.digest := hub[e].digest;

  -- other sets always miss
  if hub[e].digest.other then
    response.hit := false;
    response.ref := allocations;
    allocate();
    assert isundefined(lines[e][0].slot) "response path of the engine is occupied";
    lines[e][0] := response;
    undefine hub[e];
    shard_busy := true;
    return;
  endif;

  found := false;
  for w: way_t do
    if ways[w].valid & ways[w].tag = hub[e].digest.tag then
      found := true;
      way := w;
    endif;
  endfor;

  hit := found & age(ways[way].count) < AGE_LIMIT;

  if !found then
    any_invalid := false;
    for w: way_t do
      if !ways[w].valid then
        if !any_invalid | ways[w].rank > ways[way].rank then
          way := w;
        endif;
        any_invalid := true;
      endif;
    endfor;
    if !any_invalid then
      for w: way_t do
        if ways[w].rank = WAYS - 1 then way := w; endif;
      endfor;
    endif;
  endif;

  response.hit := hit;
  if hit then
    response.ref := ways[way].count;
  else
    response.ref := allocations;
    ways[way].valid := true;
    ways[way].tag := hub[e].digest.tag;
    ways[way].count := allocations;
    allocate();
  endif;

  old_rank := ways[way].rank;
  for w: way_t do
    if w = way then
      ways[w].rank := 0;
    elsif ways[w].rank < old_rank then
      ways[w].rank := ways[w].rank + 1;
    endif;
  endfor;

  assert isundefined(lines[e][0].slot) "response path of the engine is occupied";
  lines[e][0] := response;
  undefine hub[e];
  shard_busy := true;
end;

-- receiver
procedure receive(d: descriptor_t);
begin
  if d.hit then
    assert !d.digest.other "reference for a set that is not modelled";
    assert !isundefined(kept[d.ref].other) "reference names a literal the receiver does not hold";
    assert !kept[d.ref].other & kept[d.ref].tag = d.digest.tag
      "reference names a literal of another digest";
  else
    if isundefined(last_literal) then
      assert d.ref = 0 "first literal is not ID 0";
    else
      assert d.ref = (last_literal + 1) % COUNT_SPACE "literal out of order";
    endif;
    kept[d.ref] := d.digest;
    undefine kept[(d.ref + COUNT_SPACE - KEEP) % COUNT_SPACE];
    last_literal := d.ref;
  endif;
end;

-- digests from the cores
ruleset e: engine_t; s: slot_t; t: tag_t do
  rule "digest done"
    !engines[e].slots[s].full
  ==>
  begin
    engines[e].slots[s].full := true;
    engines[e].slots[s].digest.other := false;
    engines[e].slots[s].digest.tag := t;
  end;
end;

ruleset e: engine_t; s: slot_t do
  rule "digest of another set done"
    !engines[e].slots[s].full
  ==>
  begin
    engines[e].slots[s].full := true;
    engines[e].slots[s].digest.other := true;
    undefine engines[e].slots[s].digest.tag;
  end;
end;

-- lookup issue
ruleset e: engine_t; s: slot_t do
  rule "issue lookup"
    engines[e].slots[s].full & !engines[e].in_flight & engines[e].credits > 0
    & isundefined(engines[e].response.slot)
  ==>
  begin
    assert isundefined(hub[e].slot) "hub register still holds a request";
    engines[e].credits := engines[e].credits - 1;
    engines[e].in_flight := true;
    engines[e].flight_slot := s;
    hub[e].slot := s;
    hub[e].digest := engines[e].slots[s].digest;
  end;
end;

-- shard
ruleset e: engine_t do
  rule "serve lookup"
    !isundefined(hub[e].slot) & !shard_busy & (!SCRUB_FIRST | scrub_pending = 0)
  ==>
  begin
    serve(e);
  end;
end;

-- the scrub visits the modelled set and the others in turn
rule "scrub"
  scrub_pending = 1 & !shard_busy & (SCRUB_FIRST | !lookup_waiting())
==>
begin
  scrub_other := !scrub_other;
  for w: way_t do
    if !scrub_other & ways[w].valid then
      if age(ways[w].count) >= AGE_LIMIT then
        ways[w].valid := false;
        undefine ways[w].tag;
        undefine ways[w].count;
      endif;
    endif;
  endfor;
  scrub_pending := 0;
  shard_busy := true;
end;

-- one cycle of the fixed-latency paths
rule "tick"
  true
==>
var
  d: descriptor_t;
  last: position_t;
  shifted: array [position_t] of response_t;
begin
  for e: engine_t do
    if !isundefined(engines[e].response.slot) then
      assert merge_fill < QUEUE "merge queue overflow";
      d.engine := e;
      d.hit := engines[e].response.hit;
      d.ref := engines[e].response.ref;
      d.digest := engines[e].response.digest;
      merge[merge_fill] := d;
      merge_fill := merge_fill + 1;
      undefine engines[e].response;
    endif;
  endfor;

  for e: engine_t do
    last := path_length(e);
    if !isundefined(lines[e][last].slot) then
      assert engines[e].in_flight "response without a lookup in flight";
      assert engines[e].flight_slot = lines[e][last].slot "response for another slot";
      engines[e].response := lines[e][last];
      engines[e].in_flight := false;
      engines[e].slots[lines[e][last].slot].full := false;
      undefine engines[e].slots[lines[e][last].slot].digest;
      undefine lines[e][last];
    endif;
    undefine shifted;
    for p: position_t do
      if p > 0 & p <= last then
        shifted[p] := lines[e][p - 1];
      endif;
    endfor;
    lines[e] := shifted;
  endfor;

  shard_busy := false;
end;

-- egress, which may stall for any time
rule "egress"
  merge_fill > 0
==>
begin
  receive(merge[0]);
  credit_returns[merge[0].engine] := credit_returns[merge[0].engine] + 1;
  for i: 0..QUEUE-1 do
    if i + 1 < merge_fill then
      merge[i] := merge[i + 1];
    endif;
  endfor;
  merge_fill := merge_fill - 1;
  undefine merge[merge_fill];
end;

ruleset e: engine_t do
  rule "credit back"
    credit_returns[e] > 0
  ==>
  begin
    assert engines[e].credits < CREDITS "credit returned over the limit";
    credit_returns[e] := credit_returns[e] - 1;
    engines[e].credits := engines[e].credits + 1;
  end;
end;

startstate
begin
  for e: engine_t do
    for s: slot_t do
      engines[e].slots[s].full := false;
      undefine engines[e].slots[s].digest;
    endfor;
    engines[e].credits := CREDITS;
    engines[e].in_flight := false;
    undefine engines[e].flight_slot;
    undefine engines[e].response;
    undefine hub[e];
    for p: position_t do
      undefine lines[e][p];
    endfor;
    credit_returns[e] := 0;
  endfor;

  for w: way_t do
    ways[w].valid := false;
    undefine ways[w].tag;
    undefine ways[w].count;
    ways[w].rank := w;
  endfor;
  allocations := 0;
  scrub_pending := 0;
  scrub_other := false;
  shard_busy := false;

  for i: 0..QUEUE-1 do
    undefine merge[i];
  endfor;
  merge_fill := 0;

  undefine kept;
  undefine last_literal;
end;

-- properties
invariant "credits are conserved"
  forall e: engine_t do
    engines[e].credits + lookups_of(e) + queued_of(e) + credit_returns[e] = CREDITS
  endforall;

invariant "one lookup in flight per engine"
  forall e: engine_t do
    lookups_of(e) <= 1
    & (engines[e].in_flight = (lookups_of(e) = 1 & isundefined(engines[e].response.slot)))
  endforall;

invariant "ranks are a permutation"
  forall v: way_t do
    forall w: way_t do
      v = w | ways[v].rank != ways[w].rank
    endforall
  endforall;

invariant "a tag is valid in one way at most"
  forall v: way_t do
    forall w: way_t do
      v = w | !ways[v].valid | !ways[w].valid | ways[v].tag != ways[w].tag
    endforall
  endforall;

invariant "progress is possible"
  (exists e: engine_t do
     exists s: slot_t do engines[e].slots[s].full endexists
   endexists)
  ->
  (merge_fill > 0
   | (exists e: engine_t do
        lookups_of(e) > 0 | credit_returns[e] > 0 | engines[e].credits > 0
      endexists));

liveness "the exchange can drain"
  merge_fill = 0
  & forall e: engine_t do
      lookups_of(e) = 0 & credit_returns[e] = 0
      & forall s: slot_t do !engines[e].slots[s].full endforall
    endforall;
