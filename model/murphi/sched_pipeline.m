const
  CHANNELS: 2;
  RUN_CYCLES: 18;
  WORDS: 8;
  LANE_WORDS: 5;
  STAGES: 8;
  REPLAY_BOUND: 16;
  SEGMENTS: 2;
  GENERATIONS: 2;
  RETRIES: 3;
  FAULTS: 1;
  RATE_WRITES: 1;
  ENABLE_WRITES: 1;
  STOP_DELAY: 16;

  -- self-check of the properties, 0 for the protocol as specified. 1 copies the
  -- rates at the take from the view (V1), 2 decides the take from the view (V2),
  -- and 3 selects and takes from a FAULT copy in the bank that follows a stop
  -- STOP_DELAY cycles late (V3). Each must fail.
  SELF_CHECK: 0;

  -- stage numbers
  R0: 0;
  L1: 2;
  T: 5;
  A: 6;
  C: 7;

type
  channel_t: 0..CHANNELS-1;
  segment_t: 0..SEGMENTS-1;
  generation_t: 0..GENERATIONS-1;
  context_t: 0..1;
  stage_t: 0..STAGES-1;
  word_count_t: 0..WORDS;
  cycle_count_t: 0..RUN_CYCLES;

  state_t: record
    segment: segment_t;
    generation: generation_t;
  end;

  word_t: record
    written: boolean;
    data: state_t;
  end;

  token_t: record
    valid: boolean;
    context: context_t;
    first: boolean;
    last: boolean;
    epoch: boolean;
  end;

  kind_t: enum { FIRST, REPLAY, RERUN };
  phase_t: enum { IDLE, TAKE, TAKEN, LOAD_WAIT, PREFETCH, ISSUING, DRAINING, CHECKING, WRITING_W, WRITING_C, WAITING };
  source_t: enum { FROM_W, FROM_C, FROM_CONFIG };
  outcome_t: enum { DROPPED, RESTARTED, NEW_RATES, OWN_RATES };
  epoch_t: enum { NO_EPOCH, EARLY_EPOCH, LATE_EPOCH };

  run_t: record
    phase: phase_t;
    kind: kind_t;
    channel: channel_t;
    segment: segment_t;
    source: source_t;
    outcome: outcome_t;
    enabled: boolean;
    took: boolean;
    generation: generation_t;
    start: state_t;
    issued: cycle_count_t;
    epoch: epoch_t;
    slot_held: boolean;
    failed: boolean;
    failures: 0..RETRIES;
    delayed: boolean;
  end;

  slot_entry_t: record
    busy: boolean;
    tag: context_t;
    channel: channel_t;
    segment: segment_t;
  end;

var
  -- bank registers
  enable: array [channel_t] of boolean;
  rate: array [channel_t] of generation_t;
  rate_pending: array [channel_t] of boolean;
  restart_pending: array [channel_t] of boolean;
  bank_fault: array [channel_t] of boolean;
  fault_timer: 0..STOP_DELAY;

  -- view
  view_channel: channel_t;
  view_enable: boolean;
  view_restart: boolean;
  view_rate: generation_t;

  -- state store
  working: array [channel_t] of word_t;
  checked: array [channel_t] of word_t;

  -- scheduler
  stopped: array [channel_t] of boolean;
  next_channel: channel_t;
  next_segment: segment_t;
  run: array [context_t] of run_t;
  oldest: context_t;
  pipe: array [stage_t] of token_t;
  mismatch: boolean;
  mismatch_context: context_t;

  -- load buffer
  load_active: boolean;
  load_owner: context_t;
  load_next: word_count_t;
  load_words: word_count_t;
  load_inflight: boolean;
  load_snapshot: state_t;
  load_torn: boolean;

  -- stage owners and write-back buffer
  lanes_owner: context_t;
  lanes_valid: boolean;
  accumulators_owner: context_t;
  accumulators_valid: boolean;
  writeback_busy: boolean;
  writeback_owner: context_t;
  writeback_lanes: boolean;
  writeback_accumulators: boolean;

  -- record slots
  slot: array [0..1] of slot_entry_t;

  -- replay timing
  replay_waiting: boolean;
  replay_timer: 0..REPLAY_BOUND + 1;

  -- environment budgets
  faults_left: 0..FAULTS;
  rate_writes_left: 0..RATE_WRITES;
  enable_writes_left: 0..ENABLE_WRITES;

  -- reference
  reference: array [channel_t] of state_t;
  expected_start: array [channel_t] of state_t;
  committed: array [channel_t] of boolean;
  last_taken: array [channel_t] of generation_t;
  fresh_commit: array [channel_t] of boolean;
  commit_seen: boolean;

