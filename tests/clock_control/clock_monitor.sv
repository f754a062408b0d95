module clock_monitor #(
  parameter string NAME = "clock",
  parameter real FUNCTIONAL_PERIOD = 1.0,
  parameter real SCAN_PERIOD = 10.0,
  parameter bit CAPTURE_PULSES = 1'b1
) (
  input  logic clk,
  input  logic test_mode,
  input  logic scan_en,
  input  real functional_rise,
  input  real scan_rise,
  input  logic functional_edge,
  input  logic scan_edge
);

  localparam real TOLERANCE = 0.002;
  localparam real SETTLE = SCAN_PERIOD;

  int errors = 0;
  int captures = 0;
  int shift_edges_expected = 0;
  int shift_edges_seen = 0;
  int functional_edges_expected = 0;
  int functional_edges_seen = 0;
  int window_pulses = 0;
  real window_start = 0.0;
  real last_pulse = 0.0;
  real last_rise = -100.0;
  real last_fall = -100.0;
  bit rise_from_scan = 1'b0;

  // launch delay and edge number after the fall of scan_en
  int window_edges = 0;
  int launches = 0;
  int first_launch_edge = 0;
  int last_launch_edge = 0;
  real first_launch = 0.0;
  real last_launch = 0.0;

  function automatic bit same_time(real first, real second);
    return (first - second) < TOLERANCE && (second - first) < TOLERANCE;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %s at %0.3f ns: %s", NAME, $realtime, message);
  endfunction

  // edges that the output must show
  always @(posedge scan_edge) begin
    if (test_mode && (scan_en || !CAPTURE_PULSES))
      shift_edges_expected++;
  end

  always @(posedge functional_edge) begin
    if (!test_mode)
      functional_edges_expected++;
    else if (!scan_en)
      window_edges++;
  end

  // capture windows
  always @(negedge scan_en) begin
    if (test_mode) begin
      window_start = $realtime;
      window_pulses = 0;
      window_edges = 0;
    end
  end

  always @(posedge scan_en) begin
    if (test_mode && CAPTURE_PULSES) begin
      captures++;
      if (window_pulses != 2)
        fail($sformatf("%0d pulses in the capture window from %0.3f ns", window_pulses, window_start));
    end
  end

  // every rising edge of the output
  always @(posedge clk) begin
    automatic real now = $realtime;
    automatic bit from_scan = same_time(now, scan_rise);
    automatic bit from_functional = same_time(now, functional_rise);

    if (now - last_fall < FUNCTIONAL_PERIOD / 2.0 - TOLERANCE)
      fail($sformatf("low time %0.3f ns", now - last_fall));

    if (!test_mode) begin
      if (from_functional)
        functional_edges_seen++;
      else
        fail("edge not from the functional clock in func mode");
    end else if (scan_en || !CAPTURE_PULSES) begin
      if (from_scan)
        shift_edges_seen++;
      else
        fail("edge not from scan_clk in shift");
    end else begin
      if (!from_functional)
        fail("edge not from the functional clock while scan_en is low");
      else if (window_pulses == 0 && now - window_start < SETTLE)
        fail($sformatf("launch %0.3f ns after scan_en fell", now - window_start));
      else if (window_pulses == 1 && !same_time(now - last_pulse, FUNCTIONAL_PERIOD))
        fail($sformatf("capture %0.3f ns after launch", now - last_pulse));
      if (from_functional && window_pulses == 0)
        note_launch(now - window_start);
      window_pulses++;
      last_pulse = now;
    end

    rise_from_scan = test_mode && (scan_en || !CAPTURE_PULSES);
    last_rise = now;
  end

  always @(negedge clk) begin
    automatic real high = $realtime - last_rise;
    if (rise_from_scan && high < SCAN_PERIOD / 2.0 - TOLERANCE)
      fail($sformatf("scan_clk pulse of %0.3f ns", high));
    if (!rise_from_scan && high < FUNCTIONAL_PERIOD / 2.0 - TOLERANCE)
      fail($sformatf("functional pulse of %0.3f ns", high));
    last_fall = $realtime;
  end

  function automatic void note_launch(real delay);
    if (launches == 0 || delay < first_launch)
      first_launch = delay;
    if (launches == 0 || delay > last_launch)
      last_launch = delay;
    if (launches == 0 || window_edges < first_launch_edge)
      first_launch_edge = window_edges;
    if (launches == 0 || window_edges > last_launch_edge)
      last_launch_edge = window_edges;
    launches++;
  endfunction

  function automatic int report();
    if (shift_edges_seen != shift_edges_expected)
      fail($sformatf("%0d of %0d scan_clk edges passed", shift_edges_seen, shift_edges_expected));
    if (functional_edges_seen != functional_edges_expected)
      fail($sformatf("%0d of %0d functional edges passed", functional_edges_seen, functional_edges_expected));
    $display("%s: %0d captures, %0d scan edges, %0d functional edges, %0d errors",
             NAME, captures, shift_edges_seen, functional_edges_seen, errors);
    if (launches > 0)
      $display("%s launch: %0.3f to %0.3f ns after scan_en fell, on functional edge %0d to %0d of the window",
               NAME, first_launch, last_launch, first_launch_edge, last_launch_edge);
    return errors;
  endfunction

endmodule
