-- Head-cell cache protocol, one port

const
  FLOWS: 2;
  BUFFERS: 6;
  -- One credit, so that the responder waits with two refills answered
  CREDITS: 1;
  SEQS: 8;
  REQUESTS: 4;
  DEPARTURES: 6;
  RESPONSES: 4;
  QUEUE: 2;

type
  flow_t: 0..FLOWS-1;
  slot_t: 0..1;
  buffer_t: scalarset(BUFFERS);
  seq_t: 0..SEQS-1;
  count_t: 0..4;
  listed_t: 0..BUFFERS;
  state_t: enum { EMPTY, VALID, PENDING };

  slot_r: record
    state: state_t;
    cell: buffer_t;
  end;

  flow_r: record
    count: count_t;
    head: slot_t;
    slot: array [slot_t] of slot_r;
    parked: boolean;
    parked_slot: slot_t;
    -- buffer manager list of the flow
    listed: listed_t;
    tail: buffer_t;
    -- reference sequence numbers
    next_enq: seq_t;
    next_grant: seq_t;
    next_sent: seq_t;
  end;

  buffer_r: record
    free: boolean;
    flow: flow_t;
    seq: seq_t;
    link: buffer_t;
  end;

  request_r: record
    flow: flow_t;
    slot: slot_t;
    cell: buffer_t;
  end;

  departure_r: record
    flow: flow_t;
    cell: buffer_t;
    held: boolean;
  end;

  response_r: record
    valid: boolean;
    flow: flow_t;
    slot: slot_t;
    cell: buffer_t;
  end;

var
  flows: array [flow_t] of flow_r;
  buffers: array [buffer_t] of buffer_r;
  requests: array [0..REQUESTS-1] of request_r;
  request_count: 0..REQUESTS;
  departures: array [0..DEPARTURES-1] of departure_r;
  departure_count: 0..DEPARTURES;
  responder: array [0..RESPONSES-1] of response_r;
  response_queue: array [0..QUEUE-1] of response_r;
  response_count: 0..CREDITS;
  credits: 0..CREDITS;

function limit(f: flow_t): count_t;
begin
  if f = 0 then return 4; else return 2; end;
end;

function next_seq(s: seq_t): seq_t;
begin
  return (s + 1) % SEQS;
end;

function pending_slots(f: flow_t): 0..2;
var n: 0..2;
begin
  n := 0;
  for s: slot_t do
    if flows[f].slot[s].state = PENDING then n := n + 1; end;
  end;
  return n;
end;

function held_slots(f: flow_t): 0..2;
var n: 0..2;
begin
  n := 0;
  for s: slot_t do
    if flows[f].slot[s].state != EMPTY then n := n + 1; end;
  end;
  return n;
end;

function refills_for(f: flow_t; s: slot_t): 0..3;
var n: 0..3;
begin
  n := 0;
  for i: 0..REQUESTS-1 do
    if i < request_count & requests[i].flow = f & requests[i].slot = s then n := n + 1; end;
  end;
  for i: 0..RESPONSES-1 do
    if responder[i].valid & responder[i].flow = f & responder[i].slot = s then n := n + 1; end;
  end;
  for i: 0..QUEUE-1 do
    if i < response_count & response_queue[i].flow = f & response_queue[i].slot = s then
      n := n + 1;
    end;
  end;
  return n;
end;

function owned_by(f: flow_t): listed_t;
var n: listed_t;
begin
  n := 0;
  for b: buffer_t do
    if !buffers[b].free & buffers[b].flow = f then n := n + 1; end;
  end;
  return n;
end;

function queued_departures(f: flow_t): listed_t;
var n: listed_t;
begin
  n := 0;
  for i: 0..DEPARTURES-1 do
    if i < departure_count & departures[i].flow = f then n := n + 1; end;
  end;
  return n;
end;

function drained(): boolean;
begin
  for f: flow_t do
    if flows[f].count != 0 then return false; end;
  end;
  for i: 0..RESPONSES-1 do
    if responder[i].valid then return false; end;
  end;
  return request_count = 0 & departure_count = 0 & response_count = 0;
end;

startstate "after init"
begin
  for f: flow_t do
    flows[f].count := 0;
    flows[f].head := 0;
    for s: slot_t do
      flows[f].slot[s].state := EMPTY;
      undefine flows[f].slot[s].cell;
    end;
    flows[f].parked := false;
    undefine flows[f].parked_slot;
    flows[f].listed := 0;
    undefine flows[f].tail;
    flows[f].next_enq := 0;
    flows[f].next_grant := 0;
    flows[f].next_sent := 0;
  end;
  for b: buffer_t do
    buffers[b].free := true;
    undefine buffers[b].flow;
    undefine buffers[b].seq;
    undefine buffers[b].link;
  end;
  undefine requests;
  request_count := 0;
  undefine departures;
  departure_count := 0;
  for i: 0..RESPONSES-1 do
    responder[i].valid := false;
    undefine responder[i].flow;
    undefine responder[i].slot;
    undefine responder[i].cell;
  end;
  undefine response_queue;
  response_count := 0;
  credits := CREDITS;