function same_state(a: state_t; b: state_t): boolean;
begin
  return a.segment = b.segment & a.generation = b.generation;
end;

function other(c: context_t): context_t;
begin
  return 1 - c;
end;

function active(c: context_t): boolean;
begin
  return run[c].phase != IDLE;
end;

function younger(c: context_t): boolean;
begin
  return active(c) & active(other(c)) & oldest = other(c);
end;

function before_load(c: context_t): boolean;
begin
  return run[c].phase = TAKE | run[c].phase = TAKEN | run[c].phase = LOAD_WAIT;
end;

function halted(ch: channel_t): boolean;
begin
  if SELF_CHECK = 3 then
    return bank_fault[ch];
  else
    return stopped[ch];
  endif;
end;

function config_state(c: context_t): state_t;
var s: state_t;
begin
  s.segment := run[c].segment;
  s.generation := run[c].generation;
  return s;
end;

function final_state(c: context_t): state_t;
var s: state_t;
begin
  s.segment := (run[c].start.segment + 1) % SEGMENTS;
  s.generation := run[c].generation;
  return s;
end;

function copy_data(c: context_t): state_t;
begin
  if run[c].source = FROM_W then
    return working[run[c].channel].data;
  else
    return checked[run[c].channel].data;
  endif;
end;

-- record slots

procedure allocate_slot(c: context_t);
var found: boolean;
begin
  found := false;
  for s: 0..1 do
    if slot[s].busy then
      assert slot[s].tag != c "two records for one run";
    endif;
  endfor;
  for s: 0..1 do
    if !found & !slot[s].busy then
      found := true;
      slot[s].busy := true;
      slot[s].tag := c;
      slot[s].channel := run[c].channel;
      slot[s].segment := run[c].segment;
    endif;
  endfor;
  if !found then
    error "no free record slot";
  endif;
  run[c].slot_held := true;
end;

procedure free_slot(c: context_t; release: boolean);
var found: boolean;
var ch: channel_t;
begin
  found := false;
  for s: 0..1 do
    if !found & slot[s].busy & slot[s].tag = c then
      found := true;
      ch := slot[s].channel;
      if release then
        assert committed[ch] & fresh_commit[ch] "record released before its run committed";
        assert (slot[s].segment + 1) % SEGMENTS = reference[ch].segment "record released out of epoch order";
        fresh_commit[ch] := false;
      endif;
      undefine slot[s];
      slot[s].busy := false;
    endif;
  endfor;
  if !found then
    error "release or discard of a record that is not held";
  endif;
  run[c].slot_held := false;
end;

-- load buffer

procedure start_load(c: context_t);
begin
  load_active := true;
  load_owner := c;
  load_torn := false;
  undefine load_snapshot;
  if run[c].source = FROM_CONFIG then
    load_next := WORDS;
    load_words := WORDS;
    load_inflight := false;
    run[c].start := config_state(c);
  else
    if run[c].source = FROM_W then
      assert working[run[c].channel].written "load of a copy that was never written";
    else
      assert checked[run[c].channel].written "load of a copy that was never written";
    endif;
    load_next := 0;
    load_words := 0;
    load_inflight := false;
  endif;
  run[c].phase := PREFETCH;
