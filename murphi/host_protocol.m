const
  REQUESTS: 2;                 -- sequenced requests the host makes
  RESETS: 1;                   -- host-domain resets
  QUERIES: 2;                  -- count queries, one at start and one per reset
  NET: 2;                      -- datagrams in flight each way

type
  Count: 0..RESETS;
  Number: 0..REQUESTS + 1;     -- sequence number, or query tag of a QUERY
  Ident: 0..REQUESTS;          -- ghost, 0 for a query
  Epoch: 0..RESETS;            -- ghost, resets begun
  Op: enum { READ, WRITE, QUERY };
  Status: enum { DONE, STALE, SEQUENCE, ANSWER };
  HostState: enum { H_QUERY, H_READY, H_WAIT, H_FINISHED };
  Slot: scalarset(NET);

  Request: record
    full: boolean;
    op: Op;
    count: Count;
    seq: Number;
    id: Ident;
    epoch: Epoch;
  end;

  Response: record
    full: boolean;
    op: Op;
    status: Status;
    req_count: Count;          -- echo of the request
    seq: Number;               -- echo of the request
    count: Count;              -- reset count of the device
    last: Number;              -- QUERY answer
    id: Ident;
  end;

var
  requests: array [Slot] of Request;
  responses: array [Slot] of Response;

  host: record
    state: HostState;
    count: Count;
    next: Number;
    issued: Ident;
    op: Op;
    tag: Number;
    epoch: Epoch;
  end;

  device: record
    resetting: boolean;
    count: Count;
    last: Number;
    replay: Response;
    epoch: Epoch;
  end;

  executed: array [Ident] of boolean;

-- NETWORK HELPERS

function request_room(): boolean;
begin
  return exists s: Slot do !requests[s].full endexists;
end;

function response_room(): boolean;
begin
  return exists s: Slot do !responses[s].full endexists;
end;

procedure put_request(q: Request);
var done: boolean;
begin
  done := false;
  for s: Slot do
    if !done & !requests[s].full then
      requests[s] := q;
      done := true;
    end;
  end;
  assert done "request channel full";
end;

procedure put_response(r: Response);
var done: boolean;
begin
  done := false;
  for s: Slot do
    if !done & !responses[s].full then
      responses[s] := r;
      done := true;
    end;
  end;
  assert done "response channel full";
end;

procedure clear_request(s: Slot);
begin
  undefine requests[s];
  requests[s].full := false;
end;

procedure clear_response(s: Slot);
begin
  undefine responses[s];
  responses[s].full := false;
end;

-- REFUSALS AND ANSWERS

function refusal(q: Request; status: Status): Response;
var r: Response;
begin
  undefine r;
  r.full := true;
  r.op := q.op;
  r.status := status;
  r.req_count := q.count;
  r.seq := q.seq;
  r.count := device.count;
  r.id := q.id;
  return r;
end;

function query_answer(q: Request): Response;
var r: Response;
begin
  undefine r;
  r.full := true;
  r.op := QUERY;
  r.status := ANSWER;
  r.seq := q.seq;
  r.count := device.count;
  r.last := device.last;
  r.id := 0;
  return r;
end;

-- HOST STEPS

procedure host_next_request();
begin
  if host.issued = REQUESTS then
    host.state := H_FINISHED;
    undefine host.next;
  else
    host.state := H_READY;
  end;
  undefine host.op;
  undefine host.epoch;
end;

procedure host_requery();
begin
  assert host.tag < QUERIES "more queries than resets allow";
  host.tag := host.tag + 1;
  host.state := H_QUERY;
  undefine host.count;
  undefine host.next;
  undefine host.op;
  undefine host.epoch;
end;

-- START

startstate
begin
  for s: Slot do
    clear_request(s);
    clear_response(s);
  end;

  undefine host;
  host.state := H_QUERY;
  host.issued := 0;
  host.tag := 1;

  undefine device;
  device.resetting := false;
  device.count := 0;
  device.last := 0;
  device.replay.full := false;
  device.epoch := 0;

  for i: Ident do
    executed[i] := false;
  end;
end;

-- HOST

rule "host sends a count query"
  host.state = H_QUERY & request_room()
==>
var q: Request;
begin
  undefine q;
  q.full := true;
  q.op := QUERY;
  q.seq := host.tag;
  q.id := 0;
  q.epoch := device.epoch;
  put_request(q);
