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
  output logic head_described,
  output logic [63:0] head_timestamp,
  output descriptor_t head_descriptor,
  output logic [6:0] head_base,
  output logic [511:0] head_beats,
  output logic next_valid,
  output logic next_complete,
  output logic next_described,
  output logic [63:0] next_timestamp,
  output descriptor_t next_descriptor,
  output logic last_described,
  output descriptor_t last_descriptor,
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
  output logic [7:0] flushed_frames,
  output logic lane_flushing
);

  localparam int PENDING_DEPTH = 4;
  localparam int SLOT_ENTRIES = 4;
  localparam int SLOTS = 3;
  localparam int CLEAR_SETTLE = 8;

  // the entry after a frame, which takes max(2, ceil(length / 16)) entries
  function automatic logic [7:0] frame_end(input logic [7:0] base, input logic [11:0] length);
    logic short_frame;
    short_frame = length[11:5] == 7'd0 && (!length[4] || length[3:0] == 4'd0);
    return short_frame ? base + 8'd2 : base + length[11:4] + {7'd0, length[3:0] != 4'd0};
  endfunction

  function automatic logic in_span(input logic [7:0] span);
    return span != 8'd0 && span <= 8'd128;
  endfunction

  // up to 64 pairs on, which is the whole buffer
  function automatic logic pairs_ahead(input logic [6:0] distance);
    return !distance[6] || distance[5:0] == 6'd0;
  endfunction

  typedef logic [SLOT_ENTRIES-1:0] entries_t;

  logic [7:0] write_pointer;
  logic [7:0] start_count;
  logic [7:0] frame_count;
  logic [7:0] write_pointer_binary;
  logic [7:0] start_count_binary;
  logic [7:0] frame_count_binary;

  // head slots, 0 is the head, each with the first four entries of its frame
  // Three slots let a lane release frames on consecutive cycles while the
  // frame behind them is read. Frames of one lane often share a timestamp and
  // then leave back to back, and with two slots the third frame is often
  // still being read when its turn comes.
  logic [SLOTS-1:0] slot_assigned;
  entries_t slot_requested [SLOTS];
  entries_t slot_returned [SLOTS];
  logic [7:0] slot_sequence [SLOTS];
  logic [7:0] slot_base [SLOTS];
  logic [63:0] slot_timestamp [SLOTS];
  descriptor_t slot_descriptor [SLOTS];
  logic [SLOT_ENTRIES-1:0][127:0] slot_beat [SLOTS];
  logic [SLOTS-1:0] assigned_next;
  logic [SLOTS-1:0] assigned_shift;
  logic [SLOTS-1:0] slot_done;
  logic [1:0] load_slot;
  logic [1:0] return_slot;
  logic last_due;
  logic last_fetch;
  entries_t requested_next [SLOTS];
  entries_t returned_next [SLOTS];
  entries_t slot_wanted [SLOTS];
  logic [1:0] slot_entry [SLOTS];
  logic [7:0] slot_base_next [SLOTS];
  logic [1:0] slot_written [SLOTS];
  logic [1:0] written_held [SLOTS];
  logic [1:0] written_load;

  logic [7:0] load_base;
  logic load_known;
  logic [7:0] load_base_next;
  logic [7:0] load_count;
  logic load_visible;

  logic leave;
  logic head_due;
  logic load_due;
  logic next_due;
  logic load_first;
  logic next_fetch;
  logic prefetch;
  logic [7:0] issue_base;
  logic [1:0] issue_entry;

  logic issued;
  logic tag_valid;
  logic [1:0] return_entry;
  logic [7:0] return_base;
  logic return_valid;
  logic return_descriptor;
  descriptor_t return_side;
  logic [127:0] word_data;

  logic [7:0] pending_end [PENDING_DEPTH];
  logic [PENDING_DEPTH-1:0] pending_discard;
  logic [1:0] pending_head;
  logic [1:0] pending_tail;
  logic [2:0] pending_count;
  logic [2:0] done_credit;
  logic pop;
  logic [7:0] front_end;
  logic [6:0] pop_distance;
  logic pop_forward;
  logic [7:0] released_end [PENDING_DEPTH];
  logic [1:0] released_head;
  logic [1:0] released_tail;
  logic [2:0] released_count;
  logic [7:0] leave_end;
  logic [7:0] reading_end;
  logic writer_taken;
  logic [6:0] writer_taken_index;
  logic writer_returned;
  logic [6:0] writer_returned_end;
  logic [6:0] read_progress;
  logic [6:0] read_pair;
  logic [6:0] read_pair_sent;
  logic [6:0] read_pair_sent_next;
  logic step_allowed;
  logic [7:0] consumed;
  logic count_valid;
  logic run_before;
  logic [2:0] clear_age;
  logic reset_seen;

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
    load_visible <= in_span(write_pointer - load_base_next);
  end

  // prefetch requests, ahead of the writer
  // Entry 0 is read when the frame becomes visible. Entry 1 is read only
  // once the frame count shows the frame complete, so its beat and
  // descriptor arrive together. Frames complete in order and every frame
  // before slot 0 is complete, so a slot's frame is complete once the count
  // has moved past the sequence numbers held. Entries 2 and 3 are read as
  // soon as the write pointer has passed them, mostly before the descriptor
  // is written, and at the latest with entry 1. For a frame of fewer entries
  // they hold the next frame's beats or stale data, which the writer never
  // sends. A slot counts as complete only when all four reads have returned,
  // so no read is left in flight when the frame leaves.
  // A release is chosen while the lane runs and comes a cycle later, when the
  // lane may have stopped. It is still taken, and the flush waits for the
  // record as for any record already released.
  assign leave = head_release || head_discard;

  always_comb begin
    logic done;
    done = 1'b1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      done = done && frame_count != slot_sequence[slot];
      slot_done[slot] = done;
    end
  end

  // Entries 2 and 3 seen written by the pointer of the cycle before, taken
  // against the slot bases after this cycle's shift and load. The extra cycle
  // keeps the pointer arithmetic off the path to the macro address. The spans
  // are formed for every base a slot can take and picked afterwards, so the
  // release and the load choice reach only a 2-bit mux.
  always_comb begin
    slot_base_next = slot_base;
    if (leave) begin
      for (int slot = 0; slot < SLOTS - 1; slot++) begin
        slot_base_next[slot] = slot_base[slot + 1];
      end
    end
    if (load_first) begin
      slot_base_next[load_slot] = load_base;
    end
  end

  always_comb begin
    logic [7:0] span;
    span = write_pointer - load_base;
    written_load = {span > 8'd3, span > 8'd2};
    for (int slot = 0; slot < SLOTS; slot++) begin
      span = write_pointer - slot_base[slot];
      written_held[slot] = {span > 8'd3, span > 8'd2};
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (load_first && load_slot == 2'(slot)) begin
        slot_written[slot] <= written_load;
      end else if (leave && slot < SLOTS - 1) begin
        slot_written[slot] <= written_held[(slot + 1) % SLOTS];
      end else begin
        slot_written[slot] <= written_held[slot];
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic done;
      done = slot_done[slot];
      slot_wanted[slot][0] = 1'b0;
      slot_wanted[slot][1] = done;
      slot_wanted[slot][2] = done || slot_written[slot][0];
      slot_wanted[slot][3] = done || slot_written[slot][1];
      slot_wanted[slot] = slot_wanted[slot] & ~slot_requested[slot];
      if (!slot_assigned[slot]) begin
        slot_wanted[slot] = '0;
      end
      slot_entry[slot] = slot_wanted[slot][1] ? 2'd1 : (slot_wanted[slot][2] ? 2'd2 : 2'd3);
    end
  end

  // Reads for the third slot go after the writer's reads, because a record
  // waiting for its data keeps its queue busy for every lane.
  assign head_due = run && slot_wanted[0] != '0;
  assign load_due = run && load_known && (!slot_assigned[SLOTS-1] || leave) && load_visible;
  assign next_due = run && slot_wanted[1] != '0;
  assign last_due = run && slot_wanted[2] != '0;
  assign load_first = load_due && !head_due;
  assign next_fetch = next_due && !head_due && !load_due;
  assign last_fetch = last_due && !head_due && !load_due && !next_due && !read_valid;
  assign prefetch = head_due || load_due || next_due || last_fetch;
  assign issue_base = head_due ? slot_base[0] : (load_due ? load_base : (next_due ? slot_base[1] : slot_base[2]));
  assign issue_entry = head_due ? slot_entry[0] : (load_due ? 2'd0 : (next_due ? slot_entry[1] : slot_entry[2]));

  always_comb begin
    load_slot = 2'd0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!assigned_shift[slot]) begin
        load_slot = 2'(slot);
      end
    end
  end

  // read pipeline
  // A prefetch goes to the macro in the cycle it is chosen, and the slots
  // load from the macro outputs in the next cycle, so a head read takes two
  // cycles like a writer read. The macro gives its data 218 ps after the
  // clock, which leaves most of the cycle for the slot and base logic.
  assign read_ready = !prefetch;
  assign read_enable = prefetch || read_valid;
  assign read_address = prefetch ? issue_base[6:0] + {5'd0, issue_entry} : read_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
      tag_valid <= 1'b0;
    end else begin
      issued <= read_enable;
      tag_valid <= prefetch;
    end
  end

  always_ff @(posedge clk) begin
    return_entry <= issue_entry;
    return_base <= issue_base;
    if (issued) begin
      word_data <= regfile_data;
    end
  end

  assign read_data = word_data;
  assign return_side = regfile_side;

  // returns land after the shift, so a frame moving up is found one slot lower
  assign return_valid = run && tag_valid;
  assign return_descriptor = return_valid && return_entry == 2'd1;
  always_comb begin
    logic [1:0] held;
    held = 2'd2;
    for (int slot = SLOTS - 2; slot >= 0; slot--) begin
      if (slot_assigned[slot] && slot_base[slot] == return_base) begin
        held = 2'(slot);
      end
    end
    return_slot = held - 2'(leave);
  end

  // slots
  assign assigned_shift = leave ? slot_assigned >> 1 : slot_assigned;

  always_comb begin
    assigned_next = slot_assigned;
    requested_next = slot_requested;
    returned_next = slot_returned;
    if (leave) begin
      for (int slot = 0; slot < SLOTS - 1; slot++) begin
        requested_next[slot] = slot_requested[slot + 1];
        returned_next[slot] = slot_returned[slot + 1];
      end
      requested_next[SLOTS-1] = '0;
      returned_next[SLOTS-1] = '0;
    end
    assigned_next = assigned_shift;
    if (head_due) begin
      requested_next[0][slot_entry[0]] = 1'b1;
    end
    if (next_fetch) begin
      requested_next[2'(!leave)][slot_entry[1]] = 1'b1;
    end
    if (last_fetch) begin
      requested_next[leave ? 1 : 2][slot_entry[2]] = 1'b1;
    end
    if (load_first) begin
      assigned_next[load_slot] = 1'b1;
      requested_next[load_slot] = 4'b0001;
      returned_next[load_slot] = '0;
    end
    if (return_valid) begin
      returned_next[return_slot][return_entry] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      slot_assigned <= '0;
      slot_requested <= '{default: '0};
      slot_returned <= '{default: '0};
    end else begin
      slot_assigned <= assigned_next;
      slot_requested <= requested_next;
      slot_returned <= returned_next;
    end
  end

  always_ff @(posedge clk) begin
    slot_base <= slot_base_next;
    if (leave) begin
      for (int slot = 0; slot < SLOTS - 1; slot++) begin
        slot_sequence[slot] <= slot_sequence[slot + 1];
        slot_timestamp[slot] <= slot_timestamp[slot + 1];
        slot_descriptor[slot] <= slot_descriptor[slot + 1];
        slot_beat[slot] <= slot_beat[slot + 1];
      end
    end
    if (load_first) begin
      slot_sequence[load_slot] <= load_count;
    end
    if (return_valid) begin
      slot_beat[return_slot][return_entry] <= regfile_data;
      if (return_entry == 2'd0) begin
        slot_timestamp[return_slot] <= return_side;
      end
      if (return_entry == 2'd1) begin
        slot_descriptor[return_slot] <= return_side;
      end
    end
  end

  // next frame to load
  // its base is known once the last loaded frame's descriptor is in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_known <= 1'b0;
    end else if (clear || return_descriptor) begin
      load_known <= 1'b1;
    end else if (load_first) begin
      load_known <= 1'b0;
    end
  end

  // load_visible is taken against the base of the next cycle, so a frame
  // found behind a new base can load in the cycle after the descriptor
  always_comb begin
    load_base_next = load_base;
    if (clear) begin
      load_base_next = '0;
    end else if (return_descriptor) begin
      load_base_next = frame_end(return_base, return_side.length[11:0]);
    end
  end

  always_ff @(posedge clk) begin
    load_base <= load_base_next;
    if (clear) begin
      load_count <= '0;
    end else if (load_first) begin
      load_count <= load_count + 8'd1;
    end
  end

  // no frame of the lane is visible behind the head, counting a head that
  // leaves in this cycle as gone, so the ordering stage can go by the
  // watermark of a lane that has just released its last frame
  assign lane_empty = !slot_assigned[2'(leave)] && load_known && !load_visible;

  // a slot is complete with all four entries and described once its
  // descriptor is in, which is all the table lookup needs
  assign head_valid = slot_returned[0][0];
  assign head_complete = &slot_returned[0];
  assign head_described = slot_returned[0][1];
  assign head_timestamp = slot_timestamp[0];
  assign head_descriptor = slot_descriptor[0];
  // base and beats of the head as it stands after a leave in this cycle,
  // which is what the writer copies for a release in this cycle
  assign head_base = slot_base[2'(leave)][6:0];
  assign head_beats = slot_beat[2'(leave)];
  assign next_valid = slot_returned[1][0];
  assign next_complete = &slot_returned[1];
  assign next_described = slot_returned[1][1];
  assign next_timestamp = slot_timestamp[1];
  assign next_descriptor = slot_descriptor[1];
  assign last_described = slot_returned[2][1];
  assign last_descriptor = slot_descriptor[2];

  // frames left but not yet wholly freed, in release order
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

  assign leave_end = frame_end(slot_base[0], slot_descriptor[0].length[11:0]);

  always_ff @(posedge clk) begin
    if (leave) begin
      pending_end[pending_tail] <= leave_end;
      pending_discard[pending_tail] <= head_discard;
    end
  end

  // released frames, in the order the writer reads them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released_head <= '0;
      released_tail <= '0;
      released_count <= '0;
    end else begin
      released_tail <= released_tail + {1'b0, head_release};
      released_head <= released_head + {1'b0, frame_done};
      released_count <= released_count + {2'd0, head_release} - {2'd0, frame_done};
    end
  end

  always_ff @(posedge clk) begin
    if (head_release) begin
      released_end[released_tail] <= leave_end;
    end
  end

  // writer reads, seen once their data is in word_data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writer_taken <= 1'b0;
      writer_returned <= 1'b0;
    end else begin
      writer_taken <= read_valid && read_ready;
      writer_returned <= writer_taken;
    end
  end

  always_ff @(posedge clk) begin
    writer_taken_index <= read_index;
    writer_returned_end <= writer_taken_index + 7'd1;
  end

  // A released frame is freed as its writer reads it. Its first four
  // entries were copied from the head slot at the release and go with the
  // first read. Returns come in step with frame_done, so a return belongs to
  // the oldest released frame without one, and every frame left before it
  // is read or discarded even if it has not yet popped. Bit 7 of the entry
  // after the read is taken from that frame's end, fewer than 128 entries on.
  assign reading_end = released_end[released_head];
  assign read_progress = {reading_end[7] ^ (writer_returned_end > reading_end[6:0]), writer_returned_end[6:1]};

  // a frame that pops after the reads behind it have passed its end moves nothing
  assign front_end = pending_end[pending_head];
  assign pop_distance = front_end[7:1] - read_pair;
  assign pop_forward = pairs_ahead(pop_distance);

  // the read pointer is kept and sent in pairs of entries, rounded down
  always_ff @(posedge clk) begin
    if (clear) begin
      read_pair <= '0;
    end else if (writer_returned) begin
      read_pair <= read_progress;
    end else if (pop && pop_forward) begin
      read_pair <= front_end[7:1];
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

  // flush status, from a reset or the end of a run until both sides have
  // cleared. The rx side clears a few of its cycles after the core side, so
  // the flag is held for the same eight cycles that the handshake waits
  // before it lets the rx side run.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_before <= 1'b0;
      clear_age <= '0;
      lane_flushing <= 1'b1;
    end else begin
      run_before <= run;
      if (clear) begin
        clear_age <= 3'd1;
      end else if (clear_age == 3'(CLEAR_SETTLE - 1)) begin
        clear_age <= '0;
      end else if (clear_age != '0) begin
        clear_age <= clear_age + 3'd1;
      end
      if ((run_before && !run) || clear) begin
        lane_flushing <= 1'b1;
      end else if (clear_age == 3'(CLEAR_SETTLE - 1)) begin
        lane_flushing <= 1'b0;
      end
    end
  end

  // checks, from the first reset on
  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  release_active: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (head_release || head_discard) |-> run || run_before);
  release_single: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(head_release && head_discard));
  release_complete: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    leave |-> head_valid && head_complete);
  pending_space: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    leave |-> pending_count != 3'(PENDING_DEPTH) || pop);
  done_owner: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    frame_done |-> pending_count != 3'd0);
  read_owner: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    writer_returned |-> released_count != 3'd0);
  read_forward: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    writer_returned && !clear |-> pairs_ahead(read_progress - read_pair));
  read_in_front: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    writer_returned && pending_count != 3'd0 && !pending_discard[pending_head] && done_credit == 3'd0 |->
      reading_end == front_end);
  return_owner: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    return_valid && return_entry != 2'd0 |->
      (slot_assigned[0] && slot_base[0] == return_base) || (slot_assigned[1] && slot_base[1] == return_base)
      || (slot_assigned[2] && slot_base[2] == return_base));

endmodule
