module lane_buffer_core
  import surigao_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic run,
  input  logic clear,

  // crossings
  input  logic [7:0] write_pointer_sync,
  input  logic [7:0] start_count_sync,
  input  logic [7:0] frame_count_sync,
  output logic [6:0] read_pointer_gray,

  // regfile read port
  output logic read_enable,
  output logic [6:0] read_address,
  input  logic [127:0] regfile_data,
  input  logic [63:0] regfile_side,

  // ordering stage
  output logic lane_empty,
  output logic head_valid,
  output logic head_complete,
  output logic [63:0] head_timestamp,
  output descriptor_t head_descriptor,
  output logic [6:0] head_base,
  output logic [255:0] head_beats,
  output logic next_valid,
  output logic next_complete,
  output logic [31:0] next_hash,
  input  logic head_release,
  input  logic head_discard,

  // lane writer
  input  logic read_valid,
  input  logic [6:0] read_index,
  output logic read_ready,
  output logic [127:0] read_data,
  input  logic frame_done,
  input  logic writer_busy,

  // flush
  output logic drained,
  output logic flushed_valid,
  output logic [7:0] flushed_frames
);

  localparam int PENDING_DEPTH = 4;

  // the entry after a frame, which takes max(2, ceil(length / 16)) entries
  function automatic logic [7:0] frame_end(input logic [7:0] base, input logic [11:0] length);
    logic short_frame;
    short_frame = length[11:5] == 7'd0 && (!length[4] || length[3:0] == 4'd0);
    return short_frame ? base + 8'd2 : base + length[11:4] + {7'd0, length[3:0] != 4'd0};
  endfunction

  function automatic logic in_span(input logic [7:0] span);
    return span != 8'd0 && span <= 8'd128;
  endfunction

  logic [7:0] write_pointer;
  logic [7:0] start_count;
  logic [7:0] frame_count;
  logic [7:0] write_pointer_binary;
  logic [7:0] start_count_binary;
  logic [7:0] frame_count_binary;

  // head slots, 0 is the head
  logic [1:0] slot_assigned;
  logic [1:0] slot_valid;
  logic [1:0] slot_complete;
  logic [1:0] slot_requested;
  logic [7:0] slot_sequence [2];
  logic [7:0] slot_base [2];
  logic [63:0] slot_timestamp [2];
  descriptor_t slot_descriptor [2];
  logic [127:0] slot_first_beat [2];
  logic [127:0] slot_second_beat [2];
  logic [1:0] assigned_next;
  logic [1:0] valid_next;
  logic [1:0] complete_next;
  logic [1:0] requested_next;

  logic [7:0] load_base;
  logic load_known;
  logic load_moved;
  logic [7:0] load_count;
  logic load_visible;

  logic leave;
  logic head_done;
  logic next_done;
  logic head_due;
  logic load_due;
  logic next_due;
  logic load_first;
  logic next_second;
  logic prefetch;
  logic [7:0] issue_base;
  logic load_slot;

  logic request_valid;
  logic request_second;
  logic [7:0] request_base;
  logic [6:0] request_address;
  logic issued;
  logic tag_valid;
  logic tag_second;
  logic [7:0] tag_base;
  logic returned;
  logic return_second;
  logic [7:0] return_base;
  logic return_first_valid;
  logic return_second_valid;
  logic return_slot;
  logic [127:0] word_data;
  descriptor_t word_side;

  logic [6:0] pending_end [PENDING_DEPTH];
  logic [PENDING_DEPTH-1:0] pending_discard;
  logic [1:0] pending_head;
  logic [1:0] pending_tail;
  logic [2:0] pending_count;
  logic [2:0] done_credit;
  logic pop;
  logic [6:0] read_pair;
  logic [6:0] read_pair_sent;
  logic [6:0] read_pair_sent_next;
  logic step_allowed;
  logic [7:0] consumed;
  logic count_valid;

  // crossings
  gray_decode #(
    .WIDTH(8)
  ) write_pointer_decode (
    .gray(write_pointer_sync),
    .binary(write_pointer_binary)
  );

  gray_decode #(
    .WIDTH(8)
  ) start_count_decode (
    .gray(start_count_sync),
    .binary(start_count_binary)
  );

  gray_decode #(
    .WIDTH(8)
  ) frame_count_decode (
    .gray(frame_count_sync),
    .binary(frame_count_binary)
  );

  always_ff @(posedge clk) begin
    write_pointer <= write_pointer_binary;
    start_count <= start_count_binary;
    frame_count <= frame_count_binary;
    load_visible <= in_span(write_pointer - load_base);
  end

  // prefetch requests, ahead of the writer
  // a second entry is read only once the frame count shows the frame
  // complete, so its beat and descriptor arrive together. Frames complete in
  // order and every frame before slot 0 is complete, so a slot's frame is
  // complete once the count has moved past the sequence numbers held.
  assign leave = run && (head_release || head_discard);
  assign head_done = frame_count != slot_sequence[0];
  assign next_done = head_done && frame_count != slot_sequence[1];
  assign head_due = run && slot_assigned[0] && !slot_requested[0] && head_done;
  assign load_due = run && load_known && !load_moved && !slot_assigned[1] && load_visible;
  assign next_due = run && slot_assigned[1] && !slot_requested[1] && next_done;
  assign load_first = load_due && !head_due;
  assign next_second = next_due && !head_due && !load_due;
  assign prefetch = head_due || load_due || next_due;
  assign issue_base = head_due ? slot_base[0] : (load_due ? load_base : slot_base[1]);
  assign load_slot = leave ? 1'b0 : slot_assigned[0];

  // read pipeline: request, macro, word register
  // prefetch requests are registered, so the writer sees read_ready and the
  // macro its address straight from flip-flops
  assign read_ready = !request_valid;
  assign read_enable = request_valid || read_valid;
  assign read_address = request_valid ? request_address : read_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      issued <= 1'b0;
      tag_valid <= 1'b0;
      returned <= 1'b0;
    end else begin
      request_valid <= prefetch;
      issued <= read_enable;
      tag_valid <= request_valid;
      returned <= tag_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_second <= !load_first;
    request_base <= issue_base;
    request_address <= issue_base[6:0] + {6'd0, !load_first};
    tag_second <= request_second;
    tag_base <= request_base;
    return_second <= tag_second;
    return_base <= tag_base;
    if (issued) begin
      word_data <= regfile_data;
      word_side <= regfile_side;
    end
  end

  assign read_data = word_data;

  // returns land after the shift, so a frame moving up is found in slot 0
  assign return_first_valid = run && returned && !return_second;
  assign return_second_valid = run && returned && return_second;
  assign return_slot = !leave && !(slot_assigned[0] && slot_base[0] == return_base);

  // slots
  always_comb begin
    assigned_next = slot_assigned;
    valid_next = slot_valid;
    complete_next = slot_complete;
    requested_next = slot_requested;
    if (leave) begin
      assigned_next = {1'b0, slot_assigned[1]};
      valid_next = {1'b0, slot_valid[1]};
      complete_next = {1'b0, slot_complete[1]};
      requested_next = {1'b0, slot_requested[1]};
    end
    if (head_due) begin
      requested_next[0] = 1'b1;
    end
    if (next_second) begin
      requested_next[!leave] = 1'b1;
    end
    if (load_first) begin
      assigned_next[load_slot] = 1'b1;
      valid_next[load_slot] = 1'b0;
      complete_next[load_slot] = 1'b0;
      requested_next[load_slot] = 1'b0;
    end
    if (return_first_valid) begin
      valid_next[return_slot] = 1'b1;
    end
    if (return_second_valid) begin
      complete_next[return_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      slot_assigned <= '0;
      slot_valid <= '0;
      slot_complete <= '0;
      slot_requested <= '0;
    end else begin
      slot_assigned <= assigned_next;
      slot_valid <= valid_next;
      slot_complete <= complete_next;
      slot_requested <= requested_next;
    end
  end

  always_ff @(posedge clk) begin
    if (leave) begin
      slot_sequence[0] <= slot_sequence[1];
      slot_base[0] <= slot_base[1];
      slot_timestamp[0] <= slot_timestamp[1];
      slot_descriptor[0] <= slot_descriptor[1];
      slot_first_beat[0] <= slot_first_beat[1];
      slot_second_beat[0] <= slot_second_beat[1];
    end
    if (load_first) begin
      slot_sequence[load_slot] <= load_count;
      slot_base[load_slot] <= load_base;
    end
    if (return_first_valid) begin
      slot_timestamp[return_slot] <= word_side;
      slot_first_beat[return_slot] <= word_data;
    end
    if (return_second_valid) begin
      slot_descriptor[return_slot] <= word_side;
      slot_second_beat[return_slot] <= word_data;
    end
  end

  // next frame to load
  // its base is known once the last loaded frame's descriptor is in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_known <= 1'b0;
    end else if (clear || return_second_valid) begin
      load_known <= 1'b1;
    end else if (load_first) begin
      load_known <= 1'b0;
    end
  end

  // load_visible lags load_base by a cycle, so a new base waits one cycle
  always_ff @(posedge clk) begin
    load_moved <= clear || return_second_valid;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      load_base <= '0;
      load_count <= '0;
    end else begin
      if (return_second_valid) begin
        load_base <= frame_end(return_base, word_side.length[11:0]);
      end
      if (load_first) begin
        load_count <= load_count + 8'd1;
      end
    end
  end

  assign lane_empty = !slot_assigned[0] && load_known && !load_moved && !load_visible;

  assign head_valid = slot_valid[0];
  assign head_complete = slot_complete[0];
  assign head_timestamp = slot_timestamp[0];
  assign head_descriptor = slot_descriptor[0];
  assign head_base = slot_base[0][6:0];
  assign head_beats = {slot_second_beat[0], slot_first_beat[0]};
  assign next_valid = slot_valid[1];
  assign next_complete = slot_complete[1];
  assign next_hash = slot_descriptor[1].hash;

  // frames left but not yet freed, in release order
  // a discarded frame is freed as soon as it reaches the front, a released
  // one when its frame_done has come
  assign pop = pending_count != 3'd0 && (pending_discard[pending_head] || done_credit != 3'd0 || frame_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_head <= '0;
      pending_tail <= '0;
      pending_count <= '0;
      done_credit <= '0;
    end else begin
      pending_tail <= pending_tail + {1'b0, leave};
      pending_head <= pending_head + {1'b0, pop};
      pending_count <= pending_count + {2'd0, leave} - {2'd0, pop};
      done_credit <= done_credit + {2'd0, frame_done} - {2'd0, pop && !pending_discard[pending_head]};
    end
  end

  always_ff @(posedge clk) begin
    if (leave) begin
      pending_end[pending_tail] <= 7'(frame_end(slot_base[0], slot_descriptor[0].length[11:0]) >> 1);
      pending_discard[pending_tail] <= head_discard;
    end
  end

  // the read pointer is kept and sent in pairs of entries, rounded down
  always_ff @(posedge clk) begin
    if (clear) begin
      read_pair <= '0;
    end else if (pop) begin
      read_pair <= pending_end[pending_head];
    end
  end

  // The pointer that crosses takes one step in two cycles at most. A freed
  // frame moves the read pointer by all its entries at once, and bits that
  // change one core period apart could reach the rx side together, since
  // the crossing paths are held to one core period.
  assign read_pair_sent_next = read_pair_sent + {6'd0, step_allowed && read_pair_sent != read_pair};

  always_ff @(posedge clk) begin
    if (clear) begin
      step_allowed <= 1'b0;
      read_pair_sent <= '0;
      read_pointer_gray <= '0;
    end else begin
      step_allowed <= !step_allowed;
      read_pair_sent <= read_pair_sent_next;
      read_pointer_gray <= read_pair_sent_next ^ (read_pair_sent_next >> 1);
    end
  end

  assign drained = pending_count == 3'd0 && !writer_busy;

  // dropped frames: every frame started on the rx side and not left
  always_ff @(posedge clk) begin
    if (clear) begin
      consumed <= '0;
    end else if (leave) begin
      consumed <= consumed + 8'd1;
    end
  end

  // after a core reset the count of frames left is lost, so the first
  // handshake reports nothing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      flushed_valid <= 1'b0;
    end else begin
      flushed_valid <= clear && count_valid;
      if (clear) begin
        count_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      flushed_frames <= start_count - consumed;
    end
  end

  // ordering stage and writer limits
  release_active: assert property (@(posedge clk) disable iff (!rst_n) (head_release || head_discard) |-> run);
  release_single: assert property (@(posedge clk) disable iff (!rst_n) !(head_release && head_discard));
  release_complete: assert property (@(posedge clk) disable iff (!rst_n) leave |-> head_valid && head_complete);
  pending_space: assert property (@(posedge clk) disable iff (!rst_n) leave |-> pending_count != 3'(PENDING_DEPTH) || pop);
  done_owner: assert property (@(posedge clk) disable iff (!rst_n) frame_done |-> pending_count != 3'd0);

endmodule