end;

-- abort

procedure flush(c: context_t);
begin
  for s: stage_t do
    if pipe[s].valid & pipe[s].context = c then
      undefine pipe[s];
      pipe[s].valid := false;
    endif;
  endfor;
  if run[c].slot_held then
    free_slot(c, false);
  endif;
  if writeback_busy & writeback_owner = c then
    writeback_busy := false;
    undefine writeback_owner;
    writeback_lanes := false;
    writeback_accumulators := false;
  endif;
  if lanes_valid & lanes_owner = c then
    lanes_valid := false;
    undefine lanes_owner;
  endif;
  if accumulators_valid & accumulators_owner = c then
    accumulators_valid := false;
    undefine accumulators_owner;
  endif;
  if load_active & load_owner = c then
    load_active := false;
  endif;
  run[c].issued := 0;
  run[c].failed := false;
end;

procedure clear_run(c: context_t);
begin
  undefine run[c];
  run[c].phase := IDLE;
  if active(other(c)) then
    oldest := other(c);
  endif;
end;

procedure replay(c: context_t);
var d: context_t;
var ch: channel_t;
begin
  d := other(c);
  ch := run[c].channel;

  -- a replay of the younger run that this one aborts is not measured
  replay_waiting := false;
  replay_timer := 0;
  if younger(d) & run[d].phase != WAITING & !before_load(d) then
    flush(d);
    run[d].kind := RERUN;
    run[d].phase := WAITING;
  endif;
  flush(c);
  run[c].failures := run[c].failures + 1;
  if run[c].failures = RETRIES then
    stopped[ch] := true;
    if SELF_CHECK = 3 then
      fault_timer := STOP_DELAY;
    endif;
    clear_run(c);
  else
    run[c].kind := REPLAY;
    if committed[ch] then
      run[c].source := FROM_C;
    else
      run[c].source := FROM_CONFIG;
    endif;
    start_load(c);
    replay_waiting := true;
    replay_timer := 0;
  endif;
end;

startstate
begin
  for ch: channel_t do
    enable[ch] := true;
    rate[ch] := 0;
    rate_pending[ch] := false;
    restart_pending[ch] := true;
    bank_fault[ch] := false;
    stopped[ch] := false;
    working[ch].written := false;
    undefine working[ch].data;
    checked[ch].written := false;
    undefine checked[ch].data;
    undefine reference[ch];
    undefine expected_start[ch];
    committed[ch] := false;
    undefine last_taken[ch];
    fresh_commit[ch] := false;
  endfor;
  fault_timer := 0;
  view_channel := CHANNELS - 1;
  view_enable := false;
  view_restart := false;
  view_rate := 0;
  next_channel := 0;
  next_segment := 0;
  for c: context_t do
    undefine run[c];
    run[c].phase := IDLE;
  endfor;
  oldest := 0;
  for s: stage_t do
    undefine pipe[s];
    pipe[s].valid := false;
  endfor;
  mismatch := false;
  undefine mismatch_context;
  load_active := false;
  undefine load_owner;
  load_next := 0;
  load_words := 0;
  load_inflight := false;
  undefine load_snapshot;
  load_torn := false;
  undefine lanes_owner;
  lanes_valid := false;
  undefine accumulators_owner;
  accumulators_valid := false;
  writeback_busy := false;
  undefine writeback_owner;
  writeback_lanes := false;
  writeback_accumulators := false;
  for s: 0..1 do
    undefine slot[s];
    slot[s].busy := false;
  endfor;
  replay_waiting := false;
  replay_timer := 0;
  faults_left := FAULTS;
  rate_writes_left := RATE_WRITES;
  enable_writes_left := ENABLE_WRITES;
  commit_seen := false;
end;

