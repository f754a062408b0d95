module xcheck_tb;

  localparam real CORE_PERIOD = 0.941;
  localparam real RX_PERIOD = 1.241;
  localparam real HCLK_PERIOD = 4.0;
  localparam int FRAME_BEATS = 5;

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic [47:0] mac_time = '0;
  logic [3:0] mac_valid = '0;
  logic [3:0] mac_first = '0;
  logic [127:0] mac_data [4];
  logic [63:0] mac_side [4];

  logic [511:0] m_axis_tdata;
  logic [63:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic [4:0] m_axis_tdest;
  logic m_axis_tready = 1'b0;

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = '0;
  logic [3:0] hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  int seed = 1;
  int errors = 0;
  int beats = 0;
  int words = 0;
  int segments = 0;
  bit checking = 1'b0;
  bit read_phase = 1'b0;

  surigao_rss dut (
    .core_clk(core_clk),
    .rx_clk(rx_clk),
    .hclk(hclk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .rx_rst_n(rx_rst_n),
    .hresetn(hresetn),
    .mac_time(mac_time),
    .mac0_valid(mac_valid[0]),
    .mac0_first(mac_first[0]),
    .mac0_data(mac_data[0]),
    .mac0_side(mac_side[0]),
    .mac1_valid(mac_valid[1]),
    .mac1_first(mac_first[1]),
    .mac1_data(mac_data[1]),
    .mac1_side(mac_side[1]),
    .mac2_valid(mac_valid[2]),
    .mac2_first(mac_first[2]),
    .mac2_data(mac_data[2]),
    .mac2_side(mac_side[2]),
    .mac3_valid(mac_valid[3]),
    .mac3_first(mac_first[3]),
    .mac3_data(mac_data[3]),
    .mac3_side(mac_side[3]),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdest(m_axis_tdest),
    .m_axis_tready(m_axis_tready),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks, each with its own start phase
  initial begin
    #(CORE_PERIOD * 0.37);
    forever #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  end

  initial begin
    #(RX_PERIOD * 0.61);
    forever #(RX_PERIOD / 2.0) rx_clk = !rx_clk;
  end

  initial begin
    #(HCLK_PERIOD * 0.13);
    forever #(HCLK_PERIOD / 2.0) hclk = !hclk;
  end

  // inputs change on falling edges, away from the sampling edge
  always @(negedge rx_clk) begin
    mac_time <= mac_time + 1'b1;
  end

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      mac_data[lane] = '0;
      mac_side[lane] = '0;
    end
  end

  // each kind of fault is counted, with its first and last time
  int fault_count [string];
  realtime fault_first [string];
  realtime fault_last [string];

  function automatic void fault(string kind, string detail = "");
    errors++;
    if (!fault_count.exists(kind)) begin
      fault_count[kind] = 0;
      fault_first[kind] = $realtime;
      $display("ERROR at %0.3f ns: %s %s", $realtime, kind, detail);
    end
    fault_count[kind]++;
    fault_last[kind] = $realtime;
  endfunction

  function automatic void check_known(string name, logic [511:0] value);
    if ($isunknown(value))
      fault({name, " unknown"});
  endfunction

  // checks on the core clock
  always @(posedge core_clk) begin
    if (checking) begin
      check_known("m_axis_tvalid", m_axis_tvalid);
      check_known("m_axis_tlast", m_axis_tlast);
      check_known("m_axis_tkeep", m_axis_tkeep);
      for (int chain = 0; chain < 8; chain++)
        check_known($sformatf("scan_out[%0d]", chain), scan_out[chain]);
      if (m_axis_tvalid === 1'b1) begin
        check_known("m_axis_tdest with tvalid", m_axis_tdest);
        for (int word = 0; word < 4; word++)
          if (m_axis_tkeep[16 * word] === 1'b1)
            check_known("m_axis_tdata of a kept word with tvalid", m_axis_tdata[128 * word +: 128]);
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        beats++;
        for (int word = 0; word < 4; word++)
          words += (m_axis_tkeep[16 * word] === 1'b1);
        if (m_axis_tlast === 1'b1)
          segments++;
      end
    end
  end

  // checks on hclk
  always @(posedge hclk) begin
    if (checking) begin
      check_known("hreadyout", hreadyout);
      check_known("hresp", hresp);
      for (int chain = 0; chain < 8; chain++)
        check_known($sformatf("scan_out[%0d]", chain), scan_out[chain]);
      if (read_phase && hreadyout === 1'b1)
        check_known("hrdata at the end of a read", hrdata);
    end
  end

  // the host takes three beats in four
  always @(negedge core_clk) begin
    m_axis_tready <= ($urandom_range(0, 3) != 0);
  end

  task automatic ahb_wait(logic [11:0] address);
    int waits;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (hreadyout !== 1'b1 && waits < 200);
    if (hreadyout !== 1'b1)
      fault("transfer stalled", $sformatf("at 0x%03h", address));
  endtask

  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] value);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    ahb_wait(address);

    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    read_phase = !write;
    ahb_wait(address);
    value = hrdata;
    if (hresp !== 1'b0)
      fault("ERROR response", $sformatf("at 0x%03h", address));
    read_phase = 1'b0;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] value);
    ahb_transfer(1'b0, address, '0, value);
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, string label);
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      ahb_read(12'h008, status);
      if ((status & mask) === value)
        return;
    end
    fault({"STATUS not reached ", label}, $sformatf("(0x%08h)", status));
  endtask

  // a frame of whole beats with known bytes, timestamped with the current time
  task automatic send_frame(int lane);
    for (int beat = 0; beat < FRAME_BEATS; beat++) begin
      @(negedge rx_clk);
      mac_valid[lane] = 1'b1;
      mac_first[lane] = (beat == 0);
      mac_data[lane] = {$urandom, $urandom, $urandom, $urandom};
      if (beat == 0)
        mac_side[lane] = {16'h0, mac_time};
      else
        mac_side[lane] = {56'h0, 2'b00, 5'd16, beat == FRAME_BEATS - 1};
    end
    @(negedge rx_clk);
    mac_valid[lane] = 1'b0;
    mac_first[lane] = 1'b0;
    repeat (2) @(negedge rx_clk);
  endtask

  // every record is a header and FRAME_BEATS data words
  task automatic wait_words(int count, string label);
    for (int cycle = 0; cycle < 4000 && words < count; cycle++)
      @(posedge core_clk);
    if (words != count)
      fault({"words missing ", label}, $sformatf("(%0d of %0d)", words, count));
  endtask

  // one domain's reset alone, four of its cycles long
  task automatic pulse_reset(string domain);
    case (domain)
      "core": begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (4) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      "rx": begin
        @(negedge rx_clk);
        rx_rst_n = 1'b0;
        repeat (4) @(negedge rx_clk);
        rx_rst_n = 1'b1;
      end
      default: begin
        @(negedge hclk);
        hresetn = 1'b0;
        repeat (4) @(negedge hclk);
        hresetn = 1'b1;
      end
    endcase
    repeat (4) @(negedge hclk);
  endtask

  task automatic traffic(string label);
    int expected;
    ahb_write(12'h00C, 32'd24);
    ahb_write(12'h004, 32'h3);
    wait_status(32'h3, 32'h3, {label, ": lanes 0 and 1 in ordering"});
    expected = words + 3 * (1 + FRAME_BEATS);
    send_frame(0);
    send_frame(1);
    send_frame(0);
    wait_words(expected, label);
  endtask

  initial begin
    logic [31:0] value;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // power-up: the three resets low together for eight hclk cycles
    repeat (8) @(negedge hclk);
    checking = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge rx_clk);
    rx_rst_n = 1'b1;
    repeat (4) @(negedge hclk);

    wait_status(32'h0007_0000, 32'h0004_0000, "power-up");
    ahb_read(12'h000, value);
    if (value !== 32'h5352_5301)
      fault("ID", $sformatf("reads 0x%08h", value));
    traffic("after power-up");

    // each reset alone, with traffic after it
    pulse_reset("rx");
    traffic("after rx reset");
    pulse_reset("core");
    wait_status(32'h0007_0000, 32'h0004_0000, "after core reset");
    traffic("after core reset");
    pulse_reset("hclk");
    traffic("after hclk reset");

    repeat (50) @(posedge core_clk);
    $display("%0.3f ns: %0d beats, %0d words, %0d segments sent", $realtime, beats, words, segments);
    foreach (fault_count[kind])
      $display("fault: %s, %0d cycles from %0.3f ns to %0.3f ns", kind, fault_count[kind], fault_first[kind], fault_last[kind]);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL");
    $finish;
  end

  initial begin
    #20000;
    $error("XCHECK FAIL: time limit");
    $finish;
  end

endmodule
