module clock_control_dut (
  input  logic core_clk,
  input  logic rx_clk,
  input  logic hclk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic core_clock,
  output logic rx_clock,
  output logic register_clock
);

  clock_control core_control (
    .functional_clk(core_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk(core_clock)
  );

  clock_control rx_control (
    .functional_clk(rx_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk(rx_clock)
  );

  clock_select register_select (
    .functional_clk(hclk),
    .capture_clk(1'b0),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk(register_clock)
  );

endmodule
