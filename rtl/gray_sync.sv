module gray_sync #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] synced
);

  for (genvar index = 0; index < WIDTH; index++) begin : stage
    sync_cell bit_sync (
      .clk(clk),
      .d(gray[index]),
      .q(synced[index])
    );
  end

endmodule
