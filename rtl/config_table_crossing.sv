module config_table_crossing (
  // register side
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic write,
  input  logic [7:0] index,
  input  logic [31:0] write_data,
  output logic idle,
  output logic [31:0] read_data,

  // core domain
  input  logic core_clk,
  input  logic core_rst_n,
  output logic table_request,
  output logic table_write,
  output logic [7:0] table_index,
  output logic [31:0] table_write_data,
  input  logic table_done,
  input  logic [31:0] table_read_data
);

  logic request;
  logic acknowledge;
  logic acknowledge_seen;
  logic request_seen;
  logic active;
  logic core_reset_seen_n;

  // register side
  sync_cell acknowledge_sync (
    .clk(clk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  sync_cell core_reset_sync (
    .clk(clk),
    .d(core_rst_n),
    .q(core_reset_seen_n)
  );

  assign idle = acknowledge_seen == request;

  // write, index and data stay unchanged until the next start, which waits
  // for the acknowledge. the core domain reads them without a register.
  // they and the request are cleared only while both domains are in reset,
  // so a register reset alone lets an access in flight finish unchanged.
  always_ff @(posedge clk) begin
    if (!rst_n && !core_reset_seen_n) begin
      request <= 1'b0;
      table_write <= 1'b0;
      table_index <= '0;
      table_write_data <= '0;
    end else if (start) begin
      request <= ~request;
      table_write <= write;
      table_index <= index;
      table_write_data <= write_data;
    end
  end

  // core domain
  sync_cell request_sync (
    .clk(core_clk),
    .d(request),
    .q(request_seen)
  );

  // in reset the acknowledge follows the request, so an access that meets a
  // core reset completes instead of hanging.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acknowledge <= request_seen;
      active <= 1'b0;
      table_request <= 1'b0;
    end else begin
      table_request <= !active && request_seen != acknowledge;
      if (!active && request_seen != acknowledge)
        active <= 1'b1;
      if (active && table_done) begin
        active <= 1'b0;
        acknowledge <= ~acknowledge;
        read_data <= table_read_data;
      end
    end
  end

endmodule
