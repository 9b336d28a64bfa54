-- Index shard read-compare-write pipeline, one rule firing per clock cycle

const
  WAYS: 4;
  TAGS: 5;
  COUNT_SPACE: 8;
  AGE_LIMIT: 4;
  SCRUB_PERIOD: 4;
  LATENCY: 4;
  -- the sweep writes the one set twice, standing in for the 256 sets
  SWEEP_WRITES: 2;

  -- ready rises with the write of the previous lookup, not before
  READY_AFTER_WRITE: true;
  -- a due scrub takes the pipeline ahead of a waiting lookup
  SCRUB_FIRST: true;
  -- ways below the old rank of the chosen way move up
  RANK_RULE_LESS: true;
  -- no request is taken during the reset sweep
  SWEEP_GUARD: true;

type
  way_t: 0..WAYS-1;
  rank_t: 0..WAYS-1;
  tag_t: scalarset(TAGS);
  count_t: 0..COUNT_SPACE-1;
  op_t: enum { NONE, LOOKUP, SCRUB };

  word_t: record
    valid: boolean;
    tag: tag_t;
    count: count_t;
    rank: rank_t;
  end;

  set_t: array [way_t] of word_t;

var
  -- SRAM array and its output register
  memory: set_t;
  read_data: set_t;

  -- SRAM inputs, all from flops
  sram_ce: boolean;
  sram_we: boolean;
  write_data: set_t;

  -- pipeline
  sweeping: 0..SWEEP_WRITES;
  sweep_tail: boolean;
  ready: boolean;
  stage_1: op_t;
  stage_2: op_t;
  stage_3: op_t;
  request_tag: tag_t;
  read_q: set_t;
  allocations: count_t;
  scrub_pending: boolean;

  -- response
  response_valid: boolean;
  response_hit: boolean;
  response_ref: count_t;

  -- request held by the hub until taken
  request_valid: boolean;
  request_held: tag_t;

  -- reference index, updated when a lookup is taken
  shadow: set_t;
  expect_age: 0..LATENCY;
  expect_hit: boolean;
  expect_ref: count_t;

function age(c: count_t): count_t;
begin
  return (allocations + COUNT_SPACE - c) % COUNT_SPACE;
end;

function is_permutation(s: set_t): boolean;
begin
  return forall v: way_t do
           forall w: way_t do v = w | s[v].rank != s[w].rank endforall
         endforall;
end;

-- way taken by a lookup of tag t
function choose_way(s: set_t; t: tag_t): way_t;
var
  way: way_t;
  found: boolean;
begin
  found := false;
  for w: way_t do
    if s[w].valid & s[w].tag = t then
      way := w;
      found := true;
    endif;
  endfor;
  if found then return way; endif;

  for w: way_t do
    if !s[w].valid then
      if !found | s[w].rank > s[way].rank then
        way := w;
      endif;
      found := true;
    endif;
  endfor;
  if found then return way; endif;

  for w: way_t do
    if s[w].rank = WAYS - 1 then way := w; endif;
  endfor;
  return way;
end;

function is_hit(s: set_t; t: tag_t): boolean;
begin
  return exists w: way_t do
           s[w].valid & s[w].tag = t & age(s[w].count) < AGE_LIMIT
         endexists;
end;

procedure update(var s: set_t; t: tag_t; hit: boolean);
var
  way: way_t;
  old_rank: rank_t;
begin
  way := choose_way(s, t);
  old_rank := s[way].rank;
  for w: way_t do
    if w = way then
      s[w].rank := 0;
    elsif RANK_RULE_LESS & s[w].rank < old_rank then
      s[w].rank := s[w].rank + 1;
    elsif !RANK_RULE_LESS & s[w].rank > old_rank then
      s[w].rank := (s[w].rank + 1) % WAYS;
    endif;
  endfor;
  if !hit then
    s[way].valid := true;
    s[way].tag := t;
    s[way].count := allocations;
  endif;
end;

procedure scrub(var s: set_t);
begin
  for w: way_t do
    if s[w].valid then
      if age(s[w].count) >= AGE_LIMIT then
        s[w].valid := false;
        undefine s[w].tag;
        undefine s[w].count;
      endif;
    endif;
  endfor;
end;

-- one clock edge
procedure clock(new_request: boolean; new_tag: tag_t);
var
  accept: boolean;
  start_scrub: boolean;
  hit: boolean;
  ref: count_t;
  result: set_t;
  next_allocations: count_t;
  scrub_due: boolean;
  pipeline_free: boolean;
