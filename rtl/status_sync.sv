module status_sync #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic [WIDTH-1:0] status_in,
  output logic [WIDTH-1:0] status_out
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : bits
    sync_cell stages (
      .clk(clk),
      .d(status_in[bit_index]),
      .q(status_out[bit_index])
    );
  end

endmodule