end;

-- Enqueue: the buffer manager links the cell, the partition decides whether to cache it
ruleset f: flow_t; b: buffer_t do
  rule "enqueue"
    buffers[b].free & flows[f].count < limit(f)
  ==>
  var old: count_t;
  begin
    buffers[b].free := false;
    buffers[b].flow := f;
    buffers[b].seq := flows[f].next_enq;
    undefine buffers[b].link;
    if flows[f].listed > 0 then
      buffers[flows[f].tail].link := b;
    end;
    flows[f].tail := b;
    flows[f].listed := flows[f].listed + 1;
    flows[f].next_enq := next_seq(flows[f].next_enq);

    old := flows[f].count;
    flows[f].count := old + 1;
    if old = 0 then
      assert !flows[f].parked "activation of a parked flow";
      assert flows[f].slot[flows[f].head].state = EMPTY "activation into an occupied head slot";
      flows[f].slot[flows[f].head].state := VALID;
      flows[f].slot[flows[f].head].cell := b;
    elsif old = 1 then
      assert flows[f].slot[1 - flows[f].head].state = EMPTY "second cell into an occupied slot";
      flows[f].slot[1 - flows[f].head].state := VALID;
      flows[f].slot[1 - flows[f].head].cell := b;
    end;
  end;
end;

-- Grant: read the head slot, request a refill when more than one cell stays
ruleset f: flow_t do
  rule "grant"
    flows[f].count > 0 & !flows[f].parked &
    departure_count < DEPARTURES & request_count < REQUESTS
  ==>
  var h: slot_t;
      cell: buffer_t;
      before: count_t;
  begin
    h := flows[f].head;
    assert flows[f].slot[h].state = VALID "grant of a flow whose head slot holds no cell";
    cell := flows[f].slot[h].cell;
    assert !buffers[cell].free & buffers[cell].flow = f "departing cell owned by another flow";
    assert buffers[cell].seq = flows[f].next_grant "departing cell out of order";
    flows[f].next_grant := next_seq(flows[f].next_grant);

    before := flows[f].count;
    flows[f].count := before - 1;
    undefine flows[f].slot[h].cell;
    if before >= 3 then
      flows[f].slot[h].state := PENDING;
      requests[request_count].flow := f;
      requests[request_count].slot := h;
      requests[request_count].cell := cell;
      request_count := request_count + 1;
    else
      flows[f].slot[h].state := EMPTY;
    end;

    departures[departure_count].flow := f;
    departures[departure_count].cell := cell;
    departures[departure_count].held := before >= 3;
    departure_count := departure_count + 1;

    h := 1 - h;
    flows[f].head := h;
    if flows[f].count > 0 & flows[f].slot[h].state != VALID then
      assert flows[f].slot[h].state = PENDING "next head neither cached nor requested";
      flows[f].parked := true;
      flows[f].parked_slot := h;
    end;
  end;
end;

-- Lane takes the oldest request: the walk is resolved now, req_accept releases its departure
rule "accept request"
  request_count > 0
==>
var request: request_r;
    second: buffer_t;
    third: buffer_t;
    placed: boolean;
    released: boolean;
begin
  request := requests[0];
  for i: 0..REQUESTS-2 do
    requests[i] := requests[i + 1];
  end;
  undefine requests[REQUESTS-1];
  request_count := request_count - 1;

  assert !buffers[request.cell].free & buffers[request.cell].flow = request.flow
    "refill request names a freed or reused cell";
  assert !isundefined(buffers[request.cell].link) "walk ends after one link";
  second := buffers[request.cell].link;
  assert !buffers[second].free & buffers[second].flow = request.flow
    "walk passes through another flow";
  assert !isundefined(buffers[second].link) "walk ends after two links";
  third := buffers[second].link;
  assert !buffers[third].free & buffers[third].flow = request.flow
    "walk ends in another flow";
  assert buffers[third].seq = (buffers[request.cell].seq + 2) % SEQS
    "walk returns the wrong cell";

  placed := false;
  for i: 0..RESPONSES-1 do
    if !placed & !responder[i].valid then
      responder[i].valid := true;
      responder[i].flow := request.flow;
      responder[i].slot := request.slot;
      responder[i].cell := third;
      placed := true;
    end;
  end;
  assert placed "responder holds more than four requests";

  released := false;
  for i: 0..DEPARTURES-1 do
    if !released & i < departure_count then
      if departures[i].held then
        assert departures[i].flow = request.flow & departures[i].cell = request.cell
          "req_accept does not match the oldest held departure";
        departures[i].held := false;
        released := true;
      end;
    end;
  end;
  assert released "req_accept with no departure waiting";
end;

