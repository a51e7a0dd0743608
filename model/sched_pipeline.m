-- Partition grant-to-reinsertion pipeline, one descriptor bank

const
  FLOWS: 3;
  MAX_COUNT: 2;
  QUEUE_DEPTH: 8;
  TABLE: 4;
  ENQ_DEPTH: 2;
  HEAD_LATENCY: 6;
  RELEASE_READY: HEAD_LATENCY + 5;
  REINSERT_AGE: 13;
  VERSIONS: 2;
  -- Input budgets per run keep the liveness proof within a minute
  ENQUEUES: 3;
  WEIGHTS: 1;

type
  flow_t: 0..FLOWS-1;
  link_t: 0..FLOWS;
  count_t: 0..MAX_COUNT;
  version_t: 0..VERSIONS-1;
  age_t: 0..15;
  op_t: enum { NO_OP, GRANT_OP, TAIL_OP, PARKED_OP, WEIGHT_OP, ENQUEUE_OP };
  place_t: enum { IDLE, WAITING, BUCKET, FLIGHT, PARKED };

  row_r: record
    count: count_t;
    weight: 0..1;
    tag: version_t;
    link: link_t;
  end;

  entry_r: record
    valid: boolean;
    flow: flow_t;
    count: count_t;
    weight: 0..1;
    tag: version_t;
    age: age_t;
  end;

  write_r: record
    flow: flow_t;
    row: row_r;
  end;

  modify_r: record
    kind: op_t;
    flow: flow_t;
    bank_row: row_r;
    new_flow: flow_t;
    weight: 0..1;
  end;

  insert_r: record
    valid: boolean;
    flow: flow_t;
    reinsert: boolean;
    age: age_t;
  end;

var
  second: boolean;
  bank: array [flow_t] of row_r;
  queue: array [0..QUEUE_DEPTH-1] of write_r;
  queued: 0..QUEUE_DEPTH;
  modify: modify_r;
  table: array [0..TABLE-1] of entry_r;

  -- current bucket registers
  bucket_count: 0..FLOWS;
  bucket_head: link_t;
  bucket_tail: link_t;
  bucket_next: link_t;

  -- request queues in front of the bank and the insert unit
  enqueues: array [0..ENQ_DEPTH-1] of flow_t;
  enqueue_count: 0..ENQ_DEPTH;
  weight_pending: boolean;
  weight_flow: flow_t;
  weight_value: 0..1;
  parked_reads: array [flow_t] of boolean;
  wakes: array [flow_t] of boolean;
  activations: array [flow_t] of boolean;
  reinsert_request: insert_r;
  insert_stage: insert_r;
  tail_request: insert_r;
  tail_new: flow_t;

  -- reference model
  ref_count: array [flow_t] of count_t;
  ref_weight: array [flow_t] of 0..1;
  ref_tag: array [flow_t] of version_t;
  place: array [flow_t] of place_t;
  ghost: array [0..FLOWS-1] of link_t;
  ghost_count: 0..FLOWS;
  enqueues_left: 0..ENQUEUES;
  weights_left: 0..WEIGHTS;

-- Newest image of a row: write queue over bank
function image(f: flow_t): row_r;
var r: row_r;
begin
  r := bank[f];
  for i: 0..QUEUE_DEPTH-1 do
    if i < queued & queue[i].flow = f then r := queue[i].row; end;
  end;
  return r;
end;

function committed_matches(f: flow_t): boolean;
var r: row_r;
begin
  r := image(f);
  return r.count = ref_count[f] & r.weight = ref_weight[f] & r.tag = ref_tag[f];
end;

function in_table(f: flow_t): boolean;
begin
  for i: 0..TABLE-1 do
    if table[i].valid & table[i].flow = f then return true; end;
  end;
  return false;
end;

function table_index(f: flow_t): 0..TABLE-1;
begin
  for i: 0..TABLE-1 do
    if table[i].valid & table[i].flow = f then return i; end;
  end;
  error "flow not in the in-flight table";
end;

function in_ghost(f: flow_t): boolean;
begin
  for i: 0..FLOWS-1 do
    if i < ghost_count & ghost[i] = f then return true; end;
  end;
  return false;
