-- SIZES
const
  SETS: 3;
  VALUES: 4;              -- 2 bins x 2 values (P unsigned, C signed)
  FRAMES: 2;              -- frames per window
  FIFO_DEPTH: 1;
  QUEUE_DEPTH: 2;         -- values in the read-add-write pipeline
  READ_LATENCY: 2;        -- issue to data back, sram_clk cycles
  HOST_VALUE: VALUES - 1; -- the one sum the host reads

  -- Fault to plant for the failing runs: 0 is the design.
  -- 1 record written before the pipeline is empty, 2 rotation ignores the lock,
  -- 3 trailer taken before the pipeline is empty, 4 previous rotation (current + 1
  -- skipping only the locked set, the newest set cleared when reopened),
  -- 5 window opened in the first idle cycle with the rotation of the cycle before,
  -- 6 empty rx-invalid frame closes valid, 7 empty rx-invalid frame counted as an order fault
  BROKEN: 0;

type
  SetId: 0..SETS-1;
  SetRef: 0..SETS;         -- SETS means none
  ValueId: 0..VALUES-1;
  WordId: 0..1;
  Bit: 0..3;
  Code: 0..7;              -- three-bit sum, word 0 holds bit 0, word 1 bits 2:1
  Payload: -3..3;
  FrameNum: 0..FRAMES-1;
  Count: 0..VALUES;

  EntryKind: enum { HEADER, VALUE, TRAILER };
  Entry: record
    kind: EntryKind;
    index: FrameNum;
    first: boolean;
    last: boolean;
    payload: Payload;
    good: boolean;
    lost_before: boolean;  -- ghost, the DSP lost the entries just before this one
  end;

  FrameKind: enum { F_VALID, F_INVALID, F_EMPTY };  -- F_EMPTY: rx-invalid, no values

  RecordState: enum { R_SUMMING, R_VALID, R_INVALID };

  QueueEntry: record
    set: SetId;
    value: ValueId;
    payload: Payload;
    need_read: boolean;
    reads_issued: 0..2;
    reads_back: 0..2;
    old: Code;
    writes_issued: 0..2;
    new: Code;
  end;

  TagKind: enum { T_DRAIN, T_HOST };
  ReadTag: record
    valid: boolean;
    kind: TagKind;
    value: ValueId;
    word: WordId;
    data: Bit;
  end;

  DrainState: enum { D_INIT, D_IDLE, D_OPEN, D_VALUES, D_NEXT, D_CLOSE };
  HostState: enum { H_IDLE, H_REQUEST, H_WAIT };
  GenPhase: enum { G_HEADER, G_VALUE, G_TRAILER };

var
  -- SRAM contents
  mem: array[SetId] of array[ValueId] of array[WordId] of Bit;
  rec: array[SetId] of RecordState;

  -- drain FIFO
  fifo: array[0..FIFO_DEPTH-1] of Entry;
  fifo_count: 0..FIFO_DEPTH;

  -- controller
  dstate: DrainState;
  init_set: SetId;
  open_set: SetId;
  open_frame: FrameNum;
  open_first: boolean;
  open_last: boolean;
  open_good: boolean;
  value_count: Count;
  close_good: boolean;
  cause_frame: boolean;    -- status bit 4
  cause_order: boolean;    -- status bit 5
  window_lost: boolean;    -- ghost, the engine acted on an entry after a loss
  control_pending: boolean;
  control_state: RecordState;
  current: SetId;
  set_valid: array[SetId] of boolean;
  newest: SetRef;
  locked: SetRef;
  rotate_ahead: SetId;     -- rotation of the cycle before, defined in idle only
  idle_before: boolean;    -- idle at the start of the cycle before
  lock_request: boolean;
  unlock_request: boolean;
  queue: array[0..QUEUE_DEPTH-1] of QueueEntry;
  queue_count: 0..QUEUE_DEPTH;
  line: array[0..READ_LATENCY-1] of ReadTag;
  dsp_abort: boolean;

  -- host
  host: HostState;
  host_set: SetId;
  host_value: ValueId;
  host_word: WordId;
  host_record: boolean;
  host_checked: boolean;

  -- DSP drain source
  gen_phase: GenPhase;
  gen_frame: FrameNum;
  gen_value: Count;
  gen_last: boolean;
  gen_good: boolean;
  gen_clean: boolean;
  gen_lost: boolean;       -- ghost, entries lost since the last push
  done_valid: boolean;

  -- expected sums per set
  ghost: array[SetId] of array[ValueId] of Code;
  newest_closed: SetRef;   -- set of the last window closed valid since the SRAM reset

