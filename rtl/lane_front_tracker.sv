module lane_front_tracker
  import surigao_pkg::*;
#(
  parameter int TAG_BITS = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,

  // admission
  input  logic open_frame,
  output logic slot_free,
  output logic [TAG_BITS-1:0] open_tag,

  // end or truncation point
  input  logic close_frame,
  input  logic [TAG_BITS-1:0] close_tag,
  input  logic [15:0] close_length,
  input  logic [2:0] close_status,

  // frames without a hash
  input  logic missing,
  input  logic [TAG_BITS-1:0] missing_tag,
  input  logic dropped,
  input  logic [TAG_BITS-1:0] dropped_tag,

  input  logic hashed,
  input  logic [TAG_BITS-1:0] hashed_tag,
  input  logic [3:0] hashed_class,
  input  logic [31:0] hashed_value,

  input  logic issue,
  output logic descriptor_valid,
  output descriptor_t descriptor
);

  localparam int SLOTS = 2 ** TAG_BITS;

  logic [TAG_BITS-1:0] head;
  logic [TAG_BITS-1:0] tail;
  logic [TAG_BITS:0] count;
  logic [SLOTS-1:0] ended;
  logic [SLOTS-1:0] resolved;
  logic [15:0] length [SLOTS];
  logic [6:0] status [SLOTS];
  logic [31:0] hash [SLOTS];
  logic retire;

  assign slot_free = count != (TAG_BITS+1)'(SLOTS);
  assign open_tag = tail;
  assign retire = issue && count != '0 && ended[head] && resolved[head];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (open_frame) begin
        tail <= tail + 1'b1;
      end
      if (retire) begin
        head <= head + 1'b1;
      end
      if (open_frame && !retire) begin
        count <= count + 1'b1;
      end else if (retire && !open_frame) begin
        count <= count - 1'b1;
      end
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic opening;
    logic closing;
    logic hashing;
    logic zeroing;

    assign opening = open_frame && tail == TAG_BITS'(i);
    assign closing = close_frame && close_tag == TAG_BITS'(i);
    assign hashing = hashed && hashed_tag == TAG_BITS'(i);
    assign zeroing = (missing && missing_tag == TAG_BITS'(i)) || (dropped && dropped_tag == TAG_BITS'(i));

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        ended[i] <= 1'b0;
        resolved[i] <= 1'b0;
      end else if (opening) begin
        ended[i] <= 1'b0;
        resolved[i] <= 1'b0;
      end else begin
        if (closing) begin
          ended[i] <= 1'b1;
        end
        if (hashing || zeroing) begin
          resolved[i] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (closing) begin
        length[i] <= close_length;
        status[i][2:0] <= close_status;
      end
      if (hashing) begin
        status[i][6:3] <= hashed_class;
        hash[i] <= hashed_value;
      end else if (zeroing) begin
        status[i][6:3] <= 4'd0;
        hash[i] <= 32'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      descriptor_valid <= 1'b0;
    end else begin
      descriptor_valid <= retire;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      descriptor <= {8'd0, 1'b0, status[head], length[head], hash[head]};
    end
  end

endmodule