end;

function owned(f: flow_t): boolean;
begin
  return in_table(f) | (modify.kind = GRANT_OP & modify.flow = f);
end;

function release_due(): boolean;
begin
  if !second then return false; end;
  for i: 0..TABLE-1 do
    if table[i].valid & table[i].age + 1 >= RELEASE_READY then return true; end;
  end;
  return false;
end;

function table_used(): 0..TABLE;
var n: 0..TABLE;
begin
  n := 0;
  for i: 0..TABLE-1 do
    if table[i].valid then n := n + 1; end;
  end;
  return n;
end;

function enqueued_for(f: flow_t): 0..ENQ_DEPTH+1;
var n: 0..ENQ_DEPTH+1;
begin
  n := 0;
  for i: 0..ENQ_DEPTH-1 do
    if i < enqueue_count & enqueues[i] = f then n := n + 1; end;
  end;
  if modify.kind = ENQUEUE_OP & modify.flow = f then n := n + 1; end;
  return n;
end;

function bank_load(): 0..QUEUE_DEPTH+TABLE+1;
begin
  return queued + table_used() + (modify.kind != NO_OP ? 1 : 0);
end;

function drained(): boolean;
begin
  for f: flow_t do
    if ref_count[f] != 0 | place[f] != IDLE then return false; end;
  end;
  return enqueue_count = 0 & modify.kind = NO_OP & !weight_pending;
end;

-- Push a row into the write queue; a newer image replaces a queued one, never the head
procedure push(f: flow_t; r: row_r);
var merged: boolean;
begin
  merged := false;
  for i: 1..QUEUE_DEPTH-1 do
    if !merged & i < queued & queue[i].flow = f then
      queue[i].row := r;
      merged := true;
    end;
  end;
  if !merged then
    assert queued < QUEUE_DEPTH "write queue overflow";
    queue[queued].flow := f;
    queue[queued].row := r;
    queued := queued + 1;
  end;
end;

procedure drain();
begin
  bank[queue[0].flow] := queue[0].row;
  for i: 0..QUEUE_DEPTH-2 do
    if i + 1 < queued then queue[i] := queue[i + 1]; end;
  end;
  queued := queued - 1;
  undefine queue[queued];
end;

procedure ghost_append(f: flow_t);
begin
  ghost[ghost_count] := f;
  ghost_count := ghost_count + 1;
end;

procedure ghost_pop();
begin
  for i: 0..FLOWS-2 do
    ghost[i] := ghost[i + 1];
  end;
  ghost[FLOWS-1] := FLOWS;
  ghost_count := ghost_count - 1;
end;

startstate "after init sweep"
begin
  second := false;
  for f: flow_t do
    bank[f].count := 0;
    bank[f].weight := 0;
    bank[f].tag := 0;
    bank[f].link := FLOWS;
    ref_count[f] := 0;
    ref_weight[f] := 0;
    ref_tag[f] := 0;
    place[f] := IDLE;
    parked_reads[f] := false;
    wakes[f] := false;
    activations[f] := false;
  end;
  undefine queue;
  queued := 0;
  modify.kind := NO_OP;
  undefine modify.flow;
  undefine modify.bank_row;
  undefine modify.new_flow;
  undefine modify.weight;
  for i: 0..TABLE-1 do
    table[i].valid := false;
    undefine table[i].flow;
    undefine table[i].count;
    undefine table[i].weight;
    undefine table[i].tag;
    undefine table[i].age;
  end;
  bucket_count := 0;
  bucket_head := FLOWS;
  bucket_tail := FLOWS;
  bucket_next := FLOWS;
  undefine enqueues;
  enqueue_count := 0;
  weight_pending := false;
  undefine weight_flow;
  undefine weight_value;
  reinsert_request.valid := false;
  undefine reinsert_request.flow;
  undefine reinsert_request.reinsert;
  undefine reinsert_request.age;
  insert_stage := reinsert_request;
  tail_request := reinsert_request;
  undefine tail_new;
  for i: 0..FLOWS-1 do
    ghost[i] := FLOWS;
  end;
  ghost_count := 0;
  enqueues_left := ENQUEUES;
  weights_left := WEIGHTS;
