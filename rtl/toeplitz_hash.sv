module toeplitz_hash #(
  parameter int SLICE_BITS = surigao_pkg::HASH_SLICE_BITS,
  parameter int TAG_BITS = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic [319:0] key,

  // tuple, left-aligned, zeros past its end
  input  logic tuple_valid,
  input  logic [287:0] tuple,
  input  logic [2:0] tuple_slices,
  input  logic [TAG_BITS-1:0] tuple_tag,
  input  logic [3:0] tuple_class,

  output logic drop_valid,
  output logic [TAG_BITS-1:0] drop_tag,

  output logic hash_valid,
  output logic [TAG_BITS-1:0] hash_tag,
  output logic [3:0] hash_class,
  output logic [31:0] hash
);

  localparam int TUPLE_BITS = 288;
  localparam int WINDOW_BITS = SLICE_BITS + 31;
  localparam int MAX_SLICES = (TUPLE_BITS + SLICE_BITS - 1) / SLICE_BITS;
  localparam int SPAN_BITS = MAX_SLICES * SLICE_BITS + 31;
  localparam int PADDED_BITS = SPAN_BITS > 320 ? SPAN_BITS : 320;

  // key windows
  // at 64 bits the last slice ends past tuple bit 288 and its window past the
  // 320-bit key. pad the key with zeros there, because the tuple bits that meet
  // the padding are always zero.
  logic [PADDED_BITS-1:0] padded_key;
  logic [WINDOW_BITS-1:0] windows [MAX_SLICES];

  assign padded_key = PADDED_BITS'(key) << (PADDED_BITS - 320);

  for (genvar s = 0; s < MAX_SLICES; s++) begin : g_window
    assign windows[s] = padded_key[PADDED_BITS-1-s*SLICE_BITS -: WINDOW_BITS];
  end

  // widths that end the last slice at bit 288 never use the last key bit
  if (PADDED_BITS > SPAN_BITS) begin : g_spare
    logic [PADDED_BITS-SPAN_BITS-1:0] unused_key_bits;
    assign unused_key_bits = padded_key[PADDED_BITS-SPAN_BITS-1:0];
  end

  // tuple waiting for the engine
  logic pending_valid;
  logic [287:0] pending_tuple;
  logic [2:0] pending_slices;
  logic [TAG_BITS-1:0] pending_tag;
  logic [3:0] pending_class;

  // engine
  logic busy;
  logic first_slice;
  logic [2:0] remaining;
  logic [2:0] next_slice;
  logic [287:0] active_tuple;
  logic [TAG_BITS-1:0] active_tag;
  logic [3:0] active_class;
  logic [WINDOW_BITS-1:0] window;
  logic [WINDOW_BITS-1:0] next_window;

  logic last_slice;
  logic start;
  logic accept;

  assign last_slice = busy && remaining == 3'd1;
  assign start = pending_valid && (!busy || last_slice);
  assign accept = tuple_valid && (!pending_valid || start);

  // a tuple that finds both registers full gets no hash
  assign drop_valid = tuple_valid && !accept;
  assign drop_tag = tuple_tag;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pending_valid <= 1'b0;
    end else if (accept) begin
      pending_valid <= 1'b1;
    end else if (start) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pending_tuple <= tuple;
      pending_slices <= tuple_slices;
      pending_tag <= tuple_tag;
      pending_class <= tuple_class;
    end
  end

  always_comb begin
    next_window = windows[0];
    for (int s = 1; s < MAX_SLICES; s++) begin
      if (next_slice == 3'(s)) begin
        next_window = windows[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (last_slice) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      first_slice <= 1'b1;
      remaining <= pending_slices;
      next_slice <= 3'd1;
      active_tuple <= pending_tuple;
      active_tag <= pending_tag;
      active_class <= pending_class;
      window <= windows[0];
    end else if (busy) begin
      first_slice <= 1'b0;
      remaining <= remaining - 3'd1;
      next_slice <= next_slice + 3'd1;
      active_tuple <= active_tuple << SLICE_BITS;
      window <= next_window;
    end
  end

  // slice products
  logic [SLICE_BITS-1:0] slice;
  logic [31:0] slice_sum;

  assign slice = active_tuple[287 -: SLICE_BITS];

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      slice_sum[j] = ^(slice & window[j +: SLICE_BITS]);
    end
  end

  logic partial_valid;
  logic partial_first;
  logic partial_last;
  logic [31:0] partial;
  logic [TAG_BITS-1:0] partial_tag;
  logic [3:0] partial_class;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= busy;
    end
  end

  always_ff @(posedge clk) begin
    if (busy) begin
      partial_first <= first_slice;
      partial_last <= last_slice;
      partial <= slice_sum;
      partial_tag <= active_tag;
      partial_class <= active_class;
    end
  end

  // accumulate
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= partial_valid && partial_last;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      hash <= (partial_first ? 32'd0 : hash) ^ partial;
      hash_tag <= partial_tag;
      hash_class <= partial_class;
    end
  end

endmodule
