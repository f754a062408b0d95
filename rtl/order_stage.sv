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
  input  logic [LANES-1:0] record_done,
  input  logic [LANES-1:0][4:0] record_done_queue,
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
  logic [LANES-1:0] rule_release;
  logic [LANES-1:0] rule_discard;
  logic [LANES-1:0] rule_leaving;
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
  logic [LANES-1:0] head_busy;
  logic [LANES-1:0] next_busy;
  logic [LANES-1:0] front_busy;
  logic [LANES-1:0][LANES-1:0] head_done_match;
  logic [LANES-1:0][LANES-1:0] next_done_match;
  logic [LANES-1:0] front_freed;
  logic [LANES-1:0] front_reserved;
  logic [LANES-1:0] front_closing;
  logic [LANES-1:0] release_source;
  logic [LANES-1:0][LANES-1:0] head_same_queue;
  logic [LANES-1:0][LANES-1:0] next_same_queue;
  logic [LANES-1:0] head_closing;
  logic [LANES-1:0] next_closing;
  logic [LANES-1:0][ORDER_BITS-1:0] watermark_order;
  logic [LANES-1:0][LANES-1:0] head_after;
  logic [LANES-1:0][LANES-1:0] watermark_past;
  logic [LANES-1:0][LANES-1:0] settled;
  logic [LANES-1:0][LANES-1:0] goes_before;

  logic [LANES-1:0] front_valid;
  logic [LANES-1:0] front_complete;
  logic [LANES-1:0] front_known;
  logic [LANES-1:0][4:0] front_queue;
  logic [LANES-1:0][63:0] front_timestamp;
  descriptor_t [LANES-1:0] front_descriptor;

  logic [LANES-1:0] visible;
  logic [LANES-1:0] drained;
  logic [LANES-1:0] candidate;
  logic [LANES-1:0] rejoining;
  logic [LANES-1:0] classify;
  logic [LANES-1:0] later_than_last;
  logic [LANES-1:0] compare_current;
  logic [LANES-1:0][63:0] compared_timestamp;
  logic [63:0] compared_last;
  logic [LANES-1:0] operands_current;
  logic [63:0] last_released;
  logic bound_clear;
  logic bound_steady;
  logic reset_seen;

  // The one-bit terms of the release rule read their own register copy of the release and the leave.
  // The leave also selects several hundred front bits, and their buffer tree must stay out of the
  // release loop. Synthesis keeps equal registers apart.
  assign leaving = release_lane | discard_lane;
  assign rule_leaving = rule_release | rule_discard;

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
    .head_leaving(leaving),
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
      front_valid[lane] = rule_leaving[lane] ? next_valid[lane] : head_valid[lane];
      front_complete[lane] = rule_leaving[lane] ? next_complete[lane] : head_complete[lane];
      front_known[lane] = rule_leaving[lane] ? next_known[lane] : head_known[lane];
      front_queue[lane] = leaving[lane] ? next_queue[lane] : head_queue[lane];
      front_timestamp[lane] = leaving[lane] ? next_timestamp[lane] : head_timestamp[lane];
      front_descriptor[lane] = leaving[lane] ? next_descriptor[lane] : head_descriptor[lane];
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
      visible[lane] = head_valid[lane] && !rule_leaving[lane];
      drained[lane] = lane_empty[lane] && !next_valid[lane] && (!head_valid[lane] || rule_leaving[lane]);
    end
  end

  // Pairwise compares modulo 2^ORDER_BITS. Both directions of a pair come from one subtraction, so they
  // agree. Each pair is compared head to head and with either side's next frame, and the leave picks
  // the result, so that the leave reaches no timestamp bit. Two lanes leave together only when one of
  // them discards, and a discarding lane takes no part in the compare.
  always_comb begin
    head_after = '0;
    watermark_past = '0;
    for (int first = 0; first < LANES; first++) begin
      for (int second = first + 1; second < LANES; second++) begin
        logic [ORDER_BITS-1:0] heads;
        logic [ORDER_BITS-1:0] second_next;
        logic [ORDER_BITS-1:0] first_next;
        logic sign;
        heads = head_order[second] - head_order[first];
        second_next = next_order[second] - head_order[first];
        first_next = head_order[second] - next_order[first];
        sign = rule_leaving[second] ? second_next[ORDER_BITS-1]
                                    : (rule_leaving[first] ? first_next[ORDER_BITS-1] : heads[ORDER_BITS-1]);
        head_after[second][first] = !sign;
        head_after[first][second] = sign;
      end
    end
    for (int other = 0; other < LANES; other++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (other != lane) begin
          logic [ORDER_BITS-1:0] margin;
          logic [ORDER_BITS-1:0] next_margin;
          margin = watermark_order[other] - head_order[lane];
          next_margin = watermark_order[other] - next_order[lane];
          watermark_past[other][lane] = rule_leaving[lane] ? !next_margin[ORDER_BITS-1] && next_margin != '0
                                                           : !margin[ORDER_BITS-1] && margin != '0;
        end
      end
    end
  end

  // queue compares for the head and the next frame
  // The reserved queue is compared with every head and next queue ahead, so that the release and the
  // leave only select at the end. The highest releasing lane is taken, as in the release outputs.
  always_comb begin
    for (int source = 0; source < LANES; source++) begin
      release_source[source] = rule_release[source];
      for (int above = source + 1; above < LANES; above++) begin
        release_source[source] = release_source[source] && !rule_release[above];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        head_same_queue[source][lane] = head_queue[source] == head_queue[lane];
        next_same_queue[source][lane] = head_queue[source] == next_queue[lane];
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      head_closing[lane] = close_pending && close_pending_queue == head_queue[lane];
      next_closing[lane] = close_pending && close_pending_queue == next_queue[lane];
    end
  end

  // queue state of each front, picked by the leave
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_busy[lane] = queue_busy[head_queue[lane]];
      next_busy[lane] = queue_busy[next_queue[lane]];
      front_busy[lane] = rule_leaving[lane] ? next_busy[lane] : head_busy[lane];
      front_reserved[lane] = 1'b0;
      for (int source = 0; source < LANES; source++) begin
        front_reserved[lane] = front_reserved[lane]
                               || (release_source[source] && (rule_leaving[lane] ? next_same_queue[source][lane]
                                                                                 : head_same_queue[source][lane]));
      end
      front_closing[lane] = rule_leaving[lane] ? next_closing[lane] : head_closing[lane];
    end
  end

  // A record that completes in this cycle frees its queue for a release decided in the same cycle,
  // which takes effect only after the last word is written. The queue compares come from registers,
  // so only the completion itself is late.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      front_freed[lane] = 1'b0;
      for (int writer = 0; writer < LANES; writer++) begin
        head_done_match[lane][writer] = record_done_queue[writer] == head_queue[lane];
        next_done_match[lane][writer] = record_done_queue[writer] == next_queue[lane];
        front_freed[lane] = front_freed[lane]
                            || (record_done[writer] && (rule_leaving[lane] ? next_done_match[lane][writer]
                                                                           : head_done_match[lane][writer]));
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

  // release rule
  // settled belongs to the head, so it does not speak for the next frame of a lane whose head leaves
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        goes_before[lane][other] = other == lane
                                   || !lane_active[other]
                                   || (settled[other][lane] && !rule_leaving[lane])
                                   || (front_valid[other] && !rejoining[other] && !settled[lane][other]
                                       && head_after[other][lane])
                                   || (drained[other] && watermark_past[other][lane]);
      end
      candidate[lane] = table_ready && lane_active[lane] && !rejoining[lane] && front_valid[lane]
                        && front_complete[lane] && front_known[lane] && writer_ready[lane]
                        && (!front_busy[lane] || front_freed[lane]) && !front_reserved[lane] && !front_closing[lane];
      release_next[lane] = candidate[lane] && &goes_before[lane];
    end
  end

  // The bound is cleared while no lane is in ordering, because a lane that joins later brings no
  // frame older than the last release unless mac_time was set back meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound_clear <= 1'b0;
    end else begin
      bound_clear <= lane_active == '0 && !reserve_valid;
    end
  end

  assign bound_steady = !reserve_valid && !bound_clear;

  // rejoin filter on all 64 bits. The heads' timestamps come from across the strip, so the
  // operands are registered beside the compare first, and a result counts only if neither the
  // head nor the last released timestamp changed over the two cycles.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      compared_timestamp[lane] <= head_timestamp[lane];
      operands_current[lane] <= visible[lane] && bound_steady;
      later_than_last[lane] <= compared_timestamp[lane] > compared_last;
      compare_current[lane] <= operands_current[lane] && visible[lane] && bound_steady;
    end
    compared_last <= last_released;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      classify[lane] = rejoining[lane] && lane_active[lane] && visible[lane] && compare_current[lane] && bound_steady;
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
      rule_release <= '0;
      rule_discard <= '0;
      last_released <= '0;
    end else begin
      release_lane <= release_next;
      discard_lane <= discard_next;
      rule_release <= release_next;
      rule_discard <= discard_next;
      if (reserve_valid) begin
        last_released <= released_timestamp;
      end else if (bound_clear) begin
        last_released <= '0;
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

  rule_copy: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    rule_release == release_lane && rule_discard == discard_lane);

  release_in_order: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    reserve_valid |-> released_timestamp >= last_released);

endmodule