end;

ruleset op: Op do
  rule "host starts a request"
    host.state = H_READY & op != QUERY
  ==>
  begin
    host.issued := host.issued + 1;
    host.op := op;
    host.epoch := device.epoch;
    host.state := H_WAIT;
  end;
end;

rule "host sends or resends its request"
  host.state = H_WAIT & request_room()
==>
var q: Request;
begin
  q.full := true;
  q.op := host.op;
  q.count := host.count;
  q.seq := host.next;
  q.id := host.issued;
  q.epoch := host.epoch;
  put_request(q);
end;

ruleset s: Slot; adopt: boolean do
  rule "host takes a response"
    responses[s].full
  ==>
  var r: Response;
  begin
    r := responses[s];
    clear_response(s);

    if r.op = QUERY then
      if host.state = H_QUERY & r.seq = host.tag then
        host.count := r.count;
        host.next := r.last + 1;
        host_next_request();
      else
        assert r.seq <= host.tag "answer to a query not yet made";
      end;

    elsif host.state = H_WAIT & r.op = host.op & r.req_count = host.count & r.seq = host.next then
      assert r.id = host.issued "response answers another request";
      switch r.status
      case DONE:
        host.next := host.next + 1;
        host_next_request();
      case STALE:
        -- The request can never execute now, so its outcome is left to the host.
        assert device.count != host.count "stale refusal of an executable request";
        cover "host learns of a reset from a refusal" true;
        if adopt then
          host.count := r.count;
          host.next := 1;
          host_next_request();
        else
          host_requery();
        end;
      case SEQUENCE:
        error "sequence refusal of the outstanding request";
      else
        error "unexpected status";
      end;

    else
      assert r.id < host.issued | (r.id = host.issued & host.state != H_WAIT)
        "response from no earlier request";
      cover "late response discarded while a request waits" host.state = H_WAIT;
    end;
  end;
end;

rule "host idle after its last request"
  host.state = H_FINISHED
==>
begin
end;

-- DEVICE

ruleset s: Slot do
  rule "device takes a request"
    requests[s].full & (device.resetting | response_room())
  ==>
  var q: Request;
  begin
    q := requests[s];
    clear_request(s);

    if device.resetting then
      -- no port accepts a transfer in reset
      cover "request dropped in reset" true;

    elsif q.op = QUERY then
      put_response(query_answer(q));

    elsif q.count != device.count then
      cover "stale request with the expected sequence number" q.seq = device.last + 1;
      put_response(refusal(q, STALE));

    elsif q.seq = device.last + 1 then
      assert !executed[q.id] "request executed twice";
      assert q.epoch = device.epoch "request from before a reset executed";
      assert host.state = H_WAIT & host.issued = q.id "request executed after the host gave it up";
      executed[q.id] := true;
      device.last := q.seq;
      device.replay := refusal(q, DONE);
      put_response(device.replay);

    elsif q.seq = device.last & device.replay.full & q.op = device.replay.op then
      assert device.replay.id = q.id "replay answers another request";
      cover "duplicate answered by replay" true;
      put_response(device.replay);

    else
      cover "delayed duplicate refused by sequence" true;
      put_response(refusal(q, SEQUENCE));
    end;
  end;
end;

rule "host-domain reset asserts"
  !device.resetting & device.epoch < RESETS
==>
begin
  device.resetting := true;
  device.epoch := device.epoch + 1;
  device.last := 0;
  undefine device.replay;
  device.replay.full := false;
end;

rule "host-domain reset releases"
  device.resetting
==>
begin
  device.resetting := false;
  device.count := device.count + 1;
end;

-- NETWORK

ruleset s: Slot do
  rule "request lost"
    requests[s].full
  ==>
  begin
    clear_request(s);
  end;

  rule "response lost"
    responses[s].full
  ==>
  begin
    clear_response(s);
  end;

  rule "request duplicated"
    requests[s].full & request_room()
  ==>
  begin
    put_request(requests[s]);
  end;

  rule "response duplicated"
    responses[s].full & response_room()
  ==>
  begin
    put_response(responses[s]);
  end;
end;

-- PROPERTIES

invariant "host count never ahead of the device"
  (host.state = H_READY | host.state = H_WAIT) -> host.count <= device.count;

invariant "device sequence within the requests made"
  device.last <= host.issued;

liveness "host finishes"
  host.state = H_FINISHED;
