const
  CHANNELS: 2;
  DEPTH: 2;
  SEGMENTS: 4;
  GENERATIONS: 2;
  FIELDS: 2;
  RETRIES: 3;
  FAULTS: 1;
  WRITES: 2;
  QUEUE: 4;

  -- a run may not be dispatched for a channel that still has a run in flight
  INTERLOCK: true;

  -- self-check of the properties, 0 for the protocol as specified. Each other
  -- value puts back one fault of the design review and must fail: 1 copies the
  -- rates at the take from the bank's registered output (V1), 2 decides the take
  -- from it (V2), 3 selects and takes from a FAULT copy in the bank that follows
  -- the stopped bits late (V3), and 4 loads from the live start fields (F1).
  SELF_CHECK: 0;

type
  channel_t: 0..CHANNELS-1;
  segment_t: 0..SEGMENTS-1;
  distance_t: 0..DEPTH;
  generation_t: 0..GENERATIONS-1;
  field_t: 0..FIELDS-1;
  context_t: 0..1;
  index_t: 0..CHANNELS;
  count_t: 0..QUEUE;
  slot_t: 0..1;
  copy_t: enum { WORKING, CHECKED };

  state_t: record
    segment: segment_t;
    generation: generation_t;
    lost: boolean;
  end;

  word_t: record
    written: boolean;
    uncorrectable: boolean;
    data: state_t;
  end;

  message_kind_t: enum { LOAD, WRITE, LOAD_DATA, WRITE_DONE, ALLOCATE, RELEASE, DISCARD };

  message_t: record
    kind: message_kind_t;
    context: context_t;
    channel: channel_t;
    copy: copy_t;
    data: state_t;
    uncorrectable: boolean;
  end;

  queue_t: record
    count: count_t;
    entry: array [0..QUEUE-1] of message_t;
  end;

  kind_t: enum { FIRST, REPLAY, RERUN, SKIP };
  phase_t: enum { IDLE, TAKING, LOADING, LOADED, RUNNING, FINISHING, WRITING_W, WRITING_C, WAITING };
  source_t: enum { FROM_W, FROM_C, FROM_CONFIG };
  outcome_t: enum { DROPPED, RESTARTED, NEW_RATES, OWN_RATES };

  run_t: record
    phase: phase_t;
    kind: kind_t;
    channel: channel_t;
    segment: segment_t;
    source: source_t;
    outcome: outcome_t;
    took: boolean;
    generation: generation_t;
    field: field_t;
    start: state_t;
    epoch: boolean;
    failures: 0..RETRIES;
    stale: 0..2;
    enabled: boolean;
    seen_enable: boolean;
    seen_restart: boolean;
    seen_rate: generation_t;
  end;

  slot_entry_t: record
    busy: boolean;
    tag: context_t;
    channel: channel_t;
    segment: segment_t;
  end;

var
  -- ring writer
  write_segment: segment_t;

  -- registers
  enable: array [channel_t] of boolean;
  restart_pending: array [channel_t] of boolean;
  rate_pending: array [channel_t] of boolean;
  rate: array [channel_t] of generation_t;
  start_field: array [channel_t] of field_t;
  bank_fault: array [channel_t] of boolean;

  -- state store
  working: array [channel_t] of word_t;
  checked: array [channel_t] of word_t;
  port0: queue_t;
  port1: queue_t;
  response: queue_t;

  -- scheduler
  dispatch_segment: segment_t;
  next_channel: index_t;
  abandoned: boolean;
  stopped: array [channel_t] of boolean;
  run: array [context_t] of run_t;
  oldest: context_t;

  -- dump staging
  slot: array [slot_t] of slot_entry_t;

  -- environment budgets
  faults_left: 0..FAULTS;
  writes_left: 0..WRITES;

  -- reference
  reference: array [channel_t] of state_t;
  expected_start: array [channel_t] of state_t;
  committed: array [channel_t] of boolean;
  last_taken: array [channel_t] of generation_t;
  took_since_reset: array [channel_t] of boolean;
  lost_owed: array [channel_t] of boolean;
  w_ahead: array [channel_t] of boolean;
  fresh_commit: array [channel_t] of boolean;

