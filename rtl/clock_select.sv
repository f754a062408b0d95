module clock_select (
  input  logic functional_clk,
  input  logic capture_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk
);

  logic functional_mode;

  // kit cells rather than an expression: synthesis turned the expression into an OA222 whose
  // consensus term still passed the functional clock, so case analysis on test_mode could not
  // stop it. as one AND-OR, the term of the clock not selected has a constant 0 on its other pin
  INVx1_ASAP7_75t_R mode_inverter (
    .A(test_mode),
    .Y(functional_mode)
  );

  AO222x2_ASAP7_75t_R select (
    .A1(test_mode),
    .A2(capture_clk),
    .B1(test_mode),
    .B2(scan_clk),
    .C1(functional_mode),
    .C2(functional_clk),
    .Y(clk)
  );

endmodule
