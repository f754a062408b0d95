module regs_tb;
  import surigao_pkg::*;

  localparam real HCLK_PERIOD = 4.0;
  localparam int RX_COUNTERS = 3 * LANES;
  localparam int CORE_COUNTERS = 2 * LANES + 2;
  localparam logic [319:0] KEY_RESET = {
    32'h6d5a56da, 32'h255b0ec2, 32'h4167253d, 32'h43a38fb0, 32'hd0ca2bcb,
    32'hae7b30b4, 32'h77cb2da3, 32'h8030f20c, 32'h6a42b73b, 32'hbeac01fa
  };

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] data;
    logic [31:0] read_data;
    bit error;
    bit error_first_cycle;
    int waits;
  } transfer_t;

  logic hclk = 1'b0;
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic hresetn = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic register_reset_n;
  logic core_reset_n;
  logic rx_reset_n;

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;

  int errors = 0;
  string test_name = "all";
  int seed = 1;

  // slower fast clocks show what the acknowledges protect
  real CORE_PERIOD = 0.941;
  real RX_PERIOD = 1.241;
  bit clocks_set = 1'b0;

  initial begin
    void'($value$plusargs("core_period=%f", CORE_PERIOD));
    void'($value$plusargs("rx_period=%f", RX_PERIOD));
    clocks_set = 1'b1;
  end

  // clocks
  initial begin
    #(HCLK_PERIOD * $urandom_range(0, 999) / 1000.0);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin
    wait (clocks_set);
    #(CORE_PERIOD * $urandom_range(0, 999) / 1000.0);
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (clocks_set);
    #(RX_PERIOD * $urandom_range(0, 999) / 1000.0);
    forever #(RX_PERIOD / 2.0) rx_clk = ~rx_clk;
  end

  // resets
  reset_sync register_reset (.clk(hclk), .raw_rst_n(hresetn), .rst_n(register_reset_n));
  reset_sync core_reset (.clk(core_clk), .raw_rst_n(core_rst_n), .rst_n(core_reset_n));
  reset_sync rx_reset (.clk(rx_clk), .raw_rst_n(rx_rst_n), .rst_n(rx_reset_n));

  // register block and its crossings, wired as in the top
  logic [LANES-1:0] control_next;
  logic [319:0] key_next;
  logic [19:0] timeout_next;
  logic [LANES-1:0] rx_lane_enable;
  logic [319:0] rx_key;
  logic [LANES-1:0] core_lane_enable;
  logic [19:0] core_timeout;

  config_mirror #(.WIDTH(LANES + 320)) rx_config (
    .source_clk(hclk), .source_rst_n(register_reset_n), .source({control_next, key_next}),
    .target_clk(rx_clk), .target_rst_n(rx_reset_n), .target({rx_lane_enable, rx_key})
  );

  config_mirror #(.WIDTH(LANES + 20)) core_config (
    .source_clk(hclk), .source_rst_n(register_reset_n), .source({control_next, timeout_next}),
    .target_clk(core_clk), .target_rst_n(core_reset_n), .target({core_lane_enable, core_timeout})
  );

  logic [RX_COUNTERS-1:0][0:0] rx_events = '0;
  logic [CORE_COUNTERS-1:0][8:0] core_events = '0;
  logic [RX_COUNTERS-1:0][31:0] rx_counts;
  logic [CORE_COUNTERS-1:0][31:0] core_counts;
  logic snapshot_request;
  logic rx_snapshot_acknowledge;
  logic core_snapshot_acknowledge;
  logic snapshot_start;
  logic snapshot_busy;
  logic snapshot_valid;

  event_bank #(.COUNT(RX_COUNTERS), .AMOUNT_BITS(1)) rx_counters (
    .clk(rx_clk), .rst_n(rx_reset_n), .amount(rx_events),
    .snapshot_request(snapshot_request), .snapshot_acknowledge(rx_snapshot_acknowledge), .copy(rx_counts)
  );

  event_bank #(.COUNT(CORE_COUNTERS), .AMOUNT_BITS(9)) core_counters (
    .clk(core_clk), .rst_n(core_reset_n), .amount(core_events),
    .snapshot_request(snapshot_request), .snapshot_acknowledge(core_snapshot_acknowledge), .copy(core_counts)
  );

  event_snapshot #(.DOMAINS(2)) snapshot (
    .clk(hclk), .rst_n(register_reset_n), .start(snapshot_start), .busy(snapshot_busy),
    .copy_valid(snapshot_valid), .request(snapshot_request),
    .acknowledge({core_snapshot_acknowledge, rx_snapshot_acknowledge}),
    .domain_rst_n({core_reset_n, rx_reset_n})
  );

  logic [LANES-1:0] lane_active = '0;
  logic [LANES-1:0] lane_flushing = '0;
  logic table_ready = 1'b0;
  logic [LANES-1:0] status_lane_active;
  logic [LANES-1:0] status_lane_flushing;
  logic status_core_reset_n;
  logic status_rx_reset_n;
  logic status_table_ready;

  status_sync #(.WIDTH(2 * LANES + 3)) status (
    .clk(hclk),
    .status_in({table_ready, rx_reset_n, core_reset_n, lane_flushing, lane_active}),
    .status_out({status_table_ready, status_rx_reset_n, status_core_reset_n, status_lane_flushing, status_lane_active})
  );

  logic table_idle;
  logic table_start;
  logic register_table_write;
  logic [7:0] register_table_index;
  logic [31:0] register_table_write_data;
  logic [31:0] register_table_read_data;
  logic table_request;
  logic table_write;
  logic [7:0] table_index;
  logic [31:0] table_write_data;
  logic table_done = 1'b0;
  logic [31:0] table_read_data = '0;

  ahb_regs dut (
    .clk(hclk), .rst_n(register_reset_n),
    .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(hsize), .hwdata(hwdata),
    .hready(hreadyout), .hrdata(hrdata), .hreadyout(hreadyout), .hresp(hresp),
    .control_next(control_next), .key_next(key_next), .timeout_next(timeout_next),
    .lane_active(status_lane_active), .lane_flushing(status_lane_flushing),
    .core_in_reset(!status_core_reset_n), .rx_in_reset(!status_rx_reset_n), .table_ready(status_table_ready),
    .table_idle(table_idle), .table_start(table_start), .table_write(register_table_write),
    .table_index(register_table_index), .table_write_data(register_table_write_data),
    .table_read_data(register_table_read_data),
    .snapshot_start(snapshot_start), .snapshot_busy(snapshot_busy), .snapshot_valid(snapshot_valid),
    .rx_counts(rx_counts), .core_counts(core_counts)
  );

  config_table_crossing table_crossing (
    .clk(hclk), .rst_n(register_reset_n), .start(table_start), .write(register_table_write),
    .index(register_table_index), .write_data(register_table_write_data), .idle(table_idle),
    .read_data(register_table_read_data),
    .core_clk(core_clk), .core_rst_n(core_reset_n), .table_request(table_request), .table_write(table_write),
    .table_index(table_index), .table_write_data(table_write_data), .table_done(table_done),
    .table_read_data(table_read_data)
  );

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // core-side table: answers each request after a few cycles, and checks
  // that the request is one cycle long and its data holds until done. After
  // a core reset the table reads ready only once the fill would be done.
  localparam int FILL_CYCLES = 128;

  logic [255:0][31:0] table_words;
  int table_accesses = 0;
  bit fill_model = 1'b1;
  int fill_left = 0;

  function automatic logic [31:0] table_reset_word(int word);
    logic [31:0] value;
    for (int entry = 0; entry < 4; entry++)
      value[8 * entry +: 8] = 8'((4 * word + entry) % 32);
    return value;
  endfunction

  initial begin
    bit busy;
    int delay;
    logic held_write;
    logic [7:0] held_index;
    logic [31:0] held_data;
    busy = 1'b0;
    delay = 0;
    for (int word = 0; word < 256; word++)
      table_words[word] = table_reset_word(word);
    forever begin
      @(posedge core_clk);
      table_done <= 1'b0;
      if (!core_reset_n) begin
        fill_left = FILL_CYCLES;
        if (fill_model)
          table_ready = 1'b0;
      end else if (fill_left > 0) begin
        fill_left--;
        if (fill_left == 0 && fill_model)
          table_ready = 1'b1;
      end
      if (!core_reset_n) begin
        busy = 1'b0;
        for (int word = 0; word < 256; word++)
          table_words[word] = table_reset_word(word);
      end else if (busy) begin
        if (table_request)
          fail("table request while one is running");
        if (table_write !== held_write || table_index !== held_index || table_write_data !== held_data)
          fail("table request data moved before done");
        if (delay == 0) begin
          if (held_write)
            table_words[held_index] = held_data;
          table_read_data <= table_words[held_index];
          table_done <= 1'b1;
          busy = 1'b0;
        end else begin
          delay--;
        end
      end else if (table_request) begin
        busy = 1'b1;
        delay = $urandom_range(0, 6);
        held_write = table_write;
        held_index = table_index;
        held_data = table_write_data;
        table_accesses++;
      end
    end
  end

  // event sources with reference counts
  bit events_on = 1'b0;
  longint rx_reference[RX_COUNTERS];
  longint core_reference[CORE_COUNTERS];

  initial begin
    forever begin
      @(posedge rx_clk);
      #0.05;
      for (int index = 0; index < RX_COUNTERS; index++) begin
        rx_events[index] = events_on && $urandom_range(0, 2) == 0;
        if (!rx_rst_n)
          rx_reference[index] = 0;
        else if (rx_events[index])
          rx_reference[index]++;
      end
    end
  end

  initial begin
    forever begin
      @(posedge core_clk);
      #0.05;
      for (int index = 0; index < CORE_COUNTERS; index++) begin
        core_events[index] = events_on ? 9'($urandom_range(0, 2) == 0 ? $urandom_range(1, 300) : 0) : 9'd0;
        if (!core_rst_n)
          core_reference[index] = 0;
        else
          core_reference[index] += core_events[index];
      end
    end
  end

  // data that crosses must be still when the other domain takes it. zero
  // delay simulation cannot show a mixed value, so these checks measure how
  // long the data had been still instead.
  real rx_hold_moved[2] = '{-1000.0, -1000.0};
  real core_hold_moved[2] = '{-1000.0, -1000.0};
  real table_fields_moved = -1000.0;
  real copy_moved = -1000.0;

  always @(rx_config.hold[0])
    rx_hold_moved[0] = $realtime;
  always @(rx_config.hold[1])
    rx_hold_moved[1] = $realtime;
  always @(core_config.hold[0])
    core_hold_moved[0] = $realtime;
  always @(core_config.hold[1])
    core_hold_moved[1] = $realtime;
  always @(table_crossing.table_write or table_crossing.table_index or table_crossing.table_write_data)
    table_fields_moved = $realtime;

  always @(posedge rx_clk) begin
    automatic int bank = rx_config.request_seen[1] ^ rx_config.request_seen[0];
    if (rx_reset_n && rx_config.request_seen !== rx_config.request_taken && $realtime - rx_hold_moved[bank] < RX_PERIOD)
      fail($sformatf("rx configuration loaded %0.3f ns after its hold bank moved", $realtime - rx_hold_moved[bank]));
  end

  always @(posedge core_clk) begin
    automatic int bank = core_config.request_seen[1] ^ core_config.request_seen[0];
    if (core_reset_n && core_config.request_seen !== core_config.request_taken && $realtime - core_hold_moved[bank] < CORE_PERIOD)
      fail($sformatf("core configuration loaded %0.3f ns after its hold bank moved", $realtime - core_hold_moved[bank]));
    if (table_request && $realtime - table_fields_moved < CORE_PERIOD)
      fail($sformatf("table request %0.3f ns after its fields moved", $realtime - table_fields_moved));
  end

  always @(rx_counts or core_counts) begin
    copy_moved = $realtime;
    if (!snapshot_busy && snapshot_valid)
      fail("counter copy moved with no snapshot running");
  end

  // a register reset also drops busy, and the copy may move after that
  real register_reset_moved = -1000.0;

  always @(register_reset_n)
    register_reset_moved = $realtime;

  always @(negedge snapshot_busy) begin
    if ($realtime - register_reset_moved > HCLK_PERIOD / 2.0 && $realtime - copy_moved < HCLK_PERIOD)
      fail($sformatf("snapshot ended %0.3f ns after the copy moved", $realtime - copy_moved));
  end

  // ahb-lite master, transfers back to back
  task automatic run(ref transfer_t list[$]);
    int address_index = 0;
    int data_index = -1;
    logic ready;
    logic response;
    logic [31:0] data;

    forever begin
      if (address_index < list.size()) begin
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = list[address_index].address;
        hwrite = list[address_index].write;
        hsize = list[address_index].size;
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
      end
      if (data_index >= 0)
        hwdata = list[data_index].data;
      if (data_index < 0 && address_index >= list.size())
        break;

      do begin
        @(posedge hclk);
        ready = hreadyout;
        response = hresp;
        data = hrdata;
        #0.1;
        if (data_index >= 0 && !ready) begin
          list[data_index].waits++;
          if (response)
            list[data_index].error_first_cycle = 1'b1;
        end
      end while (!ready);

      if (data_index >= 0) begin
        list[data_index].read_data = data;
        list[data_index].error = response;
        if (response && !list[data_index].error_first_cycle)
          fail($sformatf("ERROR response without its first cycle at 0x%03x", list[data_index].address));
        if (!response && list[data_index].error_first_cycle)
          fail($sformatf("first ERROR cycle without the second at 0x%03x", list[data_index].address));
      end else if (response) begin
        fail("ERROR response with no transfer");
      end

      data_index = address_index < list.size() ? address_index : -1;
      address_index++;
    end
  endtask

  function automatic transfer_t make(bit write, logic [11:0] address, logic [31:0] data = '0, logic [2:0] size = 3'b010);
    transfer_t transfer;
    transfer.write = write;
    transfer.address = address;
    transfer.data = data;
    transfer.size = size;
    transfer.read_data = 'x;
    transfer.error = 1'b0;
    transfer.error_first_cycle = 1'b0;
    transfer.waits = 0;
    return transfer;
  endfunction

  task automatic write_word(logic [11:0] address, logic [31:0] data);
    transfer_t list[$];
    list.push_back(make(1'b1, address, data));
    run(list);
    if (list[0].error)
      fail($sformatf("write to 0x%03x got ERROR", address));
  endtask

  task automatic read_word(logic [11:0] address, output logic [31:0] data, output int waits);
    transfer_t list[$];
    list.push_back(make(1'b0, address));
    run(list);
    if (list[0].error)
      fail($sformatf("read of 0x%03x got ERROR", address));
    data = list[0].read_data;
    waits = list[0].waits;
  endtask

  task automatic expect_word(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    int waits;
    read_word(address, data, waits);
    if (data !== expected)
      fail($sformatf("%s: 0x%03x read 0x%08x, expected 0x%08x", what, address, data, expected));
  endtask

  // long enough for every synchronizer and crossing at the clocks in use
  task automatic settle();
    fork
      repeat (12) @(posedge hclk);
      repeat (24) @(posedge core_clk);
      repeat (24) @(posedge rx_clk);
    join
  endtask

  // at power-up every crossing needs all three resets together, long
  // enough for each side to see the other's, to clear its request count.
  task automatic reset_all();
    hresetn = 1'b0;
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    settle();
    @(posedge hclk);
    #0.1;
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);
    #0.1;
    wait_table_ready();
  endtask

  task automatic wait_table_ready();
    logic [31:0] data;
    int waits;
    int polls = 0;
    do begin
      read_word(12'h008, data, waits);
      polls++;
    end while (!data[18] && polls < 1000);
    if (!data[18])
      fail("STATUS bit 18 still clear after 1000 reads");
  endtask

  task automatic wait_snapshot();
    logic [31:0] data;
    int waits;
    int polls = 0;
    do begin
      read_word(12'h010, data, waits);
      polls++;
    end while (data[0] && polls < 100);
    if (data[0])
      fail("SNAPSHOT still busy after 100 reads");
  endtask

  // registers: reset values, read and write, sizes, unused addresses
  task automatic test_registers();
    transfer_t list[$];
    logic [11:0] unused[$] = '{12'h014, 12'h018, 12'h01c, 12'h078, 12'h07c, 12'h0a8, 12'h0fc, 12'h3fc, 12'h800, 12'hffc};

    expect_word(12'h000, 32'h5352_5301, "ID");
    expect_word(12'h004, 32'h0, "CONTROL reset");
    expect_word(12'h00c, 32'h400, "TIMEOUT reset");
    expect_word(12'h010, 32'h0, "SNAPSHOT reset");
    for (int word = 0; word < 10; word++)
      expect_word(12'h080 + 12'(4 * word), KEY_RESET[319 - 32 * word -: 32], "KEY reset");
    for (int address = 12'h020; address < 12'h078; address += 4)
      expect_word(12'(address), 32'h0, "counter reset");
    foreach (unused[index])
      expect_word(unused[index], 32'h0, "unused reset");

    // writable bits only
    write_word(12'h004, 32'hffff_fff5);
    expect_word(12'h004, 32'h5, "CONTROL");
    write_word(12'h00c, 32'hfff1_2345);
    expect_word(12'h00c, 32'h1_2345, "TIMEOUT");
    for (int word = 0; word < 10; word++)
      write_word(12'h080 + 12'(4 * word), 32'h1111_1111 * word + 32'h0102_0304);
    for (int word = 0; word < 10; word++)
      expect_word(12'h080 + 12'(4 * word), 32'h1111_1111 * word + 32'h0102_0304, "KEY");

    // read-only and unused addresses ignore writes
    write_word(12'h000, 32'hdead_beef);
    write_word(12'h008, 32'hdead_beef);
    write_word(12'h020, 32'hdead_beef);
    foreach (unused[index])
      write_word(unused[index], 32'hdead_beef);
    expect_word(12'h000, 32'h5352_5301, "ID after write");
    expect_word(12'h020, 32'h0, "ADMITTED0 after write");
    foreach (unused[index])
      expect_word(unused[index], 32'h0, "unused after write");

    // a read right behind a write to the same register
    list.push_back(make(1'b1, 12'h004, 32'ha));
    list.push_back(make(1'b0, 12'h004));
    list.push_back(make(1'b1, 12'h084, 32'h5555_aaaa));
    list.push_back(make(1'b0, 12'h084));
    list.push_back(make(1'b0, 12'h000));
    run(list);
    if (list[1].read_data !== 32'ha || list[3].read_data !== 32'h5555_aaaa || list[4].read_data !== 32'h5352_5301)
      fail($sformatf("back to back: 0x%08x 0x%08x 0x%08x", list[1].read_data, list[3].read_data, list[4].read_data));
    foreach (list[index])
      if (list[index].waits != 0 || list[index].error)
        fail("back to back register transfer with wait or ERROR");

    // sizes other than a word: two-cycle ERROR, nothing written
    list.delete();
    for (int size = 0; size < 8; size++)
      if (size != 2)
        list.push_back(make(1'b1, 12'h004, 32'h3, 3'(size)));
    list.push_back(make(1'b0, 12'h004, 32'h0, 3'b000));
    list.push_back(make(1'b0, 12'h000));
    run(list);
    for (int index = 0; index < list.size() - 1; index++)
      if (!list[index].error || list[index].waits != 1)
        fail($sformatf("size %0d: error %0d after %0d waits", list[index].size, list[index].error, list[index].waits));
    if (list[list.size() - 1].error || list[list.size() - 1].read_data !== 32'h5352_5301)
      fail("word read right after ERROR");
    expect_word(12'h004, 32'ha, "CONTROL after refused writes");
  endtask

  // status bits follow their domains
  task automatic test_status();
    fill_model = 1'b0;
    @(posedge core_clk);
    #0.05;
    lane_active = 4'b1010;
    lane_flushing = 4'b0110;
    table_ready = 1'b1;
    repeat (4) @(posedge hclk);
    #0.1;
    expect_word(12'h008, 32'h0004_060a, "STATUS");
    core_rst_n = 1'b0;
    repeat (4) @(posedge hclk);
    #0.1;
    expect_word(12'h008, 32'h0005_060a, "STATUS core in reset");
    core_rst_n = 1'b1;
    rx_rst_n = 1'b0;
    repeat (4) @(posedge hclk);
    #0.1;
    expect_word(12'h008, 32'h0006_060a, "STATUS rx in reset");
    rx_rst_n = 1'b1;
    lane_active = '0;
    lane_flushing = '0;
    table_ready = 1'b0;
    repeat (4) @(posedge hclk);
    #0.1;
    expect_word(12'h008, 32'h0, "STATUS clear");
    table_ready = 1'b1;
    fill_model = 1'b1;
  endtask

  // table accesses take wait states, and ERROR while the core is in reset
  task automatic test_table();
    transfer_t list[$];
    logic [31:0] expected[256];
    int accesses = table_accesses;
    int waits_total = 0;

    for (int word = 0; word < 256; word++)
      expected[word] = table_reset_word(word);
    for (int word = 0; word < 256; word += 37)
      expect_word(12'h400 + 12'(4 * word), expected[word], "TABLE reset pattern");

    for (int step = 0; step < 200; step++) begin
      int word = $urandom_range(0, 255);
      logic [31:0] value = $urandom;
      list.delete();
      list.push_back(make(1'b1, 12'h400 + 12'(4 * word), value));
      list.push_back(make(1'b0, 12'h400 + 12'(4 * word)));
      list.push_back(make(1'b0, 12'h000));
      run(list);
      expected[word] = value;
      if (list[1].read_data !== (value & 32'h1f1f_1f1f))
        fail($sformatf("TABLE%0d read 0x%08x after writing 0x%08x", word, list[1].read_data, value));
      if (list[0].waits == 0 || list[1].waits == 0)
        fail("table access without wait states");
      if (list[2].read_data !== 32'h5352_5301)
        fail("ID read behind a table access");
      waits_total += list[0].waits + list[1].waits;
    end
    if (table_accesses - accesses != 400 + 7)
      fail($sformatf("%0d table requests for 407 accesses", table_accesses - accesses));
    $display("table: 400 accesses, %0.1f wait states each", waits_total / 400.0);

    // core in reset
    core_rst_n = 1'b0;
    repeat (4) @(posedge hclk);
    #0.1;
    list.delete();
    list.push_back(make(1'b0, 12'h400));
    list.push_back(make(1'b1, 12'h404, 32'h1));
    list.push_back(make(1'b0, 12'h000));
    run(list);
    if (!list[0].error || !list[1].error || list[2].error)
      fail("table access while the core is in reset was not refused");
    core_rst_n = 1'b1;
    repeat (4) @(posedge hclk);
    #0.1;

    // out of reset, table not yet filled
    list.delete();
    list.push_back(make(1'b0, 12'h404));
    list.push_back(make(1'b1, 12'h404, 32'h1));
    run(list);
    if (!list[0].error || !list[1].error)
      fail("table access before the fill was not refused");
    wait_table_ready();
    expect_word(12'h404, table_reset_word(1) & 32'h1f1f_1f1f, "TABLE1 refilled after core reset");
  endtask

  // snapshot copies every counter, with events running and in a reset
  task automatic check_counters(longint rx_low[RX_COUNTERS], longint core_low[CORE_COUNTERS], string what);
    logic [31:0] data;
    int waits;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int kind = 0; kind < 3; kind++) begin
        read_word(12'h020 + 12'(16 * lane + 4 * kind), data, waits);
        if ($isunknown(data) || data < 32'(rx_low[3 * lane + kind]) || data > 32'(rx_reference[3 * lane + kind]))
          fail($sformatf("%s: rx counter %0d read %0d, expected %0d to %0d", what, 3 * lane + kind, data,
                         rx_low[3 * lane + kind], rx_reference[3 * lane + kind]));
      end
      read_word(12'h02c + 12'(16 * lane), data, waits);
      if ($isunknown(data) || data < 32'(core_low[lane]) || data > 32'(core_reference[lane]))
        fail($sformatf("%s: RELEASED%0d read %0d, expected %0d to %0d", what, lane, data, core_low[lane], core_reference[lane]));
      read_word(12'h060 + 12'(4 * lane), data, waits);
      if ($isunknown(data) || data < 32'(core_low[LANES + lane]) || data > 32'(core_reference[LANES + lane]))
        fail($sformatf("%s: DISCARDED%0d read %0d, expected %0d to %0d", what, lane, data,
                       core_low[LANES + lane], core_reference[LANES + lane]));
    end
    for (int index = 0; index < 2; index++) begin
      read_word(12'h070 + 12'(4 * index), data, waits);
      if ($isunknown(data) || data < 32'(core_low[2 * LANES + index]) || data > 32'(core_reference[2 * LANES + index]))
        fail($sformatf("%s: counter 0x%03x read %0d", what, 12'h070 + 4 * index, data));
    end
  endtask

  task automatic test_snapshot();
    longint rx_low[RX_COUNTERS];
    longint core_low[CORE_COUNTERS];
    transfer_t list[$];

    // quiet counters give exact values
    events_on = 1'b1;
    #2000;
    events_on = 1'b0;
    #50;
    write_word(12'h010, 32'h1);
    wait_snapshot();
    check_counters(rx_reference, core_reference, "quiet");

    // with events running, each counter lies between its value at the
    // request and at the end of the copy
    events_on = 1'b1;
    for (int round = 0; round < 20; round++) begin
      #($urandom_range(50, 500));
      @(posedge hclk);
      #0.1;
      list.delete();
      list.push_back(make(1'b1, 12'h010, 32'h1));
      list.push_back(make(1'b0, 12'h010));
      list.push_back(make(1'b0, 12'h020 + 12'(4 * $urandom_range(0, 21))));
      rx_low = rx_reference;
      core_low = core_reference;
      run(list);
      if (list[1].read_data !== 32'h1)
        fail("SNAPSHOT does not read busy right after the write");
      if (list[2].waits == 0)
        fail("counter read during a snapshot took no wait states");
      check_counters(rx_low, core_low, "running");
    end
    events_on = 1'b0;

    // a domain in reset completes the snapshot with zeros
    #50;
    rx_rst_n = 1'b0;
    repeat (3) @(posedge hclk);
    #0.1;
    write_word(12'h010, 32'h1);
    wait_snapshot();
    check_counters(rx_reference, core_reference, "rx in reset");
    rx_rst_n = 1'b1;
    core_rst_n = 1'b0;
    repeat (3) @(posedge hclk);
    #0.1;
    write_word(12'h010, 32'h1);
    wait_snapshot();
    check_counters(rx_reference, core_reference, "core in reset");
    core_rst_n = 1'b1;
    #50;
  endtask

  // configuration reaches each fast domain within 16 of its cycles
  int rx_latency_max = 0;
  int core_latency_max = 0;

  task automatic measure(logic [LANES-1:0] value);
    int rx_cycles = 0;
    int core_cycles = 0;
    bit rx_done = 1'b0;
    bit core_done = 1'b0;
    fork
      begin
        while (rx_lane_enable !== value) begin
          @(posedge rx_clk);
          rx_cycles++;
        end
      end
      begin
        while (core_lane_enable !== value) begin
          @(posedge core_clk);
          core_cycles++;
        end
      end
    join
    rx_latency_max = rx_cycles > rx_latency_max ? rx_cycles : rx_latency_max;
    core_latency_max = core_cycles > core_latency_max ? core_cycles : core_latency_max;
  endtask

  task automatic test_crossing();
    logic [LANES-1:0] value;
    for (int step = 0; step < 300; step++) begin
      #($urandom_range(0, 40) * 0.1);
      value = 4'($urandom_range(0, 15));
      if (value == rx_lane_enable)
        value = ~value;
      write_word(12'h004, 32'(value));
      // the write took effect at the edge just before this point
      measure(value);
      if (rx_key !== key_next || core_timeout !== timeout_next)
        fail("key or timeout differs in the fast domain");
    end
    $display("configuration latency: rx %0d cycles, core %0d cycles, at most", rx_latency_max, core_latency_max);
    if (rx_latency_max > 16 || core_latency_max > 16)
      fail("configuration took more than 16 cycles of a fast domain");

    // a reset of a fast domain clears its copy, which then reloads
    rx_rst_n = 1'b0;
    settle();
    if (rx_lane_enable !== '0)
      fail("rx copy not cleared in rx reset");
    rx_rst_n = 1'b1;
    settle();
    if (rx_lane_enable !== control_next || rx_key !== key_next)
      fail("rx copy not reloaded after rx reset");
  endtask

  // the register port takes no transfer before its reset has ended
  task automatic test_reset();
    transfer_t list[$];
    logic [31:0] data;
    int waits;

    write_word(12'h004, 32'hf);
    write_word(12'h080, 32'h1234_5678);
    write_word(12'h00c, 32'h77);
    @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    repeat (3) begin
      @(posedge hclk);
      #0.1;
    end
    for (int cycle = 0; cycle < 4; cycle++) begin
      @(posedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail("hreadyout low or hresp high in reset");
      #0.1;
    end

    // release the pin now: the synchronized reset ends two edges later.
    // a transfer in the cycle before that edge is ignored, and one in the
    // cycle after it is taken.
    hresetn = 1'b1;
    @(posedge hclk);
    #0.1;
    list.push_back(make(1'b1, 12'h004, 32'h3));
    list.push_back(make(1'b1, 12'h00c, 32'h55));
    list.push_back(make(1'b0, 12'h004));
    list.push_back(make(1'b0, 12'h00c));
    run(list);
    if (list[2].read_data !== 32'h0)
      fail($sformatf("write whose address phase came before the reset ended was taken: CONTROL 0x%08x", list[2].read_data));
    if (list[3].read_data !== 32'h55)
      fail($sformatf("write in the first cycle after reset was not taken: TIMEOUT 0x%08x", list[3].read_data));
    expect_word(12'h080, KEY_RESET[319 -: 32], "KEY0 after register reset");

    // the fast domains take the reset values again
    settle();
    #0.1;
    if (rx_lane_enable !== '0 || rx_key !== KEY_RESET || core_lane_enable !== '0 || core_timeout !== 20'h55)
      fail($sformatf("fast domains did not follow the register reset: %h %h %h %h", rx_lane_enable, rx_key == KEY_RESET, core_lane_enable, core_timeout));

    // short reset pulses in the middle of the loop. a pulse must span two
    // edges, since a synchronizer can miss a change on the first.
    for (int step = 0; step < 50; step++) begin
      write_word(12'h004, 32'h5);
      write_word(12'h080, 32'hffff_ffff);
      #($urandom_range(0, 160) * 0.1);
      hresetn = 1'b0;
      #($urandom_range(2, 3) * HCLK_PERIOD);
      hresetn = 1'b1;
      settle();
      #0.1;
      if (rx_lane_enable !== '0 || rx_key !== KEY_RESET || core_lane_enable !== '0)
        fail("fast domains not at reset values after a short register reset");
      read_word(12'h010, data, waits);
    end

    // short reset pulses right after a toggle of a crossing, the case in
    // which an acknowledge from before the reset is still on its way. every
    // fourth pulse meets a table write in flight.
    events_on = 1'b1;
    for (int step = 0; step < 120; step++) begin
      longint rx_low[RX_COUNTERS];
      longint core_low[CORE_COUNTERS];
      int word = $urandom_range(0, 255);
      logic [31:0] value = $urandom;
      write_word(12'h004, 32'(step % 16));
      write_word(12'h080, $urandom);
      if (step % 4 == 2)
        write_word(12'h010, 32'h1);
      fork
        begin
          if (step % 4 == 3)
            write_word(12'h400 + 12'(4 * word), $urandom);
        end
        begin
          case (step % 4)
            0: @(rx_config.request);
            1: @(core_config.request);
            2: @(snapshot.request);
            default: @(table_crossing.request);
          endcase
          #($urandom_range(1, 160) * 0.1);
          hresetn = 1'b0;
          @(posedge hclk);
          #0.1;
          hresetn = 1'b1;
        end
      join
      settle();

      // the next table access and snapshot after the reset are whole
      write_word(12'h400 + 12'(4 * word), value);
      expect_word(12'h400 + 12'(4 * word), value & 32'h1f1f_1f1f, "TABLE after a short register reset");
      rx_low = rx_reference;
      core_low = core_reference;
      write_word(12'h010, 32'h1);
      wait_snapshot();
      check_counters(rx_low, core_low, "after a short register reset");
    end
    events_on = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    reset_all();
    if (test_name == "registers" || test_name == "all")
      test_registers();
    if (test_name == "status" || test_name == "all")
      test_status();
    if (test_name == "table" || test_name == "all")
      test_table();
    if (test_name == "snapshot" || test_name == "all")
      test_snapshot();
    if (test_name == "crossing" || test_name == "all")
      test_crossing();
    if (test_name == "reset" || test_name == "all")
      test_reset();

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