function distance(): distance_t;
begin
  return (write_segment + SEGMENTS - dispatch_segment) % SEGMENTS;
end;

function same_state(a: state_t; b: state_t): boolean;
begin
  return a.segment = b.segment & a.generation = b.generation & a.lost = b.lost;
end;

function other(c: context_t): context_t;
begin
  return 1 - c;
end;

function active(c: context_t): boolean;
begin
  return run[c].phase != IDLE;
end;

function prefetching(c: context_t): boolean;
begin
  return run[c].phase = TAKING | run[c].phase = LOADING | run[c].phase = LOADED | run[c].phase = WAITING;
end;

function draining(c: context_t): boolean;
begin
  return run[c].phase = FINISHING | run[c].phase = WRITING_W | run[c].phase = WRITING_C;
end;

function younger(c: context_t): boolean;
begin
  return active(c) & active(other(c)) & oldest = other(c);
end;

function taking(): boolean;
begin
  return exists c: context_t do run[c].phase = TAKING endexists;
end;

function halted(ch: channel_t): boolean;
begin
  if SELF_CHECK = 3 then
    return bank_fault[ch];
  else
    return stopped[ch];
  endif;
end;

-- queues

procedure push(var q: queue_t; m: message_t);
begin
  assert q.count < QUEUE "queue overflow";
  q.entry[q.count] := m;
  q.count := q.count + 1;
end;

procedure pop(var q: queue_t);
begin
  for i: 0..QUEUE-2 do
    q.entry[i] := q.entry[i + 1];
  endfor;
  undefine q.entry[QUEUE-1];
  q.count := q.count - 1;
end;

procedure send_load(c: context_t; copy: copy_t);
var m: message_t;
begin
  undefine m;
  m.kind := LOAD;
  m.context := c;
  m.channel := run[c].channel;
  m.copy := copy;
  push(port1, m);
end;

procedure send_write(c: context_t; copy: copy_t; data: state_t);
var m: message_t;
begin
  undefine m;
  m.kind := WRITE;
  m.context := c;
  m.channel := run[c].channel;
  m.copy := copy;
  m.data := data;
  push(port0, m);
end;

-- dump staging takes one command per cycle, so a command is applied as it is sent
procedure staging_receives(m: message_t);
var found: boolean;
begin
  found := false;

  if m.kind = ALLOCATE then
    for s: slot_t do
      if !found & !slot[s].busy then
        found := true;
        slot[s].busy := true;
        slot[s].tag := m.context;
        slot[s].channel := m.channel;
        slot[s].segment := m.data.segment;
      endif;
    endfor;
    if !found then
      error "no free record slot";
    endif;

  elsif m.kind = RELEASE | m.kind = DISCARD then
    for s: slot_t do
      if !found & slot[s].busy & slot[s].tag = m.context then
        found := true;
        if m.kind = RELEASE then
          assert committed[slot[s].channel] & fresh_commit[slot[s].channel] "record released before its run committed";
          assert (slot[s].segment + 1) % SEGMENTS = reference[slot[s].channel].segment "record released out of epoch order";
          fresh_commit[slot[s].channel] := false;
        endif;
        undefine slot[s];
        slot[s].busy := false;
      endif;
    endfor;
    if !found then
      error "release or discard of a record that is not held";
    endif;

  else
    error "unexpected message at dump staging";
  endif;
end;

procedure send_staging(kind: message_kind_t; c: context_t);
var m: message_t;
begin
  undefine m;
  m.kind := kind;
  m.context := c;
  m.channel := run[c].channel;
  m.data.segment := run[c].segment;
  staging_receives(m);
end;

-- scheduler actions

procedure clear_run(c: context_t);
begin
  undefine run[c];
  run[c].phase := IDLE;
  if active(other(c)) then
    oldest := other(c);
  endif;
end;

function config_state(c: context_t): state_t;
var s: state_t;
begin
  s.segment := run[c].segment;
  s.generation := run[c].generation;
  s.lost := false;
  return s;
end;

procedure check_start(c: context_t);
var ch: channel_t;
begin
  ch := run[c].channel;
  assert run[c].start.segment = run[c].segment "stale state loaded";
  assert same_state(run[c].start, expected_start[ch]) "start state differs from the reference";
