module config_mirror #(
  parameter int WIDTH = 1
) (
  // register side
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic [WIDTH-1:0] source,

  // fast domain
  input  logic target_clk,
  input  logic target_rst_n,
  output logic [WIDTH-1:0] target
);

  // loads are counted in gray code (00, 01, 11, 10) and load n takes hold
  // bank n mod 2. two loads may be in flight, so a new value never waits for
  // a whole lap of the loop, and a bank is written again only after the load
  // that last used it has been acknowledged.
  logic [1:0] request;
  logic [1:0] request_next;
  logic [1:0] request_last;
  logic [1:0] acknowledge_seen;
  logic target_reset_seen_n;
  logic [1:0][WIDTH-1:0] hold;
  logic [1:0] request_seen;
  logic [1:0] request_taken;

  assign request_next = {request[0], ~request[1]};
  assign request_last = {~request[0], request[1]};

  // register side
  for (genvar index = 0; index < 2; index++) begin : acknowledge_sync
    sync_cell stages (
      .clk(source_clk),
      .d(request_taken[index]),
      .q(acknowledge_seen[index])
    );
  end

  sync_cell target_reset_sync (
    .clk(source_clk),
    .d(target_rst_n),
    .q(target_reset_seen_n)
  );

  // the count is cleared only while both sides are in reset. a register
  // reset alone leaves the loop running with the reset values, and no
  // acknowledge from before it can pass for a new one. the hold bank takes
  // the next register value, not the register output, so that a write rides
  // the first load after it.
  always_ff @(posedge source_clk) begin
    if (!source_rst_n && !target_reset_seen_n) begin
      request <= '0;
    end else if (acknowledge_seen == request || acknowledge_seen == request_last) begin
      request <= request_next;
      hold[request_next[1] ^ request_next[0]] <= source;
    end
  end

  // fast domain
  for (genvar index = 0; index < 2; index++) begin : request_sync
    sync_cell stages (
      .clk(target_clk),
      .d(request[index]),
      .q(request_seen[index])
    );
  end

  // the acknowledge is the register that changes with the load, so a bank
  // is never written again before its load at any ratio of the two clocks
  always_ff @(posedge target_clk) begin
    request_taken <= request_seen;
    if (!target_rst_n)
      target <= '0;
    else if (request_seen != request_taken)
      target <= hold[request_seen[1] ^ request_seen[0]];
  end

endmodule
