module gray_decode #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  for (genvar index = 0; index < WIDTH; index++) begin : fold
    assign binary[index] = ^(gray >> index);
  end

endmodule