end;

function final_state(c: context_t): state_t;
var s: state_t;
begin
  s.segment := (run[c].start.segment + 1) % SEGMENTS;
  s.generation := run[c].generation;
  if run[c].kind = SKIP then
    s.lost := true;
  else
    s.lost := run[c].start.lost & !run[c].epoch;
  endif;
  return s;
end;

procedure drop_record(c: context_t);
begin
  if run[c].epoch then
    send_staging(DISCARD, c);
    run[c].epoch := false;
  endif;
end;

procedure start_load(c: context_t);
var field: field_t;
begin
  if run[c].source = FROM_CONFIG then
    if SELF_CHECK = 4 then
      field := start_field[run[c].channel];
    else
      field := run[c].field;
    endif;
    assert field = run[c].field "load from the configuration differs from the restart's take";
    run[c].start := config_state(c);
    check_start(c);
    if run[c].kind = SKIP then
      run[c].phase := FINISHING;
    else
      run[c].phase := LOADED;
    endif;
  elsif run[c].source = FROM_C then
    send_load(c, CHECKED);
    run[c].phase := LOADING;
  else
    send_load(c, WORKING);
    run[c].phase := LOADING;
  endif;
end;

procedure abort_younger(c: context_t);
var d: context_t;
begin
  d := other(c);
  if younger(d) & run[d].kind != SKIP then
    switch run[d].phase
    case LOADING, LOADED, RUNNING, FINISHING:
      drop_record(d);
      if run[d].phase = LOADING then
        run[d].stale := run[d].stale + 1;
      endif;
      run[d].kind := RERUN;
      run[d].phase := WAITING;
    else
    endswitch;
  endif;
end;

procedure stop_channel(c: context_t);
begin
  stopped[run[c].channel] := true;
  drop_record(c);
  clear_run(c);
end;

procedure fail(c: context_t);
var ch: channel_t;
begin
  ch := run[c].channel;
  drop_record(c);
  abort_younger(c);
  run[c].failures := run[c].failures + 1;
  if run[c].failures = RETRIES then
    stop_channel(c);
  else
    run[c].kind := REPLAY;
    if committed[ch] then
      run[c].source := FROM_C;
    else
      run[c].source := FROM_CONFIG;
    endif;
    start_load(c);
  endif;
end;

procedure to_skip(c: context_t);
begin
  drop_record(c);
  run[c].kind := SKIP;
  if run[c].phase = TAKING then
    -- taken as a skip
  elsif run[c].phase = WAITING then
    if run[c].source = FROM_C then
      run[c].source := FROM_W;
    endif;
    start_load(c);
  elsif run[c].phase != LOADING then
    run[c].phase := FINISHING;
  endif;
end;

-- start state

startstate
begin
  write_segment := 0;
  for ch: channel_t do
    enable[ch] := ch = 0;
    restart_pending[ch] := ch = 0;
    rate_pending[ch] := false;
    rate[ch] := 0;
    start_field[ch] := 0;
    bank_fault[ch] := false;
    stopped[ch] := false;
    undefine working[ch].data;
    working[ch].written := false;
    working[ch].uncorrectable := false;
    undefine checked[ch].data;
    checked[ch].written := false;
    checked[ch].uncorrectable := false;
    undefine reference[ch];
    undefine expected_start[ch];
    committed[ch] := false;
    undefine last_taken[ch];
    took_since_reset[ch] := false;
    lost_owed[ch] := false;
    w_ahead[ch] := false;
    fresh_commit[ch] := false;
  endfor;
  undefine port0;
  port0.count := 0;
  undefine port1;
  port1.count := 0;
  undefine response;
  response.count := 0;
  for s: slot_t do
    undefine slot[s];
    slot[s].busy := false;
  endfor;
  dispatch_segment := 0;
  next_channel := 0;
  abandoned := false;
  for c: context_t do
    undefine run[c];
    run[c].phase := IDLE;
  endfor;
  oldest := 0;
  faults_left := FAULTS;
  writes_left := WRITES;
end;

-- ring writer

