module sync_cell #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  // stands in for the synchronizer in jitter runs. a change of d in the
  // half period before an edge is taken one cycle late at random, as a first
  // stage that went metastable and settled to the old value would take it.
  logic [STAGES-1:0] stage;
  logic sampled;
  logic held = 1'b0;
  real changed = 0.0;
  real last_edge = 0.0;

  always @(d)
    changed = $realtime;

  always_ff @(posedge clk) begin
    sampled = d;
    if (d !== stage[0] && !held && $realtime - changed < ($realtime - last_edge) / 2.0 && $urandom_range(0, 1) == 0)
      sampled = stage[0];
    last_edge = $realtime;
    held <= sampled !== d;
    stage <= {stage[STAGES-2:0], sampled};
  end

  assign q = stage[STAGES-1];

endmodule
