module reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst_n
);

  // both stages are scan flops, so the reset is controllable in test modes
  sync_cell #(
    .STAGES(2)
  ) stages (
    .clk(clk),
    .d(raw_rst_n),
    .q(rst_n)
  );

endmodule
