module order_bench
  import surigao_pkg::*;
  import order_bench_pkg::*;
#(
  parameter int ORDER_BITS = WATERMARK_BITS
);

  logic clk;
  logic rst_n;
  longint cycle;

  // lane buffer side
  logic [LANES-1:0] active;
  logic [LANES-1:0][47:0] watermark_in;
  logic [LANES-1:0] lane_active;
  logic [LANES-1:0] lane_empty;
  logic [LANES-1:0][WATERMARK_BITS-1:0] watermark;
  logic [LANES-1:0] head_valid;
  logic [LANES-1:0] head_complete;
  logic [LANES-1:0] head_described;
  logic [LANES-1:0][63:0] head_timestamp;
  descriptor_t [LANES-1:0] head_descriptor;
  logic [LANES-1:0][6:0] head_base;
  logic [LANES-1:0][511:0] head_beats;
  logic [LANES-1:0] next_valid;
  logic [LANES-1:0] next_complete;
  logic [LANES-1:0] next_described;
  logic [LANES-1:0][63:0] next_timestamp;
  descriptor_t [LANES-1:0] next_descriptor;
  logic [LANES-1:0] last_described;
  descriptor_t [LANES-1:0] last_descriptor;
  logic [LANES-1:0] head_release;
  logic [LANES-1:0] head_discard;
  logic [LANES-1:0] read_valid;
  logic [LANES-1:0][6:0] read_index;
  logic [LANES-1:0] read_ready;
  logic [LANES-1:0][127:0] read_data;
  logic [LANES-1:0] frame_done;
  logic [LANES-1:0] writer_busy;
  int head_id [LANES];

  // ordering, writers, queues
  logic [LANES-1:0] writer_ready;
  logic [LANES-1:0] writer_start;
  header_t [LANES-1:0] lane_header;
  logic [LANES-1:0][5:0] lane_pointer;
  logic [LANES-1:0] writer_idle;
  logic [QUEUES-1:0] queue_busy;
  logic reserve_valid;
  logic [4:0] reserve_queue;
  logic [6:0] reserve_words;
  logic [5:0] reserve_pointer;
  logic [QUEUES-1:0][5:0] queue_pointer;
  logic close_pending;
  logic [4:0] close_pending_queue;
  logic [LANES-1:0] write_valid;
  logic [LANES-1:0][5:0] write_segment;
  logic [LANES-1:0][4:0] write_word;
  logic [LANES-1:0][127:0] write_data;
  logic [LANES-1:0] write_grant;
  logic [LANES-1:0] second_valid;
  logic [LANES-1:0][5:0] second_segment;
  logic [LANES-1:0][4:0] second_word;
  logic [LANES-1:0][127:0] second_data;
  logic [LANES-1:0] second_grant;
  logic [SEGMENTS-1:0] segment_open;
  logic [LANES-1:0] segment_done;
  logic [LANES-1:0][5:0] segment_done_index;
  logic [LANES-1:0] record_done;
  logic [LANES-1:0][4:0] record_done_queue;
  logic flush_valid;
  logic [5:0] flush_segment;
  logic [5:0] flush_words;
  logic flush_ready;
  logic segment_freed;
  logic [5:0] segment_freed_index;
  logic [19:0] timeout_cycles;
  logic host_ready;

  // register port side
  logic table_request;
  logic table_write;
  logic [7:0] table_index;
  logic [31:0] table_write_data;
  logic table_done;
  logic [31:0] table_read_data;
  logic table_ready;

  logic [LANES-1:0] record_released;
  logic [LANES-1:0] stale_discarded;
  logic timeout_closed;

  // the sources show two head slots, so no third-slot lookups are made here
  assign last_described = '0;
  assign last_descriptor = '0;

  order_stage #(
    .ORDER_BITS(ORDER_BITS)
  ) order (
    .clk(clk),
    .rst_n(rst_n),
    .lane_active(lane_active),
    .lane_empty(lane_empty),
    .watermark(watermark),
    .head_valid(head_valid),
    .head_complete(head_complete),
    .head_described(head_described),
    .head_timestamp(head_timestamp),
    .head_descriptor(head_descriptor),
    .next_valid(next_valid),
    .next_complete(next_complete),
    .next_described(next_described),
    .next_timestamp(next_timestamp),
    .next_descriptor(next_descriptor),
    .last_described(last_described),
    .last_descriptor(last_descriptor),
    .head_release(head_release),
    .head_discard(head_discard),
    .writer_ready(writer_ready),
    .writer_start(writer_start),
    .lane_header(lane_header),
    .lane_pointer(lane_pointer),
    .queue_busy(queue_busy),
    .record_done(record_done),
    .record_done_queue(record_done_queue),
    .queue_pointer(queue_pointer),
    .close_pending(close_pending),
    .close_pending_queue(close_pending_queue),
    .reserve_valid(reserve_valid),
    .reserve_queue(reserve_queue),
    .reserve_words(reserve_words),
    .reserve_pointer(reserve_pointer),
    .table_request(table_request),
    .table_write(table_write),
    .table_index(table_index),
    .table_write_data(table_write_data),
    .table_done(table_done),
    .table_read_data(table_read_data),
    .table_ready(table_ready),
    .record_released(record_released),
    .stale_discarded(stale_discarded)
  );

  queue_state queues (
    .clk(clk),
    .rst_n(rst_n),
    .timeout_cycles(timeout_cycles),
    .reserve_valid(reserve_valid),
    .reserve_queue(reserve_queue),
    .reserve_words(reserve_words),
    .reserve_pointer(reserve_pointer),
    .queue_busy(queue_busy),
    .queue_pointer(queue_pointer),
    .close_pending(close_pending),
    .close_pending_queue(close_pending_queue),
    .segment_done(segment_done),
    .segment_done_index(segment_done_index),
    .record_done(record_done),
    .record_done_queue(record_done_queue),
    .segment_open(segment_open),
    .flush_valid(flush_valid),
    .flush_segment(flush_segment),
    .flush_words(flush_words),
    .flush_ready(flush_ready),
    .segment_freed(segment_freed),
    .segment_freed_index(segment_freed_index),
    .timeout_closed(timeout_closed)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : writers
    lane_writer writer (
      .clk(clk),
      .rst_n(rst_n),
      .start(writer_start[lane]),
      .head_header(lane_header[lane]),
      .head_beats(head_beats[lane]),
      .head_base(head_base[lane]),
      .start_pointer(lane_pointer[lane]),
      .ready(writer_ready[lane]),
      .busy(writer_busy[lane]),
      .read_valid(read_valid[lane]),
      .read_index(read_index[lane]),
      .read_ready(read_ready[lane]),
      .read_data(read_data[lane]),
      .frame_done(frame_done[lane]),
      .write_valid(write_valid[lane]),
      .write_segment(write_segment[lane]),
      .write_word(write_word[lane]),
      .write_data(write_data[lane]),
      .write_grant(write_grant[lane]),
      .second_valid(second_valid[lane]),
      .second_segment(second_segment[lane]),
      .second_word(second_word[lane]),
      .second_data(second_data[lane]),
      .second_grant(second_grant[lane]),
      .segment_open(segment_open),
      .segment_done(segment_done[lane]),
      .segment_done_index(segment_done_index[lane]),
      .record_done(record_done[lane]),
      .record_done_queue(record_done_queue[lane])
    );

    // nothing left of earlier records, and the output words free after this cycle
    assign writer_idle[lane] = writer.words_left == 7'd0 && writer.load_pair;
  end

  lane_sources sources (
    .clk(clk),
    .rst_n(rst_n),
    .now(cycle),
    .active(active),
    .watermark_in(watermark_in),
    .lane_active(lane_active),
    .lane_empty(lane_empty),
    .watermark(watermark),
    .head_valid(head_valid),
    .head_complete(head_complete),
    .head_described(head_described),
    .head_timestamp(head_timestamp),
    .head_descriptor(head_descriptor),
    .head_base(head_base),
    .head_beats(head_beats),
    .next_valid(next_valid),
    .next_complete(next_complete),
    .next_described(next_described),
    .next_timestamp(next_timestamp),
    .next_descriptor(next_descriptor),
    .head_release(head_release),
    .head_discard(head_discard),
    .read_valid(read_valid),
    .read_index(read_index),
    .read_ready(read_ready),
    .read_data(read_data),
    .frame_done(frame_done),
    .writer_busy(writer_busy),
    .head_id(head_id)
  );

  bank_sink sink (
    .clk(clk),
    .rst_n(rst_n),
    .host_ready(host_ready),
    .write_valid(write_valid),
    .write_segment(write_segment),
    .write_word(write_word),
    .write_data(write_data),
    .write_grant(write_grant),
    .second_valid(second_valid),
    .second_segment(second_segment),
    .second_word(second_word),
    .second_data(second_data),
    .second_grant(second_grant),
    .flush_valid(flush_valid),
    .flush_segment(flush_segment),
    .flush_words(flush_words),
    .flush_ready(flush_ready),
    .segment_freed(segment_freed),
    .segment_freed_index(segment_freed_index)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #1 clk = !clk;
    end
  end

  // scoreboard
  frame_t frames [$];
  bit released [int];
  bit discarded [int];
  int release_rank [int];
  int release_ids [$];
  longint release_cycles [$];
  int seen [int];
  int table_entry [1024];
  int table_done_count;
  int timeouts_seen;
  longint first_timeout_cycle;
  int staged_starts;
  bit expect_write [LANES];
  longint started_at [LANES][$];
  longint in_flight [$];
  int straddles_seen;
  int records_done [LANES];
  header_t [LANES-1:0] header_before;

  // granted words of lane 0, for the exact timing cases
  typedef struct {
    longint cycle;
    int port;
    int word;
  } write_t;

  write_t lane0_writes [$];
  int errors;
  bit follow_watermark [LANES];
  longint fixed_watermark [LANES];
  string case_name;

  function automatic bit earlier(frame_t first, frame_t second);
    return first.timestamp < second.timestamp || (first.timestamp == second.timestamp && first.lane < second.lane);
  endfunction

  function automatic void check_release(int lane, int id);
    frame_t frame;
    if (id < 0 || id >= frames.size()) begin
      $error("lane %0d: release of an unknown frame", lane);
      errors++;
      return;
    end
    frame = frames[id];
    if (released.exists(id)) begin
      $error("frame %0d released twice", id);
      errors++;
    end
    if (header_before[lane].timestamp != frame.timestamp || header_before[lane].hash != frame.hash
        || int'(header_before[lane].length) != frame.length || int'(header_before[lane].queue) != frame.queue
        || int'(header_before[lane].lane) != lane || int'(header_before[lane].status) != frame.status) begin
      $error("frame %0d: header %h does not match the frame (queue %0d)", id, header_before[lane], frame.queue);
      errors++;
    end
    foreach (frames[other]) begin
      if (other != id && !released.exists(other) && !discarded.exists(other) && !frames[other].stale
          && earlier(frames[other], frame)) begin
        $error("frame %0d (lane %0d, ts %0d) released ahead of frame %0d (lane %0d, ts %0d)", id, lane,
               frame.timestamp, other, frames[other].lane, frames[other].timestamp);
        errors++;
      end
    end
    released[id] = 1;
    release_rank[id] = release_ids.size();
    release_ids.push_back(id);
    release_cycles.push_back(cycle);
  endfunction

  function automatic void check_discard(int lane, int id);
    if (id < 0 || id >= frames.size()) begin
      $error("lane %0d: discard of an unknown frame", lane);
      errors++;
      return;
    end
    if (!frames[id].stale) begin
      $error("frame %0d (lane %0d, ts %0d) discarded but it is later than the last release", id, lane,
             frames[id].timestamp);
      errors++;
    end
    discarded[id] = 1;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (head_release[lane]) begin
          check_release(lane, head_id[lane]);
        end
        if (head_discard[lane]) begin
          check_discard(lane, head_id[lane]);
        end
        if (record_released[lane] != head_release[lane] || stale_discarded[lane] != head_discard[lane]) begin
          $error("lane %0d: event pulses do not follow release and discard", lane);
          errors++;
        end
      end
      if (table_done) begin
        table_done_count++;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (writer_start[lane] && !writer_idle[lane]) begin
          staged_starts++;
        end

        // first bank write in the cycle after the release when the writer and the segment are free
        if (expect_write[lane] && !write_valid[lane]) begin
          $error("lane %0d: no bank write in the cycle after the release", lane);
          errors++;
        end
        expect_write[lane] = writer_start[lane] && writer_idle[lane]
                             && segment_open[{lane_header[lane].queue, reserve_pointer[5]}];
        if (writer_start[lane]) begin
          started_at[lane].push_back(cycle);
        end
        if (record_done[lane]) begin
          records_done[lane]++;
          if (started_at[lane].size() == 0) begin
            $error("lane %0d: record done with no record started", lane);
            errors++;
          end else begin
            in_flight.push_back(cycle - started_at[lane].pop_front());
          end
        end
      end
      if (write_valid[0] && write_grant[0]) begin
        lane0_writes.push_back('{cycle: cycle, port: 0, word: int'(write_word[0])});
      end
      if (second_valid[0] && second_grant[0]) begin
        lane0_writes.push_back('{cycle: cycle, port: 1, word: int'(second_word[0])});
      end

      // the front's header in the release decision, which is what the writer copies
      header_before = lane_header;

      // a pair across a segment boundary whose second segment is still closed
      if (write_valid[0] && write_grant[0] && write_word[0] == 5'd31 && writers[0].writer.second_full
          && !second_valid[0]) begin
        straddles_seen++;
      end
      if (timeout_closed) begin
        if (timeouts_seen == 0) begin
          first_timeout_cycle = cycle;
        end
        timeouts_seen++;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (follow_watermark[lane]) begin
        watermark_in[lane] <= cycle > 40 ? 48'(cycle - 40) : '0;
      end else begin
        watermark_in[lane] <= 48'(fixed_watermark[lane]);
      end
    end
  end

  // stimulus
  function automatic int add_frame(int lane, longint unsigned timestamp, int length, int queue, longint visible_at,
                                   longint complete_at, bit stale = 0, int entry = -1);
    frame_t frame;
    int unsigned upper;
    int index;
    upper = $urandom();
    index = entry;
    for (int step = 0; step < 1024; step++) begin
      if (table_entry[(step + int'(upper[9:0])) % 1024] == queue && index < 0) begin
        index = (step + int'(upper[9:0])) % 1024;
      end
    end
    if (table_entry[index] != queue) begin
      $error("bench: entry %0d holds queue %0d, not %0d", index, table_entry[index], queue);
      errors++;
    end
    frame.id = frames.size();
    frame.lane = lane;
    frame.timestamp = timestamp;
    frame.hash = {upper[31:10], 10'(index)};
    frame.length = length;
    frame.status = $urandom_range(127);
    frame.queue = queue;
    frame.visible_at = visible_at;
    frame.complete_at = complete_at;
    frame.stale = stale;
    sources.add(frame);
    frames.push_back(frame);
    return frame.id;
  endfunction

  task automatic begin_scenario(logic [LANES-1:0] lanes, int timeout);
    rst_n <= 1'b0;
    active <= lanes;
    host_ready <= 1'b1;
    timeout_cycles <= 20'(timeout);
    table_request <= 1'b0;
    table_write <= 1'b0;
    table_index <= '0;
    table_write_data <= '0;
    repeat (3) begin
      @(posedge clk);
    end
    sources.clear();
    sources.read_block_percent = 0;
    sink.steal_percent = 0;
    frames.delete();
    released.delete();
    discarded.delete();
    release_rank.delete();
    release_ids.delete();
    release_cycles.delete();
    seen.delete();
    table_done_count = 0;
    timeouts_seen = 0;
    staged_starts = 0;
    straddles_seen = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      records_done[lane] = 0;
    end
    in_flight.delete();
    lane0_writes.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      expect_write[lane] = 0;
      started_at[lane].delete();
    end
    for (int entry = 0; entry < 1024; entry++) begin
      table_entry[entry] = entry % 32;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      follow_watermark[lane] = 1;
      fixed_watermark[lane] = 0;
      sources.fill_cycles[lane] = 2;
    end
    rst_n <= 1'b1;
    @(posedge clk);
    while (!table_ready) begin
      @(posedge clk);
    end
  endtask

  function automatic bit drained();
    if (released.size() + discarded.size() != frames.size()) begin
      return 0;
    end
    if (queues.queue_busy != '0 || queues.armed != '0 || flush_valid || sink.sending) begin
      return 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (!writer_ready[lane] || writer_busy[lane]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // rebuild every queue from its segments and compare each record with its frame
  function automatic void check_streams();
    for (int queue = 0; queue < QUEUES; queue++) begin
      int index;
      int last_rank;
      index = 0;
      last_rank = -1;
      while (index < sink.stream[queue].size()) begin
        header_t header;
        int id;
        int words;
        header = sink.stream[queue][index];
        id = -1;
        foreach (frames[candidate]) begin
          if (frames[candidate].lane == int'(header.lane) && frames[candidate].timestamp == header.timestamp) begin
            id = candidate;
          end
        end
        if (id < 0 || !released.exists(id)) begin
          $error("queue %0d word %0d: header %h matches no released frame", queue, index, header);
          errors++;
          break;
        end
        if (header.hash != frames[id].hash || int'(header.length) != frames[id].length
            || int'(header.queue) != queue || frames[id].queue != queue || header.reserved != 1'b0
            || int'(header.status) != frames[id].status) begin
          $error("queue %0d: header of frame %0d is %h", queue, id, header);
          errors++;
        end
        if (release_rank[id] <= last_rank) begin
          $error("queue %0d: frame %0d out of release order", queue, id);
          errors++;
        end
        last_rank = release_rank[id];
        words = data_words(frames[id].length);
        if (index + words >= sink.stream[queue].size()) begin
          $error("queue %0d: frame %0d cut short", queue, id);
          errors++;
          break;
        end
        for (int word = 0; word < words; word++) begin
          logic [127:0] expected;
          logic [127:0] actual;
          int bytes;
          expected = frame_word(id, word);
          actual = sink.stream[queue][index + 1 + word];
          bytes = frames[id].length - 16 * word;
          if (bytes < 16) begin
            expected &= (128'd1 << (8 * bytes)) - 1;
            actual &= (128'd1 << (8 * bytes)) - 1;
          end
          if (actual != expected) begin
            $error("queue %0d: frame %0d data word %0d is %h, expected %h", queue, id, word, actual, expected);
            errors++;
          end
        end
        if (seen.exists(id)) begin
          seen[id]++;
        end else begin
          seen[id] = 1;
        end
        index += 1 + words;
      end
    end
    foreach (frames[id]) begin
      if (frames[id].stale && !discarded.exists(id)) begin
        $error("frame %0d (ts %0d) should have been discarded", id, frames[id].timestamp);
        errors++;
      end
      if (released.exists(id) && (!seen.exists(id) || seen[id] != 1)) begin
        $error("frame %0d found %0d times in its queue", id, seen.exists(id) ? seen[id] : 0);
        errors++;
      end
    end
  endfunction

  task automatic end_scenario(longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (cycle < deadline && !drained()) begin
      @(posedge clk);
    end
    if (!drained()) begin
      $error("%s: not drained after %0d cycles, %0d of %0d frames released, %0d discarded", case_name, limit,
             released.size(), frames.size(), discarded.size());
      errors++;
    end
    check_streams();
  endtask

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  // register access to the indirection table
  task automatic table_access(bit write, int index, logic [31:0] data, output logic [31:0] result);
    int done_before;
    done_before = table_done_count;
    table_request <= 1'b1;
    table_write <= write;
    table_index <= 8'(index);
    table_write_data <= data;
    @(posedge clk);
    table_request <= 1'b0;
    while (table_done_count == done_before) begin
      @(posedge clk);
    end
    result = table_read_data;
    wait_cycles(3);
    if (table_done_count != done_before + 1) begin
      $error("table access %0d: table_done pulsed %0d times", index, table_done_count - done_before);
      errors++;
    end
    if (write) begin
      for (int k = 0; k < 4; k++) begin
        table_entry[4 * index + k] = int'(data[8*k +: 5]);
      end
    end
  endtask

  // cases
  task automatic run_preload();
    begin_scenario(4'b1111, 64);
    for (int lane = 0; lane < LANES; lane++) begin
      int order;
      order = (lane + 1) % LANES;
      void'(add_frame(lane, 10 + order, 64, 2 * lane, 20, lane == 3 ? 170 : 20));
      void'(add_frame(lane, 14 + order, 64, 2 * lane + 1, 20, 20));
    end
    while (release_cycles.size() < 2 * LANES && cycle < 400) begin
      @(posedge clk);
    end
    if (release_cycles.size() < 2 * LANES) begin
      $error("preload: %0d of %0d releases by cycle %0d", release_cycles.size(), 2 * LANES, cycle);
      errors++;
    end else begin
      $write("preload: releases at cycles");
      foreach (release_cycles[rank]) begin
        $write(" %0d", release_cycles[rank]);
      end
      $display("");
      for (int rank = 1; rank < 2 * LANES; rank++) begin
        if (release_cycles[rank] - release_cycles[rank - 1] != 1) begin
          $error("preload: release %0d came %0d cycles after the one before, one per cycle expected", rank,
                 release_cycles[rank] - release_cycles[rank - 1]);
          errors++;
        end
      end
    end
    end_scenario(2000);
    $write("preload: cycles from release to last word of each 5-word record:");
    foreach (in_flight[record]) begin
      $write(" %0d", in_flight[record]);
    end
    $display("");
  endtask

  // one minimum record: header and data 0 one cycle after writer_start, data 1 and 2 a cycle later and
  // data 3 alone in the third, so 4 cycles from the release decision to the last word
  task automatic run_single();
    longint start;
    write_t expected [$];
    begin_scenario(4'b0001, 64);
    void'(add_frame(0, 100, 64, 12, 110, 110));
    while (release_cycles.size() == 0 && cycle < 400) begin
      @(posedge clk);
    end
    start = release_cycles.size() != 0 ? release_cycles[0] : 0;
    end_scenario(1000);
    expected = '{'{cycle: start + 1, port: 0, word: 0}, '{cycle: start + 1, port: 1, word: 1},
                 '{cycle: start + 2, port: 0, word: 2}, '{cycle: start + 2, port: 1, word: 3},
                 '{cycle: start + 3, port: 0, word: 4}};
    $write("single: writer_start at %0d, words (cycle after start, port, word):", start);
    foreach (lane0_writes[index]) begin
      $write(" (%0d %0d %0d)", lane0_writes[index].cycle - start, lane0_writes[index].port, lane0_writes[index].word);
    end
    $display("");
    if (lane0_writes.size() != expected.size()) begin
      $error("single: %0d words written, %0d expected", lane0_writes.size(), expected.size());
      errors++;
    end else begin
      foreach (expected[index]) begin
        if (lane0_writes[index] != expected[index]) begin
          $error("single: write %0d at cycle %0d on port %0d word %0d, expected cycle %0d port %0d word %0d", index,
                 lane0_writes[index].cycle - start, lane0_writes[index].port, lane0_writes[index].word,
                 expected[index].cycle - start, expected[index].port, expected[index].word);
          errors++;
        end
      end
    end
    if (in_flight.size() != 1 || in_flight[0] != 3) begin
      $error("single: record done %0d cycles after writer_start, 3 expected", in_flight.size() != 0 ? in_flight[0] : -1);
      errors++;
    end
  endtask

  // Two complete frames of one lane go out on consecutive cycles, the second from the next slot while the
  // head leaves, and the writer takes it into its second record set.
  task automatic run_same_lane();
    begin_scenario(4'b0001, 64);
    void'(add_frame(0, 100, 64, 4, cycle + 2, cycle + 30));
    void'(add_frame(0, 101, 64, 5, cycle + 2, cycle + 30));
    void'(add_frame(0, 102, 64, 6, cycle + 2, cycle + 30));
    while (release_cycles.size() < 3 && cycle < 400) begin
      @(posedge clk);
    end
    if (release_cycles.size() < 3) begin
      $error("same_lane: %0d of 3 releases", release_cycles.size());
      errors++;
    end else begin
      $display("same_lane: releases at cycles %0d %0d %0d", release_cycles[0], release_cycles[1], release_cycles[2]);
      if (release_cycles[1] - release_cycles[0] != 1) begin
        $error("same_lane: second release %0d cycles after the first, 1 expected", release_cycles[1] - release_cycles[0]);
        errors++;
      end
    end
    end_scenario(1000);
  endtask

  // Queue 1 starts at word 3, so lane 1's first word (bank 3) meets lane 0's second word of the pair 2 and 3
  // and wins the bank. Lane 0 must write word 2 alone and word 3 in the next cycle.
  task automatic run_pairs();
    int split;
    begin_scenario(4'b0011, 300);
    void'(add_frame(1, 50, 32, 1, 60, 60));
    while (released.size() == 0 && cycle < 400) begin
      @(posedge clk);
    end
    wait_cycles(20);
    if (queue_pointer[1] != 6'd3) begin
      $error("pairs: queue 1 pointer %0d, 3 expected", queue_pointer[1]);
      errors++;
    end
    void'(add_frame(0, 200, 64, 0, cycle + 2, cycle + 2));
    void'(add_frame(1, 200, 64, 1, cycle + 2, cycle + 2));
    void'(add_frame(0, 201, 64, 2, cycle + 2, cycle + 2));
    void'(add_frame(1, 201, 64, 3, cycle + 2, cycle + 2));
    end_scenario(1000);
    split = sink.pairs_split;
    $display("pairs: %0d pairs written, %0d split by a first word on the second bank", sink.pairs_written, split);
    if (split == 0) begin
      $error("pairs: no pair was split");
      errors++;
    end
  endtask

  // 63 words fill segment 0 and all but the last word of segment 1 while the host is stalled. The next
  // record's header is word 31 of segment 1 and its data 0 would be word 0 of segment 0, which is not
  // sent yet, so the header must go alone.
  task automatic run_straddle();
    longint unsigned timestamp;
    begin_scenario(4'b0001, 300);
    host_ready <= 1'b0;
    timestamp = 100;
    for (int count = 0; count < 11; count++) begin
      void'(add_frame(0, timestamp, 64, 7, timestamp + 10, timestamp + 10));
      timestamp += 2;
    end
    void'(add_frame(0, timestamp, 112, 7, timestamp + 10, timestamp + 10));
    timestamp += 2;
    void'(add_frame(0, timestamp, 64, 7, timestamp + 10, timestamp + 10));
    while (released.size() < 13 && cycle < 800) begin
      @(posedge clk);
    end
    wait_cycles(100);
    $display("straddle: %0d of 13 released, %0d segments sent, header at word 31 went alone %0d times",
             released.size(), sink.segments_sent, straddles_seen);
    if (straddles_seen != 1) begin
      $error("straddle: the header at word 31 went alone %0d times, once expected", straddles_seen);
      errors++;
    end
    host_ready <= 1'b1;
    end_scenario(2000);
  endtask

  // One queue shared by three lanes, whose later frames go to other queues. Lane 0's second record
  // is released in the cycle after its first record's last word, four cycles after the first. Lane
  // 1's record waits until both of lane 0's are written, and lane 2's until lane 1's is.
  task automatic run_shared();
    int crossing;
    int done_before;
    int lane_zero_done;
    begin_scenario(4'b0111, 64);
    void'(add_frame(0, 100, 64, 5, cycle + 2, cycle + 2));
    void'(add_frame(0, 101, 64, 5, cycle + 2, cycle + 2));
    void'(add_frame(1, 102, 64, 5, cycle + 2, cycle + 2));
    crossing = add_frame(2, 103, 272, 5, cycle + 2, cycle + 2);
    void'(add_frame(0, 110, 64, 9, cycle + 2, cycle + 2));
    void'(add_frame(1, 111, 64, 10, cycle + 2, cycle + 2));
    while (release_cycles.size() < 3 && cycle < 400) begin
      @(posedge clk);
    end
    lane_zero_done = records_done[0];
    while (!released.exists(crossing) && cycle < 400) begin
      @(posedge clk);
    end
    done_before = records_done[0] + records_done[1];
    if (release_cycles.size() != 4) begin
      $error("shared: the crossing record was release %0d, 4 expected", release_cycles.size());
      errors++;
    end else begin
      $display("shared: releases at cycles %0d %0d %0d %0d, %0d earlier records written before the last",
               release_cycles[0], release_cycles[1], release_cycles[2], release_cycles[3], done_before);
      if (release_cycles[1] - release_cycles[0] != 4) begin
        $error("shared: lane 0's second record %0d cycles after its first, 4 expected",
               release_cycles[1] - release_cycles[0]);
        errors++;
      end
      if (lane_zero_done != 2) begin
        $error("shared: lane 1's record left with %0d of lane 0's 2 records written", lane_zero_done);
        errors++;
      end
      if (done_before != 3) begin
        $error("shared: the crossing record left with %0d of 3 earlier records written", done_before);
        errors++;
      end
    end
    end_scenario(1000);
  endtask

  task automatic run_visible();
    begin_scenario(4'b0011, 64);
    sources.fill_cycles[0] = 40;
    follow_watermark[0] = 0;
    follow_watermark[1] = 0;
    fixed_watermark[0] = 300;
    fixed_watermark[1] = 300;
    void'(add_frame(0, 100, 64, 5, 110, 110));
    void'(add_frame(0, 101, 64, 7, 112, 112));
    void'(add_frame(1, 103, 64, 7, 115, 115));
    end_scenario(2000);
  endtask

  task automatic run_long();
    longint waited;
    begin_scenario(4'b0001, 64);
    host_ready <= 1'b0;
    void'(add_frame(0, 100, 64, 9, 100, 100));
    void'(add_frame(0, 101, MAX_FRAME_BYTES, 9, 101, 101));
    waited = 0;
    repeat (400) begin
      @(posedge clk);
      if (writers[0].writer.write_full && !write_valid[0]) begin
        waited++;
      end
    end
    $display("long: writer waited %0d cycles at a segment boundary with the host stalled", waited);
    if (waited < 100) begin
      $error("long: the writer did not wait at the segment boundary");
      errors++;
    end
    host_ready <= 1'b1;
    end_scenario(3000);
  endtask

  task automatic run_rejoin();
    begin_scenario(4'b0001, 64);
    void'(add_frame(0, 5, 64, 1, 140, 140));
    while (released.size() == 0 && cycle < 400) begin
      @(posedge clk);
    end
    follow_watermark[0] = 0;
    fixed_watermark[0] = (64'd1 << 48) + 50;
    wait_cycles(4);
    active[1] <= 1'b1;
    wait_cycles(2);
    void'(add_frame(1, 3, 64, 2, cycle + 4, cycle + 4, 1));
    void'(add_frame(1, 5, 64, 2, cycle + 5, cycle + 5, 1));
    void'(add_frame(1, (64'd1 << 48) + 2, 64, 2, cycle + 6, cycle + 6));
    void'(add_frame(1, (64'd1 << 48) + (64'd1 << 47) + 100, 64, 3, cycle + 7, cycle + 7));
    follow_watermark[1] = 0;
    fixed_watermark[1] = (64'd1 << 48) + 60;
    end_scenario(1000);
  endtask

  task automatic run_timeout();
    int calibration;
    longint first_release;
    int offsets [$];
    int actual [$];
    int nominal;
    int pace;
    bit covered [int];

    // calibration: cycles from a release at word 0 to its timeout close
    begin_scenario(4'b0011, 40);
    void'(add_frame(0, 140, 64, 6, 150, 150));
    while (timeouts_seen == 0 && cycle < 600) begin
      @(posedge clk);
    end
    calibration = int'(first_timeout_cycle - release_cycles[0]);
    first_release = release_cycles[0];
    end_scenario(500);
    $display("timeout: close seen %0d cycles after the release", calibration);

    // a second record to the same queue, whose watermark-paced release is swept across that close
    for (int offset = 20; offset <= 48; offset++) begin
      begin_scenario(4'b0011, 40);
      void'(add_frame(0, 140, 64, 6, 150, 150));
      void'(add_frame(1, 140 + offset, 64, 6, 150 + offset, 150 + offset));
      while (release_cycles.size() < 2 && cycle < 600) begin
        @(posedge clk);
      end
      if (release_cycles.size() == 2) begin
        offsets.push_back(offset);
        actual.push_back(int'(release_cycles[1] - release_cycles[0]) - calibration);
        pace = int'(release_cycles[1]) - 140 - offset;
      end
      end_scenario(600);
    end

    // the last run is far past the close and shows how the watermark paces the second release
    $display("timeout: eligible at, released at (cycles from the close)");
    foreach (offsets[run]) begin
      nominal = 140 + offsets[run] + pace - int'(first_release) - calibration;
      covered[nominal] = 1;
      if (nominal >= -6 && nominal <= 6) begin
        $display("timeout: %0d %0d", nominal, actual[run]);
      end
    end
    for (int target = -4; target <= 4; target++) begin
      if (!covered.exists(target)) begin
        $error("timeout: no run made the second record eligible %0d cycles from the close", target);
        errors++;
      end
    end
  endtask

  task automatic run_table();
    logic [31:0] result;
    begin_scenario(4'b0001, 64);
    table_access(1, 2, 32'hf1e3fdeb, result);
    table_access(0, 2, '0, result);
    if (result != 32'h11031d0b) begin
      $error("table: entries 8 to 11 read %h", result);
      errors++;
    end
    table_access(0, 3, '0, result);
    if (result != 32'h0f0e0d0c) begin
      $error("table: entries 12 to 15 read %h", result);
      errors++;
    end
    table_access(1, 255, 32'h05040302, result);
    table_access(0, 255, '0, result);
    if (result != 32'h05040302) begin
      $error("table: entries 1020 to 1023 read %h", result);
      errors++;
    end
    void'(add_frame(0, 100, 64, 29, cycle, cycle, 0, 9));
    void'(add_frame(0, 101, 64, 3, cycle, cycle, 0, 1021));
    void'(add_frame(0, 102, 64, 14, cycle, cycle, 0, 14));
    void'(add_frame(0, 103, 64, 17, cycle, cycle, 0, 11));
    end_scenario(1000);
  endtask

  task automatic run_narrow();
    begin_scenario(4'b0011, 64);
    host_ready <= 1'b0;
    void'(add_frame(0, 10, MAX_FRAME_BYTES, 3, 131, 131));
    void'(add_frame(0, 20, 64, 3, 135, 135));
    void'(add_frame(1, 208, 64, 9, 215, 215));
    void'(add_frame(1, 420, 64, 9, 425, 425));
    wait_cycles(600);
    host_ready <= 1'b1;
    end_scenario(3000);
  endtask

  task automatic run_random(int queue_count, int short_percent, int timeout, int steal);
    longint stop;
    int finished;
    begin_scenario(4'b1111, timeout);
    sources.read_block_percent = 10;
    sink.steal_percent = steal;
    for (int lane = 0; lane < LANES; lane++) begin
      sources.fill_cycles[lane] = $urandom_range(4, 2);
    end
    finished = 0;
    fork
      for (int lane = 0; lane < LANES; lane++) begin
        automatic int this_lane = lane;
        fork
          begin
            longint unsigned timestamp;
            timestamp = 0;
            for (int count = 0; count < 30; count++) begin
              int length;
              int entries;
              length = $urandom_range(3) == 0 ? $urandom_range(MAX_FRAME_BYTES, 60) : $urandom_range(128, 60);
              if ($urandom_range(99) < short_percent) begin
                length = $urandom_range(40, 1);
              end
              entries = data_words(length) < 4 ? 4 : data_words(length);
              while (sources.used[this_lane] + entries > 120) begin
                @(posedge clk);
              end
              timestamp = timestamp + entries + 1 > cycle ? timestamp + entries + 1 : cycle;
              void'(add_frame(this_lane, timestamp, length, $urandom_range(queue_count - 1),
                              timestamp + $urandom_range(4), timestamp + 8 + entries));
              wait_cycles($urandom_range(entries + 4, 1));
            end
            finished++;
          end
        join_none
      end
      begin
        stop = cycle + 4000;
        while (cycle < stop) begin
          @(posedge clk);
          host_ready <= $urandom_range(99) >= 20;
        end
        host_ready <= 1'b1;
      end
    join
    while (finished < LANES) begin
      @(posedge clk);
    end
    end_scenario(20000);
    $display("%s: %0d starts while the writer still held an earlier record", case_name, staged_starts);
  endtask

  initial begin
    errors = 0;
    rst_n = 1'b0;
    active = '0;
    host_ready = 1'b1;
    timeout_cycles = '0;
    table_request = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      follow_watermark[lane] = 1;
      fixed_watermark[lane] = 0;
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "random";
    end
    case (case_name)
      "preload": run_preload();
      "single": run_single();
      "pairs": run_pairs();
      "same_lane": run_same_lane();
      "straddle": run_straddle();
      "visible": run_visible();
      "long": run_long();
      "rejoin": run_rejoin();
      "timeout": run_timeout();
      "table": run_table();
      "shared": run_shared();
      "narrow": run_narrow();
      "random": run_random(QUEUES, 5, 48, 15);
      "crowded": run_random(4, 30, 16, 30);
      default: begin
        $error("unknown case %s", case_name);
        errors++;
      end
    endcase
    errors += sources.errors + sink.errors;
    $display("%s: %0d frames, %0d released, %0d discarded, %0d segments sent (%0d short), %0d bench errors",
             case_name, frames.size(), released.size(), discarded.size(), sink.segments_sent, sink.short_segments,
             errors);
    if (errors != 0) begin
      $error("%s failed", case_name);
    end
    $finish;
  end

  // a deadlocked design would leave the random cases waiting for buffer space
  initial begin
    #1000000;
    $error("%s: watchdog after %0d cycles", case_name, cycle);
    $finish;
  end

endmodule