end;

-- One core cycle. The parameters are this cycle's inputs: an enqueue word, a weight command,
-- whether the port lets the select grant, which parked flow's refill is reported, and whether
-- a releasing flow's new head cell is present.
ruleset enq: 0..FLOWS; cmd: 0..FLOWS; go: boolean; report: 0..FLOWS;
        cached: boolean do
rule "cycle"
  (enq = FLOWS | (enqueues_left > 0 & enqueue_count < ENQ_DEPTH &
                  ref_count[enq] + enqueued_for(enq) < MAX_COUNT)) &
  (cmd = FLOWS | (weights_left > 0 & !weight_pending)) &
  (report = FLOWS | (place[report] = PARKED & !parked_reads[report])) &
  (cached | release_due())
==>
var read_kind: op_t;
    read_flow: flow_t;
    read_new: flow_t;
    row: row_r;
    e: 0..TABLE-1;
    grant_flow: flow_t;
    released: boolean;
    rel: 0..TABLE-1;
    chosen: insert_r;
    old_tail: link_t;
    old_count: 0..FLOWS;
begin
  -- Inputs arrive
  if enq != FLOWS then
    enqueues[enqueue_count] := enq;
    enqueue_count := enqueue_count + 1;
    enqueues_left := enqueues_left - 1;
  end;
  if cmd != FLOWS then
    weights_left := weights_left - 1;
    weight_pending := true;
    weight_flow := cmd;
    weight_value := 1 - ref_weight[cmd];
  end;
  if report != FLOWS then
    parked_reads[report] := true;
  end;

  -- Count cycles since each grant
  for i: 0..TABLE-1 do
    if table[i].valid & table[i].age < 15 then table[i].age := table[i].age + 1; end;
  end;
  if reinsert_request.valid then
    reinsert_request.age := reinsert_request.age + 1;
  end;
  if insert_stage.valid & insert_stage.reinsert then
    insert_stage.age := insert_stage.age + 1;
  end;

  -- Modify stage: the op read last cycle sees its row with queued writes on top
  if modify.kind != NO_OP then
    row := modify.bank_row;
    for i: 0..QUEUE_DEPTH-1 do
      if i < queued & queue[i].flow = modify.flow then row := queue[i].row; end;
    end;

    switch modify.kind
    case GRANT_OP:
      assert row.count = ref_count[modify.flow] + 1 "grant read a stale count";
      assert row.weight = ref_weight[modify.flow] "grant read a stale weight";
      assert row.tag = ref_tag[modify.flow] "grant read a stale tag";
      e := 0;
      while table[e].valid do e := e + 1; end;
      table[e].valid := true;
      table[e].flow := modify.flow;
      table[e].count := row.count - 1;
      table[e].weight := row.weight;
      table[e].tag := row.tag;
      table[e].age := 1;
      -- Successor from the link when no register held it
      if bucket_count > 0 & bucket_head = FLOWS then
        assert row.link = ghost[0] "grant read a stale link";
        bucket_head := row.link;
      end;

    case TAIL_OP:
      if !in_table(modify.flow) then
        row.link := modify.new_flow;
        push(modify.flow, row);
      end;

    case PARKED_OP:
      wakes[modify.flow] := true;

    case WEIGHT_OP:
      ref_weight[modify.flow] := modify.weight;
      if in_table(modify.flow) then
        table[table_index(modify.flow)].weight := modify.weight;
      else
        row.weight := modify.weight;
        push(modify.flow, row);
      end;

    case ENQUEUE_OP:
      ref_count[modify.flow] := ref_count[modify.flow] + 1;
      if in_table(modify.flow) then
        e := table_index(modify.flow);
        table[e].count := table[e].count + 1;
      else
        assert row.count + 1 = ref_count[modify.flow] "enqueue read a stale count";
        if row.count = 0 then
          assert place[modify.flow] = IDLE "activation of a flow that is scheduled";
          activations[modify.flow] := true;
          place[modify.flow] := WAITING;
        end;
        row.count := row.count + 1;
        push(modify.flow, row);
      end;
    else
    end;
    modify.kind := NO_OP;
    undefine modify.flow;
    undefine modify.bank_row;
    undefine modify.new_flow;
    undefine modify.weight;
  end;

  -- Release, second cycle: write the row back and decide reinsertion, park or idle
  released := false;
  if second then
    for i: 0..TABLE-1 do
      if !released & table[i].valid & table[i].age >= RELEASE_READY then
        released := true;
        rel := i;
      end;
    end;
  end;
  if released then
    grant_flow := table[rel].flow;
    assert table[rel].count = ref_count[grant_flow] "release lost a count update";
    assert table[rel].weight = ref_weight[grant_flow] "release lost a weight update";
    ref_tag[grant_flow] := (table[rel].tag + 1) % VERSIONS;
    row.count := table[rel].count;
    row.weight := table[rel].weight;
    row.tag := ref_tag[grant_flow];
    row.link := FLOWS;
    push(grant_flow, row);
    if table[rel].count = 0 then
      place[grant_flow] := IDLE;
    elsif cached then
      reinsert_request.valid := true;
      reinsert_request.flow := grant_flow;
      reinsert_request.reinsert := true;
      reinsert_request.age := table[rel].age;
      place[grant_flow] := WAITING;
    else
      place[grant_flow] := PARKED;
    end;
    table[rel].valid := false;
    undefine table[rel].flow;
    undefine table[rel].count;
    undefine table[rel].weight;
    undefine table[rel].tag;
    undefine table[rel].age;
  end;

  -- Bank arbiter: grant read (first cycle), old-tail read (second cycle), parked, weight, enqueue
  read_kind := NO_OP;
  if !second & go & bucket_count > 0 & bucket_head != FLOWS &
     table_used() < TABLE & bank_load() <= 6 then
    read_kind := GRANT_OP;
    read_flow := bucket_head;
    assert read_flow = ghost[0] "select granted a flow that is not the bucket head";
    ghost_pop();
    place[read_flow] := FLIGHT;
    ref_count[read_flow] := ref_count[read_flow] - 1;
    bucket_count := bucket_count - 1;
    if bucket_count = 0 then
      bucket_head := FLOWS;
      bucket_tail := FLOWS;
      bucket_next := FLOWS;
    elsif bucket_next != FLOWS then
      bucket_head := bucket_next;
      bucket_next := FLOWS;
    else
      bucket_head := FLOWS;
    end;
  elsif second & tail_request.valid then
    read_kind := TAIL_OP;
    read_flow := tail_request.flow;
    read_new := tail_new;
    tail_request.valid := false;
    undefine tail_request.flow;
    undefine tail_request.reinsert;
    undefine tail_request.age;
    undefine tail_new;
  elsif bank_load() <= 4 then
    for f: flow_t do
      if read_kind = NO_OP & parked_reads[f] then
        read_kind := PARKED_OP;
        read_flow := f;
        parked_reads[f] := false;
        place[f] := WAITING;
      end;
    end;
    if read_kind = NO_OP & weight_pending then
      read_kind := WEIGHT_OP;
      read_flow := weight_flow;
      weight_pending := false;
      undefine weight_flow;
    end;
    if read_kind = NO_OP & enqueue_count > 0 then
      read_kind := ENQUEUE_OP;
      read_flow := enqueues[0];
      for i: 0..ENQ_DEPTH-2 do
        if i + 1 < enqueue_count then enqueues[i] := enqueues[i + 1]; end;
      end;
      undefine enqueues[ENQ_DEPTH-1];
      enqueue_count := enqueue_count - 1;
      undefine enqueues[enqueue_count];
    end;
  end;

  if read_kind != NO_OP then
    modify.kind := read_kind;
    modify.flow := read_flow;
    modify.bank_row := bank[read_flow];
    if read_kind = TAIL_OP then
      modify.new_flow := read_new;
    end;
    if read_kind = WEIGHT_OP then
      modify.weight := weight_value;
      undefine weight_value;
    end;
  elsif queued > 0 then
    drain();
  end;

  -- Insert placement, second cycle: append to the bucket
  if second & insert_stage.valid then
    if insert_stage.reinsert then
      assert insert_stage.age <= REINSERT_AGE "reinsertion later than 12 cycles after grant_valid";
    end;
    old_tail := bucket_tail;
    old_count := bucket_count;
    if bucket_count = 0 then
      bucket_head := insert_stage.flow;
    elsif bucket_count = 1 then
      bucket_next := insert_stage.flow;
    end;
    if bucket_count >= 1 then
      tail_request.valid := true;
      tail_request.flow := old_tail;
      tail_request.reinsert := false;
      tail_request.age := 0;
      tail_new := insert_stage.flow;
    end;
    bucket_tail := insert_stage.flow;
    bucket_count := bucket_count + 1;
    ghost_append(insert_stage.flow);
    place[insert_stage.flow] := BUCKET;
    insert_stage.valid := false;
    undefine insert_stage.flow;
    undefine insert_stage.reinsert;
    undefine insert_stage.age;
  end;

  -- Insert selection, first cycle: reinsertion, then parked flow, then activation
  if !second & !insert_stage.valid then
    chosen.valid := false;
    if reinsert_request.valid then
      chosen := reinsert_request;
      reinsert_request.valid := false;
      undefine reinsert_request.flow;
      undefine reinsert_request.reinsert;
      undefine reinsert_request.age;
    else
      for f: flow_t do
        if !chosen.valid & wakes[f] then
          chosen.valid := true;
          chosen.flow := f;
          chosen.reinsert := false;
          chosen.age := 0;
          wakes[f] := false;
        end;
      end;
      for f: flow_t do
        if !chosen.valid & activations[f] then
          chosen.valid := true;
          chosen.flow := f;
          chosen.reinsert := false;
          chosen.age := 0;
          activations[f] := false;
        end;
      end;
    end;
    if chosen.valid then
      insert_stage := chosen;
    end;
  end;

  second := !second;
