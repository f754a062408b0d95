module event_snapshot #(
  parameter int DOMAINS = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic busy,
  output logic copy_valid,

  // handshake with the counter domains
  output logic request,
  input  logic [DOMAINS-1:0] acknowledge,
  input  logic [DOMAINS-1:0] domain_rst_n
);

  logic [DOMAINS-1:0] acknowledge_seen;
  logic [DOMAINS-1:0] domain_reset_seen_n;
  logic idle;
  logic pending;
  logic in_flight;

  for (genvar domain = 0; domain < DOMAINS; domain++) begin : domains
    sync_cell acknowledge_sync (
      .clk(clk),
      .d(acknowledge[domain]),
      .q(acknowledge_seen[domain])
    );

    sync_cell reset_sync (
      .clk(clk),
      .d(domain_rst_n[domain]),
      .q(domain_reset_seen_n[domain])
    );
  end

  assign idle = acknowledge_seen == {DOMAINS{request}};

  // the request is cleared only while every side is in reset, so that an
  // acknowledge from before a register reset is never taken as new. after a
  // register reset alone the copy may still move, and copy_valid hides it.
  always_ff @(posedge clk) begin
    if (!rst_n && domain_reset_seen_n == '0)
      request <= 1'b0;
    else if (rst_n && pending && idle && !in_flight)
      request <= ~request;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      in_flight <= 1'b0;
      copy_valid <= 1'b0;
    end else begin
      if (start)
        pending <= 1'b1;
      if (in_flight && idle)
        in_flight <= 1'b0;
      if (pending && idle && !in_flight) begin
        pending <= 1'b0;
        in_flight <= 1'b1;
        copy_valid <= 1'b1;
      end
    end
  end

  assign busy = pending || in_flight;

endmodule
