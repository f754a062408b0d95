module flush_gather_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import surigao_pkg::*;

  localparam int DEPTH = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [LANES-1:0] write_valid = '0;
  logic [LANES-1:0][5:0] write_segment = '0;
  logic [LANES-1:0][4:0] write_word = '0;
  logic [LANES-1:0][127:0] write_data = '0;
  logic [LANES-1:0] write_grant;
  logic [LANES-1:0] second_grant;

  logic flush_valid = 1'b0;
  logic [5:0] flush_segment = '0;
  logic [5:0] flush_words = '0;
  logic flush_ready;
  logic segment_freed;
  logic [5:0] segment_freed_index;

  logic beat_valid;
  logic [5:0] beat_segment;
  logic [2:0] beat_index;
  logic beat_data_valid;
  logic [511:0] beat_data;

  logic [511:0] m_axis_tdata;
  logic [63:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic [4:0] m_axis_tdest;
  logic m_axis_tready = 1'b0;
  logic segment_sent;

  flush_gather dut (
    .clk(clk),
    .rst_n(rst_n),
    .flush_valid(flush_valid),
    .flush_segment(flush_segment),
    .flush_words(flush_words),
    .flush_ready(flush_ready),
    .segment_freed(segment_freed),
    .segment_freed_index(segment_freed_index),
    .beat_valid(beat_valid),
    .beat_segment(beat_segment),
    .beat_index(beat_index),
    .beat_data_valid(beat_data_valid),
    .beat_data(beat_data),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdest(m_axis_tdest),
    .m_axis_tready(m_axis_tready),
    .segment_sent(segment_sent)
  );

  bank_array banks (
    .clk(clk),
    .rst_n(rst_n),
    .write_valid(write_valid),
    .write_segment(write_segment),
    .write_word(write_word),
    .write_data(write_data),
    .write_grant(write_grant),
    .second_valid('0),
    .second_segment('0),
    .second_word('0),
    .second_data('0),
    .second_grant(second_grant),
    .beat_valid(beat_valid),
    .beat_segment(beat_segment),
    .beat_index(beat_index),
    .beat_data_valid(beat_data_valid),
    .beat_data(beat_data)
  );

  always #0.5 clk = ~clk;

  typedef enum int {OPEN, WRITING, CLOSED} segment_state_t;

  typedef struct {
    logic [511:0] data;
    logic [63:0] keep;
    logic last;
    logic [4:0] dest;
  } beat_t;

  logic [127:0] memory [SEGMENTS][SEGMENT_WORDS];
  segment_state_t state [SEGMENTS];

  // writers fill a segment from word 0
  logic job_active [LANES];
  int job_segment [LANES];
  int job_word [LANES];
  int job_words [LANES];
  logic [127:0] job_data [LANES];

  // closed segments waiting for the flush handshake
  int pending_segment [$];
  int pending_words [$];

  // expectations
  beat_t expected_beats [$];
  int request_segment [$];
  int request_beats [$];
  int request_next = 0;
  int freed_segment [$];
  longint freed_cycle [$];
  longint sent_cycle [$];

  // previous cycle, for the stability rule
  logic last_valid = 1'b0;
  logic reset_before = 1'b0;
  logic last_ready = 1'b0;
  beat_t last_beat;

  string test_name;
  string ready_mode;
  int busy_percent = 70;
  int partial_percent = 30;
  int ready_percent = 50;
  logic writers_on = 1'b0;
  longint cycle = 0;
  int errors = 0;
  longint transfers = 0;
  longint segments_sent = 0;
  int outstanding = 0;
  int outstanding_max = 0;

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic int pick_open();
    int candidates [$];
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      if (state[segment] == OPEN) begin
        candidates.push_back(segment);
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  // beats of a segment as the host must see them
  task automatic expect_segment(input int segment, input int words);
    beat_t beat;
    int beats;
    beats = (words + 3) / 4;
    for (int index = 0; index < beats; index++) begin
      for (int slot = 0; slot < 4; slot++) begin
        beat.data[128*slot +: 128] = memory[segment][4*index + slot];
        beat.keep[16*slot +: 16] = 4 * index + slot < words ? 16'hffff : 16'h0000;
      end
      beat.last = index == beats - 1;
      beat.dest = 5'(segment / 2);
      expected_beats.push_back(beat);
    end
    request_segment.push_back(segment);
    request_beats.push_back(beats);
  endtask

  function automatic logic same_beat(input beat_t left, input beat_t right);
    return left.data === right.data && left.keep === right.keep && left.last === right.last
      && left.dest === right.dest;
  endfunction

  // bytes outside tkeep carry no data
  function automatic logic data_matches(input beat_t seen, input beat_t wanted);
    logic [511:0] mask;
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      mask[8*byte_index +: 8] = {8{wanted.keep[byte_index]}};
    end
    return (seen.data & mask) === (wanted.data & mask);
  endfunction

  function automatic logic beat_matches(input beat_t seen, input beat_t wanted);
    return data_matches(seen, wanted) && seen.keep === wanted.keep && seen.last === wanted.last
      && seen.dest === wanted.dest;
  endfunction

  function automatic beat_t stream_beat();
    beat_t beat;
    beat.data = m_axis_tdata;
    beat.keep = m_axis_tkeep;
    beat.last = m_axis_tlast;
    beat.dest = m_axis_tdest;
    return beat;
  endfunction

  task automatic clear_state();
    for (int lane = 0; lane < LANES; lane++) begin
      job_active[lane] = 1'b0;
    end
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      state[segment] = OPEN;
    end
    pending_segment.delete();
    pending_words.delete();
    expected_beats.delete();
    request_segment.delete();
    request_beats.delete();
    request_next = 0;
    freed_segment.delete();
    freed_cycle.delete();
    sent_cycle.delete();
    last_valid = 1'b0;
    outstanding = 0;
  endtask

  always @(posedge clk) begin
    beat_t beat;

    cycle++;

    // tvalid comes from a flop that the reset clears at its first edge
    if (!rst_n) begin
      if (reset_before && m_axis_tvalid !== 1'b0) begin
        fail("tvalid high after the first cycle of reset");
      end
    end else begin
      // stability while the host holds tready low
      beat = stream_beat();
      if (last_valid && !last_ready) begin
        if (m_axis_tvalid !== 1'b1 || !same_beat(beat, last_beat)) begin
          fail("beat changed before tready was seen high");
        end
      end
      last_valid = m_axis_tvalid;
      last_ready = m_axis_tready;
      last_beat = beat;

      // transfers
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        transfers++;
        outstanding--;
        if (expected_beats.size() == 0) begin
          fail("beat with none expected");
        end else begin
          if (!beat_matches(beat, expected_beats[0])) begin
            fail($sformatf("beat %0d: dest %0d last %b keep %h, expected dest %0d last %b keep %h%s",
                           transfers, beat.dest, beat.last, beat.keep, expected_beats[0].dest,
                           expected_beats[0].last, expected_beats[0].keep,
                           data_matches(beat, expected_beats[0]) ? "" : ", data differs"));
          end
          if (beat.last) begin
            sent_cycle.push_back(cycle + 1);
          end
          void'(expected_beats.pop_front());
        end
      end

      // segment_sent one cycle after the last beat
      if (sent_cycle.size() > 0 && sent_cycle[0] == cycle) begin
        void'(sent_cycle.pop_front());
        if (segment_sent !== 1'b1) begin
          fail("segment_sent missing");
        end
        segments_sent++;
      end else if (segment_sent !== 1'b0) begin
        fail("segment_sent without a last beat");
      end

      // beat requests follow the flush order
      if (beat_valid === 1'b1) begin
        outstanding++;
        if (request_segment.size() == 0) begin
          fail("beat request with no segment taken");
        end else if (beat_segment != request_segment[0] || beat_index != request_next) begin
          fail($sformatf("request %0d.%0d, expected %0d.%0d", beat_segment, beat_index,
                         request_segment[0], request_next));
        end else begin
          request_next++;
          if (request_next == request_beats[0]) begin
            freed_segment.push_back(request_segment[0]);
            freed_cycle.push_back(cycle + 2);
            void'(request_segment.pop_front());
            void'(request_beats.pop_front());
            request_next = 0;
          end
        end
      end
      outstanding_max = outstanding > outstanding_max ? outstanding : outstanding_max;
      if (outstanding > DEPTH) begin
        fail($sformatf("%0d beats requested and not sent", outstanding));
      end

      // segment_freed two cycles after the last request
      if (freed_cycle.size() > 0 && freed_cycle[0] == cycle) begin
        if (segment_freed !== 1'b1 || segment_freed_index != freed_segment[0]) begin
          fail($sformatf("segment %0d not freed", freed_segment[0]));
        end
        state[freed_segment[0]] = OPEN;
        void'(freed_segment.pop_front());
        void'(freed_cycle.pop_front());
      end else if (segment_freed !== 1'b0) begin
        fail("segment_freed without a flush");
      end

      // flush handshake
      if (flush_valid && flush_ready === 1'b1) begin
        expect_segment(pending_segment[0], pending_words[0]);
        void'(pending_segment.pop_front());
        void'(pending_words.pop_front());
      end

      // writers
      for (int lane = 0; lane < LANES; lane++) begin
        if (write_valid[lane] && write_grant[lane]) begin
          memory[write_segment[lane]][write_word[lane]] = write_data[lane];
          job_word[lane]++;
          job_data[lane] = random_word();
          if (job_word[lane] == job_words[lane]) begin
            job_active[lane] = 1'b0;
            state[job_segment[lane]] = CLOSED;
            pending_segment.push_back(job_segment[lane]);
            pending_words.push_back(job_words[lane]);
          end
        end
      end
    end

    // next cycle
    if (rst_n && writers_on) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!job_active[lane] && $urandom_range(99) < busy_percent) begin
          int segment;
          segment = pick_open();
          if (segment >= 0) begin
            job_active[lane] = 1'b1;
            job_segment[lane] = segment;
            job_word[lane] = 0;
            job_words[lane] = $urandom_range(99) < partial_percent ? $urandom_range(SEGMENT_WORDS, 1) : SEGMENT_WORDS;
            job_data[lane] = random_word();
            state[segment] = WRITING;
          end
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      write_valid[lane] <= rst_n && job_active[lane];
      write_segment[lane] <= 6'(job_segment[lane]);
      write_word[lane] <= 5'(job_word[lane]);
      write_data[lane] <= job_data[lane];
    end

    flush_valid <= rst_n && pending_segment.size() > 0;
    if (pending_segment.size() > 0) begin
      flush_segment <= 6'(pending_segment[0]);
      flush_words <= 6'(pending_words[0]);
    end

    case (ready_mode)
      "always": m_axis_tready <= 1'b1;
      "random": m_axis_tready <= $urandom_range(99) < ready_percent;
      "bursts": m_axis_tready <= (cycle / 40) % 2 == 0 ? $urandom_range(99) < 80 : $urandom_range(99) < 5;
      default: m_axis_tready <= 1'b0;
    endcase
    reset_before = !rst_n;
  end

  // a tready change inside the cycle must not reach the requests
  always @(negedge clk) begin
    logic before_valid;
    logic before_ready;
    before_valid = beat_valid;
    before_ready = flush_ready;
    m_axis_tready = !m_axis_tready;
    #0.1;
    if (rst_n && (beat_valid !== before_valid || flush_ready !== before_ready)) begin
      fail("tready reaches the beat requests in the same cycle");
    end
    m_axis_tready = !m_axis_tready;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    writers_on = 1'b0;
    while (job_active[0] || job_active[1] || job_active[2] || job_active[3] || pending_segment.size() > 0
           || expected_beats.size() > 0 || freed_cycle.size() > 0 || sent_cycle.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(4);
  endtask

  initial begin
    longint start_cycle;
    longint start_transfers;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    ready_mode = "always";
    clear_state();
    wait_cycles(4);
    rst_n <= 1'b1;
    wait_cycles(2);

    case (test_name)
      "full": begin
        busy_percent = 100;
        partial_percent = 0;
        ready_mode = "never";
        writers_on = 1'b1;
        wait_cycles(1000);
        ready_mode = "always";
        while (transfers == 0) begin
          @(posedge clk);
        end
        start_cycle = cycle;
        start_transfers = transfers;
        wait_cycles(400);
        $display("backlog of full segments, four busy writers, tready high: %0.3f beats per cycle",
                 real'(transfers - start_transfers) / real'(cycle - start_cycle));
        if (transfers - start_transfers < cycle - start_cycle) begin
          fail("stream below one beat per cycle");
        end
        drain();
      end

      "random": begin
        ready_mode = "random";
        writers_on = 1'b1;
        wait_cycles(20000);
        drain();
      end

      "bursts": begin
        ready_mode = "bursts";
        writers_on = 1'b1;
        wait_cycles(20000);
        ready_mode = "always";
        drain();
      end

      "reset": begin
        ready_mode = "random";
        for (int round = 0; round < 20; round++) begin
          writers_on = 1'b1;
          wait_cycles($urandom_range(400, 50));
          rst_n <= 1'b0;
          wait_cycles($urandom_range(6, 1));
          clear_state();
          rst_n <= 1'b1;
          wait_cycles(1);
        end
        drain();
      end

      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    $display("%0d beats, %0d segments sent, at most %0d beats requested and not sent",
             transfers, segments_sent, outstanding_max);
    if (errors == 0 && transfers > 0 && expected_beats.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
