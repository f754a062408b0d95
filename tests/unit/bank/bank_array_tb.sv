module bank_array_tb #(
  parameter bit POSTED_WRITE = 1'b1
);
  timeunit 1ns;
  timeprecision 1ps;

  import surigao_pkg::*;

  localparam int READ_LATENCY = 3;
  localparam int STARVE_LIMIT = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [LANES-1:0] write_valid = '0;
  logic [LANES-1:0][5:0] write_segment = '0;
  logic [LANES-1:0][4:0] write_word = '0;
  logic [LANES-1:0][127:0] write_data = '0;
  logic [LANES-1:0] write_grant;
  logic [LANES-1:0] second_valid = '0;
  logic [LANES-1:0][5:0] second_segment = '0;
  logic [LANES-1:0][4:0] second_word = '0;
  logic [LANES-1:0][127:0] second_data = '0;
  logic [LANES-1:0] second_grant;
  logic beat_valid = 1'b0;
  logic [5:0] beat_segment = '0;
  logic [2:0] beat_index = '0;
  logic beat_data_valid;
  logic [511:0] beat_data;

  bank_array #(
    .POSTED_WRITE(POSTED_WRITE)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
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
    .beat_valid(beat_valid),
    .beat_segment(beat_segment),
    .beat_index(beat_index),
    .beat_data_valid(beat_data_valid),
    .beat_data(beat_data)
  );

  always #0.5 clk = ~clk;

  // reference contents and segment states
  typedef enum int {OPEN, WRITING, CLOSED, FLUSHING} segment_state_t;

  logic [127:0] memory [SEGMENTS][SEGMENT_WORDS];
  segment_state_t state [SEGMENTS];
  int closed [$];
  int reopen_segment [$];
  longint reopen_cycle [$];

  // writer jobs
  logic job_active [LANES];
  int job_segment [LANES];
  int job_word [LANES];
  int job_end [LANES];
  logic [127:0] job_data [LANES];
  logic [127:0] job_second_data [LANES];
  logic job_pair [LANES];
  int waiting [LANES];

  // flush driver
  logic flush_active = 1'b0;
  int flush_segment = 0;
  int flush_index = 0;
  int flush_beats = 0;
  logic previous_valid = 1'b0;
  logic previous_half = 1'b0;
  logic [511:0] expected_data [$];
  int expected_segment [$];
  int expected_index [$];
  logic [READ_LATENCY:1] request_delay = '0;
  logic beat_final = 1'b0;

  // reference arbiter
  int pointer [BANKS];
  logic [BANKS-1:0] urgent_model = '0;
  logic [BANKS-1:0] posted_model = '0;

  // controls and results
  string test_name;
  int busy_percent = 70;
  int gap_percent = 25;
  int partial_percent = 30;
  int pair_percent = 0;
  logic writers_random = 1'b1;
  logic flush_random = 1'b1;
  logic flush_continuous = 1'b0;
  longint convoy_at = -1;
  longint convoy_flush_at = -1;
  longint cycle = 0;
  int errors = 0;
  longint grants = 0;
  longint beats_read = 0;
  longint lost_cycles = 0;
  longint pairs_written = 0;
  longint pairs_split = 0;

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // pick an open segment for a writer, -1 if none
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

  task automatic start_job(input int lane, input int segment, input int first, input int last);
    job_active[lane] = 1'b1;
    job_segment[lane] = segment;
    job_word[lane] = first;
    job_end[lane] = last;
    job_data[lane] = random_word();
    job_second_data[lane] = random_word();
    state[segment] = WRITING;
  endtask

  task automatic start_flush(input int segment, input int words);
    flush_active = 1'b1;
    flush_segment = segment;
    flush_index = 0;
    flush_beats = (words + 3) / 4;
    state[segment] = FLUSHING;
  endtask

  // sample the cycle that ends at this edge, then drive the next one
  always @(posedge clk) begin
    logic [LANES-1:0] expected_grant;
    logic [LANES-1:0] expected_second;
    logic [BANKS-1:0][LANES-1:0] bank_request;
    logic [BANKS-1:0][LANES-1:0] second_request;
    logic [BANKS-1:0] next_urgent;
    logic [BANKS-1:0] urgent_before;
    logic [BANKS-1:0] posted_before;
    int pick [BANKS];
    logic [511:0] snapshot;
    int bank;
    int row_word;

    cycle++;

    if (rst_n) begin
      // reference grants
      bank_request = '0;
      second_request = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (write_valid[lane]) begin
          bank_request[write_word[lane] % BANKS][lane] = 1'b1;
        end
        if (second_valid[lane]) begin
          second_request[second_word[lane] % BANKS][lane] = 1'b1;
        end
      end
      expected_grant = '0;
      expected_second = '0;
      next_urgent = '0;
      urgent_before = urgent_model;
      posted_before = posted_model;
      for (bank = 0; bank < BANKS; bank++) begin
        int slots;
        int taken;
        int start;
        logic was_posted;

        // words the bank takes this cycle, the second one into the posted register
        was_posted = posted_model[bank];
        if (urgent_model[bank]) begin
          slots = POSTED_WRITE && !was_posted ? 1 : 0;
        end else if (was_posted) begin
          slots = 1;
        end else begin
          slots = POSTED_WRITE ? 2 : 1;
        end
        taken = 0;
        start = pointer[bank];
        pick[bank] = -1;
        for (int offset = 0; offset < LANES; offset++) begin
          if (bank_request[bank][(start + offset) % LANES] && taken < slots) begin
            expected_grant[(start + offset) % LANES] = 1'b1;
            pointer[bank] = (start + offset + 1) % LANES;
            if (taken == 0) begin
              pick[bank] = (start + offset) % LANES;
            end
            taken++;
          end
        end
        if (urgent_model[bank]) begin
          posted_model[bank] = was_posted || taken == 1;
        end else if (was_posted) begin
          posted_model[bank] = taken == 1;
        end else begin
          posted_model[bank] = taken == 2;
        end
        if (beat_valid && beat_index[0] == bank / 4 && (bank_request[bank] != '0 || was_posted)) begin
          next_urgent[bank] = 1'b1;
        end
      end

      // second words: a free bank takes the second word of the writer whose first word won the bank below
      for (bank = 0; bank < BANKS; bank++) begin
        int lane;
        lane = pick[(bank + BANKS - 1) % BANKS];
        if (lane >= 0 && second_request[bank][lane] && !urgent_before[bank] && !posted_before[bank]
            && bank_request[bank] == '0) begin
          expected_second[lane] = 1'b1;
          pointer[bank] = (lane + 1) % LANES;
          if (beat_valid && beat_index[0] == bank / 4) begin
            next_urgent[bank] = 1'b1;
          end
        end
      end
      urgent_model = next_urgent;
      if (write_grant !== expected_grant) begin
        fail($sformatf("grant %b, expected %b", write_grant, expected_grant));
      end
      if (second_grant !== expected_second) begin
        fail($sformatf("second grant %b, expected %b", second_grant, expected_second));
      end

      // granted words enter the reference
      for (int lane = 0; lane < LANES; lane++) begin
        if (second_valid[lane] && second_grant[lane] && !(write_valid[lane] && write_grant[lane])) begin
          fail($sformatf("writer %0d: second word granted without its first", lane));
        end
        if (second_valid[lane] && write_valid[lane] && write_grant[lane]) begin
          if (second_grant[lane]) begin
            pairs_written++;
          end else begin
            pairs_split++;
          end
        end
        if (write_valid[lane] && write_grant[lane]) begin
          memory[write_segment[lane]][write_word[lane]] = write_data[lane];
          grants++;
          waiting[lane] = 0;
          job_word[lane]++;
          if (second_valid[lane] && second_grant[lane]) begin
            memory[second_segment[lane]][second_word[lane]] = second_data[lane];
            grants++;
            job_word[lane]++;
          end
          job_data[lane] = random_word();
          job_second_data[lane] = random_word();
          if (job_word[lane] > job_end[lane]) begin
            job_active[lane] = 1'b0;
            state[job_segment[lane]] = CLOSED;
            if (flush_random && $urandom_range(99) < 60) begin
              closed.push_back(job_segment[lane]);
            end else begin
              state[job_segment[lane]] = OPEN;
            end
          end
        end else if (write_valid[lane]) begin
          lost_cycles++;
          waiting[lane]++;
          if (waiting[lane] > STARVE_LIMIT) begin
            fail($sformatf("writer %0d waited %0d cycles", lane, waiting[lane]));
          end
        end
      end

      // beat data at the fixed latency
      if (beat_data_valid !== request_delay[READ_LATENCY]) begin
        fail($sformatf("beat_data_valid %b, expected %b", beat_data_valid, request_delay[READ_LATENCY]));
      end
      if (beat_data_valid === 1'b1 && expected_data.size() > 0) begin
        if (beat_data !== expected_data[0]) begin
          fail($sformatf("segment %0d beat %0d data mismatch", expected_segment[0], expected_index[0]));
        end
        void'(expected_data.pop_front());
        void'(expected_segment.pop_front());
        void'(expected_index.pop_front());
        beats_read++;
      end
      request_delay = {request_delay[READ_LATENCY-1:1], beat_valid};

      // beat requested in this cycle, contents must not move until read
      if (beat_valid) begin
        for (int slot = 0; slot < 4; slot++) begin
          row_word = 4 * beat_index + slot;
          snapshot[128*slot +: 128] = memory[beat_segment][row_word];
        end
        expected_data.push_back(snapshot);
        expected_segment.push_back(beat_segment);
        expected_index.push_back(beat_index);
        if (beat_final) begin
          reopen_segment.push_back(beat_segment);
          reopen_cycle.push_back(cycle + 1);
        end
      end
      previous_valid = beat_valid;
      previous_half = beat_index[0];
    end

    // a segment takes writes again two cycles after its last beat request
    while (reopen_cycle.size() > 0 && reopen_cycle[0] <= cycle) begin
      state[reopen_segment[0]] = OPEN;
      void'(reopen_segment.pop_front());
      void'(reopen_cycle.pop_front());
    end

    // writers for the next cycle
    if (cycle == convoy_at) begin
      for (int lane = 0; lane < LANES; lane++) begin
        start_job(lane, 8 + lane, lane, lane + 24);
      end
    end
    if (rst_n && writers_random) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!job_active[lane] && $urandom_range(99) < busy_percent) begin
          int segment;
          int first;
          segment = pick_open();
          if (segment >= 0) begin
            first = $urandom_range(SEGMENT_WORDS - 1);
            start_job(lane, segment, first, $urandom_range(SEGMENT_WORDS - 1, first));
          end
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      job_pair[lane] = job_active[lane] && job_word[lane] < job_end[lane] && $urandom_range(99) < pair_percent;
      write_valid[lane] <= job_active[lane];
      write_segment[lane] <= 6'(job_segment[lane]);
      write_word[lane] <= 5'(job_word[lane]);
      write_data[lane] <= job_data[lane];
      second_valid[lane] <= job_pair[lane];
      second_segment[lane] <= 6'(job_segment[lane]);
      second_word[lane] <= 5'(job_word[lane] + 1);
      second_data[lane] <= job_second_data[lane];
    end

    // flush beats for the next cycle
    if (cycle == convoy_flush_at) begin
      start_flush(40, SEGMENT_WORDS);
    end
    if (flush_continuous && !flush_active) begin
      int segment;
      segment = pick_open();
      if (segment >= 0) begin
        start_flush(segment, SEGMENT_WORDS);
      end
    end
    if (rst_n && flush_random && !flush_active && closed.size() > 0 && $urandom_range(99) >= gap_percent) begin
      int words;
      words = $urandom_range(99) < partial_percent ? $urandom_range(SEGMENT_WORDS, 1) : SEGMENT_WORDS;
      start_flush(closed.pop_front(), words);
    end
    if (flush_active && !(previous_valid && previous_half == flush_index[0])
        && (!flush_random || $urandom_range(99) >= gap_percent)) begin
      beat_valid <= 1'b1;
      beat_segment <= 6'(flush_segment);
      beat_index <= 3'(flush_index);
      beat_final <= flush_index == flush_beats - 1;
      flush_index++;
      if (flush_index == flush_beats) begin
        flush_active = 1'b0;
      end
    end else begin
      beat_valid <= 1'b0;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle();
    while (flush_active || closed.size() > 0 || job_active[0] || job_active[1] || job_active[2] || job_active[3]
           || expected_data.size() > 0 || reopen_cycle.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(4);
  endtask

  // every word written once, so no read sees the macro's power-up contents
  task automatic fill_all();
    logic saved;
    saved = writers_random;
    writers_random = 1'b0;
    for (int segment = 0; segment < SEGMENTS; segment += LANES) begin
      for (int lane = 0; lane < LANES; lane++) begin
        start_job(lane, segment + lane, 0, SEGMENT_WORDS - 1);
      end
      while (job_active[0] || job_active[1] || job_active[2] || job_active[3]) begin
        @(posedge clk);
      end
    end
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      state[segment] = OPEN;
    end
    writers_random = saved;
  endtask

  // four writers on banks 0 to 3 and one full flush starting at an offset
  task automatic convoy(input int offset, input logic with_flush, output longint lost);
    longint start;
    writers_random = 1'b0;
    flush_random = 1'b0;
    start = lost_cycles;
    convoy_at = cycle + 2;
    convoy_flush_at = with_flush ? cycle + 2 + offset : -1;
    wait_cycles(4 + offset);
    wait_idle();
    lost = lost_cycles - start;
  endtask

  initial begin
    longint lost;
    longint total_lost;
    longint worst_lost;
    longint start_cycle;
    longint start_grants;
    longint start_beats;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    for (int lane = 0; lane < LANES; lane++) begin
      job_active[lane] = 1'b0;
      waiting[lane] = 0;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      pointer[bank] = 0;
    end
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      state[segment] = OPEN;
    end

    wait_cycles(4);
    rst_n <= 1'b1;
    wait_cycles(2);
    writers_random = 1'b0;
    flush_random = 1'b0;
    fill_all();
    wait_idle();

    case (test_name)
      "random": begin
        writers_random = 1'b1;
        flush_random = 1'b1;
        wait_cycles(20000);
        writers_random = 1'b0;
        flush_random = 1'b0;
        while (closed.size() > 0) begin
          start_flush(closed.pop_front(), SEGMENT_WORDS);
          while (flush_active) begin
            @(posedge clk);
          end
        end
        wait_idle();
      end

      // pairs offered on every word but a job's last, with random flushes
      "pairs": begin
        pair_percent = 100;
        writers_random = 1'b1;
        flush_random = 1'b1;
        wait_cycles(20000);
        writers_random = 1'b0;
        flush_random = 1'b0;
        while (closed.size() > 0) begin
          start_flush(closed.pop_front(), SEGMENT_WORDS);
          while (flush_active) begin
            @(posedge clk);
          end
        end
        wait_idle();
        $display("pairs: %0d written whole, %0d split", pairs_written, pairs_split);
        if (pairs_written == 0 || pairs_split == 0) begin
          fail("pairs: no whole or no split pair seen");
        end
        total_lost = 0;
        for (int offset = 0; offset < 8; offset++) begin
          convoy(offset, 1'b1, lost);
          total_lost += lost;
        end
        $display("pairs: convoy of four pair writers, lost first-word cycles per flush: mean %0.2f",
                 real'(total_lost) / 8.0);
      end

      "convoy": begin
        convoy(0, 1'b0, lost);
        $display("convoy without flush: %0d lost writer cycles", lost);
        if (lost != 0) begin
          fail("convoy without flush lost cycles");
        end
        total_lost = 0;
        worst_lost = 0;
        for (int offset = 0; offset < 8; offset++) begin
          convoy(offset, 1'b1, lost);
          $display("convoy, flush %0d cycles after the writers: %0d lost writer cycles", offset, lost);
          total_lost += lost;
          worst_lost = lost > worst_lost ? lost : worst_lost;
        end
        $display("convoy lost writer cycles per flush: at most %0d, mean %0.2f", worst_lost, real'(total_lost) / 8.0);
      end

      "continuous": begin
        writers_random = 1'b1;
        busy_percent = 100;
        flush_random = 1'b0;
        for (int phase = 0; phase < 2; phase++) begin
          flush_continuous = phase == 1;
          wait_cycles(100);
          start_cycle = cycle;
          start_grants = grants;
          start_beats = beats_read;
          wait_cycles(4000);
          $display("four busy writers, %s: %0.3f writes and %0.3f beats per cycle",
                   phase == 1 ? "continuous flush" : "no flush",
                   real'(grants - start_grants) / real'(cycle - start_cycle),
                   real'(beats_read - start_beats) / real'(cycle - start_cycle));
        end
        flush_continuous = 1'b0;
        writers_random = 1'b0;
        wait_idle();
      end

      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    $display("%0d writes, %0d beats, %0d lost writer cycles", grants, beats_read, lost_cycles);
    if (errors == 0 && expected_data.size() == 0 && beats_read > 0) begin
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