-- the writer waits only while the dispatch segment is already overwritten. A skip
-- pass is far shorter than a segment, so a second overrun cannot arrive before
-- the engine has left the first.
rule "writer starts the next segment"
  distance() < DEPTH
==>
var target: segment_t;
begin
  write_segment := (write_segment + 1) % SEGMENTS;
  target := (write_segment + SEGMENTS - DEPTH) % SEGMENTS;
  for c: context_t do
    if active(c) & run[c].segment = target & run[c].kind != SKIP then
      switch run[c].phase
      case TAKING, LOADING, LOADED, RUNNING, FINISHING, WAITING:
        to_skip(c);
      else
      endswitch;
    endif;
  endfor;
  if dispatch_segment = target then
    abandoned := true;
  endif;
end;

-- software

-- a write is a step of its own, so one that lands at a take edge comes after the take
ruleset ch: channel_t do
  rule "software writes the rates"
    writes_left > 0
  ==>
  begin
    writes_left := writes_left - 1;
    rate[ch] := (rate[ch] + 1) % GENERATIONS;
    rate_pending[ch] := true;
  end;

  rule "software writes ENABLE"
    writes_left > 0
  ==>
  begin
    writes_left := writes_left - 1;
    restart_pending[ch] := !enable[ch];
    enable[ch] := !enable[ch];
  end;

  rule "software writes the start fields"
    writes_left > 0
  ==>
  begin
    writes_left := writes_left - 1;
    start_field[ch] := (start_field[ch] + 1) % FIELDS;
  end;

  rule "uncorrectable word in W"
    faults_left > 0 & working[ch].written & !working[ch].uncorrectable
  ==>
  begin
    faults_left := faults_left - 1;
    working[ch].uncorrectable := true;
  end;

  rule "uncorrectable word in C"
    faults_left > 0 & checked[ch].written & !checked[ch].uncorrectable
  ==>
  begin
    faults_left := faults_left - 1;
    checked[ch].uncorrectable := true;
  end;

  rule "the stop reaches the bank FAULT copy"
    SELF_CHECK = 3 & bank_fault[ch] != stopped[ch]
  ==>
  begin
    bank_fault[ch] := stopped[ch];
  end;
endruleset;

-- selection

-- the scheduler's view is the channel's ENABLE and RESTART_PENDING in the step
-- that selects, and the take is a later step, so software writes that land
-- between the view and the take edge come in any order
rule "channel passed over"
  next_channel < CHANNELS & distance() >= 1 & !taking() &
  (!enable[next_channel] |
   (!abandoned & halted(next_channel) & !restart_pending[next_channel]) |
   (abandoned & (halted(next_channel) | restart_pending[next_channel])))
==>
begin
  next_channel := next_channel + 1;
end;

rule "next segment"
  next_channel = CHANNELS
==>
begin
  dispatch_segment := (dispatch_segment + 1) % SEGMENTS;
  next_channel := 0;
  abandoned := false;
end;

