const
  LANE_COUNT: 2;
  QUEUE_COUNT: 2;
  SEGMENT_WORDS: 2;
  BUFFER_FRAMES: 2;
  FRAME_LIMIT: 2;
  SHORT_RECORD: 3;
  LONG_RECORD: 5;
  MAC_DELAY: 1;
  WATERMARK_LAG: 2;
  ARRIVAL_LIMIT: 2;
  TIME_LIMIT: 5;
  RX_RESETS: 0;
  CORE_RESETS: 0;
  DISABLES: 1;
  START_GENERATIONS: 2;

  -- every message accepted, to see where an unexpected one leads
  ACCEPT_ALL: false;

  -- each switch set false removes one step of the RTL's handshake
  SETTLE_HOLD: true;
  JOIN_HOLD: true;
  CLEAR_DWELL: true;
  CLEAR_SETTLE: true;
  ACKNOWLEDGE_ONCE: true;
  RX_CURRENT: true;
  DRAIN_FIRST: true;
  REJOIN_FILTER: true;

  -- assumptions of the runs that go past the open items
  QUIET_RELEASE: false;
  REQUEST_FIRST: false;

type
  lane_t: 0..LANE_COUNT-1;
  queue_t: 0..QUEUE_COUNT-1;
  half_t: 0..1;
  position_t: 0..2*SEGMENT_WORDS-1;
  time_t: 0..TIME_LIMIT;
  frame_id_t: 1..FRAME_LIMIT;
  frame_ref_t: 0..FRAME_LIMIT;
  count_t: 0..FRAME_LIMIT;
  word_t: 0..LONG_RECORD;
  age_t: 0..2;
  rx_reset_t: 0..RX_RESETS;
  core_reset_t: 0..CORE_RESETS;
  disable_t: 0..DISABLES;
  fifo_index_t: 0..2*QUEUE_COUNT-1;
  fifo_count_t: 0..2*QUEUE_COUNT;

  frame_status_t: enum { UNUSED, PARTIAL, COMPLETE, RELEASED, WRITTEN,
                         DELIVERED, DROPPED, DISCARDED, LOST };

  frame_r: record
    status: frame_status_t;
    lane: lane_t;
    stamp: time_t;
    queue: queue_t;
    last_half: half_t;
  end;

  rx_state_t: enum { RX_FLUSH, RX_SETTLE, RX_ACKNOWLEDGE, RX_JOIN, RX_RUN };

  -- flushing and acknowledge are the state code sent to the core side
  rx_r: record
    state: rx_state_t;
    flushing: boolean;
    acknowledge: boolean;
    settled: boolean;
    generation: boolean;
    request_seen: boolean;
    generation_seen: boolean;
    enable_seen: boolean;
    read_seen: count_t;
    write_pointer: count_t;
    write_age: age_t;
    frame_count: count_t;
    partial: boolean;
    last_stamp: time_t;
    slot: array [count_t] of frame_ref_t;
  end;

  core_state_t: enum { CORE_DRAIN, CORE_CLEARED, CORE_RELEASE, CORE_RUN };

  -- consumed counts the frames that left since the last clear, and
  -- read_pointer the frames freed
  core_r: record
    state: core_state_t;
    request: boolean;
    generation: boolean;
    acknowledge_used: boolean;
    clearing: boolean;
    dwell_done: boolean;
    dwell_flushing: boolean;
    dwell_acknowledge: boolean;
    count_valid: boolean;
    rejoin: boolean;
    consumed: count_t;
    read_pointer: count_t;
    flushing_seen: boolean;
    acknowledge_seen: boolean;
    rx_generation_seen: boolean;
    enable_seen: boolean;
    write_seen: count_t;
    frames_seen: count_t;
  end;

  writer_r: record
    frame: frame_ref_t;
    next: word_t;
    position: position_t;
  end;

  segment_state_t: enum { OPEN, CLOSED };

  queue_r: record
    pointer: position_t;
    busy: boolean;
    fill: position_t;
    last_stamp: time_t;
    segment: array [half_t] of segment_state_t;
  end;

  closed_r: record
    queue: queue_t;
    half: half_t;
  end;

var
  now: time_t;
  rx_resets: rx_reset_t;
  core_resets: core_reset_t;
  disables: disable_t;
  rx_reset: boolean;
  core_reset: boolean;
  enable: array [lane_t] of boolean;
  rx: array [lane_t] of rx_r;
  core: array [lane_t] of core_r;
  writer: array [lane_t] of writer_r;
  queue: array [queue_t] of queue_r;
  closed: array [fifo_index_t] of closed_r;
  closed_count: fifo_count_t;
  last_released: time_t;
  last_lane: lane_t;
  frames: array [frame_id_t] of frame_r;
  frames_used: count_t;

