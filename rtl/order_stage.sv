module order_stage
  import surigao_pkg::*;
#(
  parameter int ORDER_BITS = WATERMARK_BITS
) (
  input  logic clk,
  input  logic rst_n,

  // lane buffers
  input  logic [LANES-1:0] lane_active,
  input  logic [LANES-1:0] lane_empty,
  input  logic [LANES-1:0][WATERMARK_BITS-1:0] watermark,
  input  logic [LANES-1:0] head_valid,
  input  logic [LANES-1:0] head_complete,
  input  logic [LANES-1:0] head_described,
  input  logic [LANES-1:0][63:0] head_timestamp,
  input  descriptor_t [LANES-1:0] head_descriptor,
  input  logic [LANES-1:0] next_valid,
  input  logic [LANES-1:0] next_complete,
  input  logic [LANES-1:0] next_described,
  input  logic [LANES-1:0][63:0] next_timestamp,
  input  descriptor_t [LANES-1:0] next_descriptor,
  input  logic [LANES-1:0] last_described,
  input  descriptor_t [LANES-1:0] last_descriptor,
  output logic [LANES-1:0] head_release,
  output logic [LANES-1:0] head_discard,

  // lane writers
  input  logic [LANES-1:0] writer_ready,
  output logic [LANES-1:0] writer_start,
  output header_t [LANES-1:0] lane_header,
  output logic [LANES-1:0][5:0] lane_pointer,

  // queue state
  input  logic [QUEUES-1:0] queue_busy,
  input  logic [QUEUES-1:0][5:0] queue_pointer,
  input  logic close_pending,
  input  logic [4:0] close_pending_queue,
  output logic reserve_valid,
  output logic [4:0] reserve_queue,
  output logic [6:0] reserve_words,
  output logic [5:0] reserve_pointer,

  // indirection table access from the register port
  input  logic table_request,
  input  logic table_write,
  input  logic [7:0] table_index,
  input  logic [31:0] table_write_data,
  output logic table_done,
  output logic [31:0] table_read_data,
  output logic table_ready,

  // events
  output logic [LANES-1:0] record_released,
  output logic [LANES-1:0] stale_discarded
);

  logic [LANES-1:0] release_lane;
  logic [LANES-1:0] discard_lane;
  logic [LANES-1:0] leaving;
  logic [LANES-1:0] front_leaving;
  logic [LANES-1:0] release_next;
  logic [LANES-1:0] discard_next;

  logic [LANES-1:0][9:0] head_hash;
  logic [LANES-1:0][9:0] slot_hash;
  logic [LANES-1:0][9:0] last_hash;
  logic [LANES-1:0][4:0] head_queue;
  logic [LANES-1:0] head_known;
  logic [LANES-1:0][4:0] next_queue;
  logic [LANES-1:0] next_known;
  logic [LANES-1:0][6:0] head_words;
  logic [63:0] released_timestamp;

  logic [LANES-1:0][ORDER_BITS-1:0] head_order;
  logic [LANES-1:0][ORDER_BITS-1:0] next_order;
  logic [LANES-1:0][ORDER_BITS-1:0] watermark_order;
  logic [LANES-1:0][LANES-1:0] watermark_past;
  logic [LANES-1:0][LANES-1:0] settled;

  // indexed [lane][other][lane leaves][other leaves]
  logic [LANES-1:0][LANES-1:0][1:0] watermark_past_either;
  logic [LANES-1:0][LANES-1:0][1:0][1:0] after_either;
  logic [LANES-1:0][LANES-1:0][1:0][1:0] goes_before_either;
  logic [LANES-1:0][1:0] drained_either;
  logic [LANES-1:0][1:0] reserved_either;
  logic [LANES-1:0][1:0] candidate_either;
  logic [LANES-1:0][1:0] release_either;

  logic [LANES-1:0][4:0] front_queue;
  logic [LANES-1:0][63:0] front_timestamp;
  descriptor_t [LANES-1:0] front_descriptor;

  logic [LANES-1:0] visible;
  logic [LANES-1:0] drained;
  logic [LANES-1:0] rejoining;
  logic [LANES-1:0] classify;
  logic [LANES-1:0] later_than_last;
  logic [LANES-1:0] compare_current;
  logic [LANES-1:0][63:0] compared_timestamp;
  logic [63:0] compared_last;
  logic [LANES-1:0] operands_current;
  logic [63:0] last_released;
  logic reset_seen;

  // front_leaving is a copy of leaving from registers of its own. It drives the wide front muxes, so
  // that leaving keeps a small fanout for the release decision. Keep both registers.
  assign leaving = release_lane | discard_lane;

  // queue lookups
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_hash[lane] = head_descriptor[lane].hash[9:0];
      slot_hash[lane] = next_descriptor[lane].hash[9:0];
      last_hash[lane] = last_descriptor[lane].hash[9:0];
    end
  end

  order_lookup lookup (
    .clk(clk),
    .rst_n(rst_n),
    .lane_active(lane_active),
    .head_valid(head_valid),
    .head_described(head_described),
    .head_hash(head_hash),
    .next_valid(next_valid),
    .next_described(next_described),
    .next_hash(slot_hash),
    .last_described(last_described),
    .last_hash(last_hash),
    .head_leaving(front_leaving),
    .head_queue(head_queue),
    .head_known(head_known),
    .next_queue(next_queue),
    .next_known(next_known),
    .table_request(table_request),
    .table_write(table_write),
    .table_index(table_index),
    .table_write_data(table_write_data),
    .table_done(table_done),
    .table_read_data(table_read_data),
    .table_ready(table_ready)
  );

  // front of each lane: the head, or the next frame while the head leaves, so a lane can be released
  // in the cycle after its last release and the other lanes compare against its next frame
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      front_queue[lane] = front_leaving[lane] ? next_queue[lane] : head_queue[lane];
      front_timestamp[lane] = front_leaving[lane] ? next_timestamp[lane] : head_timestamp[lane];
      front_descriptor[lane] = front_leaving[lane] ? next_descriptor[lane] : head_descriptor[lane];
    end
  end

  // the watermark is registered here, which is safe because an older watermark is still a lower bound
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      watermark_order[lane] <= watermark[lane][ORDER_BITS-1:0];
      head_words[lane] <= 7'd1 + front_descriptor[lane].length[10:4] + 7'(|front_descriptor[lane].length[3:0]);
    end
  end

  // start pointer of each front's queue, read while the frame waits so that the release path does not
  // pass the queue muxes. It holds because no frame is released in the cycle after its queue was
  // reserved or closed.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_pointer[lane] <= queue_pointer[front_queue[lane]];
    end
  end

  // lane state
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_order[lane] = head_timestamp[lane][ORDER_BITS-1:0];
      next_order[lane] = next_timestamp[lane][ORDER_BITS-1:0];
      visible[lane] = head_valid[lane] && !front_leaving[lane];
      drained[lane] = lane_empty[lane] && !next_valid[lane] && (!head_valid[lane] || front_leaving[lane]);
    end
  end

  // Every term of the release rule is formed twice for each lane, once with its head in front and once
  // with its next frame in front, from registered inputs only. The leave picks among them in the last
  // two levels, because its registers otherwise drive a wide buffer tree ahead of the compares.

  // pairwise order modulo 2^ORDER_BITS
  // Both directions of a pair come from one subtraction, so they agree. When both lanes leave, the
  // second lane's next frame is compared with the first lane's head. Two lanes leave together only
  // when one of them discards, and a discarding lane takes no part in the compare.
  // The compares with a next frame subtract in the reverse order and correct the sign. With a shared
  // operand, synthesis merges the subtractions and moves the leave select onto their operands.
  localparam logic [ORDER_BITS-1:0] HALF_RANGE = {1'b1, {(ORDER_BITS-1){1'b0}}};

  always_comb begin
    after_either = '0;
    for (int first = 0; first < LANES; first++) begin
      for (int second = first + 1; second < LANES; second++) begin
        logic [ORDER_BITS-1:0] heads;
        logic [ORDER_BITS-1:0] second_next_reversed;
        logic [ORDER_BITS-1:0] first_next_reversed;
        logic heads_sign;
        logic second_next_sign;
        logic first_next_sign;
        heads = head_order[second] - head_order[first];
        second_next_reversed = head_order[first] - next_order[second];
        first_next_reversed = next_order[first] - head_order[second];
        heads_sign = heads[ORDER_BITS-1];
        second_next_sign = (!second_next_reversed[ORDER_BITS-1] && second_next_reversed != '0)
                           || second_next_reversed == HALF_RANGE;
        first_next_sign = (!first_next_reversed[ORDER_BITS-1] && first_next_reversed != '0)
                          || first_next_reversed == HALF_RANGE;
        for (int first_leaves = 0; first_leaves < 2; first_leaves++) begin
          for (int second_leaves = 0; second_leaves < 2; second_leaves++) begin
            logic sign;
            sign = second_leaves != 0 ? second_next_sign : (first_leaves != 0 ? first_next_sign : heads_sign);
            after_either[second][first][second_leaves][first_leaves] = !sign;
            after_either[first][second][first_leaves][second_leaves] = sign;
          end
        end
      end
    end
  end

  // watermark of lane other past the front of lane
  always_comb begin
    watermark_past_either = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        if (other != lane) begin
          logic [ORDER_BITS-1:0] margin;
          logic [ORDER_BITS-1:0] next_margin_reversed;
          margin = watermark_order[other] - head_order[lane];
          next_margin_reversed = next_order[lane] - watermark_order[other];
          watermark_past_either[lane][other][0] = !margin[ORDER_BITS-1] && margin != '0;
          watermark_past_either[lane][other][1] = next_margin_reversed[ORDER_BITS-1]
                                                  && next_margin_reversed != HALF_RANGE;
        end
      end
    end
  end

  always_comb begin
    for (int other = 0; other < LANES; other++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        watermark_past[other][lane] = watermark_past_either[lane][other][front_leaving[lane]];
      end
    end
  end

  // settled is set once lane other is drained with its watermark past the head of lane. Every frame of
  // lane other then comes after that head, and the bit keeps the order through a hold longer than half
  // the compare range.
  always_ff @(posedge clk) begin
    for (int other = 0; other < LANES; other++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!rst_n || other == lane) begin
          settled[other][lane] <= 1'b0;
        end else begin
          settled[other][lane] <= lane_active[other] && lane_active[lane] && visible[lane]
                                  && (settled[other][lane] || (drained[other] && watermark_past[other][lane]));
        end
      end
    end
  end

  // queue reserved in this cycle, compared with every releasing lane so that the release reaches no queue mux
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      reserved_either[lane] = '0;
      for (int source = 0; source < LANES; source++) begin
        if (release_lane[source]) begin
          reserved_either[lane][0] = head_queue[lane] == head_queue[source];
          reserved_either[lane][1] = next_queue[lane] == head_queue[source];
        end
      end
    end
  end

  // lane can go with either front
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      drained_either[lane][0] = lane_empty[lane] && !next_valid[lane] && !head_valid[lane];
      drained_either[lane][1] = lane_empty[lane] && !next_valid[lane];
      candidate_either[lane][0] = table_ready && lane_active[lane] && !rejoining[lane] && writer_ready[lane]
                                  && head_valid[lane] && head_complete[lane] && head_known[lane]
                                  && !queue_busy[head_queue[lane]]
                                  && !reserved_either[lane][0]
                                  && !(close_pending && close_pending_queue == head_queue[lane]);
      candidate_either[lane][1] = table_ready && lane_active[lane] && !rejoining[lane] && writer_ready[lane]
                                  && next_valid[lane] && next_complete[lane] && next_known[lane]
                                  && !queue_busy[next_queue[lane]]
                                  && !reserved_either[lane][1]
                                  && !(close_pending && close_pending_queue == next_queue[lane]);
    end
  end

  // release rule
  // settled belongs to the head, so it does not speak for the next frame of a lane whose head leaves
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        for (int lane_leaves = 0; lane_leaves < 2; lane_leaves++) begin
          for (int other_leaves = 0; other_leaves < 2; other_leaves++) begin
            logic other_valid;
            other_valid = other_leaves != 0 ? next_valid[other] : head_valid[other];
            goes_before_either[lane][other][lane_leaves][other_leaves] =
                other == lane
                || !lane_active[other]
                || (settled[other][lane] && lane_leaves == 0)
                || (other_valid && !rejoining[other] && !settled[lane][other]
                    && after_either[other][lane][other_leaves][lane_leaves])
                || (drained_either[other][other_leaves] && watermark_past_either[lane][other][lane_leaves]);
          end
        end
      end
    end
  end

  // late select by the leave
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int lane_leaves = 0; lane_leaves < 2; lane_leaves++) begin
        release_either[lane][lane_leaves] = candidate_either[lane][lane_leaves];
        for (int other = 0; other < LANES; other++) begin
          release_either[lane][lane_leaves] = release_either[lane][lane_leaves]
                                              && goes_before_either[lane][other][lane_leaves][leaving[other]];
        end
      end
      release_next[lane] = release_either[lane][leaving[lane]];
    end
  end

  // rejoin filter on all 64 bits. The heads' timestamps come from across the strip, so the
  // operands are registered beside the compare first, and a result counts only if neither the
  // head nor the last released timestamp changed over the two cycles.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      compared_timestamp[lane] <= head_timestamp[lane];
      operands_current[lane] <= visible[lane] && !reserve_valid;
      later_than_last[lane] <= compared_timestamp[lane] > compared_last;
      compare_current[lane] <= operands_current[lane] && visible[lane] && !reserve_valid;
    end
    compared_last <= last_released;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      classify[lane] = rejoining[lane] && lane_active[lane] && visible[lane] && compare_current[lane] && !reserve_valid;
      discard_next[lane] = classify[lane] && head_complete[lane] && !later_than_last[lane];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n || !lane_active[lane]) begin
        rejoining[lane] <= 1'b1;
      end else if (classify[lane] && later_than_last[lane]) begin
        rejoining[lane] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_lane <= '0;
      discard_lane <= '0;
      front_leaving <= '0;
      last_released <= '0;
    end else begin
      release_lane <= release_next;
      discard_lane <= discard_next;
      front_leaving <= release_next | discard_next;
      if (reserve_valid) begin
        last_released <= released_timestamp;
      end
    end
  end

  // record header of each lane's front, which its writer copies while it waits
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_header[lane].timestamp = front_timestamp[lane];
      lane_header[lane].hash = front_descriptor[lane].hash;
      lane_header[lane].length = front_descriptor[lane].length;
      lane_header[lane].queue = front_queue[lane];
      lane_header[lane].reserved = 1'b0;
      lane_header[lane].lane = 2'(lane);
      lane_header[lane].status = front_descriptor[lane].status;
    end
  end

  // release outputs
  always_comb begin
    released_timestamp = '0;
    reserve_queue = '0;
    reserve_words = '0;
    reserve_pointer = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (release_lane[lane]) begin
        released_timestamp = head_timestamp[lane];
        reserve_queue = head_queue[lane];
        reserve_words = head_words[lane];
        reserve_pointer = lane_pointer[lane];
      end
    end
  end

  assign reserve_valid = |release_lane;
  assign head_release = release_lane;
  assign writer_start = release_lane;
  assign record_released = release_lane;
  assign head_discard = discard_lane;
  assign stale_discarded = discard_lane;

  // checks, from the first reset on
  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  release_single: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (release_next & (release_next - 1'b1)) == '0);

  release_in_order: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    reserve_valid |-> released_timestamp >= last_released);

endmodule
