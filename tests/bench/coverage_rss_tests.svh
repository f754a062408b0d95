// snapshot waits, size errors and table accesses cut off by hresetn
task automatic test_registers();
  counters_t opening;
  counters_t copy;
  logic [31:0] value;
  logic [31:0] old_word;
  logic [31:0] new_word;
  bit error_response;
  int waits;
  int index;
  int in_flight;

  power_on();
  expect_register(REG_ID, ID_VALUE, "ID");

  // sizes
  ahb_transfer(1'b0, REG_ID, '0, 3'd0, value, error_response, waits);
  if (!error_response) fail("byte read of ID got OKAY");
  ahb_transfer(1'b1, REG_CONTROL, 32'hF, 3'd1, value, error_response, waits);
  if (!error_response) fail("halfword write of CONTROL got OKAY");
  expect_register(REG_CONTROL, 32'h0, "CONTROL after a halfword write");

  ahb_write(REG_TIMEOUT, 32'd40);
  set_lanes(4'h3);
  clear_tally();
  take_snapshot(opening);
  burst(4'h1, 5, 80);
  burst(4'h2, 3, 64);
  drain(20000, "first frames");

  // a counter read right behind the snapshot request waits for the copy
  ahb_write(REG_SNAPSHOT, 32'h1);
  ahb_transfer(1'b0, reg_admitted(0), '0, 3'd2, value, error_response, waits);
  if (error_response) fail("ADMITTED0 read during a snapshot got ERROR");
  if (waits == 0) fail("ADMITTED0 read during a snapshot took no wait state");
  if (value != opening.admitted[0] + 32'd5) fail($sformatf("ADMITTED0 reads %0d during the snapshot, expected 5", value));
  ahb_transfer(1'b0, reg_released(1), '0, 3'd2, value, error_response, waits);
  if (value != opening.released[1] + 32'd3) fail($sformatf("RELEASED1 reads %0d after the snapshot, expected 3", value));
  expect_register(REG_SNAPSHOT, 32'h0, "SNAPSHOT after the copy");
  check_tally(opening, "first frames");

  // a table read right after a core reset waits for the refill. hresetn
  // then ends that transfer on the bus, and the next table access may have
  // to wait for the one still in the core domain
  in_flight = 0;
  for (int attempt = 0; attempt < 8; attempt++) begin
    @(negedge core_side_clk);
    core_rst_n = 1'b0;
    wait_core(4);
    core_rst_n = 1'b1;
    table_model_reset();
    wait_core(attempt);

    @(negedge h_side_clk);
    hsel = 1'b1;
    haddr = REG_TABLE + 12'(4 * 5);
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    @(negedge h_side_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    waits = 0;
    error_response = 1'b0;
    while (!hreadyout && waits < 3) begin
      if (hresp) error_response = 1'b1;
      waits++;
      @(negedge h_side_clk);
    end
    if (!hreadyout && !error_response) begin
      in_flight++;
      hresetn = 1'b0;
      wait_h(3);
      hresetn = 1'b1;
      wait_h(2);
    end else begin
      while (!hreadyout) @(negedge h_side_clk);
    end

    // an ERROR until the refill is done, then the reset pattern
    for (int poll = 0; poll < 200; poll++) begin
      ahb_transfer(1'b0, REG_TABLE + 12'(4 * 7), '0, 3'd2, value, error_response, waits);
      if (!error_response) break;
    end
    if (error_response) fail("TABLE7 reads still get ERROR 200 transfers after a core reset");
    else if (value != table_word(7))
      fail($sformatf("TABLE7 reads 0x%08h after the refill, expected 0x%08h", value, table_word(7)));
    wait_status(32'h0007_0000, 32'h0004_0000, 0, "STATUS after the refill");
  end
  if (in_flight == 0) fail("bench: no table access was left waiting for the refill");

  // copies read 0 after hresetn until the next snapshot, and the rx
  // counters survive both resets
  expect_register(reg_admitted(0), 32'h0, "ADMITTED0 copy after hresetn");
  expect_register(REG_CONTROL, 32'h0, "CONTROL after hresetn");
  expect_register(REG_TIMEOUT, 32'h400, "TIMEOUT after hresetn");
  take_snapshot(copy);
  if (copy.admitted[0] != 32'd5 || copy.admitted[1] != 32'd3)
    fail($sformatf("ADMITTED0 and 1 read %0d and %0d after core and hclk resets, expected 5 and 3", copy.admitted[0],
                   copy.admitted[1]));
  if (copy.released[0] != 32'd0 || copy.segments != 32'd0) fail("core counters not cleared by the core reset");

  // hresetn at successive points of a table write. the entry may or may not
  // change, but the other half of its table word must not
  for (int delay = 0; delay < 8; delay++) begin
    index = 16 + 2 * delay;
    old_word = table_word(index);
    new_word = old_word ^ 32'h1515_1515;
    @(negedge h_side_clk);
    hsel = 1'b1;
    haddr = REG_TABLE + 12'(4 * index);
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(negedge h_side_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = new_word;
    wait_h(delay);
    hresetn = 1'b0;
    wait_h(3);
    hresetn = 1'b1;
    wait_h(2);
    ahb_read(REG_TABLE + 12'(4 * index), value);
    if (value != old_word && value != new_word)
      fail($sformatf("TABLE%0d reads 0x%08h after hresetn in its write, expected 0x%08h or 0x%08h", index, value,
                     old_word, new_word));
    table_model_write(index, value);
    expect_register(REG_TABLE + 12'(4 * (index + 1)), table_word(index + 1), "table word beside one cut by hresetn");
  end

  // traffic after it all, to the queues the model now gives
  ahb_write(REG_TIMEOUT, 32'd40);
  set_lanes(4'h3);
  clear_tally();
  take_snapshot(opening);
  burst(4'h3, 6, 100);
  drain(20000, "after the resets");
  check_tally(opening, "after the resets");
endtask

// lane handshakes that meet an rx reset
task automatic test_handshake();
  counters_t opening;

  power_on();
  ahb_write(REG_TIMEOUT, 32'd40);
  set_lanes(4'hF);
  clear_tally();
  take_snapshot(opening);
  burst(4'hF, 3, 70);
  drain(20000, "before the resets");
  check_tally(opening, "before the resets");

  // rx reset while lane 0 is disabled. it must stay out, and its frames get
  // no record and no count
  set_lanes(4'hE);
  rx_reset_pulse(3);
  wait_rx(8);
  wait_status(32'h0002_0F0F, 32'h0000_000E, 400, "rx reset with lane 0 disabled");
  clear_tally();
  take_snapshot(opening);
  burst(4'h1, 2, 64);
  burst(4'h2, 2, 64);
  drain(20000, "lane 0 disabled");
  outstanding[0].delete();
  check_tally(opening, "lane 0 disabled");
  set_lanes(4'hF);
  clear_tally();
  take_snapshot(opening);
  burst(4'hF, 2, 64);
  drain(20000, "lane 0 enabled again");
  check_tally(opening, "lane 0 enabled again");

  // rx reset at successive offsets from an enable, across the core side's
  // release of its flush request
  for (int offset = 0; offset < 48; offset++) begin
    set_lanes(4'hE);
    ahb_write(REG_CONTROL, 32'hF);
    wait_rx(offset);
    rx_reset_pulse(3);
    wait_rx(8);
    wait_status(32'h0002_0F0F, 32'h0000_000F, 400, "lanes rejoin after rx reset");
  end
  for (int lane = 0; lane < 4; lane++) lane_delivers[lane] = 1'b1;

  clear_tally();
  take_snapshot(opening);
  burst(4'hF, 3, 100);
  drain(20000, "after the sweep");
  check_tally(opening, "after the sweep");
endtask

// frames cut by a first beat after one, two and three beats
task automatic test_cut_frames();
  counters_t opening;

  power_on();
  ahb_write(REG_TIMEOUT, 32'd40);
  set_lanes(4'h3);
  ready_mode = READY_RANDOM;
  clear_tally();
  take_snapshot(opening);

  // each pair ends with idle cycles, in which the lane front writes the
  // descriptors of both frames
  for (int round = 0; round < 4; round++) begin
    send(0, cut_frame(0, 1));
    send(0, ipv4_frame(0, 64 + 16 * round), 6);
    send(0, cut_frame(0, 2));
    send(0, ipv4_frame(0, 60), 6);
    send(0, cut_frame(0, 3));
    send(0, ipv4_frame(0, 90), 6);
    send(1, cut_frame(1, 1));
    send(1, ipv4_frame(1, 61 + round), 6);
  end
  drain(20000, "cut frames");
  check_tally(opening, "cut frames");
endtask

// runs of one-beat frames, each cut by the next first beat, with room for
// all of them in the buffer
task automatic test_cut_runs();
  counters_t opening;

  power_on();
  ahb_write(REG_TIMEOUT, 32'd40);
  set_lanes(4'h3);
  clear_tally();
  take_snapshot(opening);
  for (int run = 2; run <= 6; run++) begin
    for (int index = 0; index < run; index++) send(0, cut_frame(0, 1));
    send(0, ipv4_frame(0, 80), 8);
  end

  // pairs of a cut frame and a full one, with the one idle cycle that ends
  // every frame
  for (int pair = 0; pair < 6; pair++) begin
    send(1, cut_frame(1, 1 + pair % 3));
    send(1, ipv4_frame(1, 60));
  end
  drain(20000, "one-beat runs");
  check_tally(opening, "one-beat runs");
endtask

// table writes while all four lanes run near line rate. the flows use
// entries 0 to 511 and the writes change entries 512 to 1023, so every
// record's queue is known and a lost write shows in the read-back
task automatic test_table_traffic();
  counters_t opening;
  int index;
  logic [31:0] value;

  power_on();
  ahb_write(REG_TIMEOUT, 32'd64);
  set_lanes(4'hF);
  clear_tally();
  take_snapshot(opening);
  for (int lane = 0; lane < 4; lane++) begin
    for (int count = 0; count < 150; count++) send(lane, low_table_frame(lane, 60));
  end

  for (int write = 0; write < 80; write++) begin
    index = rng.range(128, 255);
    value = rng.word() & 32'h1F1F_1F1F;
    ahb_write(REG_TABLE + 12'(4 * index), value);
    table_model_write(index, value);
  end
  drain(40000, "table writes under traffic");
  check_tally(opening, "table writes under traffic");
  for (index = 128; index < 256; index++)
    expect_register(REG_TABLE + 12'(4 * index), table_word(index), "table after writes under traffic");
endtask

// hresetn cuts off a table write while all lanes run. a read of the other
// half of the table word starts in the first cycle after the reset, which
// can be before the cut-off write is done in the core domain, whose lookups
// go first
task automatic test_table_reset();
  counters_t opening;
  int index;
  logic [31:0] old_word;
  logic [31:0] new_word;
  logic [31:0] value;
  bit error_response;
  int waits;

  power_on();
  ahb_write(REG_TIMEOUT, 32'd64);
  set_lanes(4'hF);
  for (int attempt = 0; attempt < 16; attempt++) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int count = 0; count < 20; count++) send(lane, low_table_frame(lane, 60));
    end
    wait_rx(40 + attempt);
    index = 128 + 2 * attempt;
    old_word = table_word(index);
    new_word = rng.word() & 32'h1F1F_1F1F;

    // the address phase meets the fall of hresetn, which takes two cycles
    // to act, so the write starts and the bus is reset behind it
    @(negedge h_side_clk);
    hsel = 1'b1;
    haddr = REG_TABLE + 12'(4 * index);
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'd2;
    hresetn = 1'b0;
    for (int lane = 0; lane < 4; lane++) lane_unsure[lane] = 1'b1;
    @(negedge h_side_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = new_word;
    @(negedge h_side_clk);
    hresetn = 1'b1;
    wait_h(1);
    ahb_transfer(1'b0, REG_TABLE + 12'(4 * (index + 1)), '0, 3'd2, value, error_response, waits);
    if (error_response) fail($sformatf("TABLE%0d read right after hresetn got ERROR", index + 1));
    else if (value != table_word(index + 1))
      fail($sformatf("TABLE%0d reads 0x%08h right after hresetn, expected 0x%08h", index + 1, value,
                     table_word(index + 1)));
    ahb_read(REG_TABLE + 12'(4 * index), value);
    if (value != old_word && value != new_word)
      fail($sformatf("TABLE%0d reads 0x%08h after hresetn cut its write, expected 0x%08h or 0x%08h", index, value,
                     old_word, new_word));
    table_model_write(index, value);

    // hresetn disabled the lanes, so the frames around it may go either way
    ahb_write(REG_TIMEOUT, 32'd64);
    while (!lanes_idle()) @(negedge rx_side_clk);
    excuse_all();
    set_lanes(4'hF);
    for (int lane = 0; lane < 4; lane++) lane_unsure[lane] = 1'b0;
  end
  // a segment opened while TIMEOUT was back at 0x400 closes late
  drain(20000, "after the table resets", 1200);

  clear_tally();
  take_snapshot(opening);
  burst(4'hF, 6, 100);
  drain(20000, "after the table resets");
  check_tally(opening, "after the table resets");
  for (index = 128; index < 160; index++)
    expect_register(REG_TABLE + 12'(4 * index), table_word(index), "table at the end");
endtask

// test mode: shift runs every domain on scan_clk, and a capture gives the
// core domain exactly two functional pulses after its wait
task automatic test_scan();
  logic [511:0] data;
  logic [63:0] keep;
  logic last;
  logic valid;
  logic [4:0] dest;
  int edges;
  int changes;
  int first_change;
  int second_change;

  power_on();
  ahb_write(REG_TIMEOUT, 32'd16);
  set_lanes(4'h1);
  clear_tally();
  ready_mode = READY_LOW;
  send(0, ipv4_frame(0, 200));
  for (int cycle = 0; cycle < 400 && m_axis_tvalid !== 1'b1; cycle++) @(negedge scan_clk);
  if (m_axis_tvalid !== 1'b1) fail("no segment waiting on the stream in shift");
  wait_h(20);

  monitor_on = 1'b0;
  @(posedge scan_clk);
  #2;
  scan_en = 1'b0;
  m_axis_tready = 1'b1;
  valid = m_axis_tvalid;
  data = m_axis_tdata;
  keep = m_axis_tkeep;
  last = m_axis_tlast;
  dest = m_axis_tdest;
  edges = 0;
  changes = 0;
  first_change = -1;
  second_change = -1;

  // scan_en stays low for five scan_clk periods
  while (edges < 40) begin
    @(negedge core_clk);
    edges++;
    if (m_axis_tvalid !== valid || m_axis_tdata !== data || m_axis_tkeep !== keep || m_axis_tlast !== last ||
        m_axis_tdest !== dest) begin
      changes++;
      if (changes == 1) first_change = edges;
      if (changes == 2) second_change = edges;
      if (valid) accept_beat(data, keep, last, dest);
      valid = m_axis_tvalid;
      data = m_axis_tdata;
      keep = m_axis_tkeep;
      last = m_axis_tlast;
      dest = m_axis_tdest;
    end
  end
  $display("capture: %0d stream changes, at core cycles %0d and %0d after scan_en fell", changes, first_change,
           second_change);
  if (changes != 2) fail($sformatf("capture moved the stream %0d times, expected two pulses", changes));
  if (first_change < 17 || first_change > 20)
    fail($sformatf("first capture pulse %0d core cycles after scan_en fell, expected 17 to 20", first_change));
  if (changes == 2 && second_change != first_change + 1) fail("the two capture pulses are not consecutive");

  @(negedge scan_clk);
  scan_en = 1'b1;
  m_axis_tready = 1'b0;
  previous_stall = 1'b0;
  ready_mode = READY_ALWAYS;
  monitor_on = 1'b1;
  drain(2000, "after the capture");
endtask