begin
  -- response checks
  if response_valid then
    assert expect_age = LATENCY "response not at the fixed latency";
    assert response_hit = expect_hit & response_ref = expect_ref
      "response differs from the index rule";
    expect_age := 0;
    undefine expect_hit;
    undefine expect_ref;
  endif;
  if expect_age > 0 then
    assert expect_age < LATENCY "response missing";
    expect_age := expect_age + 1;
  endif;

  pipeline_free := stage_1 = NONE & stage_2 = NONE & stage_3 = NONE;
  accept := request_valid & ready;
  if accept then
    assert pipeline_free "request taken with a lookup in the pipeline";
  endif;
  start_scrub := scrub_pending & pipeline_free & sweeping = 0 & !sweep_tail & !accept
                 & (SCRUB_FIRST | !request_valid);

  -- compare stage
  hit := false;
  scrub_due := false;
  next_allocations := allocations;
  undefine result;
  undefine ref;
  if stage_3 = LOOKUP then
    result := read_q;
    hit := is_hit(read_q, request_tag);
    if hit then
      ref := read_q[choose_way(read_q, request_tag)].count;
    else
      ref := allocations;
    endif;
    update(result, request_tag, hit);
    if !hit then
      next_allocations := (allocations + 1) % COUNT_SPACE;
      scrub_due := next_allocations % SCRUB_PERIOD = 0;
    endif;
  elsif stage_3 = SCRUB then
    result := read_q;
    scrub(result);
  endif;

  -- read register
  if stage_2 != NONE then
    read_q := read_data;
  else
    undefine read_q;
  endif;

  -- SRAM
  if sram_ce then
    read_data := memory;
    if sram_we then
      assert is_permutation(write_data) "ranks written are not a permutation";
      memory := write_data;
    endif;
  else
    undefine read_data;
  endif;

  -- SRAM inputs
  if sweeping > 0 then
    sram_ce := true;
    sram_we := true;
    for w: way_t do
      write_data[w].valid := false;
      undefine write_data[w].tag;
      undefine write_data[w].count;
      write_data[w].rank := w;
    endfor;
    assert !accept "request taken during the reset sweep";
    assert !start_scrub "scrub during the reset sweep";
  elsif accept | start_scrub then
    assert stage_3 = NONE "SRAM read and write-back in one cycle";
    sram_ce := true;
    sram_we := false;
    undefine write_data;
  elsif stage_3 != NONE then
    sram_ce := true;
    sram_we := true;
    write_data := result;
  else
    sram_ce := false;
    sram_we := false;
    undefine write_data;
  endif;

  -- response register
  response_valid := stage_3 = LOOKUP;
  if stage_3 = LOOKUP then
    response_hit := hit;
    response_ref := ref;
  else
    undefine response_hit;
    undefine response_ref;
  endif;

  -- counters
  allocations := next_allocations;
  if scrub_due then
    assert !scrub_pending "scrub due while one is still pending";
    scrub_pending := true;
  endif;
  if start_scrub then
    scrub_pending := false;
  endif;

  -- ready
  if sweeping > 0 then
    ready := !SWEEP_GUARD;
    sweep_tail := sweeping = 1;
    sweeping := sweeping - 1;
  elsif sweep_tail then
    ready := true;
    sweep_tail := false;
  elsif accept | start_scrub then
    ready := false;
  elsif stage_3 != NONE then
    ready := !(SCRUB_FIRST & scrub_pending);
  elsif !READY_AFTER_WRITE & stage_2 != NONE then
    ready := true;
  endif;

  -- stages
  if stage_3 != NONE then
    undefine request_tag;
  endif;
  stage_3 := stage_2;
  stage_2 := stage_1;
  if accept then
    stage_1 := LOOKUP;
    request_tag := request_held;
  elsif start_scrub then
    stage_1 := SCRUB;
  else
    stage_1 := NONE;
  endif;

  -- reference index
  if accept then
    expect_hit := is_hit(shadow, request_held);
    if expect_hit then
      expect_ref := shadow[choose_way(shadow, request_held)].count;
    else
      expect_ref := allocations;
    endif;
    -- the rule is applied with the count as the compare stage will see it
    update(shadow, request_held, expect_hit);
    expect_age := 1;
  elsif start_scrub then
    scrub(shadow);
  endif;

  -- hub
  if accept then
    request_valid := false;
    undefine request_held;
  endif;
  if !request_valid & new_request then
    request_valid := true;
    request_held := new_tag;
  endif;
end;

ruleset t: tag_t do
  rule "cycle with a new request"
    !request_valid
  ==>
  begin
    clock(true, t);
  end;
end;

rule "cycle"
  true
==>
var
  none: tag_t;
begin
  undefine none;
  clock(false, none);
end;

startstate
begin
  undefine memory;
  undefine read_data;
  sram_ce := false;
  sram_we := false;
  undefine write_data;
  sweeping := SWEEP_WRITES;
  sweep_tail := false;
  ready := false;
  stage_1 := NONE;
  stage_2 := NONE;
  stage_3 := NONE;
  undefine request_tag;
  undefine read_q;
  allocations := 0;
  scrub_pending := false;
  response_valid := false;
  undefine response_hit;
  undefine response_ref;
  request_valid := false;
  undefine request_held;
  for w: way_t do
    shadow[w].valid := false;
    undefine shadow[w].tag;
    undefine shadow[w].count;
    shadow[w].rank := w;
  endfor;
  expect_age := 0;
  undefine expect_hit;
  undefine expect_ref;
end;

-- properties
invariant "ranks are a permutation"
  sweeping > 0 | sweep_tail | sram_we | is_permutation(memory);

invariant "ready is low from acceptance to write-back"
  (stage_1 = NONE & stage_2 = NONE & stage_3 = NONE) | !ready;

invariant "the array holds the index once the write is done"
  sweeping > 0 | sram_ce | stage_1 != NONE | stage_2 != NONE | stage_3 != NONE
  | forall w: way_t do
      memory[w].valid = shadow[w].valid & memory[w].rank = shadow[w].rank
      & (!memory[w].valid
         | (memory[w].tag = shadow[w].tag & memory[w].count = shadow[w].count))
    endforall;

liveness "the shard can take a request"
  ready;
