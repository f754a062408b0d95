const
  LANE_COUNT: 2;
  QUEUE_COUNT: 2;
  SEGMENT_WORDS: 4;
  RECORD_WORDS: 5;
  LANE_FRAMES: 3;
  FRAME_LIMIT: 3;
  STAMP_LIMIT: 1;
  BANK_STALLS: false;

  -- each switch set false brings back the fault it names in the document
  HEAD_BLOCK_ONLY: true;
  NEXT_SLOT_BEATS: true;
  RELEASE_BEFORE_TIMEOUT: true;

type
  lane_t: 0..LANE_COUNT-1;
  queue_t: 0..QUEUE_COUNT-1;
  half_t: 0..1;
  slot_t: 0..1;
  position_t: 0..2*SEGMENT_WORDS-1;
  frame_t: 0..LANE_FRAMES-1;
  count_t: 0..LANE_FRAMES;
  total_t: 0..FRAME_LIMIT;
  stamp_t: 0..STAMP_LIMIT;
  watermark_t: 0..STAMP_LIMIT+1;
  word_t: 0..RECORD_WORDS;
  entry_t: 0..RECORD_WORDS-2;
  fetch_t: 2..RECORD_WORDS-2;
  fetch_count_t: 0..RECORD_WORDS-3;
  fifo_index_t: 0..2*QUEUE_COUNT-1;
  fifo_count_t: 0..2*QUEUE_COUNT;
  queue_flags_t: array [queue_t] of boolean;

  frame_status_t: enum { ABSENT, VISIBLE, RELEASED, WRITTEN, DELIVERED };

  -- entry 0 holds the timestamp and beat 0, entry 1 the descriptor and beat 1
  slot_r: record
    used: boolean;
    frame: frame_t;
    stamp_valid: boolean;
    descriptor_valid: boolean;
    queue_valid: boolean;
    beat: array [0..1] of boolean;
  end;

  read_r: record
    used: boolean;
    for_writer: boolean;
    frame: frame_t;
    entry: entry_t;
  end;

  lane_r: record
    visible: count_t;
    complete: count_t;
    slotted: count_t;
    watermark: watermark_t;
    newest: stamp_t;
    stamp: array [frame_t] of stamp_t;
    queue: array [frame_t] of queue_t;
    status: array [frame_t] of frame_status_t;
    last_half: array [frame_t] of half_t;
    slot: array [slot_t] of slot_r;
    read: read_r;
  end;

  writer_r: record
    busy: boolean;
    frame: frame_t;
    queue: queue_t;
    start: position_t;
    setup: boolean;
    word: word_t;
    requested: fetch_count_t;
    fetched: array [fetch_t] of boolean;
    backlog: boolean;
  end;

  segment_state_t: enum { OPEN, CLOSED };

  queue_r: record
    pointer: position_t;
    busy: boolean;
    expired: boolean;
    fill: position_t;
    last_stamp: stamp_t;
    segment: array [half_t] of segment_state_t;
  end;

  closed_r: record
    queue: queue_t;
    half: half_t;
  end;

  lookup_r: record
    used: boolean;
    lane: lane_t;
    frame: frame_t;
  end;

var
  lane: array [lane_t] of lane_r;
  writer: array [lane_t] of writer_r;
  queue: array [queue_t] of queue_r;
  lookup: lookup_r;
  closed: array [fifo_index_t] of closed_r;
  closed_count: fifo_count_t;
  frames_used: total_t;
  last_stamp: stamp_t;
  last_lane: lane_t;
  idle_phase: boolean;
  handover: boolean;

-- helpers

function later(s: stamp_t; l: lane_t; theirs: watermark_t; other: lane_t): boolean;
begin
  return theirs > s | (theirs = s & other > l);
end;