end;
end;

-- Committed state matches the reference for every flow outside the table
invariant "no lost or duplicated update"
  forall f: flow_t do
    !owned(f) -> committed_matches(f)
  end;

invariant "in-flight entries match the reference"
  forall i: 0..TABLE-1 do
    table[i].valid ->
      (table[i].count = ref_count[table[i].flow] &
       table[i].weight = ref_weight[table[i].flow] &
       place[table[i].flow] = FLIGHT)
  end;

invariant "a flow with cells is scheduled exactly once"
  forall f: flow_t do
    (ref_count[f] > 0 -> place[f] != IDLE) &
    ((place[f] = BUCKET) = in_ghost(f)) &
    ((place[f] = FLIGHT) = owned(f))
  end;

invariant "bucket registers follow the list"
  bucket_count = ghost_count &
  (bucket_count > 0 -> bucket_tail = ghost[bucket_count - 1]) &
  (bucket_head != FLOWS -> bucket_head = ghost[0]) &
  (bucket_next != FLOWS -> (bucket_count >= 2 & bucket_next = ghost[1]));

liveness "every flow can drain"
  drained();

cover "enqueue merged into an in-flight entry"
  modify.kind = ENQUEUE_OP & in_table(modify.flow);

cover "weight merged into an in-flight entry"
  modify.kind = WEIGHT_OP & in_table(modify.flow);

cover "old-tail write dropped for a flow in flight"
  modify.kind = TAIL_OP & in_table(modify.flow);

cover "grant forwarded from the write queue"
  modify.kind = GRANT_OP &
  exists i: 0..QUEUE_DEPTH-1 do i < queued & queue[i].flow = modify.flow end;

cover "grant of a flow whose row has a queued old-tail write"
  modify.kind = GRANT_OP & bucket_head = FLOWS & bucket_count > 0;

cover "reinsertion in placement"
  insert_stage.valid & insert_stage.reinsert;

cover "parked flow woken"
  exists f: flow_t do wakes[f] end;

cover "two rows queued"
  queued >= 2;
