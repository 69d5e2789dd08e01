const
  PRE: 8;
  GB: 2;
  PKT: 32;
  BEFORE: 4;
  AFTER: 12;
  MAXP: 3;
  GCP_END: 100;
  GCP_FREE: 140;
  LEAD: 16;
  VIDEO_CLOCKS: 24;
  SHORT_BLANK: 40;
  LONG_BLANK: 72;
  LINE: 64;
  LAST: 180;
  KEPT_READ_AHEAD: 2;
  SOURCE_MAX: 1;
  RESERVE_VSYNC: true;

type
  char_t: 0..1;
  clock_t: -VIDEO_CLOCKS..LAST;
  pos_t: -2*VIDEO_CLOCKS..2*LAST+2*PKT+64;
  slots_t: 0..MAXP;
  source_t: 0..SOURCE_MAX;
  hsync_t: enum { early, late };
  blank_t: enum { short_blank, long_blank, vertical_blank };
  source_kind: enum { from_gcp, from_host, from_audio, from_kept };
  out_t: enum { out_idle, out_preamble, out_leading, out_packet, out_trailing };
  period_t: enum { in_video, in_blank };
  message_kind: enum { decision, opportunity, load_first, load_last, closing };

  plan_t: record
    start_char: char_t;
    hsync: clock_t;
    hsync_char: char_t;
    kind: blank_t;
    guard_char: char_t;
  end;

var
  -- stream
  clock: clock_t;
  plan: plan_t;
  period: period_t;

  -- sources
  host_pending: boolean;
  audio_ready: source_t;
  kept_ready: source_t;
  kept_snapshot: source_t;

  -- scheduler, told the plan when the video before the blank starts
  known: plan_t;
  island_busy: boolean;
  island_gcp: boolean;
  island_begin: pos_t;
  island_end: pos_t;
  slots: slots_t;
  next_slot: pos_t;
  prefetch_busy: boolean;
  prefetch_source: source_kind;
  prefetch_first: clock_t;
  prefetch_last: clock_t;

  -- output path and staging buffer
  out: out_t;
  armed: boolean;
  armed_source: source_kind;
  out_count: 0..LEAD-1;
  out_slots: slots_t;
  staging_full: boolean;
  staging_taken: boolean;
  staging_source: source_kind;
  decided: boolean;
  decided_source: source_kind;
  ending: boolean;

  -- monitor, in output characters
  control_run: 0..AFTER;
  island_seen: boolean;
  opportunity_a: pos_t;
  opportunity_b: pos_t;
  gcp_sent: boolean;
  gcp_first: boolean;

function char_of(c: clock_t; k: char_t): pos_t;
begin
  return 2*c + k;
end;

function first_zero(p: pos_t): clock_t;
begin
  return (p + 1) / 2;
end;

function hsync_clock(h: hsync_t): clock_t;
begin
  switch h
  case early: return 4;
  else return 28;
  end;
end;

function guard_clock(p: plan_t): clock_t;
begin
  switch p.kind
  case short_blank: return SHORT_BLANK;
  case long_blank: return LONG_BLANK;
  else return p.hsync + LINE + SHORT_BLANK;
  end;
end;

function guard_pos(p: plan_t): pos_t;
begin
  return char_of(guard_clock(p), p.guard_char);
end;

function vsync_pos(p: plan_t): pos_t;
begin
  return char_of(p.hsync, p.hsync_char);
end;

-- rules 2 and 4 for a packet slot starting at character s
function room(s: pos_t; begin_at: pos_t; gcp: boolean): boolean;
var
  stop: pos_t;
begin
  stop := s + PKT + GB;
  if stop + AFTER > guard_pos(known) then
    return false;
  end;
  if known.kind = vertical_blank then
    if gcp & stop > vsync_pos(known) + GCP_END then
      return false;
    end;
    if stop > vsync_pos(known) + GCP_END & begin_at < vsync_pos(known) + GCP_FREE then
      return false;
    end;
    -- keep the vsync opportunity free, else the frame goes without its gcp
    if RESERVE_VSYNC & !gcp & begin_at < vsync_pos(known)
       & stop + AFTER > 2*first_zero(vsync_pos(known) + 4) then
      return false;
    end;
  end;
  return true;
end;

procedure start_prefetch(source: source_kind; now: clock_t);
begin
  prefetch_busy := true;
  prefetch_source := source;
  switch source
  case from_gcp:
    prefetch_first := now + 2;
    prefetch_last := now + 2;
  case from_host:
    prefetch_first := now + 3;
    prefetch_last := now + 6;
  case from_audio:
    prefetch_first := now + 3;
    prefetch_last := now + 10;
  case from_kept:
    prefetch_first := now + 3 - KEPT_READ_AHEAD;
    prefetch_last := now + 17 - KEPT_READ_AHEAD;
  end;
  assert prefetch_first > now "first word lands before the choice";
end;

