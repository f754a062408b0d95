module event_bank #(
  parameter int COUNT = 1,
  parameter int AMOUNT_BITS = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [COUNT-1:0][AMOUNT_BITS-1:0] amount,

  // snapshot handshake with the register port
  input  logic snapshot_request,
  output logic snapshot_acknowledge,
  output logic [COUNT-1:0][31:0] copy
);

  logic [COUNT-1:0][31:0] count;
  logic request_seen;
  logic request_taken;

  for (genvar index = 0; index < COUNT; index++) begin : counters
    event_counter #(
      .AMOUNT_BITS(AMOUNT_BITS)
    ) counter (
      .clk(clk),
      .rst_n(rst_n),
      .amount(amount[index]),
      .count(count[index])
    );
  end

  sync_cell request_sync (
    .clk(clk),
    .d(snapshot_request),
    .q(request_seen)
  );

  // the copy and the handshake have no reset. a snapshot taken while the
  // domain is in reset copies the cleared counters and still completes.
  always_ff @(posedge clk) begin
    request_taken <= request_seen;
    if (request_seen != request_taken)
      copy <= count;
  end

  assign snapshot_acknowledge = request_taken;

endmodule
