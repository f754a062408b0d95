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

  -- each switch set false brings back the fault it names in the document
  SETTLE_BEFORE_COUNT: true;
  SETTLE_BEFORE_ACK: true;
  SETTLE_BEFORE_JOIN: true;
  RESTART_ON_CORE_RESET: true;
  RESET_SEEN_BEFORE_END: true;
  REJOIN_FILTER: true;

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

  rx_state_t: enum { RX_RUN, RX_REQUEST, RX_CLEAR, RX_RELEASE };

  rx_r: record
    state: rx_state_t;
    request: boolean;
    write_pointer: count_t;
    write_age: age_t;
    frame_count: count_t;
    partial: boolean;
    last_stamp: time_t;
    slot: array [count_t] of frame_ref_t;
    ack_seen: boolean;
    ack_low_seen: boolean;
    read_seen: count_t;
    enable_seen: boolean;
  end;

  core_state_t: enum { CORE_RUN, CORE_DRAIN, CORE_CLEAR, CORE_ACK,
                       CORE_RESET, CORE_HALT };

  core_r: record
    state: core_state_t;
    count_drops: boolean;
    ack: boolean;
    rejoin: boolean;
    read_pointer: count_t;
    write_seen: count_t;
    frames_seen: count_t;
    request_seen: boolean;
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
  core_reset_seen: boolean;
  enable: array [lane_t] of boolean;
  rx: array [lane_t] of rx_r;
  core: array [lane_t] of core_r;
  writer: array [lane_t] of writer_r;
  queue: array [queue_t] of queue_r;
  closed: array [fifo_index_t] of closed_r;
  closed_count: fifo_count_t;
  last_released: time_t;
  frames: array [frame_id_t] of frame_r;
  frames_used: count_t;
  last_lane: lane_t;

-- helpers

function watermark(): time_t;
begin
  if now >= WATERMARK_LAG then
    return now - WATERMARK_LAG;
  end;
  return 0;
end;

-- queue 0 takes records longer than both its segments
function record_words(q: queue_t): word_t;
begin
  if q = 0 then
    return LONG_RECORD;
  end;
  return SHORT_RECORD;
end;

-- a settled frame keeps only its status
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

function trigger(l: lane_t): boolean;
begin
  return rx_reset | !rx[l].enable_seen | core_reset_seen;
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

-- lane l may be passed by a head of stamp s from lane other
function passes(l: lane_t; s: time_t; other: lane_t): boolean;
var
  theirs: time_t;
begin
  if core[l].state != CORE_RUN then
    return true;
  end;
  if head_number(l) < visible(l) then
    theirs := frames[head_frame(l)].stamp;
  else
    theirs := watermark();
  end;
  return theirs > s | (theirs = s & l > other);
end;

function later(s: time_t; l: lane_t; theirs: time_t; other: lane_t): boolean;
begin
  return theirs > s | (theirs = s & other > l);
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

function settled(): boolean;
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

function quiet(): boolean;
begin
  return settled() & !rx_reset & !core_reset
    & forall l: lane_t do
        enable[l] & rx[l].state = RX_RUN & core[l].state = CORE_RUN
      end;
end;

-- the rx side acts on a trigger in the cycle it is seen
procedure request_flush(l: lane_t);
begin
  if rx[l].state = RX_RUN then
    rx[l].state := RX_REQUEST;
    rx[l].request := true;
    rx[l].partial := false;
    rx[l].ack_low_seen := !rx[l].ack_seen;
  end;
end;

-- A core reset seen in mid-handshake starts the handshake again. An ack still
-- seen high is from before the reset and must be seen low first.
procedure restart_flush(l: lane_t);
begin
  if rx[l].state = RX_RUN | !RESTART_ON_CORE_RESET then
    request_flush(l);
  else
    rx[l].state := RX_REQUEST;
    rx[l].request := true;
    rx[l].ack_low_seen := !rx[l].ack_seen;
  end;
end;

-- a level change the receiving side does not expect is an error

function ack_expected(l: lane_t): boolean;
begin
  switch rx[l].state
    case RX_RUN:
      return false;
    case RX_REQUEST:
      return core[l].ack | RESTART_ON_CORE_RESET;
    case RX_CLEAR:
      return RESTART_ON_CORE_RESET;
    case RX_RELEASE:
      return !core[l].ack;
  end;
end;

function request_expected(l: lane_t): boolean;
begin
  switch core[l].state
    case CORE_RUN:
      return rx[l].request;
    case CORE_DRAIN, CORE_CLEAR:
      return false;
    case CORE_ACK:
      return !rx[l].request;
  end;
  return true;
end;

procedure close_segment(q: queue_t; h: half_t);
begin
  queue[q].segment[h] := CLOSED;
  closed[closed_count].queue := q;
  closed[closed_count].half := h;
  closed_count := closed_count + 1;
end;

-- the set of frames in a lane buffer that a flush drops
procedure drop_frames(l: lane_t; counted: boolean);
var
  n: count_t;
