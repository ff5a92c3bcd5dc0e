const
  REQUESTS: 2;                 -- sequenced requests the host makes
  RESETS: 1;                   -- host-domain resets
  REBOOTS: 1;                  -- configurations after the first
  OPENS: 4;                    -- session numbers the host may use
  QUERIES: 4;                  -- count queries
  NET: 2;                      -- datagrams in flight each way
  OPEN_SEQUENCE: 16;           -- sequence number of every OPEN the host sends

type
  Count: 1..RESETS + 1;
  Number: 0..OPEN_SEQUENCE + REQUESTS + 1;   -- sequence number, or query tag of a QUERY
  Session: 0..OPENS;
  Ident: 0..REQUESTS;          -- ghost, 0 for a query or an open
  Epoch: 0..RESETS + REBOOTS;  -- ghost, resets and reboots begun
  Op: enum { READ, WRITE, OPEN, QUERY };
  Status: enum { DONE, STALE, SEQUENCE, NO_SESSION, ANSWER };
  HostState: enum { H_QUERY, H_OPEN, H_SETTLE, H_READY, H_WAIT, H_LIFETIME, H_FINISHED };
  Slot: scalarset(NET);

  Request: record
    full: boolean;
    op: Op;
    count: Count;
    seq: Number;
    session: Session;          -- session field, or the new session of an OPEN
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
    opened: Session;           -- OPEN: echo of the session number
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
    session: Session;
    opens: Session;            -- session numbers used so far
    wrote: boolean;            -- ghost, a write of this session has been answered
  end;

  device: record
    resetting: boolean;
    count: Count;
    session: Session;
    last: Number;
    replay: Response;
    resets: 0..RESETS;
    reboots: 0..REBOOTS;
    epoch: Epoch;
    settings: boolean;         -- ghost, a write executed since the last reset or reboot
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
  if q.op = OPEN then
    r.opened := q.session;
  end;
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

function replay_match(q: Request): boolean;
begin
  return q.seq = device.last & device.replay.full & q.op = device.replay.op
         & (q.op != OPEN | q.session = device.replay.opened);
end;

-- Every reset and every configuration closes the session and empties the replay buffer.
procedure clear_session();
begin
  device.session := 0;
  device.last := 0;
  undefine device.replay;
  device.replay.full := false;
  device.settings := false;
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

procedure host_open();
begin
  assert host.opens < OPENS "more sessions than resets and reboots allow";
  host.opens := host.opens + 1;
  host.session := host.opens;
  host.state := H_OPEN;
  host.epoch := device.epoch;
  host.wrote := false;
  undefine host.next;
  undefine host.op;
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
  host.session := 0;
  host.opens := 0;
  host.wrote := false;

  undefine device;
  device.resetting := false;
  device.count := 1;
  device.resets := 0;
  device.reboots := 0;
  device.epoch := 0;
  clear_session();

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

rule "host sends or resends its open"
  host.state = H_OPEN & request_room()
==>
var q: Request;
begin
  q.full := true;
  q.op := OPEN;
  q.count := host.count;
  q.seq := OPEN_SEQUENCE;
  q.session := host.session;
  q.id := 0;
  q.epoch := host.epoch;
  put_request(q);
end;

ruleset op: Op do
  rule "host starts a request"
    host.state = H_READY & (op = READ | op = WRITE)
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
  q.session := host.session;
  q.id := host.issued;
  q.epoch := host.epoch;
  put_request(q);
end;

-- Every datagram sent before the wait began has been delivered or lost by its end.
rule "datagram lifetime passes"
  host.state = H_LIFETIME | host.state = H_SETTLE