ruleset c: context_t do
  rule "dispatch"
    run[c].phase = IDLE & next_channel < CHANNELS & distance() >= 1 & !taking() &
    enable[next_channel] &
    (abandoned -> (!halted(next_channel) & !restart_pending[next_channel])) &
    (!abandoned -> (!halted(next_channel) | restart_pending[next_channel])) &
    !prefetching(other(c)) &
    !(INTERLOCK & active(other(c)) & run[other(c)].channel = next_channel)
  ==>
  begin
    undefine run[c];
    run[c].phase := TAKING;
    run[c].channel := next_channel;
    run[c].segment := dispatch_segment;
    run[c].epoch := false;
    run[c].failures := 0;
    run[c].stale := 0;
    run[c].took := false;
    if abandoned then
      run[c].kind := SKIP;
    else
      run[c].kind := FIRST;
    endif;
    if SELF_CHECK = 1 | SELF_CHECK = 2 then
      run[c].seen_enable := enable[next_channel];
      run[c].seen_restart := restart_pending[next_channel];
      run[c].seen_rate := rate[next_channel];
    endif;
    if !active(other(c)) then
      oldest := c;
    endif;
  end;

  -- the take is one event in the bank, decided from the live bits
  rule "take"
    run[c].phase = TAKING
  ==>
  var ch: channel_t;
  var enabled: boolean;
  var restart: boolean;
  var rates: generation_t;
  begin
    ch := run[c].channel;
    enabled := enable[ch];
    restart := restart_pending[ch];
    rates := rate[ch];
    if SELF_CHECK = 1 then
      rates := run[c].seen_rate;
    elsif SELF_CHECK = 2 then
      enabled := run[c].seen_enable;
      restart := run[c].seen_restart;
    endif;
    run[c].enabled := enable[ch];

    if run[c].kind = SKIP then
      if !enabled | restart | halted(ch) then
        run[c].outcome := DROPPED;
      else
        run[c].outcome := OWN_RATES;
      endif;
    elsif !enabled | (halted(ch) & !restart) then
      run[c].outcome := DROPPED;
    elsif restart then
      run[c].outcome := RESTARTED;
      restart_pending[ch] := false;
      rate_pending[ch] := false;
      run[c].took := true;
      run[c].generation := rates;
      run[c].field := start_field[ch];
      committed[ch] := false;
      last_taken[ch] := rates;
      took_since_reset[ch] := true;
      lost_owed[ch] := false;
      expected_start[ch].segment := run[c].segment;
      expected_start[ch].generation := rates;
      expected_start[ch].lost := false;
    elsif rate_pending[ch] then
      run[c].outcome := NEW_RATES;
      rate_pending[ch] := false;
      run[c].took := true;
      run[c].generation := rates;
      last_taken[ch] := rates;
    else
      run[c].outcome := OWN_RATES;
    endif;

    if run[c].outcome != DROPPED & run[c].outcome != RESTARTED then
      assert !stopped[ch] "stopped channel dispatched again before a restart";
    endif;

    -- outcome recorded, nothing can see the stopped bit before it is cleared
    next_channel := next_channel + 1;
    switch run[c].outcome
    case DROPPED:
      clear_run(c);
    case RESTARTED:
      stopped[ch] := false;
      run[c].source := FROM_CONFIG;
      start_load(c);
    else
      run[c].source := FROM_W;
      start_load(c);
    endswitch;
  end;

  rule "run starts"
    run[c].phase = LOADED & run[other(c)].phase != RUNNING &
    !(younger(c) & prefetching(other(c)))
  ==>
  begin
    run[c].phase := RUNNING;
  end;

  rule "rerun loads"
    run[c].phase = WAITING &
    (run[other(c)].phase = IDLE | draining(other(c)))
  ==>
  begin
    if run[c].source = FROM_C then
      run[c].source := FROM_W;
    endif;
    start_load(c);
  end;

  rule "epoch falls in the run"
    run[c].phase = RUNNING & !run[c].epoch
  ==>
  begin
    run[c].epoch := true;
    send_staging(ALLOCATE, c);
  end;

  rule "last sample enters the pipeline"
    run[c].phase = RUNNING
  ==>
  begin
    run[c].phase := FINISHING;
  end;

  -- in-order commit: the younger run waits for the older one
  rule "run passes"
    run[c].phase = FINISHING & !younger(c)
  ==>
  begin
    run[c].phase := WRITING_W;
    send_write(c, WORKING, final_state(c));
  end;

  rule "residue mismatch"
    faults_left > 0 & (run[c].phase = RUNNING | run[c].phase = FINISHING) & run[c].kind != SKIP
  ==>
  begin
    faults_left := faults_left - 1;
    fail(c);
  end;

  -- the first two failures are left out, because their replays restore the
  -- start state that the third one starts from
  rule "third failure of the segment"
    faults_left > 0 & (run[c].phase = RUNNING | run[c].phase = FINISHING) & run[c].kind != SKIP
  ==>
  begin
    faults_left := faults_left - 1;
    run[c].failures := RETRIES - 1;
    fail(c);
  end;
endruleset;

-- state store

rule "port 1 read"
  port1.count > 0
==>
var m: message_t;
var word: word_t;
begin
  m := port1.entry[0];
  pop(port1);
  if m.copy = WORKING then
    word := working[m.channel];
  else
    word := checked[m.channel];
  endif;
  if !word.written then
    error "load of a copy that was never written";
  endif;
  m.kind := LOAD_DATA;
  m.data := word.data;
  m.uncorrectable := word.uncorrectable;
  push(response, m);
