  function automatic int count_intact(int first_serial, int last_serial);
    int intact;
    intact = 0;
    for (int lane = 0; lane < 4; lane++) begin
      foreach (delivered_frames[lane][index]) begin
        if (delivered_frames[lane][index].serial >= first_serial && delivered_frames[lane][index].serial < last_serial &&
            delivered_frames[lane][index].intact) intact++;
      end
    end
    return intact;
  endfunction

  function automatic longint unsigned last_delivered_timestamp();
    longint unsigned latest;
    latest = 0;
    for (int lane = 0; lane < 4; lane++) begin
      foreach (delivered_frames[lane][index]) begin
        if (delivered_frames[lane][index].timestamp > latest) latest = delivered_frames[lane][index].timestamp;
      end
    end
    return latest;
  endfunction

  task automatic clean_phase(input string label);
    counters_t opening;
    counters_t closing;
    tally_t opening_tally;
    tally_t closing_tally;
    take_snapshot(opening);
    opening_tally = current_tally();
    for (int lane = 0; lane < 4; lane++) start_traffic(lane, KIND_SMALL, 0.5, 40, 16);
    wait_lanes_idle();
    drain(30000, label);
    take_snapshot(closing);
    closing_tally = current_tally();
    check_counters(opening, closing, opening_tally, closing_tally, ACCOUNT_STRICT, label);
  endtask

  // sustained 64-byte IPv4 or minimum IPv6 frames on all four lanes
  task automatic test_line(input int kind);
    counters_t opening;
    counters_t closing;
    tally_t opening_tally;
    tally_t closing_tally;
    real frame_ns;
    real interval_ns;
    real window_ns;
    real offered_pct;
    real line_rate_pct;
    int intact;
    int drops;
    int start;

    bring_up(4'hF);
    if (line_timeout >= 0) write_timeout(32'(line_timeout));
    ready_mode = READY_ALWAYS;
    take_snapshot(opening);
    opening_tally = current_tally();

    // the IPv6 driver runs at one frame per 6.875 ns, just above the 6.88 ns of line rate
    frame_ns = (kind == KIND_IPV6_MIN) ? wire_ns(62) : wire_ns(60);
    interval_ns = (kind == KIND_IPV6_MIN) ? 6.875 : frame_ns;
    @(rx_sample);
    start = rx_cycle + 2;
    line_measure = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      traffic_kind[lane] = kind;
      traffic_load[lane] = 1.0;
      traffic_interval_ns[lane] = interval_ns;
      traffic_count[lane] = line_frames;
      traffic_lag_max[lane] = line_lag_max;
      traffic_due[lane] = real'(start);
      traffic_on[lane] = 1'b1;
    end
    wait_lanes_idle();
    line_measure = 1'b0;
    drain(30000, "sustained traffic");

    if (line_offered == 0) begin
      fail("no frame was offered");
      return;
    end
    intact = 0;
    foreach (line_frames_list[index]) if (line_frames_list[index].intact) intact++;
    window_ns = real'(line_last_cycle - line_first_cycle) * real'(rx_period_ps) / 1000.0 + frame_ns;
    offered_pct = 100.0 * real'(line_offered) * frame_ns / (4.0 * window_ns);
    line_rate_pct = offered_pct * real'(intact) / real'(line_offered);
    drops = line_offered - intact;
    $display("offered %0d frames in %0.1f ns, %0.2f%% of 4x100GbE, %0d records intact", line_offered, window_ns,
             offered_pct, intact);
    $display("FIGURE line_rate_pct %0.1f", $floor(line_rate_pct * 10.0) / 10.0);
    $display("FIGURE drops %0d", drops);
    if (offered_pct < 100.0) fail($sformatf("bench offered only %0.2f%% of line rate", offered_pct));
    if (drops != 0) fail($sformatf("%0d frames offered at line rate did not arrive intact", drops));

    take_snapshot(closing);
    closing_tally = current_tally();
    check_counters(opening, closing, opening_tally, closing_tally, ACCOUNT_STRICT, "sustained traffic");
  endtask

  // 1,514-byte frames on lane 0 beside minimum frames on the others, then lane 3 enabled and idle
  task automatic test_mixed_sizes();
    counters_t opening;
    counters_t closing;
    tally_t opening_tally;
    tally_t closing_tally;
    int start;
    int drops;
    int long_frames;

    bring_up(4'hF);
    ready_mode = READY_ALWAYS;
    take_snapshot(opening);
    opening_tally = current_tally();

    // zero loss is required only of the sustained runs, so refusals and truncation here must just be counted
    set_policy(4'hF, POLICY_COUNTED);
    truncation_allowed = 1'b1;
    for (int phase = 0; phase < 2; phase++) begin
      long_frames = (phase == 0) ? 10 : 4;
      @(rx_sample);
      start = rx_cycle + 2;
      for (int lane = 0; lane < 4; lane++) begin
        traffic_kind[lane] = (lane == 0) ? KIND_LONG : KIND_IPV4_MIN;
        traffic_load[lane] = 1.0;
        traffic_interval_ns[lane] = 0.0;
        traffic_count[lane] = (lane == 0) ? long_frames : int'(real'(long_frames) * wire_ns(1514) / wire_ns(60));
        traffic_lag_max[lane] = 16;
        traffic_due[lane] = real'(start);
        traffic_on[lane] = (phase == 0 || lane != 3);
      end
      wait_lanes_idle();
      drain(30000, "mixed sizes");
    end

    closing_tally = current_tally();
    drops = (closing_tally.serial - opening_tally.serial) - count_intact(opening_tally.serial, closing_tally.serial);
    $display("mixed sizes: drops %0d of %0d frames", drops, closing_tally.serial - opening_tally.serial);
    $display("mixed sizes: peak frames waiting per lane %0d %0d %0d %0d", peak_waiting[0], peak_waiting[1],
             peak_waiting[2], peak_waiting[3]);
    $display("mixed sizes: longest time from first beat to complete record %0.1f ns", peak_latency_ns);

    take_snapshot(closing);
    check_counters(opening, closing, opening_tally, closing_tally, ACCOUNT_COUNTED, "mixed sizes");
  endtask

  // host back-pressure with interleaved timestamps, the head-slot case and a record larger than its queue
  task automatic test_backpressure();
    counters_t opening;
    counters_t closing;
    tally_t opening_tally;
    tally_t closing_tally;
    frame_record first_frame;
    frame_record second_frame;
    frame_record other_frame;
    frame_record blocker;
    frame_record big_frame;
    int start;
    int refused;
    int queue;

    bring_up(4'hF);
    take_snapshot(opening);
    opening_tally = current_tally();
    set_policy(4'hF, POLICY_COUNTED);
    truncation_allowed = 1'b1;
    ready_mode = READY_BURSTY;
    for (int lane = 0; lane < 4; lane++) start_traffic(lane, KIND_MIXED, 0.5, 120, 16);
    wait_lanes_idle();
    ready_mode = READY_ALWAYS;
    drain(30000, "back-pressure");
    take_snapshot(closing);
    closing_tally = current_tally();
    check_counters(opening, closing, opening_tally, closing_tally, ACCOUNT_COUNTED, "back-pressure");
    refused = 0;
    for (int lane = 0; lane < 4; lane++) refused += int'(closing.refused[lane] - opening.refused[lane]);
    $display("back-pressure: %0d frames, %0d refused", closing_tally.serial - opening_tally.serial, refused);
    set_policy(4'hF, POLICY_DELIVER);
    truncation_allowed = 1'b0;

    // lane 0 releases A (ts 100), its B (ts 101, queue 7) is visible, lane 1 sends C (ts 103, queue 7).
    // A is held behind a 1,514-byte record to its own queue, so lane 0's watermark has passed C when A goes.
    opening = closing;
    opening_tally = current_tally();
    for (int variant = 0; variant < 6; variant++) begin
      wait_lanes_idle();
      wait_rx(60);
      queue = (8 + variant) % 32;
      @(rx_sample);
      start = rx_cycle + 110;
      blocker = queue_frame(2, queue, 1514);
      queue_directed(2, blocker, start - 105);
      first_frame = queue_frame(0, queue, 60);
      first_frame.explicit_timestamp = 1'b1;
      first_frame.timestamp = time_at_step(start);
      second_frame = queue_frame(0, 7, 60);
      second_frame.explicit_timestamp = 1'b1;
      second_frame.timestamp = time_at_step(start) + 1;
      other_frame = queue_frame(1, 7, 60);
      other_frame.explicit_timestamp = 1'b1;
      other_frame.timestamp = time_at_step(start) + 3;
      queue_directed(0, first_frame, start);
      queue_directed(0, second_frame, start + 5);
      queue_directed(1, other_frame, start + 3 + 2 * variant);
      while (rx_cycle < start - 10) @(rx_sample);
      ready_mode = READY_LOW;
      while (rx_cycle < start + 60 + 10 * variant) @(rx_sample);
      ready_mode = READY_ALWAYS;
    end
    wait_lanes_idle();
    drain(30000, "head-slot order");
    if (!second_frame.delivered || !other_frame.delivered || second_frame.delivered_time > other_frame.delivered_time)
      fail("queue 7 did not take ts 101 before ts 103");

    // one timestamp on all four lanes to one queue, the higher lanes arriving first
    for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
      queue = rng.range(0, 31);
      @(rx_sample);
      start = rx_cycle + 4;
      for (int lane = 3; lane >= 0; lane--) begin
        other_frame = queue_frame(lane, queue, 60);
        other_frame.explicit_timestamp = 1'b1;
        other_frame.timestamp = time_at_step(start);
        queue_directed(lane, other_frame, start + 3 - lane);
      end
      wait_lanes_idle();
    end
    drain(30000, "equal timestamps");

    // a 1,514-byte record needs 96 words, more than the 64 of its queue, while the host holds tready low
    ready_mode = READY_LOW;
    queue = rng.range(0, 31);
    @(rx_sample);
    start = rx_cycle + 4;
    big_frame = queue_frame(2, queue, 1514);
    queue_directed(2, big_frame, start);
    for (int lane = 0; lane < 4; lane++) begin
      if (lane != 2) queue_directed(lane, queue_frame(lane, (queue + 1 + lane) % 32, 60), start + 120 + 6 * lane);
    end
    wait_lanes_idle();
    wait_core(800);
    if (big_frame.delivered) fail("the 1,514-byte record arrived while tready was low");
    ready_mode = READY_ALWAYS;
    drain(30000, "record larger than its queue");
    if (!big_frame.intact) fail("the 1,514-byte record did not arrive intact after tready rose");

    take_snapshot(closing);
    closing_tally = current_tally();
    check_counters(opening, closing, opening_tally, closing_tally, ACCOUNT_STRICT, "directed order");

    // a 1,514-byte record waits at its segment boundary while 40 minimum frames of its own lane overflow
    // the lane buffer behind it. Its entries stay until it is written, so it must arrive whole.
    truncation_allowed = 1'b1;
    set_policy(4'hF, POLICY_COUNTED);
    for (int lane = 3; lane >= 0; lane--) begin
      opening = closing;
      opening_tally = current_tally();
      ready_mode = READY_LOW;
      @(rx_sample);
      start = rx_cycle + 4;
      big_frame = make_frame(lane, random_ipv4_spec(1514));
      queue_directed(lane, big_frame, start);
      for (int count = 0; count < 40; count++) queue_directed(lane, make_frame(lane, random_ipv4_spec(60)), start);
      wait_lanes_idle();
      wait_rx(300);
      ready_mode = READY_ALWAYS;
      drain(30000, "stalled record");
      if (!big_frame.intact || big_frame.truncated_full)
        fail($sformatf("lane %0d: the stalled 1,514-byte record did not arrive whole", lane));
      take_snapshot(closing);
      closing_tally = current_tally();
      check_counters(opening, closing, opening_tally, closing_tally, ACCOUNT_COUNTED, "stalled record");
      refused = int'(closing.refused[lane] - opening.refused[lane]) + int'(closing.truncated[lane] - opening.truncated[lane]);
      if (refused == 0) fail($sformatf("bench: lane %0d buffer held the stalled record and 40 frames behind it", lane));
    end
  endtask

  // rx_rst_n alone in mid-traffic, released at every beat offset of a frame
  task automatic test_rx_reset();
    int release_step;
    int offset;
    int rejoin_cycles;
    frame_record frame;

    bring_up(4'hF);
    ready_mode = READY_RANDOM;
    for (int lane = 0; lane < 4; lane++) start_traffic(lane, KIND_SMALL, 0.6, 0, 16);

    for (int iteration = 0; iteration < 3; iteration++) begin
      wait_rx(250 + rng.range(0, 40));
      @(rx_sample);
      for (int lane = 0; lane < 4; lane++) excuse_outstanding(lane);
      set_policy(4'hF, POLICY_UNSURE);
      rx_reset_drive = 1'b0;
      wait_rx(4);
      wait_status(32'h0002_0000, 32'h0002_0000, 60, "rx reset in STATUS");
      stop_traffic();
      wait_rx(24);

      // six-beat frames every seven cycles, placed so that lane N is at beat offset k when the reset ends
      @(rx_sample);
      release_step = rx_cycle + 12;
      for (int lane = 0; lane < 4; lane++) begin
        offset = (iteration < 2) ? (4 * iteration + lane) % 7 : rng.range(0, 6);
        for (int m = 0; m < 6; m++) begin
          frame = make_frame(lane, random_ipv4_spec(90));
          frame.lag = rng.range(0, 16);
          queue_directed(lane, frame, release_step + 2 - offset + 7 * m);
        end
      end
      rx_release_step = release_step;
      wait_rx(16);
      wait_status(32'h0002_000F, 32'h0000_000F, 600, "lanes rejoin after rx reset");
      rejoin_cycles = rx_cycle - release_step;
      $display("rx reset %0d: lanes back in ordering %0d rx cycles after the pin rose", iteration, rejoin_cycles);
      if (rejoin_cycles > 2000) fail($sformatf("lanes took %0d rx cycles to rejoin", rejoin_cycles));
      set_policy(4'hF, POLICY_DELIVER);
      for (int lane = 0; lane < 4; lane++) start_traffic(lane, KIND_SMALL, 0.6, 0, 16);
    end
    wait_rx(300);
    stop_traffic();
    wait_lanes_idle();
    drain(30000, "after rx reset");
    clean_phase("after rx reset");
  endtask

  // core_rst_n alone in mid-traffic, with table accesses during and just after it
  task automatic test_core_reset();
    logic [31:0] value;
    logic [31:0] expected;
    bit error_response;
    int index;
    int start;

    bring_up(4'h0);
    for (int word = 0; word < 256; word++) begin
      value = rng.word() & 32'h1F1F_1F1F;
      ahb_write(REG_TABLE + 12'(4 * word), value);
      for (int k = 0; k < 4; k++) table_model[4 * word + k] = value[8 * k +: 5];
    end
    write_timeout(32'h100);
    set_lanes(4'hF);
    ready_mode = READY_RANDOM;
    for (int lane = 0; lane < 4; lane++) start_traffic(lane, KIND_SMALL, 0.6, 0, 16);

    for (int iteration = 0; iteration < 2; iteration++) begin
      wait_rx(300 + rng.range(0, 50));
      @(core_sample);
      for (int lane = 0; lane < 4; lane++) excuse_outstanding(lane);
      set_policy(4'hF, POLICY_UNSURE);
      core_reset_drive = 1'b0;
      wait_status(32'h0001_0000, 32'h0001_0000, 60, "core reset in STATUS");
      index = rng.range(0, 255);
      ahb_transfer(1'b0, REG_TABLE + 12'(4 * index), '0, 3'd2, value, error_response);
      if (!error_response) fail("table read during core reset got OKAY");
      ahb_transfer(1'b1, REG_TABLE + 12'(4 * index), 32'h0101_0101, 3'd2, value, error_response);
      if (!error_response) fail("table write during core reset got OKAY");
      wait_core(rng.range(4, 20));

      table_model_reset();
      @(negedge core_clk);
      core_reset_drive = 1'b1;
      wait_core(3);
      // the table read may still see the reset through its synchronizer, or may wait for the fill
      index = rng.range(0, 255);
      ahb_transfer(1'b0, REG_TABLE + 12'(4 * index), '0, 3'd2, value, error_response);
      if (!error_response && value != table_word(index))
        fail($sformatf("TABLE%0d reads 0x%08h just after core reset, reset pattern is 0x%08h", index, value, table_word(index)));
      wait_status(32'h0005_000F, 32'h0004_000F, 600, "core back from reset");
      set_policy(4'hF, POLICY_DELIVER);
      for (int sample = 0; sample < 8; sample++) begin
        index = (sample == 0) ? 0 : (sample == 1) ? 255 : rng.range(0, 255);
        expected = table_word(index);
        expect_register(REG_TABLE + 12'(4 * index), 32'hFFFF_FFFF, expected, "table refilled after core reset");
      end
      expect_register(REG_TIMEOUT, 32'h000F_FFFF, 32'h100, "TIMEOUT kept over core reset");
    end
    wait_rx(300);
    stop_traffic();
    wait_lanes_idle();
    drain(30000, "after core reset");
    clean_phase("after core reset");

    // a core reset while a long record of every lane is held by the host, so a frame has left each
    // lane buffer but is not yet freed. Every lane must join again and deliver.
    ready_mode = READY_LOW;
    @(rx_sample);
    start = rx_cycle + 4;
    for (int lane = 0; lane < 4; lane++) queue_directed(lane, queue_frame(lane, 8 * lane + rng.range(0, 7), 1514), start);
    wait_lanes_idle();
    wait_core(300);
    @(core_sample);
    for (int lane = 0; lane < 4; lane++) excuse_outstanding(lane);
    set_policy(4'hF, POLICY_UNSURE);
    core_reset_drive = 1'b0;
    wait_status(32'h0001_0000, 32'h0001_0000, 60, "core reset with a record held");
    wait_core(rng.range(4, 20));
    table_model_reset();
    @(negedge core_clk);
    core_reset_drive = 1'b1;
    ready_mode = READY_ALWAYS;
    wait_status(32'h0005_000F, 32'h0004_000F, 600, "core back from reset with a record held");
    set_policy(4'hF, POLICY_DELIVER);
    for (int lane = 0; lane < 4; lane++) start_traffic(lane, KIND_SMALL, 0.5, 40, 16);
    wait_lanes_idle();
    drain(30000, "after core reset with a record held");
    clean_phase("after core reset with a record held");

    // four idle core resets, each followed by a frame that each lane discards at its head. Between
    // two resets each lane delivers or discards one frame more than a multiple of four, so that the
    // resets meet the lane's slots of frames left but not yet freed at each of their four
    // positions.
    for (int iteration = 0; iteration < 4; iteration++) begin
      counters_t opening;
      counters_t closing;
      int opening_delivered[4];
      int left;
      take_snapshot(opening);
      for (int lane = 0; lane < 4; lane++) opening_delivered[lane] = delivered_count[lane];
      discard_at_rejoin($sformatf("a frame discarded at a rejoin after idle core reset %0d", iteration));
      take_snapshot(closing);
      for (int lane = 0; lane < 4; lane++) begin
        left = delivered_count[lane] - opening_delivered[lane] + int'(closing.discarded[lane] - opening.discarded[lane]);
        start_traffic(lane, KIND_SMALL, 0.5, 4 + ((1 - left) % 4 + 4) % 4, 16);
      end
      wait_lanes_idle();
      drain(30000, $sformatf("before idle core reset %0d", iteration + 1));
      for (int lane = 0; lane < 4; lane++) begin
        left = delivered_count[lane] - opening_delivered[lane] + int'(closing.discarded[lane] - opening.discarded[lane]);
        if (left % 4 != 1) fail($sformatf("bench: lane %0d delivered or discarded %0d frames between idle core resets", lane, left));
      end
      @(core_sample);
      core_reset_drive = 1'b0;
      wait_status(32'h0001_0000, 32'h0001_0000, 60, "idle core reset");
      wait_core(rng.range(4, 20));
      table_model_reset();
      @(negedge core_clk);
      core_reset_drive = 1'b1;
      wait_status(32'h0005_000F, 32'h0004_000F, 600, "core back from idle reset");
    end
    discard_at_rejoin("a frame discarded at a rejoin after the last idle core reset");
    clean_phase("after the idle core resets");
  endtask

  // hresetn alone in mid-traffic, with a read in the first hclk cycle after it ends
  task automatic test_ahb_reset();
    counters_t opening;
    counters_t closing;
    logic [31:0] value;
    logic [319:0] key;

    bring_up(4'h0);
    key = {rng.next(), rng.next(), rng.next(), rng.next(), rng.next()};
    write_key(key);
    write_timeout(32'h80);
    set_lanes(4'hF);
    ready_mode = READY_RANDOM;
    for (int lane = 0; lane < 4; lane++) start_traffic(lane, KIND_SMALL, 0.6, 0, 16);
    wait_rx(400);

    for (int lane = 0; lane < 4; lane++) excuse_outstanding(lane);
    set_policy(4'hF, POLICY_UNSURE);
    @(negedge hclk);
    hresetn = 1'b0;
    -> pins_changed;
    wait_h(8);
    @(negedge hclk);
    hresetn = 1'b1;
    -> pins_changed;
    @(posedge hclk);
    @(posedge hclk);
    ahb_read(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads 0x%08h in the first cycle after hresetn", value));
    control_model = '0;
    key_model = default_key();
    timeout_model = TIMEOUT_RESET;

    expect_register(REG_CONTROL, 32'h0000_000F, 32'h0, "CONTROL after hresetn");
    expect_register(REG_TIMEOUT, 32'h000F_FFFF, TIMEOUT_RESET, "TIMEOUT after hresetn");
    expect_register(REG_SNAPSHOT, 32'h0000_0001, 32'h0, "SNAPSHOT after hresetn");
    for (int index = 0; index < 10; index++)
      expect_register(REG_KEY + 12'(4 * index), 32'hFFFF_FFFF, key_model[319 - 32 * index -: 32], "KEY after hresetn");
    for (int lane = 0; lane < 4; lane++) expect_register(reg_released(lane), 32'hFFFF_FFFF, 32'h0, "counter copy after hresetn");
    wait_status(32'h0000_0F0F, 32'h0, 400, "lanes flushed after hresetn");
    set_policy(4'hF, POLICY_DROP);

    // lanes stay disabled until CONTROL is written again, and their frames are neither admitted nor counted
    take_snapshot(opening);
    wait_rx(300);
    take_snapshot(closing);
    for (int lane = 0; lane < 4; lane++) begin
      if (closing.admitted[lane] != opening.admitted[lane] || closing.refused[lane] != opening.refused[lane] ||
          closing.truncated[lane] != opening.truncated[lane] || closing.discarded[lane] != opening.discarded[lane] ||
          closing.released[lane] != opening.released[lane])
        fail($sformatf("lane %0d counters moved while the lane was disabled", lane));
    end
    set_lanes(4'hF);
    wait_rx(400);
    stop_traffic();
    wait_lanes_idle();
    drain(30000, "after hresetn");
    clean_phase("after hresetn");
  endtask

  task automatic test_registers();
    counters_t opening;
    counters_t closing;
    counters_t copy;
    tally_t opening_tally;
    tally_t closing_tally;
    logic [31:0] value;
    logic [31:0] written [256];
    logic [319:0] key;
    bit error_response;
    logic [11:0] unused_addresses [8];
    logic [2:0] sizes [3];
    frame_record frame;

    power_on_reset();

    // reset values
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_register(REG_CONTROL, 32'h0000_000F, 32'h0, "CONTROL reset");
    expect_register(REG_STATUS, 32'h0007_0F0F, 32'h0004_0000, "STATUS reset");
    expect_register(REG_TIMEOUT, 32'h000F_FFFF, TIMEOUT_RESET, "TIMEOUT reset");
    expect_register(REG_SNAPSHOT, 32'h0000_0001, 32'h0, "SNAPSHOT reset");
    read_counters(opening);
    for (int lane = 0; lane < 4; lane++) begin
      if (opening.admitted[lane] != 0 || opening.refused[lane] != 0 || opening.truncated[lane] != 0 ||
          opening.released[lane] != 0 || opening.discarded[lane] != 0)
        fail($sformatf("lane %0d counters not 0 after reset", lane));
    end
    if (opening.segments != 0 || opening.timeouts != 0) fail("SEGMENTS or TIMEOUTS not 0 closing reset");
    for (int index = 0; index < 10; index++)
      expect_register(REG_KEY + 12'(4 * index), 32'hFFFF_FFFF, key_model[319 - 32 * index -: 32], "KEY reset");
    for (int index = 0; index < 256; index++)
      expect_register(REG_TABLE + 12'(4 * index), 32'hFFFF_FFFF, table_word(index), "TABLE reset");

    unused_addresses = '{12'h014, 12'h018, 12'h01C, 12'h078, 12'h07C, 12'h0A8, 12'h3FC, 12'h800};
    foreach (unused_addresses[index]) expect_register(unused_addresses[index], 32'hFFFF_FFFF, 32'h0, "unused address");

    // only word accesses are supported, and a refused write changes nothing
    sizes = '{3'd0, 3'd1, 3'd3};
    foreach (sizes[index]) begin
      ahb_transfer(1'b0, REG_ID, '0, sizes[index], value, error_response);
      if (!error_response) fail($sformatf("read with hsize %0d got OKAY", sizes[index]));
      ahb_transfer(1'b1, REG_TIMEOUT, 32'h0000_0055, sizes[index], value, error_response);
      if (!error_response) fail($sformatf("write with hsize %0d got OKAY", sizes[index]));
      ahb_transfer(1'b1, REG_TABLE + 12'h010, 32'h0303_0303, sizes[index], value, error_response);
      if (!error_response) fail($sformatf("table write with hsize %0d got OKAY", sizes[index]));
    end
    expect_register(REG_TIMEOUT, 32'h000F_FFFF, TIMEOUT_RESET, "TIMEOUT after refused writes");
    expect_register(REG_TABLE + 12'h010, 32'hFFFF_FFFF, table_word(4), "TABLE4 after refused writes");

    // read-only and unused addresses ignore writes
    ahb_write(REG_ID, 32'h0);
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    ahb_write(reg_admitted(1), 32'h1234);
    ahb_write(REG_SEGMENTS, 32'h55);
    foreach (unused_addresses[index]) ahb_write(unused_addresses[index], 32'hFFFF_FFFF);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after write");
    expect_register(reg_admitted(1), 32'hFFFF_FFFF, 32'h0, "ADMITTED1 after write");
    expect_register(REG_SEGMENTS, 32'hFFFF_FFFF, 32'h0, "SEGMENTS after write");
    foreach (unused_addresses[index]) expect_register(unused_addresses[index], 32'hFFFF_FFFF, 32'h0, "unused after write");
    expect_register(REG_CONTROL, 32'h0000_000F, 32'h0, "CONTROL after unused writes");

    // read and write round trips
    ahb_write(REG_TIMEOUT, 32'hFFFF_FFFF);
    expect_register(REG_TIMEOUT, 32'h000F_FFFF, 32'h000F_FFFF, "TIMEOUT all ones");
    write_timeout(32'h0001_2345);
    expect_register(REG_TIMEOUT, 32'h000F_FFFF, 32'h0001_2345, "TIMEOUT");
    write_timeout(32'h200);
    key = {rng.next(), rng.next(), rng.next(), rng.next(), rng.next()};
    write_key(key);
    for (int index = 0; index < 10; index++)
      expect_register(REG_KEY + 12'(4 * index), 32'hFFFF_FFFF, key[319 - 32 * index -: 32], "KEY");
    for (int index = 0; index < 256; index++) begin
      written[index] = rng.word();
      ahb_write(REG_TABLE + 12'(4 * index), written[index]);
      for (int k = 0; k < 4; k++) table_model[4 * index + k] = written[index][8 * k +: 5];
    end
    for (int index = 0; index < 256; index++)
      expect_register(REG_TABLE + 12'(4 * index), 32'hFFFF_FFFF, written[index] & 32'h1F1F_1F1F, "TABLE");
    set_lanes(4'h5);
    expect_register(REG_CONTROL, 32'h0000_000F, 32'h5, "CONTROL");
    set_lanes(4'hF);
    expect_register(REG_STATUS, 32'h0007_0F0F, 32'h0004_000F, "STATUS with lanes in ordering");

    // traffic under the programmed key and table, counted against the snapshot
    take_snapshot(opening);
    opening_tally = current_tally();
    for (int lane = 0; lane < 4; lane++) start_traffic(lane, KIND_MIXED, 0.5, 40, 16);
    wait_lanes_idle();
    for (int lane = 1; lane < 4; lane += 2) begin
      frame = make_frame(lane, random_ipv4_spec(1600));
      queue_directed(lane, frame, rx_cycle + 4);
    end
    wait_lanes_idle();
    drain(30000, "register traffic");
    take_snapshot(closing);
    closing_tally = current_tally();
    check_counters(opening, closing, opening_tally, closing_tally, ACCOUNT_STRICT, "register traffic");

    // counters read the copy until the next snapshot
    for (int lane = 0; lane < 4; lane++) start_traffic(lane, KIND_SMALL, 0.5, 10, 16);
    wait_lanes_idle();
    drain(30000, "traffic after snapshot");
    read_counters(copy);
    for (int lane = 0; lane < 4; lane++) begin
      if (copy.released[lane] != closing.released[lane] || copy.admitted[lane] != closing.admitted[lane])
        fail($sformatf("lane %0d counters moved without a snapshot", lane));
    end
    if (copy.segments != closing.segments) fail("SEGMENTS moved without a snapshot");
    take_snapshot(copy);
    check_counters(closing, copy, closing_tally, current_tally(), ACCOUNT_STRICT, "second snapshot");

    // with core_clk stopped the core counters cannot be copied, so SNAPSHOT bit 0 must stay 1
    core_on = 1'b0;
    #(4.0 * core_period_ns);
    ahb_write(REG_SNAPSHOT, 32'h1);
    for (int poll = 0; poll < 8; poll++) begin
      ahb_read(REG_SNAPSHOT, value);
      if (!value[0]) fail($sformatf("SNAPSHOT bit 0 reads 0 at poll %0d while core_clk is stopped", poll));
    end
    core_on = 1'b1;
    for (int poll = 0; poll < 100; poll++) begin
      ahb_read(REG_SNAPSHOT, value);
      if (!value[0]) break;
      if (poll == 99) fail("SNAPSHOT bit 0 still reads 1 after core_clk restarted");
    end
    read_counters(closing);
    check_counters(copy, closing, current_tally(), current_tally(), ACCOUNT_STRICT, "snapshot with core_clk stopped");

    // shift mode runs every domain on scan_clk. hclk stays stopped, so the register port can only
    // answer on scan_clk, and records need the core domain's clock through its controller.
    write_timeout(32'd16);
    stop_clocks();
    test_mode = 1'b1;
    scan_en = 1'b1;
    start_clocks(1'b0);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID in shift");
    expect_register(REG_STATUS, 32'h0007_0F0F, 32'h0004_000F, "STATUS in shift");
    expect_register(REG_TABLE + 12'h3FC, 32'hFFFF_FFFF, written[255] & 32'h1F1F_1F1F, "TABLE255 in shift");
    opening = copy;
    opening_tally = current_tally();
    for (int lane = 0; lane < 4; lane++) begin
      queue_directed(lane, make_frame(lane, random_ipv4_spec(60)), rx_cycle + 2);
      queue_directed(lane, make_frame(lane, random_ipv6_spec(rng.range(100, 200))), rx_cycle + 2);
    end
    wait_lanes_idle();
    drain(3000, "shift");
    take_snapshot(closing);
    closing_tally = current_tally();
    check_counters(opening, closing, opening_tally, closing_tally, ACCOUNT_STRICT, "shift");

    // back to functional mode
    stop_clocks();
    test_mode = 1'b0;
    scan_en = 1'b0;
    start_clocks(1'b1);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after shift");
    opening = closing;
    opening_tally = current_tally();
    for (int lane = 0; lane < 4; lane++) queue_directed(lane, make_frame(lane, random_ipv4_spec(rng.range(60, 120))), rx_cycle + 2);
    wait_lanes_idle();
    drain(3000, "after shift");
    take_snapshot(closing);
    check_counters(opening, closing, opening_tally, current_tally(), ACCOUNT_STRICT, "after shift");
  endtask

  // a release swept across the flush timeout of its queue, then TIMEOUT 0
  task automatic test_timeout_sweep();
    counters_t opening;
    counters_t closing;
    tally_t opening_tally;
    frame_record first_frame;
    frame_record second_frame;
    frame_record frame;
    int start;
    int merged;
    int split;
    int queue;
    int waited;
    int first_queue;
    frame_record held [21];

    bring_up(4'h1);
    ready_mode = READY_ALWAYS;
    write_timeout(32'd48);
    expect_register(REG_TIMEOUT, 32'h000F_FFFF, 32'd48, "TIMEOUT");
    take_snapshot(opening);
    opening_tally = current_tally();

    // 48 core cycles are about 36 rx cycles, so gaps of 26 to 46 rx cycles step across the expiry
    merged = 0;
    split = 0;
    for (int gap = 26; gap <= 46; gap++) begin
      queue = rng.range(0, 31);
      @(rx_sample);
      start = rx_cycle + 4;
      first_frame = queue_frame(0, queue, 60);
      second_frame = queue_frame(0, queue, rng.range(60, 200));
      queue_directed(0, first_frame, start);
      queue_directed(0, second_frame, start + gap);
      wait_lanes_idle();
      drain(20000, "timeout sweep");
      if (first_frame.delivered && second_frame.delivered) begin
        if (first_frame.header_segment == second_frame.header_segment) merged++;
        else split++;
      end
    end
    $display("timeout sweep: second record in the same segment %0d times, in the next segment %0d times", merged, split);
    if (merged == 0 || split == 0) fail("the sweep did not cross the timeout expiry");

    // TIMEOUT 0 closes segments only when they fill
    write_timeout(32'h0);
    queue = rng.range(0, 31);
    first_frame = queue_frame(0, queue, 60);
    queue_directed(0, first_frame, rx_cycle + 4);
    wait_lanes_idle();
    wait_core(3000);
    if (first_frame.delivered) fail("a record was sent from a partial segment with TIMEOUT 0");
    for (int count = 0; count < 7; count++) begin
      frame = queue_frame(0, queue, 60);
      queue_directed(0, frame, rx_cycle + 4 + 6 * count);
    end
    wait_lanes_idle();
    waited = 0;
    while (!first_frame.delivered && waited < 2000) begin
      @(core_sample);
      waited++;
    end
    if (!first_frame.delivered) fail("a full segment was not sent with TIMEOUT 0");

    // a new TIMEOUT applies only to segments opened after it, so the partial segment stays open
    write_timeout(32'h40);
    wait_core(3000);
    if (frame.delivered) fail("a segment opened with TIMEOUT 0 was closed by a later TIMEOUT");

    // eight 5-word records left 8 words in the second segment, and five more fill it and open a
    // third segment, which the new TIMEOUT closes
    for (int count = 0; count < 5; count++) begin
      frame = queue_frame(0, queue, 60);
      queue_directed(0, frame, rx_cycle + 4 + 6 * count);
    end
    wait_lanes_idle();
    drain(20000, "after TIMEOUT 0");

    take_snapshot(closing);
    check_counters(opening, closing, opening_tally, current_tally(), ACCOUNT_STRICT, "timeout sweep");

    // with one TIMEOUT, segments opened in release order expire in that order, so they close and are
    // sent in it. A record held by the host and a second record to its queue keep 20 frames waiting,
    // which then go to 20 other queues in falling order, against the order of queue numbers.
    set_lanes(4'hF);
    write_timeout(32'd400);
    opening = closing;
    opening_tally = current_tally();
    for (int round = 0; round < 2; round++) begin
      first_queue = (round == 0) ? 31 : 19;
      queue = (round == 0) ? 0 : 31;
      ready_mode = READY_LOW;
      frame = queue_frame(0, queue, 1514);
      queue_directed(0, frame, rx_cycle + 4);
      wait_lanes_idle();
      wait_rx(200);
      held[0] = queue_frame(0, queue, 60);
      queue_directed(0, held[0], rx_cycle + 4);
      wait_lanes_idle();
      @(rx_sample);
      start = rx_cycle + 4;
      for (int k = 0; k < 5; k++) begin
        for (int lane = 0; lane < 4; lane++) begin
          held[1 + 4 * k + lane] = queue_frame(lane, first_queue - 4 * k - lane, 60);
          queue_directed(lane, held[1 + 4 * k + lane], start);
        end
      end
      wait_lanes_idle();
      wait_rx(100);
      ready_mode = READY_ALWAYS;
      drain(20000, "timeout order");
      for (int index = 1; index < 21; index++) begin
        if (held[index].delivered && held[index - 1].delivered && held[index].header_segment <= held[index - 1].header_segment)
          fail($sformatf("round %0d: segment of ts 0x%016h lane %0d sent before that of ts 0x%016h lane %0d", round,
                         held[index].timestamp, held[index].lane, held[index - 1].timestamp, held[index - 1].lane));
      end
    end
    take_snapshot(closing);
    check_counters(opening, closing, opening_tally, current_tally(), ACCOUNT_STRICT, "timeout order");
  endtask

  // hash and tuple rules
  int hash_lane = 0;
  int hash_step = 0;

  function automatic frame_record hash_frame(flow_spec_t spec);
    frame_record frame;
    frame = make_frame(hash_lane, spec);
    frame.lag = rng.range(0, 16);
    hash_step = hash_step + 2;
    queue_directed(hash_lane, frame, hash_step);
    hash_lane = (hash_lane + 1) % 4;
    return frame;
  endfunction

  function automatic void hash_both_ways(flow_spec_t spec);
    flow_spec_t reverse;
    reverse = spec;
    reverse.source = spec.destination;
    reverse.destination = spec.source;
    reverse.source_port = spec.destination_port;
    reverse.destination_port = spec.source_port;
    void'(hash_frame(spec));
    void'(hash_frame(reverse));
  endfunction

  // the frame must carry the published hash in either direction
  function automatic void hash_published(flow_spec_t spec, logic [31:0] published);
    frame_record frame;
    flow_spec_t reverse;
    reverse = spec;
    reverse.source = spec.destination;
    reverse.destination = spec.source;
    reverse.source_port = spec.destination_port;
    reverse.destination_port = spec.source_port;
    frame = hash_frame(spec);
    if (frame_hash(frame.data) != published) fail($sformatf("bench: frame hash 0x%08h, published 0x%08h", frame_hash(frame.data), published));
    frame = hash_frame(reverse);
    if (frame_hash(frame.data) != published) fail($sformatf("bench: reversed frame hash 0x%08h, published 0x%08h", frame_hash(frame.data), published));
  endfunction

  task automatic test_hash();
    counters_t opening;
    counters_t closing;
    tally_t opening_tally;
    flow_spec_t spec;
    logic [31:0] source [8];
    logic [31:0] destination [8];
    logic [127:0] source6 [3];
    logic [127:0] destination6 [3];
    logic [15:0] source_port [8];
    logic [15:0] destination_port [8];
    logic [31:0] two_tuple [8];
    logic [31:0] four_tuple [8];
    logic [7:0] protocols [3];
    logic [319:0] key;
    frame_record frame;

    bring_up(4'hF);
    ready_mode = READY_ALWAYS;
    take_snapshot(opening);
    opening_tally = current_tally();
    @(rx_sample);
    hash_step = rx_cycle + 4;

    // published vectors, of which only those with the lower address as source keep their published hash here
    vectors_ipv4(source, destination, source_port, destination_port, two_tuple, four_tuple);
    protocols = '{8'd6, 8'd17, 8'd1};
    for (int index = 0; index < 5; index++) begin
      foreach (protocols[p]) begin
        spec = default_spec();
        spec.ip_version = 4;
        spec.source = 128'(source[index]);
        spec.destination = 128'(destination[index]);
        spec.source_port = source_port[index];
        spec.destination_port = destination_port[index];
        spec.protocol = protocols[p];
        spec.length = rng.range(60, 90);
        if (source[index] < destination[index]) hash_published(spec, (protocols[p] == 8'd1) ? two_tuple[index] : four_tuple[index]);
        else hash_both_ways(spec);
      end
    end
    vectors_ipv6(source6, destination6, source_port, destination_port, two_tuple, four_tuple);
    protocols = '{8'd6, 8'd17, 8'd58};
    for (int index = 0; index < 3; index++) begin
      foreach (protocols[p]) begin
        spec = default_spec();
        spec.ip_version = 6;
        spec.source = source6[index];
        spec.destination = destination6[index];
        spec.source_port = source_port[index];
        spec.destination_port = destination_port[index];
        spec.protocol = protocols[p];
        spec.length = rng.range(62, 100);
        if (source6[index] < destination6[index]) hash_published(spec, (protocols[p] == 8'd58) ? two_tuple[index] : four_tuple[index]);
        else hash_both_ways(spec);
      end
    end

    // VLAN tags: one, the other type, two, and three (no tuple)
    for (int tags = 1; tags <= 3; tags++) begin
      for (int version = 4; version <= 6; version += 2) begin
        spec = (version == 4) ? random_ipv4_spec(80) : random_ipv6_spec(80);
        spec.protocol = 8'd6;
        spec.tag_count = tags;
        spec.tag_type[0] = (tags == 1) ? 16'h8100 : 16'h88A8;
        hash_both_ways(spec);
      end
    end
    spec = random_ipv4_spec(70);
    spec.tag_count = 1;
    spec.tag_type[0] = 16'h88A8;
    hash_both_ways(spec);
    spec = random_ipv4_spec(70);
    spec.tag_count = 1;
    spec.tag_type[0] = 16'h9100;
    void'(hash_frame(spec));

    // IPv4 options, up to a 60-byte header
    for (int words = 6; words <= 15; words++) begin
      spec = random_ipv4_spec(100);
      spec.header_words = words;
      hash_both_ways(spec);
    end

    // fragments hash on addresses only, and DF alone is no fragment
    for (int kind = 0; kind < 4; kind++) begin
      spec = random_ipv4_spec(80);
      spec.protocol = 8'd6;
      spec.more_fragments = (kind == 0 || kind == 2);
      spec.fragment_offset = (kind == 1) ? 13'd185 : (kind == 2) ? 13'd1 : 13'd0;
      spec.dont_fragment = (kind == 3);
      hash_both_ways(spec);
    end

    // IPv6 extension headers and other protocols hash on addresses only
    protocols = '{8'd44, 8'd0, 8'd58};
    foreach (protocols[p]) begin
      spec = random_ipv6_spec(90);
      spec.protocol = protocols[p];
      hash_both_ways(spec);
    end

    // other EtherTypes get no tuple
    protocols = '{8'h06, 8'hCC, 8'h47};
    foreach (protocols[p]) begin
      spec = default_spec();
      spec.ip_version = 0;
      spec.raw_ethertype = (p == 0) ? 16'h0806 : (p == 1) ? 16'h88CC : 16'h8847;
      spec.length = 64;
      void'(hash_frame(spec));
    end

    // frames that end before their tuple, and those that just hold it
    spec = random_ipv6_spec(60);
    spec.protocol = 8'd6;
    spec.tag_count = 2;
    spec.tag_type[0] = 16'h88A8;
    void'(hash_frame(spec));
    for (int length = 61; length <= 62; length++) begin
      spec = random_ipv6_spec(length);
      spec.tag_count = 1;
      void'(hash_frame(spec));
    end
    for (int length = 77; length <= 78; length++) begin
      spec = random_ipv4_spec(length);
      spec.protocol = 8'd17;
      spec.header_words = 15;
      void'(hash_frame(spec));
    end
    spec = random_ipv4_spec(60);
    spec.header_words = 15;
    void'(hash_frame(spec));

    // equal addresses, ordered by port
    for (int count = 0; count < 4; count++) begin
      spec = (count < 2) ? random_ipv4_spec(60) : random_ipv6_spec(80);
      spec.destination = spec.source;
      hash_both_ways(spec);
    end

    // MAC errors and a frame cut by a new first beat
    for (int count = 0; count < 4; count++) begin
      frame = hash_frame((count < 2) ? random_ipv4_spec(120) : random_ipv6_spec(120));
      frame.error_beat = (count % 2 == 0) ? 2 : frame.beats - 1;
      frame.error_flags = 8'(1 << rng.range(0, 7));
    end
    for (int count = 0; count < 4; count++) begin
      spec = (count < 2) ? random_ipv4_spec(200) : random_ipv6_spec(200);
      spec.protocol = 8'd6;
      frame = make_frame(hash_lane, spec);
      frame.cut_beats = 3;
      queue_directed(hash_lane, frame, hash_step);
      frame = make_frame(hash_lane, random_ipv4_spec(60));
      queue_directed(hash_lane, frame, 0);
      hash_lane = (hash_lane + 1) % 4;
      hash_step = hash_step + 2;
    end

    for (int count = 0; count < 40; count++) hash_both_ways((count % 2 == 0) ? random_ipv4_spec(rng.range(60, 120)) : random_ipv6_spec(rng.range(62, 120)));
    wait_lanes_idle();
    drain(30000, "hash");

    // any key keeps both directions together
    set_lanes(4'h0);
    key = {rng.next(), rng.next(), rng.next(), rng.next(), rng.next()};
    write_key(key);
    set_lanes(4'hF);
    @(rx_sample);
    hash_step = rx_cycle + 4;
    for (int count = 0; count < 40; count++) hash_both_ways((count % 2 == 0) ? random_ipv4_spec(rng.range(60, 120)) : random_ipv6_spec(rng.range(62, 120)));
    wait_lanes_idle();
    drain(30000, "hash with a new key");

    take_snapshot(closing);
    check_counters(opening, closing, opening_tally, current_tally(), ACCOUNT_STRICT, "hash");
  endtask

  // frames longer than 1,536 bytes, then a lane buffer filled while the host holds tready low
  task automatic test_truncation();
    counters_t opening;
    counters_t closing;
    tally_t opening_tally;
    tally_t closing_tally;
    int lengths [6];
    int start;
    int queue;
    int full;
    int refused;
    frame_record frame;

    bring_up(4'hF);
    ready_mode = READY_ALWAYS;
    take_snapshot(opening);
    opening_tally = current_tally();
    @(rx_sample);
    start = rx_cycle + 4;
    lengths = '{1537, 1600, 2100, 1536, 1535, 3000};
    foreach (lengths[index]) begin
      frame = make_frame(index % 4, random_ipv4_spec(lengths[index]));
      queue_directed(index % 4, frame, start + 200 * (index / 4));
    end
    wait_lanes_idle();
    drain(30000, "long frames");
    take_snapshot(closing);
    check_counters(opening, closing, opening_tally, current_tally(), ACCOUNT_STRICT, "long frames");

    opening = closing;
    opening_tally = current_tally();
    truncation_allowed = 1'b1;
    set_policy(4'hF, POLICY_COUNTED);
    ready_mode = READY_LOW;
    queue = rng.range(0, 31);
    @(rx_sample);
    start = rx_cycle + 4;
    // about thirteen records fill the queue's two segments, then the lanes back up behind it
    for (int count = 0; count < 39; count++) begin
      frame = queue_frame(0, queue, (count == 30) ? 1200 : 60);
      queue_directed(0, frame, start);
    end
    for (int count = 0; count < 33; count++) begin
      frame = queue_frame(1, queue, (count == 24) ? 1100 : 60);
      queue_directed(1, frame, start);
    end
    wait_lanes_idle();
    wait_core(200);
    ready_mode = READY_ALWAYS;
    drain(30000, "full buffer");
    take_snapshot(closing);
    closing_tally = current_tally();
    check_counters(opening, closing, opening_tally, closing_tally, ACCOUNT_COUNTED, "full buffer");
    full = 0;
    for (int lane = 0; lane < 4; lane++) begin
      foreach (delivered_frames[lane][index]) if (delivered_frames[lane][index].truncated_full) full++;
    end
    refused = int'(closing.refused[0] - opening.refused[0]) + int'(closing.refused[1] - opening.refused[1]);
    $display("full buffer: %0d records truncated by a full buffer, %0d frames refused", full, refused);
    if (full == 0) fail("no record was truncated by a full lane buffer");
    if (refused == 0) fail("no frame was refused by a full lane buffer");
  endtask

  // two long records of each lane in turn held by the host keep their unread entries while the
  // lane fills behind them, after other records of the lane have been written. The second waits
  // for the lane's read engine, which the first holds. Short frames may be refused or truncated.
  task automatic hold_long_records(input string label);
    frame_record first;
    frame_record second;
    int start;
    int queue;

    truncation_allowed = 1'b1;
    set_policy(4'hF, POLICY_COUNTED);
    for (int lane = 0; lane < 4; lane++) begin
      ready_mode = READY_LOW;
      @(rx_sample);
      start = rx_cycle + 4;
      queue = rng.range(0, 31);
      first = queue_frame(lane, queue, 1514);
      second = queue_frame(lane, (queue + 1 + rng.range(0, 30)) % 32, 1000);
      queue_directed(lane, first, start);
      queue_directed(lane, second, start + 200);
      for (int count = 0; count < 60; count++) queue_directed(lane, make_frame(lane, random_ipv4_spec(60)), start + 300 + 6 * count);
      wait_lanes_idle();
      wait_core(200);
      ready_mode = READY_ALWAYS;
      drain(30000, $sformatf("%s, lane %0d", label, lane));
      if (!first.intact) fail($sformatf("%s: the first long record of lane %0d did not arrive intact", label, lane));
      if (!second.intact) fail($sformatf("%s: the second long record of lane %0d did not arrive intact", label, lane));
    end
    truncation_allowed = 1'b0;
  endtask

  // Each lane in turn leaves ordering and joins again while the others stay in it, so the last
  // release still bounds it, and the one frame that it then sends, stamped no later than that
  // release, is discarded at the head of its buffer; every lane must then leave ordering again. The
  // host is not ready, so the 13th record of one queue finds both of its segments waiting and stays
  // in flight meanwhile.
  task automatic discard_at_rejoin(input string label);
    counters_t opening;
    counters_t closing;
    frame_record frame;
    int start;
    int queue;
    int other;
    longint unsigned latest;

    write_timeout(32'h400);
    for (int lane = 0; lane < 4; lane++) begin
      other = (lane + 1) % 4;
      ready_mode = READY_LOW;
      queue = rng.range(0, 31);
      @(rx_sample);
      start = rx_cycle + 4;
      for (int count = 0; count < 13; count++) begin
        frame = queue_frame(other, queue, 60);
        queue_directed(other, frame, start + 6 * count);
      end
      wait_lanes_idle();
      wait_core(600);
      latest = frame.timestamp;
      set_lanes(4'hF & ~(4'h1 << lane));
      set_lanes(4'hF);
      take_snapshot(opening);

      // the first beat comes later than the lane rules allow, so only the rejoin filter meets it
      @(rx_sample);
      start = rx_cycle + 4;
      frame = make_frame(lane, random_ipv4_spec(60));
      frame.explicit_timestamp = 1'b1;
      frame.overdue = 1'b1;
      frame.timestamp = latest - 64'((lane % 2 == 0) ? 0 : rng.range(1, 16));
      frame.expect_discard = 1'b1;
      queue_directed(lane, frame, start);
      wait_lanes_idle();
      wait_core(600);
      take_snapshot(closing);
      if (closing.discarded[lane] - opening.discarded[lane] != 1)
        fail($sformatf("%s: DISCARDED%0d moved by %0d for one frame no later than the last release", label, lane,
                       closing.discarded[lane] - opening.discarded[lane]));
      if (closing.released[lane] != opening.released[lane])
        fail($sformatf("%s: lane %0d released a frame no later than the last release", label, lane));
      ready_mode = READY_ALWAYS;
      drain(30000, $sformatf("%s, lane %0d", label, lane));
      set_lanes(4'h0);
      set_lanes(4'hF);
    end
  endtask

  task automatic test_held_record();
    bring_up(4'hF);
    ready_mode = READY_ALWAYS;
    for (int lane = 0; lane < 4; lane++) start_traffic(lane, KIND_SMALL, 0.5, 10, 16);
    wait_lanes_idle();
    drain(30000, "before the held records");
    hold_long_records("long records held by the host");
  endtask

  task automatic table_to_queue(input int queue);
    for (int index = 0; index < 256; index++) ahb_write(REG_TABLE + 12'(4 * index), {4{3'b000, 5'(queue)}});
    for (int entry = 0; entry < 1024; entry++) table_model[entry] = 5'(queue);
  endtask

  // A 1,264-byte record fills both segments of its queue and waits at the boundary while the host
  // is not ready. A short frame follows to the same queue, from the same lane on every lane and at
  // gaps of 2 to 21 rx cycles, then from another lane, and must not be released while the record
  // is in flight.
  task automatic test_queue_in_flight(input int rounds);
    counters_t opening;
    counters_t held;
    counters_t closing;
    tally_t opening_tally;
    frame_record first;
    frame_record second;
    int gaps [3];
    int start;
    int queue;
    int lane;
    int next_lane;
    int gap;
    int released;
    bit guard;
    string label;

    bring_up(4'h0);
    write_timeout(32'd2000);
    set_lanes(4'hF);
    gaps = '{2, 9, 21};
    // the last quarter of the rounds send the short frame on another lane
    for (int round = 0; round < rounds; round++) begin
      lane = round % 4;
      guard = round >= rounds - rounds / 4;
      next_lane = guard ? (lane + rng.range(1, 3)) % 4 : lane;
      if (guard) gap = rng.range(2, 21);
      else gap = (rounds >= 12) ? gaps[round / 4] : gaps[rng.range(0, 2)];
      queue = rng.range(0, 31);
      ready_mode = READY_LOW;
      table_to_queue(queue);
      take_snapshot(opening);
      opening_tally = current_tally();

      @(rx_sample);
      start = rx_cycle + 4;
      first = make_frame(lane, random_ipv4_spec(1264));
      second = make_frame(next_lane, random_ipv4_spec(rng.range(60, 159)));
      queue_directed(lane, first, start);
      queue_directed(next_lane, second, start + first.beats - 1 + gap);
      wait_lanes_idle();
      wait_core(3000);
      take_snapshot(held);
      label = $sformatf("queue in flight, record of lane %0d and a %0d-byte frame of lane %0d after %0d rx cycles", lane,
                        second.data.size(), next_lane, gap);
      $display("%s: RELEASED%0d moved by %0d while the record waited", label, lane, held.released[lane] - opening.released[lane]);
      for (int each = 0; each < 4; each++) begin
        released = int'(held.released[each] - opening.released[each]);
        if (released != ((each == lane) ? 1 : 0))
          fail($sformatf("%s: RELEASED%0d moved by %0d while the record was in flight to queue %0d, expected %0d", label, each,
                         released, queue, (each == lane) ? 1 : 0));
      end

      ready_mode = READY_ALWAYS;
      drain(20000, label);
      if (!first.intact || !second.intact) fail($sformatf("%s: a record did not arrive intact", label));
      else if (second.delivered_time <= first.delivered_time) fail($sformatf("%s: the short record arrived first", label));
      take_snapshot(closing);
      check_counters(opening, closing, opening_tally, current_tally(), ACCOUNT_STRICT, label);
    end
  endtask

  // lane disable and enable, rejoin rules and a time gap over 2^47 rx cycles
  task automatic test_lane_enable();
    counters_t opening;
    counters_t closing;
    tally_t opening_tally;
    frame_record long_frame;
    frame_record complete_frame;
    frame_record partial_frame;
    frame_record frame;
    frame_record held_records [13];
    frame_record joining_frames [10];
    int start;
    int queue;
    longint unsigned latest;

    bring_up(4'hF);
    ready_mode = READY_ALWAYS;

    // a complete and a partial frame buffered on lane 0 when it is disabled
    take_snapshot(opening);
    queue = rng.range(0, 31);
    ready_mode = READY_LOW;
    @(rx_sample);
    start = rx_cycle + 4;
    long_frame = queue_frame(1, queue, 1514);
    complete_frame = queue_frame(0, queue, 60);
    partial_frame = make_frame(0, random_ipv4_spec(1500));
    queue_directed(1, long_frame, start);
    queue_directed(0, complete_frame, start + 110);
    queue_directed(0, partial_frame, start + 130);
    while (rx_cycle < start + 140) @(rx_sample);
    request_lanes(4'hE);
    complete_frame.must_not_deliver = 1'b1;
    partial_frame.must_not_deliver = 1'b1;
    wait_rx(20);
    if (current[0] != partial_frame) fail("bench: the partial frame ended before the disable reached the rx domain");
    await_lanes(4'hE);
    wait_lanes_idle();
    ready_mode = READY_ALWAYS;
    drain(30000, "disable with frames buffered");
    if (!long_frame.intact) fail("the 1,514-byte record of lane 1 did not arrive intact");
    take_snapshot(closing);
    if (closing.discarded[0] - opening.discarded[0] != 2) fail($sformatf("DISCARDED0 moved by %0d, expected 2", closing.discarded[0] - opening.discarded[0]));
    if (closing.admitted[0] - opening.admitted[0] != 2) fail($sformatf("ADMITTED0 moved by %0d, expected 2", closing.admitted[0] - opening.admitted[0]));
    if (closing.released[0] != opening.released[0]) fail("lane 0 released a frame that should have been dropped");
    if (closing.released[1] - opening.released[1] != 1) fail("RELEASED1 did not count the long frame");

    // enable lane 0 at every beat offset of a stream of six-beat frames
    for (int lane = 1; lane < 3; lane++) start_traffic(lane, KIND_SMALL, 0.3, 0, 16);
    for (int offset = 0; offset < 7; offset++) begin
      @(rx_sample);
      start = rx_cycle + 4 + offset;
      for (int m = 0; m < 40; m++) begin
        frame = make_frame(0, random_ipv4_spec(90));
        frame.lag = rng.range(0, 16);
        queue_directed(0, frame, start + 7 * m);
      end
      while (rx_cycle < start + 100) @(rx_sample);
      set_lanes(4'h7);
      while (pending[0].size() != 0 || current[0] != null) @(rx_sample);
      set_lanes(4'h6);
    end
    stop_traffic();
    wait_lanes_idle();
    drain(30000, "enable at each beat offset");

    // lane 3 joins alone after a step back while a record of lane 1 is still in flight. With every
    // lane out of ordering the last release is cleared, so none of its frames is discarded. With the
    // host not ready, the 13th record of one queue finds both of its segments waiting and stays in
    // flight.
    ready_mode = READY_LOW;
    queue = rng.range(0, 31);
    @(rx_sample);
    start = rx_cycle + 4;
    foreach (held_records[count]) begin
      held_records[count] = queue_frame(1, queue, 60);
      queue_directed(1, held_records[count], start + 6 * count);
    end
    wait_lanes_idle();
    wait_core(600);
    set_lanes(4'h0);
    latest = held_records[12].timestamp;
    time_jump = 64'd20000;
    time_jump_back = 1'b1;
    wait_rx(50);
    if (rx_time >= latest) fail("bench: time did not move behind the last release");
    for (int lane = 0; lane < 4; lane++) lane_last_timestamp[lane] = 64'd0;
    set_lanes(4'h8);
    take_snapshot(opening);
    @(rx_sample);
    start = rx_cycle + 4;
    foreach (joining_frames[count]) begin
      joining_frames[count] = make_frame(3, random_ipv4_spec(60));
      queue_directed(3, joining_frames[count], start + 6 * count);
    end
    wait_lanes_idle();
    wait_core(600);
    take_snapshot(closing);
    if (closing.discarded[3] != opening.discarded[3])
      fail($sformatf("DISCARDED3 moved by %0d for frames sent after the step back with no lane in ordering",
                     closing.discarded[3] - opening.discarded[3]));
    ready_mode = READY_ALWAYS;
    drain(30000, "records held behind the host");
    take_snapshot(closing);
    if (closing.discarded[3] != opening.discarded[3])
      fail($sformatf("DISCARDED3 moved by %0d once the host was ready", closing.discarded[3] - opening.discarded[3]));
    if (closing.released[3] - opening.released[3] != 10)
      fail($sformatf("RELEASED3 moved by %0d for the 10 frames of lane 3", closing.released[3] - opening.released[3]));
    foreach (joining_frames[count])
      if (!joining_frames[count].intact)
        fail($sformatf("lane 3 frame %0d from after the step back did not arrive intact", joining_frames[count].serial));
    foreach (held_records[count])
      if (!held_records[count].intact)
        fail($sformatf("lane 1 frame %0d held behind the host did not arrive intact", held_records[count].serial));

    // every lane rejoins after the MAC time moves on by more than 2^47 cycles
    set_lanes(4'h0);
    time_jump = 64'h0000_8000_0000_0000 + 64'd40000 + 64'(rng.range(0, 1000));
    wait_rx(50);
    set_lanes(4'hF);
    take_snapshot(opening);
    opening_tally = current_tally();
    for (int lane = 0; lane < 4; lane++) start_traffic(lane, KIND_SMALL, 0.5, 30, 16);
    wait_lanes_idle();
    drain(30000, "after a gap over 2^47 cycles");
    take_snapshot(closing);
    check_counters(opening, closing, opening_tally, current_tally(), ACCOUNT_STRICT, "closing a gap over 2^47 cycles");
  endtask

  // frames of a serial range that arrived intact and not truncated by a full buffer
  function automatic int count_whole(int first_serial, int last_serial);
    int whole;
    whole = 0;
    for (int lane = 0; lane < 4; lane++) begin
      foreach (delivered_frames[lane][index]) begin
        if (delivered_frames[lane][index].serial >= first_serial && delivered_frames[lane][index].serial < last_serial &&
            delivered_frames[lane][index].intact && !delivered_frames[lane][index].truncated_full) whole++;
      end
    end
    return whole;
  endfunction

  function automatic int count_truncated_full(int first_serial, int last_serial);
    int truncated;
    truncated = 0;
    for (int lane = 0; lane < 4; lane++) begin
      foreach (delivered_frames[lane][index]) begin
        if (delivered_frames[lane][index].serial >= first_serial && delivered_frames[lane][index].serial < last_serial &&
            delivered_frames[lane][index].truncated_full) truncated++;
      end
    end
    return truncated;
  endfunction

  // first beats at ceil(n * interval) rx cycles after start
  function automatic int spaced_cycle(int start, int n, real interval_ns);
    return start + int'($ceil(real'(n) * interval_ns / RX_PERIOD_NS));
  endfunction

  // 1,277-byte frames on lane 0 alone at line rate, then 1,514-byte frames on every lane, then one
  // 1,514-byte frame in three beside 60-byte frames on every lane
  task automatic test_long_frames();
    counters_t opening;
    counters_t closing;
    tally_t opening_tally;
    tally_t closing_tally;
    frame_record frame;
    int start;
    int slot;
    int frames;
    int lost;
    int truncated;
    real position_ns;
    real lost_pct;
    string label;

    bring_up(4'hF);
    ready_mode = READY_ALWAYS;
    take_snapshot(opening);
    opening_tally = current_tally();

    // timestamps at the first beat
    @(rx_sample);
    start = rx_cycle + 4;
    for (int n = 0; n < 120; n++) queue_directed(0, make_frame(0, random_ipv4_spec(1277)), spaced_cycle(start, n, wire_ns(1277)));
    wait_lanes_idle();
    drain(30000, "single lane");
    take_snapshot(closing);
    closing_tally = current_tally();
    truncated = count_truncated_full(opening_tally.serial, closing_tally.serial);
    lost = 120 - count_whole(opening_tally.serial, closing_tally.serial);
    $display("long frames: lane 0 alone, %0d of 120 frames of 1,277 bytes lost, %0d of them truncated by a full buffer", lost,
             truncated);
    if (lost != 0) fail($sformatf("lane 0 alone: %0d of 120 frames lost, none may be", lost));
    check_counters(opening, closing, opening_tally, closing_tally, ACCOUNT_STRICT, "single lane");

    // the specification bounds the loss of these mixes at 10.6% of frames
    truncation_allowed = 1'b1;
    set_policy(4'hF, POLICY_COUNTED);
    for (int mix = 0; mix < 2; mix++) begin
      label = (mix == 0) ? "1,514-byte frames on every lane" : "one 1,514-byte frame in three";
      opening = closing;
      opening_tally = current_tally();
      @(rx_sample);
      start = rx_cycle + 4;
      for (int lane = 0; lane < 4; lane++) begin
        position_ns = real'(rng.range(0, 40)) * RX_PERIOD_NS;
        slot = rng.range(0, 2);
        for (int n = 0; n < ((mix == 0) ? 40 : 120); n++) begin
          if (mix == 0 || (n + slot) % 3 == 0) frame = make_frame(lane, random_ipv4_spec(1514));
          else frame = make_frame(lane, random_ipv4_spec(60));
          queue_directed(lane, frame, start + int'($ceil(position_ns / RX_PERIOD_NS)));
          position_ns += wire_ns(frame.data.size());
        end
      end
      wait_lanes_idle();
      drain(30000, label);
      take_snapshot(closing);
      closing_tally = current_tally();
      frames = closing_tally.serial - opening_tally.serial;
      truncated = count_truncated_full(opening_tally.serial, closing_tally.serial);
      lost = frames - count_whole(opening_tally.serial, closing_tally.serial);
      lost_pct = 100.0 * real'(lost) / real'(frames);
      $display("long frames: %s, %0d of %0d frames lost (%0.1f%%), %0d truncated by a full buffer", label, lost, frames,
               lost_pct, truncated);
      if (lost_pct > 10.6) fail($sformatf("%s: %0.1f%% of frames lost, above 10.6%%", label, lost_pct));
      check_counters(opening, closing, opening_tally, closing_tally, ACCOUNT_COUNTED, label);
    end
  endtask

  function automatic flow_spec_t lag_flow(int version);
    flow_spec_t spec;
    int pick;
    if (version == 6) begin
      spec = random_ipv6_spec(62);
      spec.protocol = rng.chance(50) ? 8'd6 : 8'd17;
    end else begin
      spec = random_ipv4_spec(60);
      pick = rng.range(0, 9);
      if (pick == 0 || pick == 1) spec.tag_count = pick + 1;
      if (pick == 1) spec.tag_type[0] = 16'h88A8;
      if (pick == 2) spec.header_words = rng.range(6, 8);
    end
    return spec;
  endfunction

  // 60-byte IPv4 frames, then 62-byte IPv6 frames, 3,000 a lane at line rate, each timestamp up to
  // 16 rx cycles behind its first beat and raised to the lane's previous one
  task automatic test_lag_line();
    counters_t opening;
    counters_t closing;
    tally_t opening_tally;
    tally_t closing_tally;
    flow_spec_t flows [4][16];
    frame_record frame;
    int start;
    int frames;
    int drops;
    real interval_ns;
    string label;

    bring_up(4'hF);
    if (line_timeout >= 0) write_timeout(32'(line_timeout));
    ready_mode = READY_ALWAYS;
    for (int version = 4; version <= 6; version += 2) begin
      label = (version == 4) ? "60-byte IPv4 frames" : "62-byte IPv6 frames";
      interval_ns = (version == 4) ? wire_ns(60) : 6.875;
      // each lane draws from 16 flows of its own
      for (int lane = 0; lane < 4; lane++) foreach (flows[lane][index]) flows[lane][index] = lag_flow(version);
      take_snapshot(opening);
      opening_tally = current_tally();
      @(rx_sample);
      for (int lane = 0; lane < 4; lane++) begin
        start = rx_cycle + 4 + rng.range(0, 5);
        for (int n = 0; n < 3000; n++) begin
          frame = make_frame(lane, flows[lane][rng.range(0, 15)]);
          frame.lag = rng.range(0, line_lag_max);
          queue_directed(lane, frame, spaced_cycle(start, n, interval_ns));
        end
      end
      wait_lanes_idle();
      drain(10000, label);
      take_snapshot(closing);
      closing_tally = current_tally();
      frames = closing_tally.serial - opening_tally.serial;
      drops = frames - count_whole(opening_tally.serial, closing_tally.serial);
      $display("lag line: %s, %0d of %0d frames did not arrive intact", label, drops, frames);
      check_counters(opening, closing, opening_tally, closing_tally, ACCOUNT_STRICT, label);
    end
  endtask

  // lag_line traffic with every frame from a new flow, so that the records spread over all 32
  // queues, at four flush timeouts, or at the shortest alone
  task automatic test_lag_spread(input bit all_phases);
    counters_t opening;
    counters_t closing;
    tally_t opening_tally;
    tally_t closing_tally;
    frame_record frame;
    int timeouts [4];
    int versions [4];
    int start;
    int frames;
    int drops;
    int refused;
    real interval_ns;
    string label;

    bring_up(4'hF);
    ready_mode = READY_ALWAYS;
    timeouts = '{32'h400, 128, 128, 4096};
    versions = '{4, 4, 6, 4};
    foreach (timeouts[phase]) begin
      if (!all_phases && phase != 1) continue;
      label = $sformatf("TIMEOUT %0d, %s", timeouts[phase], (versions[phase] == 4) ? "60-byte IPv4 frames" : "62-byte IPv6 frames");
      interval_ns = (versions[phase] == 4) ? wire_ns(60) : 6.875;
      write_timeout(32'(timeouts[phase]));
      take_snapshot(opening);
      opening_tally = current_tally();
      @(rx_sample);
      for (int lane = 0; lane < 4; lane++) begin
        start = rx_cycle + 4 + rng.range(0, 5);
        for (int n = 0; n < 3000; n++) begin
          frame = make_frame(lane, lag_flow(versions[phase]));
          frame.lag = rng.range(0, line_lag_max);
          queue_directed(lane, frame, spaced_cycle(start, n, interval_ns));
        end
      end
      wait_lanes_idle();
      drain(10000, label);
      take_snapshot(closing);
      closing_tally = current_tally();
      frames = closing_tally.serial - opening_tally.serial;
      drops = frames - count_whole(opening_tally.serial, closing_tally.serial);
      refused = 0;
      for (int lane = 0; lane < 4; lane++) refused += int'(closing.refused[lane] - opening.refused[lane]);
      $display("lag spread: %s, %0d of %0d frames did not arrive intact, %0d refused", label, drops, frames, refused);
      if (drops != 0) fail($sformatf("lag spread, %s: %0d frames did not arrive intact, none may be lost", label, drops));
      check_counters(opening, closing, opening_tally, closing_tally, ACCOUNT_STRICT, label);

      // frames lost here are reported, and the next phase is not to wait for them
      for (int lane = 0; lane < 4; lane++) excuse_outstanding(lane);
    end
  endtask

  // MAC time set back by 93,889 cycles while every lane is disabled, then ordinary traffic
  task automatic test_time_step_back();
    counters_t opening;
    counters_t closing;
    tally_t opening_tally;
    tally_t closing_tally;
    longint unsigned latest;

    bring_up(4'hF);
    ready_mode = READY_ALWAYS;
    for (int lane = 0; lane < 4; lane++) start_traffic(lane, KIND_SMALL, 0.5, 40, 16);
    wait_lanes_idle();
    drain(30000, "before the step back");
    latest = last_delivered_timestamp();

    set_lanes(4'h0);
    time_jump = 64'd93889;
    time_jump_back = 1'b1;
    wait_rx(50);
    if (rx_time >= latest) fail("bench: time did not move behind the last release");

    // lane timestamps and queue order start again behind the step
    for (int lane = 0; lane < 4; lane++) lane_last_timestamp[lane] = 64'd0;
    for (int queue = 0; queue < 32; queue++) queue_has_last[queue] = 1'b0;

    set_lanes(4'hF);
    take_snapshot(opening);
    opening_tally = current_tally();
    for (int lane = 0; lane < 4; lane++) start_traffic(lane, KIND_SMALL, 0.5, 40, 0);
    wait_lanes_idle();
    drain(30000, "after the step back");
    take_snapshot(closing);
    closing_tally = current_tally();
    $display("time step back: %0d of %0d frames arrived intact", count_whole(opening_tally.serial, closing_tally.serial),
             closing_tally.serial - opening_tally.serial);
    check_counters(opening, closing, opening_tally, closing_tally, ACCOUNT_STRICT, "after the step back");
  endtask

  // every lane disabled while a record of lane 0 waits at its segment boundary for the host, the
  // MAC time set back, and lanes 1 to 3 enabled again while lane 0 is still flushing
  task automatic test_step_back_waiting();
    counters_t opening;
    counters_t closing;
    tally_t opening_tally;
    frame_record earlier [4];
    frame_record later [$];
    frame_record long_frame;
    frame_record short_frame;
    frame_record frame;
    longint unsigned latest;
    int discarded [4];
    int start;
    int queue;
    int beats;
    int longest;
    int delivered;

    bring_up(4'h0);
    write_timeout(32'd2000);
    queue = rng.range(0, 31);
    table_to_queue(queue);
    set_lanes(4'hF);
    ready_mode = READY_LOW;
    take_snapshot(opening);
    opening_tally = current_tally();

    // three short records, then one of 80 words that fills both segments
    @(rx_sample);
    start = rx_cycle + 4;
    for (int lane = 1; lane < 4; lane++) begin
      earlier[lane] = make_frame(lane, random_ipv4_spec(60));
      queue_directed(lane, earlier[lane], start);
    end
    long_frame = make_frame(0, random_ipv4_spec(1264));
    short_frame = make_frame(0, random_ipv4_spec(60));
    queue_directed(0, long_frame, start + 10);
    queue_directed(0, short_frame, start + 10 + long_frame.beats + 1);
    wait_lanes_idle();
    wait_core(600);
    latest = short_frame.timestamp;

    // the short frame of lane 0 may already be released, or be dropped by the flush
    excuse_frame(short_frame);
    set_policy(4'hF, POLICY_UNSURE);
    ahb_write(REG_CONTROL, 32'h0);
    wait_status(32'h0000_0E0F, 32'h0, 400, "lanes out of ordering and lanes 1 to 3 flushed");
    expect_register(REG_STATUS, 32'h0000_0F0F, 32'h0000_0100, "lane 0 flushing while its record waits");
    set_policy(4'hE, POLICY_DROP);
    control_model = 4'h0;

    // step back
    time_jump = 64'(rng.range(5000, 105000));
    time_jump_back = 1'b1;
    wait_rx(50);
    if (rx_time >= latest) fail("bench: time did not move behind the last release");
    for (int lane = 0; lane < 4; lane++) lane_last_timestamp[lane] = 64'd0;

    request_lanes(4'hE);
    wait_status(32'h0000_000E, 32'h0000_000E, 400, "lanes 1 to 3 back in ordering");
    expect_register(REG_STATUS, 32'h0000_0101, 32'h0000_0100, "lane 0 still flushing");
    set_policy(4'hE, POLICY_DELIVER);
    control_model = 4'hE;

    // each lane's frames wait in its buffer until the host is ready, so they stay within its 128 entries
    @(rx_sample);
    start = rx_cycle + 4;
    for (int lane = 1; lane < 4; lane++) begin
      beats = 0;
      for (int count = 0; count < 10; count++) begin
        longest = 16 * (120 - beats - 4 * (9 - count));
        frame = make_frame(lane, random_ipv4_spec(rng.range(60, (longest < 260) ? longest : 260)));
        beats += frame.beats;
        later.push_back(frame);
        queue_directed(lane, frame, start + 24 * count);
      end
    end
    wait_lanes_idle();
    wait_core(2000);
    ready_mode = READY_ALWAYS;
    drain(12000, "after the step back");
    wait_status(32'h0000_0100, 32'h0, 400, "lane 0 flush ends once its record is written");
    set_policy(4'h1, POLICY_DROP);
    take_snapshot(closing);

    delivered = 0;
    foreach (later[index]) if (later[index].intact) delivered++;
    for (int lane = 0; lane < 4; lane++) discarded[lane] = int'(closing.discarded[lane] - opening.discarded[lane]);
    $display("step back while waiting: %0d of 30 frames delivered, DISCARDED1 to 3 moved by %0d %0d %0d", delivered,
             discarded[1], discarded[2], discarded[3]);
    if (delivered != 30) fail($sformatf("%0d of the 30 frames sent after the step back did not arrive intact", 30 - delivered));
    for (int lane = 1; lane < 4; lane++) begin
      if (discarded[lane] != 0) fail($sformatf("DISCARDED%0d moved by %0d after the step back, no frame may be dropped", lane,
                                               discarded[lane]));
      if (!earlier[lane].intact) fail($sformatf("the record of lane %0d from before the step back did not arrive intact", lane));
    end
    if (!long_frame.intact) fail("the 1,264-byte record of lane 0 did not arrive intact");
    if (closing.admitted[0] - opening.admitted[0] != 2 || int'(closing.released[0] - opening.released[0]) + discarded[0] != 2)
      fail($sformatf("lane 0: ADMITTED0 moved by %0d, RELEASED0 by %0d and DISCARDED0 by %0d for its two frames",
                     closing.admitted[0] - opening.admitted[0], closing.released[0] - opening.released[0], discarded[0]));
    check_counters(opening, closing, opening_tally, current_tally(), ACCOUNT_COUNTED, "step back while waiting");

    // frames lost here are reported, and the next test is not to wait for them
    foreach (later[index]) excuse_frame(later[index]);
  endtask

  // lane 0 disabled at 40 points across the end of a 20-beat frame and the 4-beat frames behind it.
  // Frames near the disable may go either way, so the counters alone are judged.
  task automatic test_disable_count();
    counters_t opening;
    counters_t closing;
    int start;
    int admitted;
    int released;
    int discarded;
    int unequal;

    bring_up(4'hF);
    ready_mode = READY_ALWAYS;
    take_snapshot(opening);
    unequal = 0;
    for (int sweep = 0; sweep < 40; sweep++) begin
      @(rx_sample);
      start = rx_cycle + 4;
      queue_directed(0, make_frame(0, random_ipv4_spec(320)), start);
      for (int m = 0; m < 12; m++) queue_directed(0, make_frame(0, random_ipv4_spec(60)), start + 21 + 5 * m);
      while (rx_cycle < start + sweep) @(rx_sample);
      request_lanes(4'hE);
      await_lanes(4'hE);
      wait_rx(rng.range(0, 100));
      set_lanes(4'hF);
      wait_lanes_idle();
      wait_rx(200);
      take_snapshot(closing);
      admitted = int'(closing.admitted[0] - opening.admitted[0]);
      released = int'(closing.released[0] - opening.released[0]);
      discarded = int'(closing.discarded[0] - opening.discarded[0]);
      if (admitted != released + discarded) begin
        unequal++;
        fail($sformatf("disable %0d: ADMITTED0 moved by %0d, RELEASED0 by %0d and DISCARDED0 by %0d", sweep, admitted,
                       released, discarded));
      end
      opening = closing;
    end
    drain(30000, "disable sweep");
    $display("disable count: %0d of 40 disables left ADMITTED0 apart from RELEASED0 plus DISCARDED0", unequal);
  endtask

  // 4-beat IPv6 frames with a 3-beat IPv4 frame as every fourth, each cut by the next first beat,
  // on lane 0 and then on every lane. Four lanes at one beat per cycle exceed line rate, so there
  // refusals and truncation are only counted.
  task automatic test_cut_hash();
    counters_t opening;
    counters_t closing;
    tally_t opening_tally;
    tally_t closing_tally;
    flow_spec_t spec;
    frame_record frame;
    int start;
    int frames;
    string label;

    bring_up(4'hF);
    ready_mode = READY_ALWAYS;
    for (int round = 0; round < 2; round++) begin
      label = (round == 0) ? "cut frames on lane 0" : "cut frames on every lane";
      if (round == 1) begin
        truncation_allowed = 1'b1;
        set_policy(4'hF, POLICY_COUNTED);
      end
      take_snapshot(opening);
      opening_tally = current_tally();
      @(rx_sample);
      start = rx_cycle + 4;
      for (int lane = 0; lane < ((round == 0) ? 1 : 4); lane++) begin
        for (int n = 0; n < 80; n++) begin
          if (n % 4 == 3) begin
            frame = make_frame(lane, random_ipv4_spec(100));
            frame.cut_beats = 3;
          end else begin
            spec = random_ipv6_spec(100);
            spec.protocol = rng.chance(50) ? 8'd6 : 8'd17;
            frame = make_frame(lane, spec);
            frame.cut_beats = 4;
          end
          queue_directed(lane, frame, start);
        end
        queue_directed(lane, make_frame(lane, random_ipv4_spec(60)), start);
      end
      wait_lanes_idle();
      drain(30000, label);
      take_snapshot(closing);
      closing_tally = current_tally();
      frames = closing_tally.serial - opening_tally.serial;
      $display("cut hash: %s, %0d of %0d records arrived as sent", label, count_whole(opening_tally.serial, closing_tally.serial),
               frames);
      check_counters(opening, closing, opening_tally, closing_tally, (round == 0) ? ACCOUNT_STRICT : ACCOUNT_COUNTED, label);
    end
  endtask