-- ARITHMETIC
function is_signed(v: ValueId): boolean;
begin
  return v % 2 = 1;
end;

function decode(v: ValueId; c: Code): -4..7;
begin
  if is_signed(v) & c >= 4 then return c - 8; endif;
  return c;
end;

function encode(v: ValueId; x: -7..10): Code;
var y: -7..10;
begin
  y := x;
  if is_signed(v) then
    if y > 3 then y := 3; endif;
    if y < -4 then y := -4; endif;
    if y < 0 then return y + 8; endif;
    return y;
  endif;
  if y > 7 then y := 7; endif;
  if y < 0 then y := 0; endif;
  return y;
end;

function sat_add(v: ValueId; c: Code; p: Payload): Code;
begin
  return encode(v, decode(v, c) + p);
end;

-- Frame payloads differ, so a lost, repeated or swapped frame changes P, and C saturates.
function payload_of(v: ValueId; f: FrameNum): Payload;
begin
  switch v
  case 0: if f = 0 then return 3; else return 2; endif;
  case 1: return 2;
  case 2: if f = 0 then return 1; else return 3; endif;
  else    if f = 0 then return -3; else return -2; endif;
  endswitch;
end;

function window_sum(v: ValueId): Code;
var c: Code;
begin
  c := encode(v, payload_of(v, 0));
  for f := 1 to FRAMES - 1 do
    c := encode(v, decode(v, c) + payload_of(v, f));
  endfor;
  return c;
end;

function word_of(c: Code; w: WordId): Bit;
begin
  if w = 0 then return c % 2; endif;
  return c / 2;
end;

function mem_code(s: SetId; v: ValueId): Code;
begin
  return mem[s][v][1] * 2 + mem[s][v][0];
end;

-- rotation: current + 1, current + 2, then current, skipping the locked and the newest set
function usable(s: SetId): boolean;
begin
  return (BROKEN = 2 | locked != s) & newest != s;
end;

function next_set(c: SetId): SetId;
var first: SetId;
var second: SetId;
begin
  first := (c + 1) % SETS;
  second := (c + 2) % SETS;
  if BROKEN = 4 then
    if locked = first then return second; endif;
    return first;
  endif;
  if usable(first) then return first; endif;
  if usable(second) then return second; endif;
  return c;
end;

-- FIFO
procedure fifo_pop();
var i: 0..FIFO_DEPTH;
begin
  i := 0;
  while i < FIFO_DEPTH - 1 do
    fifo[i] := fifo[i + 1];
    i := i + 1;
  end;
  undefine fifo[FIFO_DEPTH - 1];
  fifo_count := fifo_count - 1;
end;

procedure fifo_push(e: Entry);
begin
  fifo[fifo_count] := e;
  fifo_count := fifo_count + 1;
end;

procedure fifo_flush();
begin
  for i := 0 to FIFO_DEPTH - 1 do undefine fifo[i]; endfor;
  fifo_count := 0;
end;

-- PIPELINE
procedure queue_pop();
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    queue[i] := queue[i + 1];
  endfor;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

function pipeline_empty(): boolean;
begin
  return queue_count = 0;
end;

procedure sram_write_data(s: SetId; v: ValueId; w: WordId; b: Bit);
begin
  assert locked != s "write to a locked set";
  mem[s][v][w] := b;
end;

procedure sram_write_record(s: SetId; r: RecordState);
begin
  assert locked != s "record write to a locked set";
  rec[s] := r;
  -- contents of a set that is not valid are left undefined
  if r != R_VALID then
    for v: ValueId do for w: WordId do undefine mem[s][v][w]; endfor; endfor;
  endif;
end;

procedure open_window(e: Entry; s: SetId);
begin
  open_set := s;
  current := open_set;
  set_valid[open_set] := false;
  if BROKEN = 4 & newest = open_set then newest := SETS; endif;
  open_frame := 0;
  open_first := true;
  open_last := e.last;
  open_good := true;
  value_count := 0;
  cause_frame := false;
  cause_order := false;
  window_lost := false;
  control_pending := true;
  control_state := R_SUMMING;
  dstate := D_OPEN;
end;

