module clock_control_tb;

  localparam real CORE_PERIOD = 0.941;
  localparam real RX_PERIOD = 1.241;
  localparam real HCLK_PERIOD = 4.0;
  localparam real SCAN_PERIOD = 10.0;

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic core_clock;
  logic rx_clock;
  logic register_clock;

  real core_rise = -100.0;
  real rx_rise = -100.0;
  real hclk_rise = -100.0;
  real scan_rise = -100.0;

  // extra low time, taken once, to move a clock's phase
  real core_shift = 0.0;
  real rx_shift = 0.0;
  real hclk_shift = 0.0;
  real scan_shift = 0.0;
  bit scan_running = 1'b1;

  int trials = 200;
  int seed = 1;
  int failures = 0;
  int phase_bins[8];
  bit seeded = 1'b0;

  clock_control_dut dut (
    .core_clk(core_clk),
    .rx_clk(rx_clk),
    .hclk(hclk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .core_clock(core_clock),
    .rx_clock(rx_clock),
    .register_clock(register_clock)
  );

  clock_monitor #(
    .NAME("core"),
    .FUNCTIONAL_PERIOD(CORE_PERIOD),
    .SCAN_PERIOD(SCAN_PERIOD)
  ) core_monitor (
    .clk(core_clock),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .functional_rise(core_rise),
    .scan_rise(scan_rise),
    .functional_edge(core_clk),
    .scan_edge(scan_clk)
  );

  clock_monitor #(
    .NAME("rx"),
    .FUNCTIONAL_PERIOD(RX_PERIOD),
    .SCAN_PERIOD(SCAN_PERIOD)
  ) rx_monitor (
    .clk(rx_clock),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .functional_rise(rx_rise),
    .scan_rise(scan_rise),
    .functional_edge(rx_clk),
    .scan_edge(scan_clk)
  );

  clock_monitor #(
    .NAME("hclk select"),
    .FUNCTIONAL_PERIOD(HCLK_PERIOD),
    .SCAN_PERIOD(SCAN_PERIOD),
    .CAPTURE_PULSES(1'b0)
  ) register_monitor (
    .clk(register_clock),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .functional_rise(hclk_rise),
    .scan_rise(scan_rise),
    .functional_edge(hclk),
    .scan_edge(scan_clk)
  );

  // clock sources
  initial begin
    wait (seeded);
    #(CORE_PERIOD * $urandom_range(0, 999) / 1000.0);
    forever begin
      #(CORE_PERIOD / 2.0 + core_shift);
      core_shift = 0.0;
      core_rise = $realtime;
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    wait (seeded);
    #(RX_PERIOD * $urandom_range(0, 999) / 1000.0);
    forever begin
      #(RX_PERIOD / 2.0 + rx_shift);
      rx_shift = 0.0;
      rx_rise = $realtime;
      rx_clk = 1'b1;
      #(RX_PERIOD / 2.0);
      rx_clk = 1'b0;
    end
  end

  initial begin
    wait (seeded);
    #(HCLK_PERIOD * $urandom_range(0, 999) / 1000.0);
    forever begin
      #(HCLK_PERIOD / 2.0 + hclk_shift);
      hclk_shift = 0.0;
      hclk_rise = $realtime;
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
    end
  end

  initial begin
    wait (seeded);
    forever begin
      #(SCAN_PERIOD / 2.0 + scan_shift);
      scan_shift = 0.0;
      wait (scan_running);
      scan_rise = $realtime;
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
    end
  end

  function automatic real random_time(real low, real high);
    return low + (high - low) * $urandom_range(0, 10000) / 10000.0;
  endfunction

  // scan_en moves after a scan_clk rising edge, within its 4 ns input budget
  task automatic set_scan_en(logic value);
    @(posedge scan_clk);
    #(random_time(0.05, 3.95));
    scan_en = value;
  endtask

  // test_mode is static, so it only moves while scan_clk is stopped and
  // every other clock is low
  task automatic set_test_mode(logic value);
    scan_running = 1'b0;
    #(2.0 * SCAN_PERIOD);
    forever begin
      @(negedge core_clk);
      #0.01;
      if (!rx_clk && !hclk && !core_clk)
        break;
    end
    test_mode = value;
    #(SCAN_PERIOD);
    scan_running = 1'b1;
  endtask

  task automatic capture_trial();
    real phase;

    // move every source to a new phase during shift
    core_shift = random_time(0.0, CORE_PERIOD);
    rx_shift = random_time(0.0, RX_PERIOD);
    hclk_shift = random_time(0.0, HCLK_PERIOD);
    scan_shift = random_time(0.0, SCAN_PERIOD);
    repeat ($urandom_range(3, 6)) @(posedge scan_clk);

    // capture
    set_scan_en(1'b0);
    phase = ($realtime - core_rise) / CORE_PERIOD;
    phase_bins[int'($floor(phase * 8.0)) % 8]++;
    repeat ($urandom_range(3, 7)) @(posedge scan_clk);

    // the tester may also stop scan_clk while scan_en is low
    if ($urandom_range(0, 3) == 0) begin
      scan_running = 1'b0;
      #(random_time(5.0, 40.0));
      scan_running = 1'b1;
    end
    set_scan_en(1'b1);
  endtask

  initial begin
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    seeded = 1'b1;

    // functional mode, then shift
    #200;
    scan_en = 1'b1;
    #30;
    set_test_mode(1'b1);
    repeat (4) @(posedge scan_clk);

    // capture trials
    for (int trial = 0; trial < trials; trial++)
      capture_trial();
    repeat (4) @(posedge scan_clk);

    // back to functional mode
    set_test_mode(1'b0);
    #30;
    scan_en = 1'b0;
    #200;

    failures = core_monitor.report() + rx_monitor.report() + register_monitor.report();
    $display("scan_en fall by eighths of the core period: %p", phase_bins);
    if (core_monitor.captures != trials || rx_monitor.captures != trials)
      failures++;
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
