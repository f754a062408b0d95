module gray_decode_pipeline #(
  parameter int WIDTH = 48,
  parameter int GROUP = 12
) (
  input  logic clk,
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  localparam int GROUPS = WIDTH / GROUP;

  logic [WIDTH-1:0] partial;
  logic [WIDTH-1:0] partial_next;
  logic [WIDTH-1:0] binary_next;
  logic [GROUPS-1:0] parity;

  // stage 1: fold within each group
  for (genvar index = 0; index < WIDTH; index++) begin : fold
    localparam int TOP = (index / GROUP) * GROUP + GROUP - 1;
    assign partial_next[index] = ^gray[TOP:index];
  end

  // stage 2: add the parity of every higher group
  for (genvar group = 0; group < GROUPS; group++) begin : combine
    assign parity[group] = partial[group * GROUP];
    for (genvar offset = 0; offset < GROUP; offset++) begin : member
      assign binary_next[group * GROUP + offset] = partial[group * GROUP + offset] ^ (^(parity >> (group + 1)));
    end
  end

  always_ff @(posedge clk) begin
    partial <= partial_next;
    binary <= binary_next;
  end

endmodule