procedure close_window(good: boolean);
begin
  close_good := good;
  dstate := D_CLOSE;
  undefine open_frame;
  undefine open_first;
  undefine open_last;
  undefine open_good;
  undefine value_count;
end;

procedure note_loss(e: Entry);
begin
  if e.lost_before then window_lost := true; endif;
end;

-- one sram_clk cycle; snapshot says whether a snapshot word claims this cycle's slot
procedure cycle(snapshot: boolean);
var issued: boolean;
var e: Entry;
var t: ReadTag;
var found: boolean;
var idle_now: boolean;
var may_open: boolean;
var rotation: SetId;
var empty: boolean;
begin
  idle_now := dstate = D_IDLE;
  may_open := idle_now & (idle_before | BROKEN = 5) & !lock_request & !unlock_request;

  -- read return
  t := line[READ_LATENCY - 1];
  for i := READ_LATENCY - 1 to 1 by -1 do line[i] := line[i - 1]; endfor;
  undefine line[0];
  line[0].valid := false;
  if t.valid then
    if t.kind = T_DRAIN then
      found := false;
      for i := 0 to QUEUE_DEPTH - 1 do
        if i < queue_count & !found then
          if queue[i].value = t.value then
            found := true;
            if t.word = 0 then
              queue[i].old := queue[i].old + t.data;
            else
              queue[i].old := queue[i].old + 2 * t.data;
            endif;
            queue[i].reads_back := queue[i].reads_back + 1;
          endif;
        endif;
      endfor;
      assert found "read data without a pipeline entry";
    else
      assert host = H_WAIT "host data without a request";
      if host_checked & locked = host_set then
        if host_record then
          assert rec[host_set] = R_VALID "locked record not valid at read";
        else
          assert t.data = word_of(ghost[host_set][host_value], host_word) "host read of a locked set differs from its frames";
        endif;
      endif;
      host := H_IDLE;
      undefine host_set; undefine host_value; undefine host_word;
      undefine host_record; undefine host_checked;
    endif;
  endif;

  -- host lock and unlock
  if unlock_request then
    locked := SETS;
    unlock_request := false;
  endif;
  if lock_request then
    if newest != SETS then locked := newest; endif;
    lock_request := false;
  endif;

  -- The rotation is registered one cycle ahead, as in sram_engine. A window
  -- opens only from the second idle cycle and not in a cycle with a lock or
  -- unlock, so that the register has seen the newest set of a valid close.
  rotation := next_set(current);

  -- arbitration: snapshot, host, record, drain write, drain read
  issued := snapshot;

  if !issued & host = H_REQUEST then
    issued := true;
    line[0].valid := true;
    line[0].kind := T_HOST;
    if host_record then
      if rec[host_set] = R_VALID then line[0].data := 1; else line[0].data := 0; endif;
    else
      if isundefined(mem[host_set][host_value][host_word]) then
        undefine line[0].data;
      else
        line[0].data := mem[host_set][host_value][host_word];
      endif;
      line[0].value := host_value;
      line[0].word := host_word;
    endif;
    host_checked := locked = host_set;
    host := H_WAIT;
  endif;

  if !issued & control_pending then
    issued := true;
    control_pending := false;
    if dstate = D_INIT then
      sram_write_record(init_set, R_INVALID);
      if init_set = SETS - 1 then
        dstate := D_IDLE;
        undefine init_set;
      else
        init_set := init_set + 1;
        control_pending := true;
      endif;
    else
      sram_write_record(open_set, control_state);
      if dstate = D_OPEN then
        for v: ValueId do undefine ghost[open_set][v]; endfor;
        dstate := D_VALUES;
      elsif dstate = D_CLOSE then
        assert !(cause_order & !window_lost) "order cause without a lost drain entry";
        assert !(window_lost & !cause_order) "lost drain entry without the order cause";
        if close_good then
          assert !cause_frame & !cause_order "valid record with a close cause";
          for v: ValueId do
            assert ghost[open_set][v] = window_sum(v) "set closed valid without the sum of its frames";
          endfor;
          set_valid[open_set] := true;
          newest := open_set;
          newest_closed := open_set;
        else
          for v: ValueId do undefine ghost[open_set][v]; endfor;
        endif;
        dstate := D_IDLE;
        undefine open_set; undefine close_good;
        undefine cause_frame; undefine cause_order; undefine window_lost;
      endif;
      undefine control_state;
    endif;
  endif;

  if !issued & queue_count > 0 then
    if !queue[0].need_read | queue[0].reads_back = 2 then
      issued := true;
      if queue[0].writes_issued = 0 then
        if queue[0].need_read then
          queue[0].new := sat_add(queue[0].value, queue[0].old, queue[0].payload);
        else
          queue[0].new := encode(queue[0].value, queue[0].payload);
        endif;
      endif;
      sram_write_data(queue[0].set, queue[0].value, queue[0].writes_issued,
                      word_of(queue[0].new, queue[0].writes_issued));
      queue[0].writes_issued := queue[0].writes_issued + 1;
      if queue[0].writes_issued = 2 then queue_pop(); endif;
    endif;
  endif;

  if !issued then
    found := false;
    for i := 0 to QUEUE_DEPTH - 1 do
      if i < queue_count & !found then
        if queue[i].need_read & queue[i].reads_issued < 2 then
          found := true;
          issued := true;
          line[0].valid := true;
          line[0].kind := T_DRAIN;
          line[0].value := queue[i].value;
          line[0].word := queue[i].reads_issued;
          line[0].data := mem[queue[i].set][queue[i].value][queue[i].reads_issued];
          queue[i].reads_issued := queue[i].reads_issued + 1;
        endif;
      endif;
    endfor;
  endif;

  -- DSP reset seen: the FIFO is already flushed
  if dsp_abort then
    dsp_abort := false;
    if dstate = D_OPEN | dstate = D_VALUES | dstate = D_NEXT then
      close_window(false);
    endif;
  endif;

  -- drain FIFO head
  if dstate = D_CLOSE & !control_pending & pipeline_empty() then
    control_pending := true;
    if close_good then control_state := R_VALID; else control_state := R_INVALID; endif;
  endif;
  if BROKEN = 1 & dstate = D_CLOSE & close_good & !control_pending then
    control_pending := true;
    if close_good then control_state := R_VALID; else control_state := R_INVALID; endif;
  endif;

  if fifo_count > 0 then
    e := fifo[0];
    switch dstate
    case D_IDLE:
      if e.kind = HEADER & e.first then
        if may_open then
          fifo_pop();
          open_window(e, rotate_ahead);
        endif;
      else
        fifo_pop();
      endif;

    case D_VALUES:
      if e.kind = VALUE then
        if value_count < VALUES & queue_count < QUEUE_DEPTH then
          fifo_pop();
          note_loss(e);
          queue[queue_count].set := open_set;
          queue[queue_count].value := value_count;
          queue[queue_count].payload := e.payload;
          queue[queue_count].need_read := !open_first;
          queue[queue_count].reads_issued := 0;
          queue[queue_count].reads_back := 0;
          queue[queue_count].writes_issued := 0;
          if open_first then
            undefine queue[queue_count].old;
          else
            queue[queue_count].old := 0;
          endif;
          undefine queue[queue_count].new;
          if open_first then
            ghost[open_set][value_count] := encode(value_count, e.payload);
          else
            ghost[open_set][value_count] := sat_add(value_count, ghost[open_set][value_count], e.payload);
          endif;
          queue_count := queue_count + 1;
          value_count := value_count + 1;
        elsif value_count = VALUES then
          fifo_pop();
          note_loss(e);
          open_good := false;
          cause_order := true;
        endif;
      elsif pipeline_empty() | (BROKEN = 3 & e.kind = TRAILER) | (BROKEN = 1 & e.kind = TRAILER & open_last) then
        if e.kind = TRAILER then
          fifo_pop();
          note_loss(e);
          if !e.good then cause_frame := true; endif;

          -- An rx-invalid frame may come without values. Only a frame with
          -- some values, or with none and an rx-valid trailer, is short.
          empty := value_count = 0 & !e.good;
          if value_count < VALUES & (!empty | BROKEN = 7) then cause_order := true; endif;
          cover "empty rx-invalid frame closes a window" empty & open_first;
          cover "empty rx-invalid frame after a full frame" empty & !open_first;
          cover "short frame with values" value_count > 0 & value_count < VALUES;
          cover "rx-valid trailer with no values" value_count = 0 & e.good;

          if BROKEN = 6 & empty then
            close_window(true);
          elsif !(open_good & e.good & value_count = VALUES) then
            close_window(false);
          elsif open_last then
            close_window(true);
          else
            dstate := D_NEXT;
            open_frame := open_frame + 1;
            undefine open_last;
            undefine value_count;
          endif;

          -- A frame without values lets the DSP reach the next trailer while
          -- this window still closes, so done_valid is checked here and not at
          -- the status write.
          if dstate = D_CLOSE then
            if close_good then
              assert done_valid "set closed valid for a window the DSP did not finish";
            endif;
          endif;
        else
          -- header with no trailer before it
          note_loss(e);
          cause_order := true;
          close_window(false);
        endif;
      endif;

    case D_NEXT:
      if e.kind = HEADER & !e.first & e.index = open_frame then
        fifo_pop();
        note_loss(e);
        dstate := D_VALUES;
        open_first := false;
        open_last := e.last;
        value_count := 0;
      elsif e.kind = HEADER & e.first then
        note_loss(e);
        cause_order := true;
        close_window(false);
      else
        fifo_pop();
        note_loss(e);
        cause_order := true;
        close_window(false);
      endif;

    else
    endswitch;
  endif;

  -- rotation register
  if dstate = D_IDLE then
    rotate_ahead := rotation;
    idle_before := idle_now;
  else
    undefine rotate_ahead;
    idle_before := false;
  endif;