begin
  n := visible(l) - core[l].read_pointer;
  if counted then
    assert n = pending(l, PARTIAL) + pending(l, COMPLETE)
      "dropped frames miscounted";
  end;
  for f: frame_id_t do
    if (frames[f].status = PARTIAL | frames[f].status = COMPLETE) & frames[f].lane = l then
      if counted then
        retire(f, DROPPED);
      else
        retire(f, LOST);
      end;
    end;
  end;
end;

startstate
begin
  now := 0;
  rx_resets := RX_RESETS;
  core_resets := CORE_RESETS;
  disables := DISABLES;
  rx_reset := false;
  core_reset := false;
  core_reset_seen := false;
  for l: lane_t do
    enable[l] := true;
    rx[l].state := RX_RUN;
    rx[l].request := false;
    rx[l].write_pointer := 0;
    rx[l].write_age := 0;
    rx[l].frame_count := 0;
    rx[l].partial := false;
    undefine rx[l].last_stamp;
    undefine rx[l].slot;
    rx[l].ack_seen := false;
    rx[l].ack_low_seen := true;
    rx[l].read_seen := 0;
    rx[l].enable_seen := true;
    core[l].state := CORE_RUN;
    core[l].count_drops := true;
    core[l].ack := false;
    core[l].rejoin := false;
    core[l].read_pointer := 0;
    core[l].write_seen := 0;
    core[l].frames_seen := 0;
    core[l].request_seen := false;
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
  for f: frame_id_t do
    frames[f].status := UNUSED;
    undefine frames[f].lane;
    undefine frames[f].stamp;
    undefine frames[f].queue;
    undefine frames[f].last_half;
  end;
  frames_used := 0;
  undefine last_lane;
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

-- rx side

ruleset l: lane_t; delay: 0..MAC_DELAY; q: queue_t do
  rule "first beat"
    frames_used < FRAME_LIMIT & now <= ARRIVAL_LIMIT & now >= delay
    & rx[l].state = RX_RUN & !trigger(l) & !rx[l].partial
    & (isundefined(rx[l].last_stamp) | now - delay >= rx[l].last_stamp)
    & rx[l].write_pointer - rx[l].read_seen < BUFFER_FRAMES
  ==>
  var
    f: frame_id_t;
  begin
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

ruleset l: lane_t do
  rule "end beat"
    rx[l].state = RX_RUN & !trigger(l) & rx[l].partial
  ==>
  begin
    frames[rx[l].slot[rx[l].frame_count]].status := COMPLETE;
    rx[l].frame_count := rx[l].frame_count + 1;
    rx[l].partial := false;
  end;

  rule "rx flush request"
    rx[l].state = RX_RUN & trigger(l)
  ==>
  begin
    request_flush(l);
  end;

  rule "rx clear"
    rx[l].state = RX_REQUEST & rx[l].ack_seen
    & (rx[l].ack_low_seen | !RESTART_ON_CORE_RESET)
  ==>
  begin
    assert pending(l, RELEASED) = 0 "buffer cleared under a record";
    assert pending(l, PARTIAL) + pending(l, COMPLETE) = 0
      "buffer cleared with frames not accounted";
    rx[l].state := RX_CLEAR;
    if rx[l].write_pointer != 0 then
      rx[l].write_pointer := 0;
      rx[l].write_age := older_change(rx[l].write_age);
      undefine core[l].write_seen;
    end;
    if rx[l].frame_count != 0 then
      rx[l].frame_count := 0;
      undefine core[l].frames_seen;
    end;
    undefine rx[l].slot;
    undefine rx[l].last_stamp;
  end;

  -- The waits on a crossing stand for a fixed wait that is longer than the
  -- synchronizer delay.
  rule "rx release request"
    rx[l].state = RX_CLEAR & !trigger(l)
    & (!SETTLE_BEFORE_JOIN
       | (!isundefined(core[l].write_seen) & core[l].write_seen = 0
          & !isundefined(core[l].frames_seen) & core[l].frames_seen = 0))
  ==>
  begin
    rx[l].state := RX_RELEASE;
    rx[l].request := false;
  end;

  rule "rx resume"
    rx[l].state = RX_RELEASE & !rx[l].ack_seen
  ==>
  begin
    rx[l].state := RX_RUN;
  end;

  -- crossings into the rx domain

  rule "rx sees ack"
    rx[l].ack_seen != core[l].ack
  ==>
  begin
    assert ack_expected(l) "unexpected ack";
    rx[l].ack_seen := core[l].ack;
    if !core[l].ack then
      rx[l].ack_low_seen := true;
    end;
  end;

  rule "rx sees read pointer"
    isundefined(rx[l].read_seen) | rx[l].read_seen != core[l].read_pointer
  ==>
  begin
    rx[l].read_seen := core[l].read_pointer;
  end;

  rule "rx sees enable"
    rx[l].enable_seen != enable[l]
  ==>
  begin
    rx[l].enable_seen := enable[l];
    if trigger(l) then
      request_flush(l);
    end;
  end;
end;

rule "rx sees core reset"
  core_reset_seen != core_reset