-- Responder sends any answered request it holds a credit for
ruleset j: 0..RESPONSES-1 do
  rule "send response"
    responder[j].valid & credits > 0
  ==>
  begin
    credits := credits - 1;
    response_queue[response_count] := responder[j];
    response_count := response_count + 1;
    responder[j].valid := false;
    undefine responder[j].flow;
    undefine responder[j].slot;
    undefine responder[j].cell;
  end;
end;

-- Top writes the response into its slot, reports it, and returns the credit
rule "take response"
  response_count > 0
==>
var response: response_r;
    f: flow_t;
    s: slot_t;
begin
  response := response_queue[0];
  for i: 0..QUEUE-2 do
    response_queue[i] := response_queue[i + 1];
  end;
  undefine response_queue[QUEUE-1];
  response_count := response_count - 1;
  credits := credits + 1;

  f := response.flow;
  s := response.slot;
  assert flows[f].slot[s].state = PENDING "unexpected response";
  assert buffers[response.cell].flow = f "response carries another flow's cell";
  flows[f].slot[s].state := VALID;
  flows[f].slot[s].cell := response.cell;
  if flows[f].parked & flows[f].parked_slot = s then
    flows[f].parked := false;
    undefine flows[f].parked_slot;
  end;
end;

-- MAC sends the oldest released departure and the buffer manager frees its cell
rule "send cell"
  departure_count > 0 & !departures[0].held
==>
var departure: departure_r;
    f: flow_t;
begin
  departure := departures[0];
  for i: 0..DEPARTURES-2 do
    departures[i] := departures[i + 1];
  end;
  undefine departures[DEPARTURES-1];
  departure_count := departure_count - 1;

  f := departure.flow;
  assert buffers[departure.cell].flow = f & buffers[departure.cell].seq = flows[f].next_sent
    "cell sent out of order, lost or twice";
  flows[f].next_sent := next_seq(flows[f].next_sent);

  flows[f].listed := flows[f].listed - 1;
  if flows[f].listed = 0 then
    undefine flows[f].tail;
  end;
  buffers[departure.cell].free := true;
  undefine buffers[departure.cell].flow;
  undefine buffers[departure.cell].seq;
  undefine buffers[departure.cell].link;
end;

-- Counts and reference order agree
invariant "count matches cells enqueued and not granted"
  forall f: flow_t do
    flows[f].count = (flows[f].next_enq + SEQS - flows[f].next_grant) % SEQS
  end;

invariant "every cell is listed until sent"
  forall f: flow_t do
    owned_by(f) = flows[f].listed &
    flows[f].listed = flows[f].count + queued_departures(f)
  end;

-- Slot ownership and data
invariant "min(count, 2) cells cached or requested"
  forall f: flow_t do
    held_slots(f) = (flows[f].count < 2 ? flows[f].count : 2)
  end;

invariant "cached cells are the flow's next two in order"
  forall f: flow_t do
    forall s: slot_t do
      flows[f].slot[s].state = VALID ->
        (!buffers[flows[f].slot[s].cell].free &
         buffers[flows[f].slot[s].cell].flow = f &
         buffers[flows[f].slot[s].cell].seq =
           (s = flows[f].head ? flows[f].next_grant : next_seq(flows[f].next_grant)))
    end
  end;

invariant "exactly one refill in flight per pending slot"
  forall f: flow_t do
    forall s: slot_t do
      refills_for(f, s) = (flows[f].slot[s].state = PENDING ? 1 : 0)
    end
  end;

invariant "parked exactly when the head slot is awaited"
  forall f: flow_t do
    flows[f].parked =
      (flows[f].count > 0 & flows[f].slot[flows[f].head].state != VALID) &
    (flows[f].parked -> flows[f].parked_slot = flows[f].head)
  end;

invariant "credits conserved"
  credits + response_count = CREDITS;

-- Progress from every state
liveness "every queue can drain"
  drained();

-- Reachability of the cases the protocol exists for
cover "two refills outstanding"
  exists f: flow_t do pending_slots(f) = 2 end;

cover "flow parked"
  exists f: flow_t do flows[f].parked end;

cover "response after the second departure"
  exists i: 0..QUEUE-1 do
    i < response_count &
    flows[response_queue[i].flow].parked &
    flows[response_queue[i].flow].parked_slot = response_queue[i].slot
  end;

cover "responses out of order"
  exists i: 0..QUEUE-1 do
    i < response_count &
    flows[response_queue[i].flow].slot[flows[response_queue[i].flow].head].state = PENDING &
    response_queue[i].slot != flows[response_queue[i].flow].head &
    refills_for(response_queue[i].flow, flows[response_queue[i].flow].head) = 1 &
    !(exists k: 0..QUEUE-1 do
        k < response_count &
        response_queue[k].flow = response_queue[i].flow &
        response_queue[k].slot = flows[response_queue[i].flow].head
      end)
  end;

cover "responder waits for a credit"
  credits = 0 & exists i: 0..RESPONSES-1 do responder[i].valid end;