end;

-- RESET
procedure controller_reset();
begin
  fifo_flush();
  dstate := D_INIT;
  init_set := 0;
  control_pending := true;
  undefine control_state;
  undefine open_set; undefine open_frame; undefine open_first;
  undefine open_last; undefine open_good; undefine value_count; undefine close_good;
  undefine cause_frame; undefine cause_order; undefine window_lost;
  current := SETS - 1;
  for s: SetId do set_valid[s] := false; endfor;
  newest := SETS;
  newest_closed := SETS;
  locked := SETS;
  undefine rotate_ahead;
  idle_before := false;
  lock_request := false;
  unlock_request := false;
  for i := 0 to QUEUE_DEPTH - 1 do undefine queue[i]; endfor;
  queue_count := 0;
  for i := 0 to READ_LATENCY - 1 do undefine line[i]; line[i].valid := false; endfor;
  dsp_abort := false;
  -- an outstanding host read is answered with an error
  host := H_IDLE;
  undefine host_set; undefine host_value; undefine host_word;
  undefine host_record; undefine host_checked;
  for s: SetId do for v: ValueId do undefine ghost[s][v]; endfor; endfor;
end;

procedure gen_restart();
begin
  gen_phase := G_HEADER;
  gen_frame := 0;
  undefine gen_value; undefine gen_last; undefine gen_good;
  gen_clean := true;
  gen_lost := false;
