module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real CORE_PERIOD = 0.941;
  localparam real RX_PERIOD = 1.241;
  localparam real HCLK_PERIOD = 4.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam int PREAMBLE = 4;
  localparam int LFSR_BITS = 64;

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;

  logic [511:0] m_axis_tdata;
  logic [63:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic [4:0] m_axis_tdest;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;

  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;
  int seed = 1;

  // the functional inputs stay quiet, with every domain held in reset
  surigao_rss dut (
    .core_clk(core_clk),
    .rx_clk(rx_clk),
    .hclk(hclk),
    .scan_clk(scan_clk),
    .core_rst_n(1'b0),
    .rx_rst_n(1'b0),
    .hresetn(1'b0),
    .mac_time(48'h0),
    .mac0_valid(1'b0),
    .mac0_first(1'b0),
    .mac0_data(128'h0),
    .mac0_side(64'h0),
    .mac1_valid(1'b0),
    .mac1_first(1'b0),
    .mac1_data(128'h0),
    .mac1_side(64'h0),
    .mac2_valid(1'b0),
    .mac2_first(1'b0),
    .mac2_data(128'h0),
    .mac2_side(64'h0),
    .mac3_valid(1'b0),
    .mac3_first(1'b0),
    .mac3_data(128'h0),
    .mac3_side(64'h0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdest(m_axis_tdest),
    .m_axis_tready(1'b0),
    .hsel(1'b0),
    .haddr(12'h0),
    .htrans(2'b00),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hburst(3'd0),
    .hprot(4'h0),
    .hwdata(32'h0),
    .hready(1'b1),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // functional clocks keep running in shift, at their own phases
  initial begin
    #(CORE_PERIOD * $urandom_range(0, 999) / 1000.0);
    forever #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  end

  initial begin
    #(RX_PERIOD * $urandom_range(0, 999) / 1000.0);
    forever #(RX_PERIOD / 2.0) rx_clk = !rx_clk;
  end

  initial begin
    #(HCLK_PERIOD * $urandom_range(0, 999) / 1000.0);
    forever #(HCLK_PERIOD / 2.0) hclk = !hclk;
  end

  // pattern: both constant levels, alternation, a walking one and a walking zero, then an
  // LFSR seeded by the chain number so that two swapped chains cannot match. Zeros follow,
  // because every toggle in the chains costs simulation time across the whole netlist.
  logic [15:0] lfsr [CHAINS];

  function automatic logic pattern_bit(int chain, int index);
    if (index < 8)
      return 1'b0;
    if (index < 16)
      return 1'b1;
    if (index < 32)
      return index[0];
    if (index < 48)
      return index == 32;
    if (index < 64)
      return index != 48;
    if (index >= 64 + LFSR_BITS)
      return 1'b0;
    lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
    return lfsr[chain][0];
  endfunction

  initial begin
    int shifts;
    int failures;
    int first_known [CHAINS];
    int compared [CHAINS];
    int mismatches [CHAINS];
    logic [CHAINS-1:0] sent [$];

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $error("no length for chain %0d", chain);
        $finish;
      end
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]));
      if (length[chain] > longest)
        longest = length[chain];
      lfsr[chain] = 16'hace1 ^ 16'(chain * 16'h1357);
      first_known[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    shifts = longest + 64 + LFSR_BITS;
    failures = 0;

    // a few edges with scan_in unknown, so that every chain holds only X before the pattern
    #(SCAN_PERIOD * 2.3);
    repeat (PREAMBLE) begin
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
    end

    // shift: scan_in changes after the falling edge, scan_out is sampled before the
    // rising edge. The bit sent before shift t comes out before shift t + length.
    for (int shift = 0; shift < shifts; shift++) begin
      logic [CHAINS-1:0] value;
      for (int chain = 0; chain < CHAINS; chain++)
        value[chain] = pattern_bit(chain, shift);
      scan_in = value;
      sent.push_back(value);
      #(SCAN_PERIOD / 2.0 - 0.5);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = shift - length[chain];
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
          first_known[chain] = shift;
        if (source >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[source][chain] ^ invert[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("ERROR chain %0d: before shift %0d scan_out is %b, expected %b", chain, shift,
                       scan_out[chain], sent[source][chain] ^ invert[chain]);
          end
        end
      end
      #0.5 scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      good = mismatches[chain] == 0 && first_known[chain] == length[chain];
      $display("chain %0d: %0d flops, first bit out after %0d shifts (-1: none), %0d of %0d bits as sent%s: %s", chain,
               length[chain], first_known[chain], compared[chain] - mismatches[chain], compared[chain],
               invert[chain] ? " inverted" : "", good ? "pass" : "FAIL");
      if (!good)
        failures++;
    end
    if (failures == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL: %0d chains", failures);
    $finish;
  end

endmodule