==>
begin
  core_reset_seen := core_reset;
  if core_reset then
    for l: lane_t do
      restart_flush(l);
    end;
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

  rule "core sees request"
    core[l].request_seen != rx[l].request
  ==>
  begin
    assert request_expected(l) "unexpected request";
    core[l].request_seen := rx[l].request;
  end;
end;

-- core side of the flush handshake

ruleset l: lane_t do
  rule "core flush request"
    core[l].state = CORE_RUN & core[l].request_seen
  ==>
  begin
    core[l].state := CORE_DRAIN;
    core[l].count_drops := true;
  end;

  rule "core flush after reset"
    core[l].state = CORE_HALT & core[l].request_seen
  ==>
  begin
    core[l].state := CORE_DRAIN;
    core[l].count_drops := false;
  end;

  rule "core drop and clear"
    core[l].state = CORE_DRAIN & writer[l].frame = 0
    & (!SETTLE_BEFORE_COUNT
       | (!isundefined(core[l].write_seen) & core[l].write_seen = rx[l].write_pointer
          & !isundefined(core[l].frames_seen) & core[l].frames_seen = rx[l].frame_count))
  ==>
  begin
    drop_frames(l, core[l].count_drops);
    core[l].state := CORE_CLEAR;
    if core[l].read_pointer != 0 then
      core[l].read_pointer := 0;
      undefine rx[l].read_seen;
    end;
  end;

  rule "core ack"
    core[l].state = CORE_CLEAR
    & (!SETTLE_BEFORE_ACK | (!isundefined(rx[l].read_seen) & rx[l].read_seen = 0))
  ==>
  begin
    core[l].state := CORE_ACK;
    core[l].ack := true;
  end;

  rule "core join"
    core[l].state = CORE_ACK & !core[l].request_seen
  ==>
  begin
    core[l].state := CORE_RUN;
    core[l].ack := false;
    core[l].rejoin := REJOIN_FILTER;
  end;
end;

-- resets and lane enable

rule "core reset"
  core_resets > 0 & !core_reset
==>
begin
  core_resets := core_resets - 1;
  core_reset := true;
  for l: lane_t do
    core[l].state := CORE_RESET;
    core[l].ack := false;
    core[l].rejoin := false;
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
  undefine last_released;
  undefine last_lane;
end;

-- The core side keeps its handshake in reset, with the ack low and its reset
-- level to the rx side high, until the rx side has seen both. This stretches
-- a core reset pulse that is shorter than the crossing.
rule "core reset end"
  core_reset
  & (!RESET_SEEN_BEFORE_END
     | (core_reset_seen & forall l: lane_t do !rx[l].ack_seen end))
==>
begin
  core_reset := false;
  for l: lane_t do
    core[l].state := CORE_HALT;
  end;
end;

rule "rx reset"
  rx_resets > 0 & !rx_reset
==>
begin
  rx_resets := rx_resets - 1;
  rx_reset := true;
  for l: lane_t do
    request_flush(l);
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
    disables > 0 & enable[l]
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
  rule "discard stale head"
    core[l].state = CORE_RUN & core[l].rejoin & writer[l].frame = 0
    & core[l].read_pointer < core[l].frames_seen
    & !isundefined(last_released)
    & frames[head_frame(l)].stamp <= last_released
  ==>
  begin
    retire(head_frame(l), DISCARDED);
    undefine rx[l].slot[core[l].read_pointer];
    core[l].read_pointer := core[l].read_pointer + 1;
  end;

  rule "release"
    core[l].state = CORE_RUN & writer[l].frame = 0
    & core[l].read_pointer < core[l].frames_seen
    & !(core[l].rejoin & !isundefined(last_released)
        & frames[head_frame(l)].stamp <= last_released)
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
    assert frames[f].status = COMPLETE "released a frame that is not complete";

    -- order within the queue and across lanes
    if !isundefined(queue[q].last_stamp) then
      assert s >= queue[q].last_stamp "queue out of timestamp order";
    end;
    if !isundefined(last_released) then
      assert later(last_released, last_lane, s, l) | (s = last_released & l = last_lane)
        "release out of timestamp order";
    end;

    -- no lane in ordering may still show an older frame
    for j: lane_t do
      if j != l & core[j].state = CORE_RUN & !core[j].rejoin then
        for g: frame_id_t do
          if (frames[g].status = PARTIAL | frames[g].status = COMPLETE) & frames[g].lane = j then
            assert later(s, l, frames[g].stamp, j) "older frame buffered on another lane";
          end;
        end;
        if rx[j].state = RX_RUN & frames_used < FRAME_LIMIT & now <= ARRIVAL_LIMIT then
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
    core[l].rejoin := false;
    frames[f].status := RELEASED;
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
    writer[l].frame != 0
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
    !queue[q].busy & queue[q].pointer % SEGMENT_WORDS != 0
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
  closed_count > 0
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
      rx_reset & writer[l].frame != 0 & core[l].state = CORE_DRAIN
    end;

cover "a disabled lane holds a complete and a partial frame"
  DISABLES = 0 | FRAME_LIMIT < 2
  | exists l: lane_t do
      !enable[l] & core[l].state = CORE_DRAIN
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