end;

procedure dsp_push(e: Entry);
var tagged: Entry;
begin
  tagged := e;
  tagged.lost_before := gen_lost;
  gen_lost := false;
  fifo_push(tagged);
end;

startstate
begin
  for s: SetId do
    for v: ValueId do
      for w: WordId do undefine mem[s][v][w]; endfor;
    endfor;
    rec[s] := R_VALID;                 -- power-up contents are arbitrary
  endfor;
  controller_reset();
  gen_restart();
  done_valid := false;
end;

-- SRAM CLOCK
ruleset snapshot: boolean do
  rule "cycle"
    true
  ==>
  begin
    cycle(snapshot);
  end;
end;

-- DSP SIDE
ruleset kind: FrameKind do
  rule "push header"
    gen_phase = G_HEADER & fifo_count < FIFO_DEPTH
  ==>
  var e: Entry;
  begin
    e.kind := HEADER;
    e.index := gen_frame;
    e.first := gen_frame = 0;
    e.last := kind != F_VALID | gen_frame = FRAMES - 1;
    undefine e.payload;
    undefine e.good;
    dsp_push(e);
    if gen_frame = 0 then
      gen_clean := true;
    endif;
    gen_last := e.last;
    gen_good := kind = F_VALID;
    if kind = F_EMPTY then
      gen_phase := G_TRAILER;
    else
      gen_value := 0;
      gen_phase := G_VALUE;
    endif;
  end;
end;

rule "push value"
  gen_phase = G_VALUE & fifo_count < FIFO_DEPTH
==>
var e: Entry;
begin
  e.kind := VALUE;
  undefine e.index; undefine e.first; undefine e.last; undefine e.good;
  e.payload := payload_of(gen_value, gen_frame);
  dsp_push(e);
  gen_value := gen_value + 1;
  if gen_value = VALUES then
    gen_phase := G_TRAILER;
    undefine gen_value;
  endif;
