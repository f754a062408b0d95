module event_counter #(
  parameter int AMOUNT_BITS = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [AMOUNT_BITS-1:0] amount,
  output logic [31:0] count
);

  logic [AMOUNT_BITS-1:0] amount_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      amount_q <= '0;
      count <= '0;
    end else begin
      amount_q <= amount;
      count <= count + 32'(amount_q);
    end
  end

endmodule