-- fault: 0 none, 1 residue mismatch at stage C, 2 write-back check fails, 3 uncorrectable
-- word in W, 4 residue mismatch at stage C that is the third failure of the segment
-- (the two before it are left out, because their replays restore the same state)
ruleset fault_kind: 0..4; epoch_choice: epoch_t; rate_write: 0..CHANNELS; enable_write: 0..CHANNELS do
  rule "cycle"
    (fault_kind = 0 | faults_left > 0) &
    ((fault_kind != 1 & fault_kind != 4) | pipe[C].valid) &
    (fault_kind != 2 | exists c: context_t do run[c].phase = CHECKING endexists) &
    (fault_kind != 3 | (load_active & load_inflight & run[load_owner].source = FROM_W)) &
    (rate_write = CHANNELS | rate_writes_left > 0) &
    (enable_write = CHANNELS | enable_writes_left > 0)
  ==>
  var token: token_t;
  var c: context_t;
  var d: context_t;
  var ch: channel_t;
  var issued: boolean;
  var commits: boolean;
  var selected: boolean;
  var enabled: boolean;
  var restart: boolean;
  var rates: generation_t;
  var seen_channel: channel_t;
  var seen_enable: boolean;
  var seen_restart: boolean;
  var seen_rate: generation_t;
  begin
    commits := false;

    -- the view registers the bits from before this cycle's edge
    seen_channel := next_channel;
    seen_enable := enable[next_channel];
    seen_restart := restart_pending[next_channel];
    seen_rate := rate[next_channel];

    -- registered mismatch
    if mismatch then
      mismatch := false;
      replay(mismatch_context);
      undefine mismatch_context;
    endif;

    if replay_waiting then
      assert replay_timer <= REPLAY_BOUND "replay did not start within the bound";
      replay_timer := replay_timer + 1;
    endif;

    -- commit, one cycle per copy
    for c: context_t do
      switch run[c].phase
      case WRITING_C:
        ch := run[c].channel;
        assert working[ch].written & same_state(working[ch].data, final_state(c)) "C written before W of the same commit";
        checked[ch].written := true;
        checked[ch].data := final_state(c);
        reference[ch] := final_state(c);
        expected_start[ch] := final_state(c);
        committed[ch] := true;
        fresh_commit[ch] := true;
        commits := true;
        if run[c].slot_held then
          free_slot(c, true);
        endif;
        writeback_busy := false;
        undefine writeback_owner;
        writeback_lanes := false;
        writeback_accumulators := false;
        clear_run(c);
      case WRITING_W:
        ch := run[c].channel;
        assert !run[c].failed "W written by a run that has not passed";
        assert run[c].start.segment = run[c].segment "stale state committed";
        assert same_state(run[c].start, expected_start[ch]) "start state differs from the reference";
        assert run[c].generation = last_taken[ch] "committed rates are not the last taken";
        assert run[c].enabled "run committed for a channel disabled before its take edge";
        working[ch].written := true;
        working[ch].data := final_state(c);
        run[c].phase := WRITING_C;
      case CHECKING:
        if fault_kind = 2 then
          faults_left := faults_left - 1;
          run[c].failed := true;
          mismatch := true;
          mismatch_context := c;
        elsif !run[c].failed then
          assert writeback_busy & writeback_owner = c & writeback_lanes & writeback_accumulators
            "write-back buffer incomplete at commit";
          run[c].phase := WRITING_W;
        endif;
      else
      endswitch;
    endfor;

    -- stage C compare and exit
    token := pipe[C];
    if token.valid then
      c := token.context;
      if fault_kind = 1 | fault_kind = 4 then
        faults_left := faults_left - 1;
        run[c].failed := true;
        if fault_kind = 4 & !mismatch then
          run[c].failures := RETRIES - 1;
        endif;
        if !mismatch then
          mismatch := true;
          mismatch_context := c;
        endif;
      endif;
      if token.last & !run[c].failed & !mismatch then
        assert run[c].phase = DRAINING "last sample of a run that is not draining";
        run[c].phase := CHECKING;
      endif;
    endif;

    -- shift the pipeline, from the back
    for s := STAGES - 1 to 1 by -1 do
      pipe[s] := pipe[s - 1];
    endfor;
    undefine pipe[R0];
    pipe[R0].valid := false;

    -- last part leaving a stage goes to the write-back buffer
    token := pipe[T];
    if token.valid & token.last then
      c := token.context;
      if writeback_busy then
        assert writeback_owner = c "write-back buffer taken by two runs";
      endif;
      writeback_busy := true;
      writeback_owner := c;
      writeback_lanes := true;
    endif;
    token := pipe[C];
    if token.valid & token.last then
      c := token.context;
      assert writeback_busy & writeback_owner = c "accumulators handed to a write-back buffer of another run";
      writeback_accumulators := true;
    endif;

    -- first sample reaching a stage switches it
    token := pipe[L1];
    if token.valid then
      c := token.context;
      if token.first then
        assert load_active & load_owner = c & load_words >= LANE_WORDS "lanes switched without their state words";
        assert !load_torn "state words from two different states";
        assert same_state(run[c].start, expected_start[run[c].channel]) "start state differs from the reference";
        assert run[c].start.segment = run[c].segment "stale state loaded";
        lanes_owner := c;
        lanes_valid := true;
        if run[c].kind = REPLAY then
          assert replay_waiting & replay_timer <= REPLAY_BOUND "replay did not start within the bound";
          replay_waiting := false;
          replay_timer := 0;
        endif;
      else
        assert lanes_valid & lanes_owner = c "lane sample of a run that does not own the lanes";
      endif;
    endif;
    token := pipe[A];
    if token.valid then
      c := token.context;
      if token.first then
        assert load_active & load_owner = c & load_words = WORDS "accumulators switched without their state words";
        assert !load_torn "state words from two different states";
        accumulators_owner := c;
        accumulators_valid := true;
        load_active := false;
        undefine load_owner;
      else
        assert accumulators_valid & accumulators_owner = c "sum added to accumulators of another run";
      endif;
      if token.epoch then
        allocate_slot(c);
      endif;
    endif;

    -- state words, one read per cycle on port 1
    if load_active & run[load_owner].source != FROM_CONFIG then
      c := load_owner;
      if load_inflight then
        if fault_kind = 3 & run[c].phase != PREFETCH then
          -- the run has started on its lane words, so an uncorrectable later word
          -- aborts it like a mismatch and the replay bound applies from here
          faults_left := faults_left - 1;
          run[c].failed := true;
          if !mismatch then
            mismatch := true;
            mismatch_context := c;
          endif;
        elsif fault_kind = 3 then
          faults_left := faults_left - 1;
          run[c].failures := run[c].failures + 1;
          if run[c].failures = RETRIES then
            stopped[run[c].channel] := true;
            if SELF_CHECK = 3 then
              fault_timer := STOP_DELAY;
            endif;
            load_active := false;
            undefine load_owner;
            clear_run(c);
          else
            run[c].source := FROM_C;
            run[c].delayed := true;
            start_load(c);
          endif;
        else
          if load_words = 0 then
            load_snapshot := copy_data(c);
          elsif !same_state(load_snapshot, copy_data(c)) then
            load_torn := true;
          endif;
          load_words := load_words + 1;
          if load_words = 1 then
            run[c].start := load_snapshot;
            if !run[c].took then
              run[c].generation := load_snapshot.generation;
            endif;
          endif;
        endif;
      endif;
      if load_active & load_owner = c then
        if load_next < WORDS then
          load_next := load_next + 1;
          load_inflight := true;
        else
          load_inflight := false;
        endif;
      endif;
    endif;

    -- issue one sample into R0
    issued := false;
    for c: context_t do
      if !issued & run[c].phase = ISSUING & run[c].issued < RUN_CYCLES then
        issued := true;
        pipe[R0].valid := true;
        pipe[R0].context := c;
        pipe[R0].first := run[c].issued = 0;
        pipe[R0].last := run[c].issued = RUN_CYCLES - 1;
        pipe[R0].epoch := (run[c].epoch = EARLY_EPOCH & run[c].issued = 0) |
                          (run[c].epoch = LATE_EPOCH & run[c].issued = RUN_CYCLES - 1);
        run[c].issued := run[c].issued + 1;
        if run[c].issued = RUN_CYCLES then
          run[c].phase := DRAINING;
          d := other(c);
          if younger(d) & run[d].kind = FIRST & !run[d].delayed &
             (run[d].phase = PREFETCH | run[d].phase = LOAD_WAIT |
              (run[d].phase = TAKEN & run[d].outcome != DROPPED)) then
            assert load_active & load_owner = d & load_words + 2 >= LANE_WORDS "idle cycle at a channel switch";
          endif;
        endif;
      endif;
    endfor;

    -- a prefetched run starts when the lanes are free and its lane words will be in time
    for c: context_t do
      if !issued & run[c].phase = PREFETCH & load_active & load_owner = c &
         load_words + 1 >= LANE_WORDS & !mismatch &
         !(younger(c) & run[other(c)].phase = ISSUING) then
        issued := true;
        run[c].phase := ISSUING;
        run[c].epoch := epoch_choice;
        pipe[R0].valid := true;
        pipe[R0].context := c;
        pipe[R0].first := true;
        pipe[R0].last := RUN_CYCLES = 1;
        pipe[R0].epoch := run[c].epoch = EARLY_EPOCH;
        run[c].issued := 1;
      endif;
    endfor;

    -- rerun after the replay
    for c: context_t do
      if run[c].phase = WAITING & !load_active & !mismatch &
         (run[other(c)].phase = IDLE | run[other(c)].phase = ISSUING | run[other(c)].phase = DRAINING |
          run[other(c)].phase = CHECKING | run[other(c)].phase = WRITING_W | run[other(c)].phase = WRITING_C) &
         !(run[other(c)].phase = ISSUING & run[other(c)].issued = 0) then
        if run[c].source = FROM_C then
          run[c].source := FROM_W;
        endif;
        start_load(c);
      endif;
    endfor;

    -- outcome recorded in the cycle after the take edge
    for c: context_t do
      if run[c].phase = TAKEN then
        ch := run[c].channel;
        if ch = CHANNELS - 1 then
          next_segment := (next_segment + 1) % SEGMENTS;
          next_channel := 0;
        else
          next_channel := ch + 1;
        endif;
        switch run[c].outcome
        case DROPPED:
          clear_run(c);
        case RESTARTED:
          stopped[ch] := false;
          run[c].source := FROM_CONFIG;
          run[c].phase := LOAD_WAIT;
        else
          run[c].source := FROM_W;
          run[c].phase := LOAD_WAIT;
        endswitch;
      endif;
    endfor;

    -- the model has one owner for the load buffer, so the load of a run waits
    -- until the previous run's first sample has taken its words at A
    for c: context_t do
      if run[c].phase = LOAD_WAIT & !load_active & !mismatch then
        start_load(c);
      endif;
    endfor;

    -- take edge, decided from the live bits
    for c: context_t do
      if run[c].phase = TAKE then
        ch := run[c].channel;
        enabled := enable[ch];
        restart := restart_pending[ch];
        rates := rate[ch];
        if SELF_CHECK = 1 then
          rates := view_rate;
        elsif SELF_CHECK = 2 then
          enabled := view_enable;
          restart := view_restart;
        endif;
        run[c].enabled := enable[ch];
        run[c].phase := TAKEN;
        run[c].took := false;
        if !enabled | (halted(ch) & !restart) then
          run[c].outcome := DROPPED;
        elsif restart then
          run[c].outcome := RESTARTED;
          restart_pending[ch] := false;
          rate_pending[ch] := false;
          run[c].took := true;
          run[c].generation := rates;
          last_taken[ch] := rates;
          committed[ch] := false;
          expected_start[ch].segment := run[c].segment;
          expected_start[ch].generation := rates;
        else
          assert !stopped[ch] "stopped channel dispatched again before a restart";
          if rate_pending[ch] then
            run[c].outcome := NEW_RATES;
            rate_pending[ch] := false;
            run[c].took := true;
            run[c].generation := rates;
            last_taken[ch] := rates;
          else
            run[c].outcome := OWN_RATES;
          endif;
        endif;
      endif;
    endfor;

    -- selection from the view, which is used only while it shows the cursor's channel
    selected := false;
    for c: context_t do
      if run[c].phase = TAKE | run[c].phase = TAKEN then
        selected := true;
      endif;
    endfor;
    if !selected & view_channel = next_channel then
      ch := next_channel;
      if !view_enable | (halted(ch) & !view_restart) then
        if ch = CHANNELS - 1 then
          next_segment := (next_segment + 1) % SEGMENTS;
          next_channel := 0;
        else
          next_channel := ch + 1;
        endif;
      else
        for c: context_t do
          if !selected & run[c].phase = IDLE & !mismatch &
             !(active(other(c)) & (run[other(c)].phase = PREFETCH | run[other(c)].phase = WAITING |
                                   before_load(other(c)))) &
             !(active(other(c)) & run[other(c)].channel = ch) then
            selected := true;
            undefine run[c];
            run[c].phase := TAKE;
            run[c].channel := ch;
            run[c].segment := next_segment;
            run[c].kind := FIRST;
            run[c].issued := 0;
            run[c].slot_held := false;
            run[c].failed := false;
            run[c].failures := 0;
            run[c].delayed := false;
            run[c].epoch := NO_EPOCH;
            if !active(other(c)) then
              oldest := c;
            endif;
          endif;
        endfor;
      endif;
    endif;

    -- view
    view_channel := seen_channel;
    view_enable := seen_enable;
    view_restart := seen_restart;
    if SELF_CHECK = 1 then
      view_rate := seen_rate;
    endif;

    -- the bank's FAULT copy of the V3 self-check
    if fault_timer > 0 then
      fault_timer := fault_timer - 1;
      if fault_timer = 0 then
        for ch: channel_t do
          bank_fault[ch] := stopped[ch];
        endfor;
      endif;
    endif;

    -- software ENABLE write, landing after the take in the same edge
    if enable_write != CHANNELS then
      enable_writes_left := enable_writes_left - 1;
      restart_pending[enable_write] := !enable[enable_write];
      enable[enable_write] := !enable[enable_write];
    endif;

    -- software rate write, after the take in the same cycle
    if rate_write != CHANNELS then
      rate_writes_left := rate_writes_left - 1;
      rate[rate_write] := (rate[rate_write] + 1) % GENERATIONS;
      rate_pending[rate_write] := true;
    endif;

    commit_seen := commits;
  end;
endruleset;

invariant "C holds the last committed state"
  forall ch: channel_t do
    checked[ch].written -> same_state(checked[ch].data, reference[ch])
  endforall;

invariant "no rate write is lost"
  forall ch: channel_t do
    (!isundefined(last_taken[ch]) & !rate_pending[ch] & !restart_pending[ch]) -> last_taken[ch] = rate[ch]
  endforall;

liveness "a run commits while a channel can run"
  commit_seen |
  forall ch: channel_t do
    !enable[ch] | (stopped[ch] & !restart_pending[ch])
  endforall;

invariant "replay timer bounded"
  replay_waiting -> replay_timer <= REPLAY_BOUND + 1;