end;

procedure gen_frame_done();
begin
  if gen_last then
    gen_frame := 0;
  else
    gen_frame := gen_frame + 1;
  endif;
  undefine gen_last; undefine gen_good;
  gen_phase := G_HEADER;
end;

rule "push trailer"
  gen_phase = G_TRAILER & fifo_count < FIFO_DEPTH
==>
var e: Entry;
begin
  e.kind := TRAILER;
  undefine e.index; undefine e.first; undefine e.last; undefine e.payload;
  e.good := gen_good;
  dsp_push(e);
  if gen_last then
    if gen_good & gen_clean then
      done_valid := true;
    else
      done_valid := false;
    endif;
  endif;
  gen_frame_done();
end;

-- Values are lost only in the last frame of a window, after half of them or,
-- with an rx-valid trailer, before the first, because losses at every count
-- and in every frame bring the run close to the five-minute limit. An
-- rx-invalid frame that loses all its values is an empty frame to the engine,
-- so that loss is left out.
rule "values lost"
  gen_phase = G_VALUE & gen_last & (gen_value = VALUES / 2 | (gen_value = 0 & gen_good))
==>
begin
  gen_clean := false;
  gen_lost := true;
  undefine gen_value;
  gen_phase := G_TRAILER;
end;

rule "trailer lost"
  gen_phase = G_TRAILER
==>
begin
  gen_clean := false;
  gen_lost := true;
  if gen_last then
    done_valid := false;
  endif;
  gen_frame_done();
end;

rule "DSP reset"
  true
==>
begin
  gen_restart();
  fifo_flush();
  dsp_abort := true;
end;

-- SRAM RESET
rule "SRAM reset"
  true
==>
begin
  controller_reset();
end;

-- HOST
-- Reads of sets that are not locked only take slots, as snapshot words do, so the
-- host reads the locked set alone.
rule "host reads a sum word of the locked set"
  host = H_IDLE & locked != SETS
==>
begin
  host := H_REQUEST;
  host_set := locked; host_value := HOST_VALUE; host_word := 1; host_record := false;
end;

rule "host reads the record of the locked set"
  host = H_IDLE & locked != SETS
==>
begin
  host := H_REQUEST;
  host_set := locked; undefine host_value; undefine host_word; host_record := true;
end;

rule "host locks the newest valid set"
  !lock_request & dstate != D_INIT
==>
begin
  lock_request := true;
end;

rule "host unlocks"
  !unlock_request & locked != SETS
==>
begin
  unlock_request := true;
end;

-- PROPERTIES
invariant "valid record holds the sum of its frames"
  forall s: SetId do
    (rec[s] = R_VALID & !isundefined(ghost[s][0])) ->
      forall v: ValueId do
        !isundefined(mem[s][v][0]) & !isundefined(mem[s][v][1]) & mem_code(s, v) = ghost[s][v]
      endforall
  endforall;

invariant "valid record known to the controller"
  dstate != D_INIT ->
    forall s: SetId do
      rec[s] = R_VALID -> !isundefined(ghost[s][0])
    endforall;

invariant "reported valid set is not being summed"
  forall s: SetId do
    set_valid[s] ->
      (rec[s] = R_VALID & !((dstate = D_OPEN | dstate = D_VALUES | dstate = D_NEXT | dstate = D_CLOSE) & open_set = s))
  endforall;

invariant "locked set is valid"
  locked != SETS -> (set_valid[locked] & rec[locked] = R_VALID);

invariant "open set is neither locked nor the newest valid set"
  (dstate = D_OPEN | dstate = D_VALUES | dstate = D_NEXT | dstate = D_CLOSE) ->
    (locked != open_set & newest != open_set);

-- With one set locked, two remain for summing and for the newest result.
invariant "lock keeps the newest valid result"
  locked != SETS ->
    (newest = newest_closed & newest != SETS & set_valid[newest] & rec[newest] = R_VALID);

invariant "summing record not valid"
  (dstate = D_VALUES | dstate = D_NEXT) -> rec[open_set] = R_SUMMING;

liveness "drain returns to idle"
  dstate = D_IDLE & queue_count = 0 & fifo_count = 0;

liveness "host read answered"
  host = H_IDLE;

liveness "a set closes valid"
  exists s: SetId do set_valid[s] endexists;
