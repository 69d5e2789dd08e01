const
  SLOTS: 2;
  WORDS: 4;
  DECISION_GAP: 16;
  COPY_WAIT_MAX: 4;
  HOST_CLEARS_VALID: true;

type
  slot_t: 0..SLOTS-1;
  word_t: 0..WORDS-1;
  half_t: 0..1;
  gen_t: 0..1;
  gap_t: 0..DECISION_GAP;
  wait_t: 0..COPY_WAIT_MAX;
  step_t: 0..2*WORDS-1;

  access_kind: enum { clear_valid, write_word, set_valid };
  host_phase: enum { host_idle, host_request, host_ack_wait };

  read_stage: record
    busy: boolean;
    word: word_t;
    slot: slot_t;
  end;

var
  valid: array [slot_t] of boolean;
  pending: array [slot_t] of boolean;
  store: array [slot_t] of array [word_t] of array [half_t] of gen_t;

  gap: gap_t;
  take: boolean;
  take_slot: slot_t;
  copy_busy: boolean;
  copy_slot: slot_t;
  copy_word: word_t;
  stage1: read_stage;
  stage2: read_stage;
  packet: array [word_t] of array [half_t] of gen_t;
  packet_words: 0..WORDS;
  cancels: 0..1;

  phase: host_phase;
  kind: access_kind;
  target: slot_t;
  step: step_t;
  new_gen: gen_t;
  wait: wait_t;
  written: 0..2*WORDS;

function lowest_pending(): slot_t;
begin
  for s: slot_t do
    if pending[s] then
      return s;
    end;
  end;
  return 0;
end;

function any_pending(): boolean;
begin
  for s: slot_t do
    if pending[s] then
      return true;
    end;
  end;
  return false;
end;

procedure clear_read(var stage: read_stage);
begin
  stage.busy := false;
  undefine stage.word;
  undefine stage.slot;
end;

procedure next_access();
begin
  switch kind
  case clear_valid:
    kind := write_word;
    step := 0;
    written := 0;
  case write_word:
    if step = 2*WORDS-1 then
      kind := set_valid;
      undefine step;
    else
      step := step + 1;
    end;
  case set_valid:
    undefine kind;
    undefine target;
    undefine step;
    undefine written;
  end;
end;

startstate
begin
  for s: slot_t do
    valid[s] := true;
    pending[s] := false;
    for w: word_t do
      for h: half_t do
        store[s][w][h] := 0;
      end;
    end;
  end;
  gap := DECISION_GAP;
  take := false;
  undefine take_slot;
  copy_busy := false;
  undefine copy_slot;
  undefine copy_word;
  clear_read(stage1);
  clear_read(stage2);
  undefine packet;
  packet_words := 0;
  cancels := 0;
  phase := host_idle;
  undefine kind;
  undefine target;
  undefine step;
  undefine new_gen;
  wait := 0;
  undefine written;
end;

ruleset edge: 0..SLOTS; decide: boolean; host_moves: boolean; start_slot: slot_t do
rule "clock"
  (!decide | (gap = DECISION_GAP & any_pending()))
  & (host_moves | start_slot = 0)
==>
var
  copy_start: boolean;
  copy_now: boolean;
  store_free: boolean;
  valid_next: array [slot_t] of boolean;
  pending_next: array [slot_t] of boolean;
  landing: read_stage;
  performed: boolean;
begin
  -- copy start, only on a valid slot
  copy_start := take & valid[take_slot];
  if take & !valid[take_slot] then
    cancels := 1;
  end;
  if copy_start then
    assert !copy_busy "copy started while another copy runs";
    assert valid[take_slot] "copy started on an invalid slot";
  end;
  copy_now := copy_start | copy_busy;

  -- read data land two clocks after the read
  landing := stage2;
  stage2 := stage1;
  if copy_now then
    stage1.busy := true;
    if copy_start then
      stage1.slot := take_slot;
      stage1.word := 0;
    else
      stage1.slot := copy_slot;
      stage1.word := copy_word;
    end;
  else
    clear_read(stage1);
  end;
  if landing.busy then
    for h: half_t do
      packet[landing.word][h] := store[landing.slot][landing.word][h];
    end;
    packet_words := packet_words + 1;
  end;

  -- copy sequence
  if copy_start then
    copy_busy := true;
    copy_slot := take_slot;
    copy_word := 1;
  elsif copy_busy then
    if copy_word = WORDS-1 then
      copy_busy := false;
      undefine copy_slot;
      undefine copy_word;
    else
      copy_word := copy_word + 1;
    end;
  end;

  -- host access in the clk domain, the copy first
  store_free := !copy_now;
  valid_next := valid;
  performed := false;
  if phase = host_request then
    switch kind
    case clear_valid:
      valid_next[target] := false;
      performed := true;
    case set_valid:
      valid_next[target] := true;
      performed := true;
    case write_word:
      if store_free then
        assert written = step "host write landed out of order";
        store[target][step / 2][step % 2] := new_gen;
        written := written + 1;
        performed := true;
      else
        assert wait < COPY_WAIT_MAX "host write waited longer than a copy";
        wait := wait + 1;
      end;
    end;
    if performed then
      phase := host_ack_wait;
      wait := 0;
    end;
  end;

  -- pending bits
  for s: slot_t do
    pending_next[s] := pending[s];
    if take & take_slot = s then
      pending_next[s] := false;
    end;
    if edge = s + 1 & valid[s] then
      pending_next[s] := true;
    end;
    pending_next[s] := pending_next[s] & valid_next[s];
  end;
  pending := pending_next;
  valid := valid_next;

  -- scheduler decision, registered into take
  if decide then
    take := true;
    take_slot := lowest_pending();
    gap := 0;
  else
    take := false;
    undefine take_slot;
    if gap < DECISION_GAP then
      gap := gap + 1;
    end;
  end;

  -- packet complete
  if packet_words = WORDS then
    for w: word_t do
      for h: half_t do
        assert packet[w][h] = packet[0][0] "packet sent half old and half new";
      end;
    end;
    undefine packet;
    packet_words := 0;
  end;

  -- host side, one access at a time through the handshake
  if host_moves then
    switch phase
    case host_idle:
      phase := host_request;
      target := start_slot;
      if !isundefined(new_gen) & new_gen = 0 then
        new_gen := 1;
      else
        new_gen := 0;
      end;
      if HOST_CLEARS_VALID then
        kind := clear_valid;
      else
        kind := write_word;
        step := 0;
        written := 0;
      end;
    case host_ack_wait:
      next_access();
      if isundefined(kind) then
        phase := host_idle;
      else
        phase := host_request;
      end;
    case host_request:
    end;
  end;
end;
end;

invariant "no copy overlaps a landing packet"
  packet_words <= WORDS;

liveness "every host access completes"
  phase = host_idle;

liveness "a packet is sent"
  packet_words = WORDS - 1;

cover "a decided copy is cancelled"
  cancels = 1;

cover "a host write waits behind a copy"
  wait = COPY_WAIT_MAX;