-- helpers

function watermark(): time_t;
begin
  if now >= WATERMARK_LAG then
    return now - WATERMARK_LAG;
  end;
  return 0;
end;

function record_words(q: queue_t): word_t;
begin
  if q = 0 then
    return LONG_RECORD;
  end;
  return SHORT_RECORD;
end;

procedure retire(f: frame_id_t; status: frame_status_t);
begin
  frames[f].status := status;
  undefine frames[f].lane;
  undefine frames[f].stamp;
  undefine frames[f].queue;
  undefine frames[f].last_half;
end;

function older_change(age: age_t): age_t;
begin
  if age = 0 then
    return 1;
  end;
  return age;
end;

function pending(l: lane_t; wanted: frame_status_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for f: frame_id_t do
    if frames[f].status = wanted & frames[f].lane = l then
      n := n + 1;
    end;
  end;
  return n;
end;

function buffered(l: lane_t): count_t;
begin
  return pending(l, PARTIAL) + pending(l, COMPLETE);
end;

function settled_frames(): boolean;
begin
  for f: frame_id_t do
    switch frames[f].status
      case UNUSED, DELIVERED, DROPPED, DISCARDED, LOST:
      else
        return false;
    end;
  end;
  return true;
end;

-- rx_accept of the RTL
function accepting(l: lane_t): boolean;
begin
  return !rx_reset & rx[l].enable_seen & !rx[l].request_seen & rx[l].state = RX_RUN;
end;

-- core_run of the RTL, the lane in ordering
function active(l: lane_t): boolean;
begin
  return !core_reset & core[l].enable_seen & core[l].state = CORE_RUN;
end;

function rx_stopped(l: lane_t): boolean;
begin
  return core[l].flushing_seen & core[l].acknowledge_seen;
end;

function rx_current(l: lane_t): boolean;
begin
  return !RX_CURRENT | core[l].rx_generation_seen = core[l].generation;
end;

function drained(l: lane_t): boolean;
begin
  return !DRAIN_FIRST | writer[l].frame = 0;
end;

function visible(l: lane_t): count_t;
begin
  if core[l].frames_seen > core[l].write_seen then
    return core[l].frames_seen;
  end;
  return core[l].write_seen;
end;

function head_number(l: lane_t): count_t;
begin
  if writer[l].frame != 0 then
    return core[l].read_pointer + 1;
  end;
  return core[l].read_pointer;
end;

function head_frame(l: lane_t): frame_id_t;
begin
  return rx[l].slot[head_number(l)];
end;

function later(s: time_t; l: lane_t; theirs: time_t; other: lane_t): boolean;
begin
  return theirs > s | (theirs = s & other > l);
end;

-- lane j lets a head of stamp s from lane other pass
function passes(j: lane_t; s: time_t; other: lane_t): boolean;
var
  theirs: time_t;
begin
  if !active(j) then
    return true;
  end;
  if head_number(j) < visible(j) then
    if core[j].rejoin then
      return false;
    end;
    theirs := frames[head_frame(j)].stamp;
  else
    theirs := watermark();
  end;
  return later(s, other, theirs, j);
end;

procedure abandon(l: lane_t);
begin
  if !accepting(l) then
    rx[l].partial := false;
  end;
end;

procedure send_code(l: lane_t);
begin
  switch rx[l].state
    case RX_FLUSH, RX_SETTLE:
      rx[l].flushing := true;
      rx[l].acknowledge := false;
    case RX_ACKNOWLEDGE:
      rx[l].flushing := true;
      rx[l].acknowledge := true;
    case RX_JOIN:
      rx[l].flushing := false;
      rx[l].acknowledge := true;
    case RX_RUN:
      rx[l].flushing := false;
      rx[l].acknowledge := false;
  end;
end;

-- a core side that has cleared and not yet run again
function releasing(l: lane_t): boolean;
begin
  return core[l].state = CORE_CLEARED | core[l].state = CORE_RELEASE;
end;

function any_releasing(): boolean;
begin
  return exists l: lane_t do releasing(l) end;
end;

-- rx side steps

-- RX_SETTLE and RX_JOIN hold three rx cycles in the RTL. The model waits
-- until what was sent before the hold has crossed.
function settle_crossed(l: lane_t): boolean;
begin
  return !isundefined(core[l].write_seen) & core[l].write_seen = rx[l].write_pointer
    & !isundefined(core[l].frames_seen) & core[l].frames_seen = rx[l].frame_count
    & core[l].flushing_seen & !core[l].acknowledge_seen;
end;

function join_crossed(l: lane_t): boolean;
begin
  return !core[l].flushing_seen & core[l].acknowledge_seen
    & core[l].rx_generation_seen = rx[l].generation;
end;

function rx_steps(l: lane_t): boolean;
begin
  if rx_reset then
    return false;
  end;
  switch rx[l].state
    case RX_FLUSH:
      return rx[l].request_seen;
    case RX_SETTLE:
      return rx[l].settled & (!SETTLE_HOLD | settle_crossed(l));
    case RX_ACKNOWLEDGE:
      return !rx[l].request_seen & rx[l].enable_seen & rx[l].settled;
    case RX_JOIN:
      return rx[l].settled & (!JOIN_HOLD | join_crossed(l));
    case RX_RUN:
      return rx[l].request_seen | !rx[l].enable_seen;
  end;
end;

-- the messages each rx state expects

-- A rise is a flush from the core side, which every state answers in
-- turn. A fall is the end of the handshake in RX_ACKNOWLEDGE. In RX_FLUSH it
-- is the end of a handshake that the rx side has left, and the core side
-- raises the request again once it sees the rx side flushing. In RX_JOIN it
-- ends a restart of the core side that used the last acknowledge and did
-- not clear again.
function request_expected(l: lane_t; level: boolean): boolean;
begin
  if level then
    return true;
  end;
  switch rx[l].state
    case RX_FLUSH, RX_ACKNOWLEDGE, RX_JOIN:
      return true;
  end;
  return false;
end;

-- The RTL clears once for each change, in any state. A clear is wrong only
-- while the rx side admits, and the checks of the frames catch a clear that
-- drops frames no one has counted.
function generation_expected(l: lane_t): boolean;
begin
  return !accepting(l);
end;

-- the messages each core state expects

-- CORE_CLEARED keeps the request high, but the rx side can leave
-- RX_ACKNOWLEDGE on a low request seen before, and CORE_CLEARED then waits
-- for the acknowledge to fall
function flushing_expected(l: lane_t; level: boolean): boolean;
begin
  switch core[l].state
    case CORE_RUN:
      return level;
  end;
  return true;
end;

function acknowledge_expected(l: lane_t; level: boolean): boolean;
begin
  switch core[l].state
    case CORE_RUN:
      return false;
    case CORE_CLEARED, CORE_RELEASE:
      return !level;
  end;
  return true;
end;

function rx_generation_expected(l: lane_t): boolean;
begin
  return core[l].state != CORE_RUN;
end;

-- core side steps

function clear_ready(l: lane_t): boolean;
begin
  return core[l].state = CORE_DRAIN & drained(l) & rx_stopped(l) & rx_current(l)
    & !(ACKNOWLEDGE_ONCE & core[l].acknowledge_used);
end;

function core_steps(l: lane_t): boolean;
begin
  if core_reset then
    return false;
  end;
  if core[l].clearing then
    return true;
  end;
  switch core[l].state
    case CORE_DRAIN:
      return drained(l) & rx_stopped(l)
        & (rx_current(l) | (ACKNOWLEDGE_ONCE & core[l].acknowledge_used));
    case CORE_CLEARED:
      return !core[l].acknowledge_seen | (core[l].dwell_done & core[l].enable_seen);
    case CORE_RELEASE:
      return !core[l].enable_seen | !core[l].acknowledge_seen;
    case CORE_RUN:
      return !core[l].enable_seen | core[l].flushing_seen;
  end;
end;

procedure stopped_check(l: lane_t);
begin
  if !rx_stopped(l) then
    core[l].acknowledge_used := false;
  end;
end;

-- the core side's clear, which drops and counts the frames left in the
-- buffer, clears the read pointer and toggles the generation
procedure core_clear(l: lane_t);
var
  n: count_t;
begin
  if core[l].count_valid then
    assert core[l].write_seen >= core[l].consumed "dropped frames miscounted";
    n := core[l].write_seen - core[l].consumed;
    assert n = buffered(l) "dropped frames miscounted";
  end;
  for f: frame_id_t do
    if (frames[f].status = PARTIAL | frames[f].status = COMPLETE) & frames[f].lane = l then
      if core[l].count_valid then
        retire(f, DROPPED);
      else
        retire(f, LOST);
      end;
    end;
  end;
  core[l].count_valid := true;
  core[l].consumed := 0;
  if core[l].read_pointer != 0 then
    core[l].read_pointer := 0;
    undefine rx[l].read_seen;
  end;
  core[l].clearing := false;
end;

-- the rx side's clear, once for each change of the generation seen
procedure rx_clear(l: lane_t);
begin
  assert pending(l, RELEASED) = 0 "buffer cleared under a record";
  for f: frame_id_t do
    if (frames[f].status = PARTIAL | frames[f].status = COMPLETE) & frames[f].lane = l then
      assert !core[l].count_valid "buffer cleared with frames not accounted";
      retire(f, LOST);
    end;
  end;
  if rx[l].write_pointer != 0 then
    rx[l].write_pointer := 0;
    rx[l].write_age := older_change(rx[l].write_age);
    undefine core[l].write_seen;
  end;
  if rx[l].frame_count != 0 then
    rx[l].frame_count := 0;
    undefine core[l].frames_seen;
  end;
  rx[l].partial := false;
  rx[l].settled := false;
  undefine rx[l].slot;
  undefine rx[l].last_stamp;
end;

procedure close_segment(q: queue_t; h: half_t);
begin
  queue[q].segment[h] := CLOSED;
  closed[closed_count].queue := q;
  closed[closed_count].half := h;
  closed_count := closed_count + 1;
end;

function quiet(): boolean;
begin
  return settled_frames() & !rx_reset & !core_reset
    & forall l: lane_t do
        enable[l] & active(l) & accepting(l) & rx[l].settled
        & !core[l].flushing_seen & !core[l].acknowledge_seen
        & core[l].rx_generation_seen = rx[l].generation
        & rx[l].generation_seen = core[l].generation
        & !isundefined(rx[l].read_seen) & rx[l].read_seen = core[l].read_pointer
      end;
end;

-- Both sides start running after the handshake at power-up, with
-- generation 0 and, in runs of two start states, with generation 1.
ruleset start: 0..START_GENERATIONS-1 do
  startstate
  var
    start_generation: boolean;
  begin
    start_generation := start = 1;
    now := 0;
    rx_resets := RX_RESETS;
    core_resets := CORE_RESETS;
    disables := DISABLES;
    rx_reset := false;
    core_reset := false;
    for l: lane_t do
      enable[l] := true;
      rx[l].state := RX_RUN;
      rx[l].flushing := false;
      rx[l].acknowledge := false;
      rx[l].settled := true;
      rx[l].generation := start_generation;
      rx[l].request_seen := false;
      rx[l].generation_seen := start_generation;
      rx[l].enable_seen := true;
      rx[l].read_seen := 0;
      rx[l].write_pointer := 0;
      rx[l].write_age := 0;
      rx[l].frame_count := 0;
      rx[l].partial := false;
      undefine rx[l].last_stamp;
      undefine rx[l].slot;
      core[l].state := CORE_RUN;
      core[l].request := false;
      core[l].generation := start_generation;
      core[l].acknowledge_used := false;
      core[l].clearing := false;
      core[l].dwell_done := false;
      core[l].dwell_flushing := false;
      core[l].dwell_acknowledge := false;
      core[l].count_valid := true;
      core[l].rejoin := false;
      core[l].consumed := 0;
      core[l].read_pointer := 0;
      core[l].flushing_seen := false;
      core[l].acknowledge_seen := false;
      core[l].rx_generation_seen := start_generation;
      core[l].enable_seen := true;
      core[l].write_seen := 0;
      core[l].frames_seen := 0;
      writer[l].frame := 0;
      undefine writer[l].next;
      undefine writer[l].position;
    end;
    for q: queue_t do
      queue[q].pointer := 0;
      queue[q].busy := false;
      queue[q].fill := 0;
      undefine queue[q].last_stamp;
      for h: half_t do
        queue[q].segment[h] := OPEN;
      end;
    end;
    undefine closed;
    closed_count := 0;
    undefine last_released;
    undefine last_lane;
    for f: frame_id_t do
      frames[f].status := UNUSED;
      undefine frames[f].lane;
      undefine frames[f].stamp;
      undefine frames[f].queue;
      undefine frames[f].last_half;
    end;
    frames_used := 0;
  end;
end;

-- time

-- A tick is one synchronizer delay. A write pointer that changed before the
-- previous tick must have crossed before the next one. The ordering stage
-- sees the watermark with no delay, which is the worst case against the
-- delayed write pointer.
rule "tick"
  now < TIME_LIMIT & forall l: lane_t do rx[l].write_age < 2 end
==>
begin
  now := now + 1;
  for l: lane_t do
    if rx[l].write_age = 1 then
      rx[l].write_age := 2;
    end;
  end;
end;

-- rx side: frames

ruleset l: lane_t; delay: 0..MAC_DELAY; q: queue_t do
  rule "first beat"
    frames_used < FRAME_LIMIT & now <= ARRIVAL_LIMIT & now >= delay
    & accepting(l) & !rx[l].partial
    & (isundefined(rx[l].last_stamp) | now - delay >= rx[l].last_stamp)
  ==>
  var
    f: frame_id_t;
  begin
    assert rx[l].read_seen <= rx[l].write_pointer "read pointer ahead of the write pointer";
    if rx[l].write_pointer - rx[l].read_seen < BUFFER_FRAMES then
      f := frames_used + 1;
      frames_used := f;
      frames[f].status := PARTIAL;
      frames[f].lane := l;
      frames[f].stamp := now - delay;
      frames[f].queue := q;
      rx[l].slot[rx[l].write_pointer] := f;
      rx[l].write_pointer := rx[l].write_pointer + 1;
      rx[l].write_age := older_change(rx[l].write_age);
      rx[l].partial := true;
      rx[l].last_stamp := now - delay;
    end;
  end;
end;

ruleset l: lane_t do
  rule "end beat"
    accepting(l) & rx[l].partial
  ==>
  begin
    frames[rx[l].slot[rx[l].frame_count]].status := COMPLETE;
    rx[l].frame_count := rx[l].frame_count + 1;
    rx[l].partial := false;
  end;
end;

-- rx side of the handshake (flush_handshake.sv, rx_state)

ruleset l: lane_t do
  rule "rx step"
    rx_steps(l)
  ==>
  begin
    switch rx[l].state
      case RX_FLUSH:
        rx[l].state := RX_SETTLE;
      case RX_SETTLE:
        rx[l].state := RX_ACKNOWLEDGE;
      case RX_ACKNOWLEDGE:
        rx[l].state := RX_JOIN;
      case RX_JOIN:
        rx[l].state := RX_RUN;
      case RX_RUN:
        rx[l].state := RX_FLUSH;
        rx[l].partial := false;
    end;
    send_code(l);
  end;

  -- settled: three rx cycles after the last clear or reset, by when the
  -- cleared pointers have crossed; rx_generation then follows
  rule "rx settles"
    !rx_reset & !rx[l].settled
    & (!CLEAR_SETTLE
       | (!isundefined(core[l].write_seen) & !isundefined(core[l].frames_seen)))
  ==>
  begin
    rx[l].settled := true;
    rx[l].generation := rx[l].generation_seen;
  end;

  -- crossings into the rx domain; the rx state machine acts on each value
  -- before the next one arrives

  rule "rx sees request"
    rx[l].request_seen != core[l].request & !rx_steps(l)
  ==>
  begin
    assert ACCEPT_ALL | request_expected(l, core[l].request) "unexpected request";
    rx[l].request_seen := core[l].request;
    abandon(l);
  end;

  rule "rx sees generation"
    rx[l].generation_seen != core[l].generation & !rx_steps(l)
    & !(REQUEST_FIRST & core[l].request & !rx[l].request_seen)
  ==>
  begin
    assert ACCEPT_ALL | generation_expected(l) "unexpected generation";
    rx[l].generation_seen := core[l].generation;
    rx_clear(l);
  end;

  rule "rx sees enable"
    rx[l].enable_seen != enable[l] & !rx_reset & !rx_steps(l)
    & (!QUIET_RELEASE | enable[l] | !releasing(l))
  ==>
  begin
    rx[l].enable_seen := enable[l];
    abandon(l);
  end;

  rule "rx sees read pointer"
    isundefined(rx[l].read_seen) | rx[l].read_seen != core[l].read_pointer
  ==>
  begin
    rx[l].read_seen := core[l].read_pointer;
  end;
end;

-- crossings into the core domain

ruleset l: lane_t do
  rule "core sees write pointer"
    rx[l].write_age > 0
  ==>
  begin
    core[l].write_seen := rx[l].write_pointer;
    rx[l].write_age := 0;
  end;

  rule "core sees frame count"
    isundefined(core[l].frames_seen) | core[l].frames_seen != rx[l].frame_count
  ==>
  begin
    core[l].frames_seen := rx[l].frame_count;
  end;

  -- each bit of the state code has its own synchronizer
  rule "core sees flushing"
    core[l].flushing_seen != rx[l].flushing & !core_steps(l)
  ==>
  begin
    assert ACCEPT_ALL | flushing_expected(l, rx[l].flushing) "unexpected flushing";
    core[l].flushing_seen := rx[l].flushing;
    core[l].dwell_flushing := false;
    stopped_check(l);
  end;

  rule "core sees acknowledge"
    core[l].acknowledge_seen != rx[l].acknowledge & !core_steps(l)
  ==>
  begin
    assert ACCEPT_ALL | acknowledge_expected(l, rx[l].acknowledge) "unexpected acknowledge";
    core[l].acknowledge_seen := rx[l].acknowledge;
    core[l].dwell_acknowledge := false;
    stopped_check(l);
  end;

  rule "core sees both code bits"
    core[l].flushing_seen != rx[l].flushing & core[l].acknowledge_seen != rx[l].acknowledge
    & !core_steps(l)
  ==>
  begin
    assert ACCEPT_ALL | flushing_expected(l, rx[l].flushing) "unexpected flushing";
    assert ACCEPT_ALL | acknowledge_expected(l, rx[l].acknowledge) "unexpected acknowledge";
    core[l].flushing_seen := rx[l].flushing;
    core[l].acknowledge_seen := rx[l].acknowledge;
    core[l].dwell_flushing := false;
    core[l].dwell_acknowledge := false;
    stopped_check(l);
  end;

  rule "core sees rx generation"
    core[l].rx_generation_seen != rx[l].generation & !core_steps(l)
  ==>
  begin
    assert ACCEPT_ALL | rx_generation_expected(l) "unexpected rx generation";
    core[l].rx_generation_seen := rx[l].generation;
  end;

  rule "core sees enable"
    core[l].enable_seen != enable[l] & !core_reset & !core_steps(l)
    & (!QUIET_RELEASE | enable[l] | !releasing(l))
  ==>
  begin
    core[l].enable_seen := enable[l];
  end;
end;

-- core side of the handshake (flush_handshake.sv, core_state)

ruleset l: lane_t do
  rule "core step"
    core_steps(l) & !core[l].clearing
  ==>
  begin
    switch core[l].state
      case CORE_DRAIN:
        if clear_ready(l) then
          core[l].clearing := true;
          core[l].acknowledge_used := true;
        end;
        core[l].state := CORE_CLEARED;
        core[l].dwell_done := false;
        core[l].dwell_flushing := core[l].flushing_seen != rx[l].flushing;
        core[l].dwell_acknowledge := core[l].acknowledge_seen != rx[l].acknowledge;
      case CORE_CLEARED:
        if !core[l].acknowledge_seen then
          core[l].state := CORE_DRAIN;
        else
          core[l].state := CORE_RELEASE;
          core[l].request := false;
        end;
      case CORE_RELEASE:
        if !core[l].enable_seen | core[l].flushing_seen then
          core[l].state := CORE_DRAIN;
          core[l].request := true;
        else
          core[l].state := CORE_RUN;
          core[l].rejoin := REJOIN_FILTER;
        end;
      case CORE_RUN:
        core[l].state := CORE_DRAIN;
        core[l].request := true;
    end;
  end;

  -- core_clear is the register after clear_ready
  rule "core clear"
    core[l].clearing & !core_reset
  ==>
  begin
    core_clear(l);
    core[l].generation := !core[l].generation;
  end;

  -- The request is held eight core cycles in CORE_CLEARED, by when the
  -- request, the cleared read pointer and the generation have crossed to the
  -- rx side, and a state code that was on its way on entry has arrived.
  rule "core dwell ends"
    !core_reset & core[l].state = CORE_CLEARED & !core[l].dwell_done & !core[l].clearing
    & (!CLEAR_DWELL
       | (!isundefined(rx[l].read_seen) & rx[l].read_seen = core[l].read_pointer
          & rx[l].generation_seen = core[l].generation
          & rx[l].request_seen = core[l].request
          & !core[l].dwell_flushing & !core[l].dwell_acknowledge))
  ==>
  begin
    core[l].dwell_done := true;
  end;
end;

-- resets and lane enable


-- The core reset returns every core register to its reset value. A clear
-- registered in the same cycle still clears the core side of the buffer,
-- but the generation is reset. The read pointer and the count of frames
-- that left are kept.
rule "core reset"
  core_resets > 0 & !core_reset & (!QUIET_RELEASE | !any_releasing())
==>
begin
  core_resets := core_resets - 1;
  core_reset := true;
  for l: lane_t do
    core[l].count_valid := false;
    if core[l].clearing then
      core_clear(l);
      core[l].count_valid := false;
    end;
    core[l].state := CORE_DRAIN;
    core[l].request := true;
    core[l].generation := false;
    core[l].acknowledge_used := false;
    core[l].dwell_done := false;
    core[l].dwell_flushing := false;
    core[l].dwell_acknowledge := false;
    core[l].rejoin := false;
    core[l].enable_seen := false;
    if writer[l].frame != 0 then
      retire(writer[l].frame, LOST);
    end;
    writer[l].frame := 0;
    undefine writer[l].next;
    undefine writer[l].position;
  end;
  for f: frame_id_t do
    if frames[f].status = WRITTEN then
      retire(f, LOST);
    end;
  end;
  for q: queue_t do
    queue[q].pointer := 0;
    queue[q].busy := false;
    queue[q].fill := 0;
    undefine queue[q].last_stamp;
    for h: half_t do
      queue[q].segment[h] := OPEN;
    end;
  end;
  undefine closed;
  closed_count := 0;
  last_released := 0;
  undefine last_lane;
end;

rule "core reset end"
  core_reset
==>
begin
  core_reset := false;
end;

rule "rx reset"
  rx_resets > 0 & !rx_reset & (!QUIET_RELEASE | !any_releasing())
==>
begin
  rx_resets := rx_resets - 1;
  rx_reset := true;
  for l: lane_t do
    rx[l].state := RX_FLUSH;
    send_code(l);
    rx[l].settled := false;
    rx[l].enable_seen := false;
    rx[l].partial := false;
  end;
end;

rule "rx reset end"
  rx_reset
==>
begin
  rx_reset := false;
end;

ruleset l: lane_t do
  rule "disable lane"
    disables > 0 & enable[l] & (!QUIET_RELEASE | !releasing(l))
  ==>
  begin
    disables := disables - 1;
    enable[l] := false;
  end;

  rule "enable lane"
    !enable[l]
  ==>
  begin
    enable[l] := true;
  end;
end;

-- ordering stage

ruleset l: lane_t do
  rule "rejoin later head"
    active(l) & core[l].rejoin & head_number(l) < visible(l)
    & (isundefined(last_released) | frames[head_frame(l)].stamp > last_released)
  ==>
  begin
    core[l].rejoin := false;
  end;

  rule "discard stale head"
    active(l) & core[l].rejoin & writer[l].frame = 0
    & core[l].read_pointer < core[l].frames_seen
    & !isundefined(last_released)
    & frames[head_frame(l)].stamp <= last_released
  ==>
  begin
    assert frames[head_frame(l)].lane = l "head of another lane";
    retire(head_frame(l), DISCARDED);
    undefine rx[l].slot[core[l].read_pointer];
    core[l].read_pointer := core[l].read_pointer + 1;
    core[l].consumed := core[l].consumed + 1;
  end;

  rule "release"
    active(l) & !core[l].rejoin & writer[l].frame = 0
    & core[l].read_pointer < core[l].frames_seen
    & !queue[frames[head_frame(l)].queue].busy
    & forall j: lane_t do
        j = l | passes(j, frames[head_frame(l)].stamp, l)
      end
  ==>
  var
    f: frame_id_t;
    s: time_t;
    q: queue_t;
    earliest: time_t;
  begin
    f := head_frame(l);
    s := frames[f].stamp;
    q := frames[f].queue;
    assert frames[f].status = COMPLETE & frames[f].lane = l
      "released a frame that is not a complete frame of its lane";

    -- order within the queue and across lanes
    if !isundefined(queue[q].last_stamp) then
      assert s >= queue[q].last_stamp "queue out of timestamp order";
    end;
    if !isundefined(last_lane) then
      assert later(last_released, last_lane, s, l) | (s = last_released & l = last_lane)
        "release out of timestamp order";
    end;

    -- no lane in ordering may still show an older frame
    for j: lane_t do
      if j != l & active(j) then
        if !core[j].rejoin then
          for g: frame_id_t do
            if (frames[g].status = PARTIAL | frames[g].status = COMPLETE) & frames[g].lane = j then
              assert later(s, l, frames[g].stamp, j) "older frame buffered on another lane";
            end;
          end;
        end;
        if accepting(j) & frames_used < FRAME_LIMIT & now <= ARRIVAL_LIMIT then
          earliest := now >= MAC_DELAY ? now - MAC_DELAY : 0;
          if !isundefined(rx[j].last_stamp) & rx[j].last_stamp > earliest then
            earliest := rx[j].last_stamp;
          end;
          assert later(s, l, earliest, j) "older frame can still arrive on another lane";
        end;
      end;
    end;

    last_lane := l;
    queue[q].last_stamp := s;
    last_released := s;
    frames[f].status := RELEASED;
    core[l].consumed := core[l].consumed + 1;
    writer[l].frame := f;
    writer[l].next := 0;
    writer[l].position := queue[q].pointer;
    queue[q].pointer := (queue[q].pointer + record_words(frames[f].queue)) % (2 * SEGMENT_WORDS);
    queue[q].busy := true;
  end;
end;

-- lane writers

-- A writer's words up to the next segment boundary are taken as one step,
-- because nothing else touches an open segment of a queue with a record in
-- flight.
ruleset l: lane_t do
  rule "write words"
    writer[l].frame != 0 & !core_reset
    & queue[frames[writer[l].frame].queue].segment[writer[l].position / SEGMENT_WORDS] = OPEN
  ==>
  var
    f: frame_id_t;
    q: queue_t;
    h: half_t;
    done: boolean;
  begin
    f := writer[l].frame;
    q := frames[f].queue;
    h := writer[l].position / SEGMENT_WORDS;

    done := false;
    while !done do
      assert writer[l].position = queue[q].fill "word written out of place";
      assert queue[q].segment[h] = OPEN "word written into a closed segment";
      queue[q].fill := (queue[q].fill + 1) % (2 * SEGMENT_WORDS);
      writer[l].next := writer[l].next + 1;
      writer[l].position := (writer[l].position + 1) % (2 * SEGMENT_WORDS);
      if writer[l].position % SEGMENT_WORDS = 0 then
        close_segment(q, h);
        done := true;
      end;
      if writer[l].next = record_words(frames[f].queue) then
        done := true;
      end;
    end;

    if writer[l].next = record_words(frames[f].queue) then
      frames[f].status := WRITTEN;
      frames[f].last_half := h;
      queue[q].busy := false;
      writer[l].frame := 0;
      undefine writer[l].next;
      undefine writer[l].position;
      undefine rx[l].slot[core[l].read_pointer];
      core[l].read_pointer := core[l].read_pointer + 1;
    end;
  end;
end;

-- queue timeout and the stream

ruleset q: queue_t do
  rule "timeout"
    !core_reset & !queue[q].busy & queue[q].pointer % SEGMENT_WORDS != 0
  ==>
  var
    h: half_t;
  begin
    assert queue[q].fill = queue[q].pointer "timeout closed a segment with words still to come";
    h := queue[q].pointer / SEGMENT_WORDS;
    close_segment(q, h);
    queue[q].pointer := (1 - h) * SEGMENT_WORDS;
    queue[q].fill := queue[q].pointer;
  end;
end;

-- The host takes a whole segment in one step. A segment queued to be sent is
-- closed to the writers until it has left, so sending a part of it would add
-- states and no behaviour.
rule "send segment"
  closed_count > 0 & !core_reset
==>
var
  q: queue_t;
  h: half_t;
begin
  q := closed[0].queue;
  h := closed[0].half;
  for f: frame_id_t do
    if frames[f].status = WRITTEN & frames[f].queue = q & frames[f].last_half = h then
      retire(f, DELIVERED);
    end;
  end;
  queue[q].segment[h] := OPEN;
  for i: fifo_index_t do
    if i + 1 < closed_count then
      closed[i] := closed[i + 1];
    end;
  end;
  closed_count := closed_count - 1;
  undefine closed[closed_count];
end;

-- properties

invariant "one record in flight per queue"
  forall q: queue_t do
    forall a: lane_t do
      forall b: lane_t do
        a = b | writer[a].frame = 0 | writer[b].frame = 0
        | frames[writer[a].frame].queue != q | frames[writer[b].frame].queue != q
      end
    end
  end;

invariant "a running lane's copies are settled"
  forall l: lane_t do
    !active(l)
    | (!isundefined(core[l].write_seen) & !isundefined(core[l].frames_seen))
  end;

invariant "the rx side admits only with its read pointer settled"
  forall l: lane_t do
    !accepting(l) | !isundefined(rx[l].read_seen)
  end;

-- The cases below must each be reached. A cover that needs an event or frame
-- count that the run does not have is met at the start.

function writer_waits(l: lane_t): boolean;
begin
  return writer[l].frame != 0
    & queue[frames[writer[l].frame].queue].segment[writer[l].position / SEGMENT_WORDS] = CLOSED;
end;

cover "a record waits at a segment boundary"
  exists l: lane_t do writer_waits(l) end;

cover "a record longer than both segments waits for the first one again"
  exists l: lane_t do
    writer_waits(l) & writer[l].next = 2 * SEGMENT_WORDS
  end;

cover "an rx reset finds a released record being written"
  RX_RESETS = 0
  | exists l: lane_t do
      rx_reset & writer[l].frame != 0
    end;

cover "a disabled lane holds a complete and a partial frame at the clear"
  DISABLES = 0 | FRAME_LIMIT < 2
  | exists l: lane_t do
      !enable[l] & core[l].state = CORE_DRAIN & clear_ready(l)
      & pending(l, COMPLETE) = 1 & pending(l, PARTIAL) = 1
    end;

cover "a frame older than the last release is discarded after a rejoin"
  DISABLES = 0 | FRAME_LIMIT < 2
  | exists f: frame_id_t do frames[f].status = DISCARDED end;

cover "a core reset meets a record in a segment"
  CORE_RESETS = 0
  | (core_reset & exists f: frame_id_t do frames[f].status = LOST end);

-- A state with no rule to fire is a deadlock, except the idle end state.
rule "idle"
  quiet()
==>
begin
end;

liveness "every frame settles and every lane runs"
  quiet();