end;

rule "port 0 write"
  port0.count > 0
==>
var m: message_t;
var ch: channel_t;
var c: context_t;
begin
  m := port0.entry[0];
  pop(port0);
  ch := m.channel;
  c := m.context;
  assert m.data.segment = (expected_start[ch].segment + 1) % SEGMENTS "committed segment differs from the reference";
  assert m.data.generation = last_taken[ch] "committed rates are not the last taken";
  assert run[c].enabled "run committed for a channel disabled before its take edge";
  if m.copy = WORKING then
    assert run[c].phase = WRITING_W "W written by a run that has not passed";
    working[ch].written := true;
    working[ch].uncorrectable := false;
    working[ch].data := m.data;
    w_ahead[ch] := true;
  else
    assert run[c].phase = WRITING_C & w_ahead[ch] "C written before W of the same commit";
    assert same_state(m.data, working[ch].data) "C and W of one commit differ";
    checked[ch].written := true;
    checked[ch].uncorrectable := false;
    checked[ch].data := m.data;
    w_ahead[ch] := false;
    reference[ch] := m.data;
    expected_start[ch] := m.data;
    committed[ch] := true;
    fresh_commit[ch] := true;
  endif;
  m.kind := WRITE_DONE;
  undefine m.data;
  push(response, m);
end;

-- scheduler replies

rule "scheduler receives"
  response.count > 0
==>
var m: message_t;
var c: context_t;
var ch: channel_t;
begin
  m := response.entry[0];
  pop(response);
  c := m.context;
  ch := m.channel;

  if m.kind = LOAD_DATA then
    if run[c].phase = IDLE then
      error "unexpected load data";
    elsif run[c].stale > 0 then
      run[c].stale := run[c].stale - 1;
    elsif run[c].phase != LOADING | run[c].channel != ch then
      error "unexpected load data";
    elsif m.uncorrectable & m.copy = CHECKED then
      stop_channel(c);
    elsif m.uncorrectable & run[c].kind = SKIP then
      run[c].source := FROM_C;
      send_load(c, CHECKED);
    elsif m.uncorrectable then
      fail(c);
    else
      run[c].start := m.data;
      check_start(c);
      if !run[c].took then
        run[c].generation := m.data.generation;
      endif;
      if run[c].kind = SKIP then
        run[c].phase := FINISHING;
      else
        run[c].phase := LOADED;
      endif;
    endif;

  elsif m.kind = WRITE_DONE then
    if run[c].phase = WRITING_W & m.copy = WORKING then
      run[c].phase := WRITING_C;
      send_write(c, CHECKED, final_state(c));
    elsif run[c].phase = WRITING_C & m.copy = CHECKED then
      if run[c].kind = SKIP then
        lost_owed[ch] := true;
      endif;
      if run[c].epoch then
        assert run[c].start.lost = lost_owed[ch] "record LOST flag differs from the reference";
        lost_owed[ch] := false;
        send_staging(RELEASE, c);
      endif;
      clear_run(c);
    else
      error "unexpected write completion";
    endif;

  else
    error "unexpected message at the scheduler";
  endif;
end;

-- properties

invariant "C holds the last committed state"
  forall ch: channel_t do
    checked[ch].written -> same_state(checked[ch].data, reference[ch])
  endforall;

invariant "W holds the committed state or the one being committed"
  forall ch: channel_t do
    (working[ch].written & !w_ahead[ch]) -> same_state(working[ch].data, reference[ch])
  endforall;

invariant "no rate write is lost"
  forall ch: channel_t do
    (took_since_reset[ch] & !rate_pending[ch] & !restart_pending[ch]) -> last_taken[ch] = rate[ch]
  endforall;

invariant "record slots are tagged by run"
  forall s: slot_t do
    slot[s].busy -> forall t: slot_t do
      (t != s & slot[t].busy) -> slot[t].tag != slot[s].tag
    endforall
  endforall;

liveness "every run finishes"
  forall c: context_t do
    run[c].phase = IDLE
  endforall;