-- output path, one message at a time
procedure deliver(kind: message_kind; source: source_kind; first: boolean);
begin
  switch kind
  case decision:
    if first & !armed & (out = out_idle | ((out = out_packet | out = out_trailing) & ending)) then
      armed := true;
      armed_source := source;
    elsif out = out_packet & out_count = 0 & !first & !decided then
      decided := true;
      decided_source := source;
    else
      error "decision not expected";
    end;
  case closing:
    assert out = out_packet & out_count = 0 & !decided "island end not expected";
    ending := true;
  case opportunity:
    assert armed & out = out_idle "opportunity not expected";
    armed := false;
    decided := true;
    decided_source := armed_source;
    undefine armed_source;
    out := out_preamble;
    out_count := 0;
  case load_first:
    assert !staging_full | staging_taken "staging buffer overwritten before it was taken";
    staging_full := false;
    staging_taken := false;
  case load_last:
    staging_full := true;
    staging_taken := false;
    staging_source := source;
  end;
end;

-- scheduler choice for one slot
function pick(gcp_slot: boolean): source_kind;
begin
  if gcp_slot then return from_gcp; end;
  if host_pending then return from_host; end;
  if audio_ready > 0 then return from_audio; end;
  return from_kept;
end;

function eligible(gcp_slot: boolean): boolean;
begin
  return gcp_slot | host_pending | audio_ready > 0 | kept_snapshot > 0;
end;

procedure consume(source: source_kind);
begin
  switch source
  case from_host: host_pending := false;
  case from_audio: audio_ready := audio_ready - 1;
  case from_kept: kept_ready := kept_ready - 1; kept_snapshot := kept_snapshot - 1;
  case from_gcp:
  end;
end;

procedure scheduler_step();
var
  preamble: clock_t;
  vsync_opp: boolean;
  source: source_kind;
begin
  -- prefetch landing
  if prefetch_busy & prefetch_first = clock then
    deliver(load_first, prefetch_source, false);
  end;
  if prefetch_busy & prefetch_last = clock then
    deliver(load_last, prefetch_source, false);
    prefetch_busy := false;
    undefine prefetch_source;
    undefine prefetch_first;
    undefine prefetch_last;
  end;

  -- kept eligibility is judged when its reads begin
  if island_busy & clock = first_zero(next_slot) - LEAD - KEPT_READ_AHEAD then
    kept_snapshot := kept_ready;
  end;

  -- first slot, 16 clocks before it
  for h: 0..1 do
    if h = 0 then
      preamble := first_zero(char_of(0, known.start_char) + 4);
      vsync_opp := false;
    else
      preamble := first_zero(char_of(known.hsync, known.hsync_char) + 4);
      vsync_opp := known.kind = vertical_blank;
    end;
    if clock = preamble - 5 - LEAD - KEPT_READ_AHEAD then
      kept_snapshot := kept_ready;
    end;
    if clock = preamble - 5 - LEAD & !island_busy & !prefetch_busy then
      if (island_end = -2*VIDEO_CLOCKS | island_end + AFTER <= 2*preamble)
         & room(2*preamble + PRE + GB, 2*preamble, vsync_opp) & eligible(vsync_opp) then
        source := pick(vsync_opp);
        island_busy := true;
        island_gcp := vsync_opp;
        island_begin := 2*preamble;
        slots := 1;
        next_slot := 2*preamble + PRE + GB;
        deliver(decision, source, true);
        consume(source);
        start_prefetch(source, clock);
      end;
    end;
    if island_busy & clock = preamble & island_begin = 2*preamble then
      deliver(opportunity, from_gcp, false);
    end;
  end;

  -- later slots, when the previous slot starts
  if island_busy & 2*clock = next_slot then
    if slots < MAXP & room(next_slot + PKT, island_begin, island_gcp) & eligible(false) then
      source := pick(false);
      slots := slots + 1;
      deliver(decision, source, false);
      consume(source);
      start_prefetch(source, clock);
      next_slot := next_slot + PKT;
    else
      deliver(closing, from_gcp, false);
      island_busy := false;
      island_end := next_slot + PKT + GB;
      undefine island_gcp;
      undefine island_begin;
      slots := 0;
      undefine next_slot;
    end;
  end;
end;

procedure output_step();
begin
  switch out
  case out_idle:
  case out_preamble:
    if out_count = PRE/2 - 1 then
      out := out_leading;
      out_count := 0;
    else
      out_count := out_count + 1;
    end;
  case out_leading:
    out := out_packet;
    out_count := 0;
  case out_packet:
    if out_count = PKT/2 - 1 then
      if decided then
        out_count := 0;
      else
        assert ending "packet slot without decision or island end";
        out := out_trailing;
        out_count := 0;
      end;
    else
      out_count := out_count + 1;
    end;
  case out_trailing:
    out := out_idle;
    out_count := 0;
    ending := false;
  end;

end;