==>
begin
  for s: Slot do
    clear_request(s);
    clear_response(s);
  end;
  if host.state = H_SETTLE then
    host_next_request();
  elsif isundefined(host.count) then
    host_requery();
  else
    host_open();
  end;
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
        host_open();
      else
        assert r.seq <= host.tag "answer to a query not yet made";
      end;

    elsif r.op = OPEN & host.state = H_OPEN & r.req_count = host.count & r.seq = OPEN_SEQUENCE
          & r.opened = host.session then
      assert r.opened = host.session "response answers another open";
      switch r.status
      case DONE:
        -- No copy of the open may outlive the start of the session, or a
        -- configuration could let it open the session again.
        host.next := OPEN_SEQUENCE + 1;
        host.state := H_SETTLE;
      case STALE:
        -- A configuration can bring the count back, so a copy of the refused
        -- open may still execute. Its number is never used again.
        cover "stale open refused" true;
        if adopt then
          host.count := r.count;
          host_open();
        else
          host_requery();
        end;
      else
        error "open refused by sequence";
      end;

    elsif r.op != OPEN & host.state = H_WAIT & r.op = host.op & r.req_count = host.count & r.seq = host.next then
      assert r.id = host.issued "response answers another request";
      switch r.status
      case DONE:
        if host.op = WRITE then
          host.wrote := true;
        end;
        host.next := host.next + 1;
        host_next_request();
      case NO_SESSION:
        -- The request can never execute now, so its outcome is left to the host.
        assert device.session != host.session "no-session refusal of an executable request";
        cover "host learns of a reset or reboot from a refusal" true;
        host.state := H_LIFETIME;
        if adopt then
          host.count := r.count;
        else
          undefine host.count;
        end;
        undefine host.next;
        undefine host.op;
        undefine host.epoch;
      case STALE:
        error "stale refusal of a request in a session";
      case SEQUENCE:
        error "sequence refusal of the outstanding request";
      else
        error "unexpected status";
      end;

    elsif r.op = OPEN then
      assert r.opened <= host.opens "response from no earlier open";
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

    elsif q.op = OPEN then
      if q.count != device.count then
        put_response(refusal(q, STALE));
      elsif replay_match(q) then
        cover "open answered by replay" true;
        put_response(device.replay);
      elsif q.session != device.session then
        cover "open from before a reboot executed" q.epoch != device.epoch;
        device.session := q.session;
        device.last := q.seq;
        device.replay := refusal(q, DONE);
        put_response(device.replay);
      else
        put_response(refusal(q, SEQUENCE));
      end;

    elsif device.session = 0 | q.session != device.session then
      cover "request refused while no session is open" device.session = 0;
      cover "request of an earlier session refused" device.session != 0;
      put_response(refusal(q, NO_SESSION));

    elsif q.count != device.count then
      put_response(refusal(q, STALE));

    elsif q.seq = device.last + 1 then
      assert !executed[q.id] "request executed twice";
      assert !host.wrote | device.settings "settings lost without the host noticing";
      assert q.epoch = device.epoch "request from before a reset or reboot executed";
      assert host.state = H_WAIT & host.issued = q.id "request executed after the host gave it up";
      executed[q.id] := true;
      if q.op = WRITE then
        device.settings := true;
      end;
      device.last := q.seq;
      device.replay := refusal(q, DONE);
      put_response(device.replay);

    elsif replay_match(q) then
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
  !device.resetting & device.resets < RESETS
==>
begin
  device.resetting := true;
  device.resets := device.resets + 1;
  device.epoch := device.epoch + 1;
  clear_session();
end;

rule "host-domain reset releases"
  device.resetting
==>
begin
  device.resetting := false;
  device.count := device.count + 1;
end;

-- Configuration: the count starts again at 1 and the registers are at their defaults.
rule "device reconfigured"
  device.reboots < REBOOTS
==>
begin
  device.resetting := false;
  device.reboots := device.reboots + 1;
  device.epoch := device.epoch + 1;
  device.count := 1;
  clear_session();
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

invariant "device sequence within the requests made"
  device.last <= OPEN_SEQUENCE + host.issued;

liveness "host finishes"
  host.state = H_FINISHED;
