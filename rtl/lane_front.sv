module lane_front
  import surigao_pkg::*;
#(
  parameter int SLICE_BITS = HASH_SLICE_BITS,
  parameter int DESCRIPTOR_QUEUE = 4,
  parameter int FRAME_QUEUE = 8,
  parameter int SKIP_LIMIT = 7
) (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic [319:0] key,
  input  logic mac_valid,
  input  logic mac_first,
  input  logic [127:0] mac_data,
  input  logic [63:0] mac_side,
  input  logic [7:0] free_entries,
  output logic beat_valid,
  output logic beat_first,
  output logic [127:0] beat_data,
  output logic [63:0] beat_side,
  output logic descriptor_valid,
  output descriptor_t descriptor,
  output logic frame_admitted,
  output logic frame_refused,
  output logic frame_truncated
);

  localparam int TAG_BITS = 3;
  localparam logic [6:0] MAX_BEATS = 7'(MAX_FRAME_BYTES / 16);

  // input register
  logic enabled;
  logic in_valid;
  logic in_first;
  logic [127:0] in_data;
  logic [63:0] in_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      enabled <= enable;
      in_valid <= mac_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_first <= mac_first;
    in_data <= mac_data;
    in_side <= mac_side;
  end

  // a disabled lane drops everything in flight and hunts for a first beat
  logic clear;

  assign clear = !enabled;

  // admission
  logic frame_open;
  logic [TAG_BITS-1:0] frame_tag;
  logic [6:0] stored;
  logic frame_error;
  logic slot_free;
  logic [2:0] queued;
  logic queue_room;
  logic buffer_write;
  logic [3:0] waiting;
  logic [3:0] frames_ahead;
  logic frame_room;
  logic last_first;
  logic [2:0] skip_delay;
  logic [TAG_BITS-1:0] open_tag;

  logic arriving;
  logic start;
  logic more;
  logic cut;
  logic skip;
  logic delay_room;
  logic [2:0] committed;
  logic [2:0] first_need;
  logic [2:0] more_need;
  logic admit;
  logic refuse;
  logic too_long;
  logic store;
  logic truncate;
  logic finish;
  logic take;

  assign arriving = in_valid && enabled;
  assign start = arriving && in_first;
  assign more = arriving && !in_first && frame_open;
  assign cut = start && frame_open;

  // a first beat right behind a one-beat frame makes the lane buffer skip the
  // entry kept for that frame's descriptor
  assign skip = start && last_first;

  // free_entries does not yet count the beat on the outputs
  assign first_need = 3'd2 + committed;
  assign more_need = 3'd1 + committed;

  // each skip moves the write pointer two entries in one cycle, while its Gray
  // copy follows one entry a cycle, so the frames behind become visible a cycle
  // later until a cycle without a beat. skip_delay counts that lag, and a
  // frame that would take it past SKIP_LIMIT is refused to keep the watermark
  // a lower bound.
  assign delay_room = !skip || skip_delay != 3'(SKIP_LIMIT);
  assign admit = start && slot_free && frame_room && delay_room && free_entries >= {5'd0, first_need};
  assign refuse = start && !admit;

  // the second entry was reserved at admission
  assign too_long = stored == MAX_BEATS;
  assign store = more && !too_long && (stored == 7'd1 || free_entries >= {5'd0, more_need});
  assign truncate = more && !store;
  assign finish = store && in_side[SIDE_END];
  assign take = admit || store;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      frame_open <= 1'b0;
    end else if (admit) begin
      frame_open <= 1'b1;
    end else if (cut || truncate || finish) begin
      frame_open <= 1'b0;
    end
  end

  logic beat_error;

  assign beat_error = |in_side[SIDE_ERROR_LSB +: 8];

  always_ff @(posedge clk) begin
    if (admit) begin
      frame_tag <= open_tag;
      stored <= 7'd1;
      frame_error <= 1'b0;
    end else if (store) begin
      stored <= stored + 7'd1;
      frame_error <= frame_error || beat_error;
    end
  end

  // entries taken by the beat on the outputs: a first beat keeps the next entry
  // as well, and a second beat goes into that entry
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      committed <= '0;
    end else if (admit) begin
      committed <= 3'd2;
    end else if (store && stored != 7'd1) begin
      committed <= 3'd1;
    end else begin
      committed <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      last_first <= 1'b0;
    end else if (take) begin
      last_first <= admit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      skip_delay <= '0;
    end else if (admit && skip) begin
      skip_delay <= skip_delay + 3'd1;
    end else if (!take && skip_delay != '0) begin
      skip_delay <= skip_delay - 3'd1;
    end
  end

  // frame end
  logic frame_close;
  logic [4:0] last_bytes;
  logic [15:0] close_length;
  logic [2:0] close_status;

  assign frame_close = cut || truncate || finish;
  assign last_bytes = in_side[SIDE_BYTES_LSB +: 5];
  assign close_length = {5'd0, stored, 4'd0} + (finish ? {11'd0, last_bytes} : 16'd0);
  assign close_status[STATUS_MAC_ERROR] = cut || frame_error || (finish && beat_error);
  assign close_status[STATUS_TRUNCATED_LONG] = truncate && too_long;
  assign close_status[STATUS_TRUNCATED_FULL] = truncate && !too_long;

  // output beat
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    beat_first <= in_first;
    beat_data <= in_data;
    beat_side <= in_side;
  end

  // descriptors queued in the lane buffer, one written in every cycle without a first beat
  assign buffer_write = !(beat_valid && beat_first) && queued != 3'd0;
  assign queue_room = queued + {2'd0, descriptor_valid} < 3'(DESCRIPTOR_QUEUE);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      queued <= '0;
    end else begin
      queued <= queued - {2'd0, buffer_write} + {2'd0, descriptor_valid};
    end
  end

  // frames in the lane buffer still waiting for their descriptor write
  // the lane buffer keeps the base address of each, FRAME_QUEUE at most
  assign frames_ahead = waiting + {3'd0, beat_valid && beat_first} - {3'd0, buffer_write};
  assign frame_room = frames_ahead < 4'(FRAME_QUEUE);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      waiting <= '0;
    end else begin
      waiting <= frames_ahead;
    end
  end

  // counter events
  // Events go out under the enable of the cycle after the decision, which is
  // the cycle in which the lane buffer writes or drops the beat. A first beat
  // that the buffer drops as the lane stops is then not counted in ADMITTED,
  // and refusals and truncations stop counting in the same cycle.
  logic refused_pending;
  logic truncated_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_pending <= 1'b0;
      truncated_pending <= 1'b0;
    end else begin
      refused_pending <= refuse;
      truncated_pending <= truncate;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_admitted <= 1'b0;
      frame_refused <= 1'b0;
      frame_truncated <= 1'b0;
    end else begin
      frame_admitted <= enable && beat_valid && beat_first;
      frame_refused <= enable && refused_pending;
      frame_truncated <= enable && truncated_pending;
    end
  end

  // parser
  logic found;
  logic missing;
  logic [TAG_BITS-1:0] parsed_tag;
  logic parsed_ipv6;
  logic parsed_l4;
  logic parsed_fragment;
  logic [127:0] source_address;
  logic [127:0] destination_address;
  logic [15:0] source_port;
  logic [15:0] destination_port;

  frame_parser #(
    .TAG_BITS(TAG_BITS)
  ) parser (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .beat_valid(take),
    .beat_first(admit),
    .beat_end(finish),
    .beat_bytes(last_bytes),
    .beat_data(in_data),
    .beat_tag(open_tag),
    .close(cut || truncate),
    .found(found),
    .missing(missing),
    .frame_tag(parsed_tag),
    .ipv6(parsed_ipv6),
    .l4(parsed_l4),
    .fragment(parsed_fragment),
    .source_address(source_address),
    .destination_address(destination_address),
    .source_port(source_port),
    .destination_port(destination_port)
  );

  // endpoint order
  logic tuple_valid;
  logic [287:0] tuple;
  logic [2:0] tuple_slices;
  logic [TAG_BITS-1:0] tuple_tag;
  logic [3:0] tuple_class;

  tuple_order #(
    .SLICE_BITS(SLICE_BITS),
    .TAG_BITS(TAG_BITS)
  ) order (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .found(found),
    .found_tag(parsed_tag),
    .found_ipv6(parsed_ipv6),
    .found_l4(parsed_l4),
    .found_fragment(parsed_fragment),
    .source_address(source_address),
    .destination_address(destination_address),
    .source_port(source_port),
    .destination_port(destination_port),
    .tuple_valid(tuple_valid),
    .tuple(tuple),
    .tuple_slices(tuple_slices),
    .tuple_tag(tuple_tag),
    .tuple_class(tuple_class)
  );

  // hash
  logic dropped;
  logic [TAG_BITS-1:0] dropped_tag;
  logic hashed;
  logic [TAG_BITS-1:0] hashed_tag;
  logic [3:0] hashed_class;
  logic [31:0] hashed_value;

  toeplitz_hash #(
    .SLICE_BITS(SLICE_BITS),
    .TAG_BITS(TAG_BITS)
  ) engine (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .key(key),
    .tuple_valid(tuple_valid),
    .tuple(tuple),
    .tuple_slices(tuple_slices),
    .tuple_tag(tuple_tag),
    .tuple_class(tuple_class),
    .drop_valid(dropped),
    .drop_tag(dropped_tag),
    .hash_valid(hashed),
    .hash_tag(hashed_tag),
    .hash_class(hashed_class),
    .hash(hashed_value)
  );

  // descriptors in frame order
  lane_front_tracker #(
    .TAG_BITS(TAG_BITS)
  ) tracker (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .open_frame(admit),
    .slot_free(slot_free),
    .open_tag(open_tag),
    .close_frame(frame_close),
    .close_tag(frame_tag),
    .close_length(close_length),
    .close_status(close_status),
    .missing(missing),
    .missing_tag(parsed_tag),
    .dropped(dropped),
    .dropped_tag(dropped_tag),
    .hashed(hashed),
    .hashed_tag(hashed_tag),
    .hashed_class(hashed_class),
    .hashed_value(hashed_value),
    .issue(queue_room),
    .descriptor_valid(descriptor_valid),
    .descriptor(descriptor)
  );

endmodule