procedure output_take();
begin
  if out = out_packet & out_count = 0 & !ending then
    assert decided "packet started without a decision";
    assert staging_full & !staging_taken "packet started before its load finished";
    assert staging_source = decided_source "packet sent out of order";
    staging_taken := true;
    decided := false;
    out_slots := out_slots + 1;
    if decided_source = from_gcp then
      gcp_first := out_slots = 1;
    end;
  end;
  if out = out_idle then
    out_slots := 0;
  end;
end;

procedure monitor_step();
var
  island: boolean;
  here: pos_t;
begin
  island := out = out_preamble | out = out_leading | out = out_packet | out = out_trailing;
  here := 2*clock;

  if island then
    assert period = in_blank "island character outside the blank";
    assert here + 2 <= guard_pos(plan) - AFTER "fewer than 12 control characters before the video guard band";
    if known.kind = vertical_blank & clock >= 0 then
      assert here + 2 <= vsync_pos(plan) + GCP_END | here >= vsync_pos(plan) + GCP_FREE
        "island character in the keep-out after VSYNC";
    end;
    assert out_slots <= MAXP "island longer than its packet limit";
    control_run := 0;
  elsif period = in_blank & control_run < AFTER then
    control_run := control_run + 2;
    if control_run > AFTER then control_run := AFTER; end;
  end;

  if out = out_preamble & out_count = 0 then
    assert control_run = 0 "preamble not at character 0";
    assert here = opportunity_a | here = opportunity_b "island not at an opportunity";
    if island_seen then
      assert here >= island_end + AFTER "fewer than 12 control characters between islands";
    else
      assert here >= BEFORE "fewer than 4 control characters before the island";
    end;
    island_seen := true;
  end;

  -- rule 4: every VSYNC edge gets the GCP, ending in time
  if plan.kind = vertical_blank & period = in_blank & here = 2*first_zero(vsync_pos(plan) + GCP_END) then
    assert gcp_sent "no General Control Packet after the VSYNC edge";
  end;
  if out = out_packet & out_count = 0 & staging_source = from_gcp & staging_taken then
    assert gcp_first "GCP not first in its island";
    gcp_sent := true;
  end;
end;

startstate
begin
  clock := -VIDEO_CLOCKS;
  plan.start_char := 0;
  plan.hsync := 4;
  plan.hsync_char := 0;
  plan.kind := short_blank;
  plan.guard_char := 0;
  known := plan;
  period := in_video;
  host_pending := false;
  audio_ready := 0;
  kept_ready := 0;
  kept_snapshot := 0;
  island_busy := false;
  undefine island_gcp;
  undefine island_begin;
  island_end := -2*VIDEO_CLOCKS;
  slots := 0;
  undefine next_slot;
  prefetch_busy := false;
  undefine prefetch_source;
  undefine prefetch_first;
  undefine prefetch_last;
  out := out_idle;
  armed := false;
  undefine armed_source;
  out_count := 0;
  out_slots := 0;
  staging_full := false;
  staging_taken := false;
  undefine staging_source;
  decided := false;
  undefine decided_source;
  ending := false;
  control_run := 0;
  island_seen := false;
  opportunity_a := 2*first_zero(plan.start_char + 4);
  opportunity_b := 2*first_zero(char_of(plan.hsync, plan.hsync_char) + 4);
  gcp_sent := false;
  gcp_first := false;
end;

ruleset start_char: char_t; hsync: hsync_t; hsync_char: char_t; kind: blank_t; guard_char: char_t;
        host: boolean; audio: boolean; kept: boolean do
rule "clock"
  (clock = -VIDEO_CLOCKS | (start_char = 0 & hsync = early & hsync_char = 0 & kind = short_blank & guard_char = 0))
==>
begin
  -- new plan at the start of the video before the blank
  if clock = -VIDEO_CLOCKS then
    plan.start_char := start_char;
    plan.hsync := hsync_clock(hsync);
    plan.hsync_char := hsync_char;
    plan.kind := kind;
    plan.guard_char := guard_char;
    known := plan;
    opportunity_a := 2*first_zero(start_char + 4);
    opportunity_b := 2*first_zero(char_of(plan.hsync, hsync_char) + 4);
    island_seen := false;
    island_end := -2*VIDEO_CLOCKS;
    gcp_sent := false;
    control_run := 0;
  end;

  -- source arrivals
  if host then host_pending := true; end;
  if audio & audio_ready < SOURCE_MAX then audio_ready := audio_ready + 1; end;
  if kept & kept_ready < SOURCE_MAX then kept_ready := kept_ready + 1; end;

  if clock >= 0 then period := in_blank; end;
  output_step();
  output_take();
  scheduler_step();
  monitor_step();

  -- next clock, and the video guard band closes the blank
  if clock + 1 >= guard_clock(plan) then
    assert out = out_idle & !island_busy & !prefetch_busy "island state left at the end of the blank";
    clock := -VIDEO_CLOCKS;
    period := in_video;
  else
    clock := clock + 1;
  end;
end;
end;

liveness "the output returns to control"
  out = out_idle;
