module test_clock_select (
  input  logic hclk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk
);

  // test_mode is static in every mode, so a plain mux cannot glitch here
  assign clk = test_mode ? scan_clk : hclk;

endmodule