function slots_used(l: lane_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for s: slot_t do
    if lane[l].slot[s].used then
      n := n + 1;
    end;
  end;
  return n;
end;

-- frames visible and not yet released
function waiting(l: lane_t): count_t;
begin
  return lane[l].visible - lane[l].slotted + slots_used(l);
end;

function shows_head(l: lane_t): boolean;
begin
  return lane[l].slot[0].used & lane[l].slot[0].stamp_valid;
end;

-- lane j lets a head of stamp s from lane l go
function passes(j: lane_t; s: stamp_t; l: lane_t): boolean;
var
  theirs: watermark_t;
begin
  if shows_head(j) then
    theirs := lane[j].stamp[lane[j].slot[0].frame];
  elsif waiting(j) = 0 then
    theirs := lane[j].watermark;
  else
    return false;
  end;
  return theirs > s | (theirs = s & j > l);
end;

-- the head slot rule as first written
function literal_block(): boolean;
begin
  return exists j: lane_t do lane[j].visible > lane[j].slotted end;
end;

function eligible(l: lane_t; freed: queue_flags_t): boolean;
var
  f: frame_t;
begin
  if !lane[l].slot[0].used | writer[l].busy then
    return false;
  end;
  if !(lane[l].slot[0].stamp_valid & lane[l].slot[0].descriptor_valid
       & lane[l].slot[0].queue_valid
       & lane[l].slot[0].beat[0] & lane[l].slot[0].beat[1]) then
    return false;
  end;
  f := lane[l].slot[0].frame;
  if queue[lane[l].queue[f]].busy & !freed[lane[l].queue[f]] then
    return false;
  end;
  if !HEAD_BLOCK_ONLY & literal_block() then
    return false;
  end;
  return forall j: lane_t do j = l | passes(j, lane[l].stamp[f], l) end;
end;

function slot_of(l: lane_t; f: frame_t): 0..2;
begin
  for s: slot_t do
    if lane[l].slot[s].used & lane[l].slot[s].frame = f then
      return s;
    end;
  end;
  return 2;
end;

-- the next read that a lane's head slots want, if any
function prefetch(l: lane_t): read_r;
var
  r: read_r;
  keeps_beats: boolean;
  f: frame_t;
begin
  r.used := false;
  r.for_writer := false;
  for s: slot_t do
    if !r.used & lane[l].slot[s].used then
      f := lane[l].slot[s].frame;
      keeps_beats := s = 0 | NEXT_SLOT_BEATS;
      r.frame := f;
      if !lane[l].slot[s].stamp_valid | (keeps_beats & !lane[l].slot[s].beat[0]) then
        r.entry := 0;
        r.used := !(lane[l].read.used & lane[l].read.frame = f & lane[l].read.entry = 0);
      end;
      if !r.used & f < lane[l].complete
         & (!lane[l].slot[s].descriptor_valid | (keeps_beats & !lane[l].slot[s].beat[1])) then
        r.entry := 1;
        r.used := !(lane[l].read.used & lane[l].read.frame = f & lane[l].read.entry = 1);
      end;
    end;
  end;
  if !r.used then
    r.frame := 0;
    r.entry := 0;
  end;
  return r;
end;

procedure close_segment(q: queue_t; h: half_t);
begin
  queue[q].segment[h] := CLOSED;
  closed[closed_count].queue := q;
  closed[closed_count].half := h;
  closed_count := closed_count + 1;
end;

procedure clear_slot(l: lane_t; s: slot_t);
begin
  lane[l].slot[s].used := false;
  undefine lane[l].slot[s].frame;
  lane[l].slot[s].stamp_valid := false;
  lane[l].slot[s].descriptor_valid := false;
  lane[l].slot[s].queue_valid := false;
  lane[l].slot[s].beat[0] := false;
  lane[l].slot[s].beat[1] := false;
end;

procedure clear_writer(l: lane_t);
begin
  writer[l].busy := false;
  undefine writer[l].frame;
  undefine writer[l].queue;
  undefine writer[l].start;
  undefine writer[l].setup;
  undefine writer[l].word;
  undefine writer[l].requested;
  undefine writer[l].fetched;
  undefine writer[l].backlog;
end;

startstate
begin
  for l: lane_t do
    lane[l].visible := 0;
    lane[l].complete := 0;
    lane[l].slotted := 0;
    lane[l].watermark := 0;
    undefine lane[l].newest;
    undefine lane[l].stamp;
    undefine lane[l].queue;
    undefine lane[l].last_half;
    for f: frame_t do
      lane[l].status[f] := ABSENT;
    end;
    for s: slot_t do
      clear_slot(l, s);
    end;
    lane[l].read.used := false;
    undefine lane[l].read.for_writer;
    undefine lane[l].read.frame;
    undefine lane[l].read.entry;
    clear_writer(l);
  end;
  for q: queue_t do
    queue[q].pointer := 0;
    queue[q].busy := false;
    queue[q].expired := false;
    queue[q].fill := 0;
    undefine queue[q].last_stamp;
    for h: half_t do
      queue[q].segment[h] := OPEN;
    end;
  end;
  lookup.used := false;
  undefine lookup.lane;
  undefine lookup.frame;
  undefine closed;
  closed_count := 0;
  frames_used := 0;
  undefine last_stamp;
  undefine last_lane;
  idle_phase := false;
  handover := false;
end;

-- lane buffer inputs, seen by the core side between two clock edges

ruleset l: lane_t; s: stamp_t; q: queue_t do
  rule "frame visible"
    lane[l].visible < LANE_FRAMES & frames_used < FRAME_LIMIT
    & s >= lane[l].watermark
    & (lane[l].visible = 0 | s >= lane[l].newest)
  ==>
  begin
    lane[l].stamp[lane[l].visible] := s;
    lane[l].queue[lane[l].visible] := q;
    lane[l].status[lane[l].visible] := VISIBLE;
    lane[l].newest := s;
    lane[l].visible := lane[l].visible + 1;
    frames_used := frames_used + 1;
  end;
end;

ruleset l: lane_t do
  rule "frame complete"
    lane[l].complete < lane[l].visible
  ==>
  begin
    lane[l].complete := lane[l].complete + 1;
  end;

  -- a watermark bounds the timestamps of frames not yet visible
  rule "watermark"
    lane[l].watermark <= STAMP_LIMIT
  ==>
  begin
    lane[l].watermark := lane[l].watermark + 1;
  end;
end;

ruleset q: queue_t do
  rule "timer expires"
    !queue[q].expired & queue[q].pointer % SEGMENT_WORDS != 0
  ==>
  begin
    queue[q].expired := true;
  end;
end;

-- one core clock cycle

-- The host takes a segment when ready is true. With stall true the writer of
-- lane 0 loses its bank for the cycle to a flush read or another writer. The
-- other writer never loses one, which still lets either writer run ahead.
ruleset ready: boolean; stall: boolean do
  rule "cycle"
    BANK_STALLS | !stall
  ==>
  var
    releasing: boolean;
    chosen: lane_t;
    f: frame_t;
    q: queue_t;
    h: half_t;
    position: position_t;
    writes: array [lane_t] of boolean;
    request: array [lane_t] of read_r;
    arrived: array [lane_t] of read_r;
    closes: array [queue_t] of boolean;
    freed: queue_flags_t;
    sending: boolean;
    looking: boolean;
    next_lookup: lookup_r;
    s: 0..2;
    available: boolean;
    start: array [queue_t] of position_t;
    earliest: watermark_t;
  begin
    for q2: queue_t do
      start[q2] := queue[q2].pointer;
    end;

    -- writer words this cycle
    for l: lane_t do
      writes[l] := false;
      if writer[l].busy & !writer[l].setup then
        position := (writer[l].start + writer[l].word) % (2 * SEGMENT_WORDS);
        h := position / SEGMENT_WORDS;
        available := writer[l].word < 3 | writer[l].fetched[writer[l].word - 1];
        if available then
          writes[l] := queue[writer[l].queue].segment[h] = OPEN & !(stall & l = 0);
        else
          assert !writer[l].backlog "writer of a backlogged lane waits for read data";
        end;
      end;
    end;

    -- A record's last word frees its queue for a release decided in the same
    -- cycle. The reservation lands at the end of the cycle, after that word.
    for q2: queue_t do
      freed[q2] := false;
    end;
    for l: lane_t do
      if writes[l] & writer[l].word = RECORD_WORDS - 1 then
        freed[writer[l].queue] := true;
      end;
    end;

    -- release, at most one a cycle
    releasing := false;
    for l: lane_t do
      if !releasing & eligible(l, freed) then
        releasing := true;
        chosen := l;
      end;
    end;
    handover := false;
    if releasing then
      handover := queue[lane[chosen].queue[lane[chosen].slot[0].frame]].busy;
    end;

    -- read port, prefetch ahead of the writer
    for l: lane_t do
      request[l] := prefetch(l);
      if !request[l].used & writer[l].busy & writer[l].requested < RECORD_WORDS - 3 then
        request[l].used := true;
        request[l].for_writer := true;
        request[l].frame := writer[l].frame;
        request[l].entry := 2 + writer[l].requested;
      end;
      arrived[l] := lane[l].read;
    end;

    -- timeout, which yields to a release to the same queue
    for q2: queue_t do
      closes[q2] := queue[q2].expired & !queue[q2].busy;
      if RELEASE_BEFORE_TIMEOUT & releasing then
        if lane[chosen].queue[lane[chosen].slot[0].frame] = q2 then
          closes[q2] := false;
        end;
      end;
    end;

    sending := ready & closed_count > 0;

    -- table lookup for the first slot that has its descriptor
    looking := false;
    for s2: slot_t do
      for l: lane_t do
        if !looking & lane[l].slot[s2].used & lane[l].slot[s2].descriptor_valid
           & !lane[l].slot[s2].queue_valid
           & !(lookup.used & lookup.lane = l & lookup.frame = lane[l].slot[s2].frame)
           & !(releasing & chosen = l & s2 = 0) then
          looking := true;
          next_lookup.used := true;
          next_lookup.lane := l;
          next_lookup.frame := lane[l].slot[s2].frame;
        end;
      end;
    end;

    -- stream, before this cycle's closes join the list
    if sending then
      q := closed[0].queue;
      h := closed[0].half;
      for l: lane_t do
        for g: frame_t do
          if lane[l].status[g] = WRITTEN & lane[l].queue[g] = q & lane[l].last_half[g] = h then
            lane[l].status[g] := DELIVERED;
            undefine lane[l].last_half[g];
            undefine lane[l].queue[g];
            undefine lane[l].stamp[g];
          end;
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

    -- bank writes
    for l: lane_t do
      if writes[l] then
        f := writer[l].frame;
        q := writer[l].queue;
        position := (writer[l].start + writer[l].word) % (2 * SEGMENT_WORDS);
        h := position / SEGMENT_WORDS;
        assert position = queue[q].fill "word written out of place";
        queue[q].fill := (queue[q].fill + 1) % (2 * SEGMENT_WORDS);
        writer[l].word := writer[l].word + 1;
        if (position + 1) % SEGMENT_WORDS = 0 then
          close_segment(q, h);
        end;
        if writer[l].word = RECORD_WORDS then
          lane[l].status[f] := WRITTEN;
          lane[l].last_half[f] := h;
          queue[q].busy := false;
          clear_writer(l);
        end;
      elsif writer[l].busy & writer[l].setup then
        writer[l].setup := false;
      end;
    end;

    -- timeout closes
    for q2: queue_t do
      if closes[q2] then
        assert queue[q2].fill = queue[q2].pointer
          "timeout closed a segment with words still to come";
        h := queue[q2].pointer / SEGMENT_WORDS;
        close_segment(q2, h);
        queue[q2].pointer := (1 - h) * SEGMENT_WORDS;
        queue[q2].fill := queue[q2].pointer;
        queue[q2].expired := false;
      end;
    end;

    -- release
    if releasing then
      f := lane[chosen].slot[0].frame;
      q := lane[chosen].queue[f];

      -- order within the queue and across lanes
      if !isundefined(queue[q].last_stamp) then
        assert lane[chosen].stamp[f] >= queue[q].last_stamp "queue out of timestamp order";
      end;
      if !isundefined(last_stamp) then
        assert later(last_stamp, last_lane, lane[chosen].stamp[f], chosen)
               | (lane[chosen].stamp[f] = last_stamp & chosen = last_lane)
          "release out of timestamp order";
      end;
      assert f < lane[chosen].complete "released a frame that is not complete";

      -- no other lane may show an older frame later
      for j: lane_t do
        if j != chosen then
          for g: frame_t do
            if lane[j].status[g] = VISIBLE then
              assert later(lane[chosen].stamp[f], chosen, lane[j].stamp[g], j)
                "older frame visible on another lane";
            end;
          end;
          if lane[j].visible < LANE_FRAMES & frames_used < FRAME_LIMIT then
            earliest := lane[j].watermark;
            if lane[j].visible > 0 then
              if lane[j].newest > earliest then
                earliest := lane[j].newest;
              end;
            end;
            assert later(lane[chosen].stamp[f], chosen, earliest, j)
              "older frame can still arrive on another lane";
          end;
        end;
      end;

      last_stamp := lane[chosen].stamp[f];
      last_lane := chosen;
      queue[q].last_stamp := lane[chosen].stamp[f];
      lane[chosen].status[f] := RELEASED;

      writer[chosen].busy := true;
      writer[chosen].frame := f;
      writer[chosen].queue := q;
      writer[chosen].start := start[q];
      writer[chosen].setup := true;
      writer[chosen].word := 0;
      writer[chosen].requested := 0;
      for e: fetch_t do
        writer[chosen].fetched[e] := false;
      end;
      writer[chosen].backlog := lane[chosen].slot[1].used
        & lane[chosen].slot[1].descriptor_valid
        & lane[chosen].visible > lane[chosen].slotted
        & lane[chosen].complete > lane[chosen].slotted;

      -- the reservation restarts the timer when it fills its segment
      if start[q] % SEGMENT_WORDS + RECORD_WORDS >= SEGMENT_WORDS then
        queue[q].expired := false;
      end;
      queue[q].pointer := (start[q] + RECORD_WORDS) % (2 * SEGMENT_WORDS);
      queue[q].busy := true;

      lane[chosen].slot[0] := lane[chosen].slot[1];
      if !NEXT_SLOT_BEATS then
        lane[chosen].slot[0].beat[0] := false;
        lane[chosen].slot[0].beat[1] := false;
      end;
      clear_slot(chosen, 1);
    end;

    -- read data into the slots and writers
    for l: lane_t do
      if arrived[l].used then
        if arrived[l].for_writer then
          writer[l].fetched[arrived[l].entry] := true;
        else
          s := slot_of(l, arrived[l].frame);
          if s < 2 then
            if arrived[l].entry = 0 then
              lane[l].slot[s].stamp_valid := true;
            else
              lane[l].slot[s].descriptor_valid := true;
            end;
            if s = 0 | NEXT_SLOT_BEATS then
              lane[l].slot[s].beat[arrived[l].entry] := true;
            end;
          end;
        end;
      end;
      lane[l].read := request[l];
      if !request[l].used then
        undefine lane[l].read.for_writer;
        undefine lane[l].read.frame;
        undefine lane[l].read.entry;
      end;
      if request[l].used & request[l].for_writer then
        writer[l].requested := writer[l].requested + 1;
      end;
    end;

    -- lookup result, then the next lookup
    if lookup.used then
      s := slot_of(lookup.lane, lookup.frame);
      if s < 2 then
        lane[lookup.lane].slot[s].queue_valid := true;
      end;
    end;
    if looking then
      lookup := next_lookup;
    else
      lookup.used := false;
      undefine lookup.lane;
      undefine lookup.frame;
    end;

    -- refill the head slots from the visible frames
    for l: lane_t do
      for s2: slot_t do
        if !lane[l].slot[s2].used & lane[l].visible > lane[l].slotted
           & (s2 = 0 | lane[l].slot[0].used) then
          lane[l].slot[s2].used := true;
          lane[l].slot[s2].frame := lane[l].slotted;
          lane[l].slotted := lane[l].slotted + 1;
        end;
      end;
    end;
  end;
end;

-- properties

invariant "one record in flight per queue"
  forall a: lane_t do
    forall b: lane_t do
      a = b | !writer[a].busy | !writer[b].busy | writer[a].queue != writer[b].queue
    end
  end;

cover "a lane shows a visible frame that is in no head slot"
  exists l: lane_t do lane[l].visible > lane[l].slotted end;

cover "a record is released from a backlogged lane"
  LANE_FRAMES < 3 | exists l: lane_t do writer[l].busy & writer[l].backlog end;

cover "a release takes its queue in the cycle of the last word before it"
  handover;

cover "a queue timer expires with a record in flight"
  exists q: queue_t do queue[q].expired & queue[q].busy end;

cover "a record waits at a segment boundary"
  exists l: lane_t do
    writer[l].busy & !writer[l].setup
    & queue[writer[l].queue].segment[((writer[l].start + writer[l].word) % (2 * SEGMENT_WORDS)) / SEGMENT_WORDS] = CLOSED
  end;

function delivered(): boolean;
begin
  return forall l: lane_t do
           forall f: frame_t do
             lane[l].status[f] = ABSENT | lane[l].status[f] = DELIVERED
           end
         end;
end;

-- A state in which no rule changes anything is a deadlock. Once every frame
-- is delivered this rule keeps the state changing, so only a stuck pipeline
-- is reported.
rule "idle"
  delivered()
==>
begin
  idle_phase := !idle_phase;
end;

liveness "every visible frame is delivered"
  delivered();
