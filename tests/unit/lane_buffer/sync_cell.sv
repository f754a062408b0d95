// stands in for rtl/sync_cell.sv in the late runs, and takes a changing
// input one clock late at random, as a first stage that resolves late would
module sync_cell #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage;
  logic late = 1'b0;

  always @(posedge clk) begin
    if (d != stage[0] && !late && $urandom_range(1) == 1) begin
      late <= 1'b1;
      stage <= {stage[STAGES-2:0], stage[0]};
    end else begin
      late <= 1'b0;
      stage <= {stage[STAGES-2:0], d};
    end
  end

  assign q = stage[STAGES-1];

endmodule
