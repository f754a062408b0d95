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
  input  logic [LANES-1:0][63:0] head_timestamp,
  input  descriptor_t [LANES-1:0] head_descriptor,
  input  logic [LANES-1:0] next_valid,
  input  logic [LANES-1:0] next_complete,
  input  logic [LANES-1:0][31:0] next_hash,
  output logic [LANES-1:0] head_release,
  output logic [LANES-1:0] head_discard,

  // lane writers
  input  logic [LANES-1:0] writer_ready,
  output logic [LANES-1:0] writer_start,
  output header_t writer_header,

  // queue state
  input  logic [QUEUES-1:0] queue_busy,
  input  logic [QUEUES-1:0][5:0] queue_pointer,
  input  logic [SEGMENTS-1:0] segment_open,
  input  logic close_pending,
  input  logic [4:0] close_pending_queue,
  output logic reserve_valid,
  output logic [4:0] reserve_queue,
  output logic [6:0] reserve_words,
  output logic [5:0] reserve_pointer,
  output logic reserve_open,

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
  logic [LANES-1:0] release_next;
  logic [LANES-1:0] discard_next;

  logic [LANES-1:0][9:0] head_hash;
  logic [LANES-1:0][9:0] slot_hash;
  logic [LANES-1:0][4:0] head_queue;
  logic [LANES-1:0] head_known;
  logic [LANES-1:0][6:0] head_words;
  logic [LANES-1:0][5:0] lane_pointer;
  logic [LANES-1:0] lane_open;

  logic [LANES-1:0][ORDER_BITS-1:0] head_order;
  logic [LANES-1:0][ORDER_BITS-1:0] watermark_order;
  logic [LANES-1:0][LANES-1:0] head_after;
  logic [LANES-1:0][LANES-1:0] watermark_past;
  logic [LANES-1:0][LANES-1:0] settled;
  logic [LANES-1:0][LANES-1:0] goes_before;

  logic [LANES-1:0] visible;
  logic [LANES-1:0] drained;
  logic [LANES-1:0] candidate;
  logic [LANES-1:0] rejoining;
  logic [LANES-1:0] classify;
  logic [LANES-1:0] later_than_last;
  logic [LANES-1:0] compare_current;
  logic [63:0] last_released;

  assign leaving = release_lane | discard_lane;

  // queue lookups
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_hash[lane] = head_descriptor[lane].hash[9:0];
      slot_hash[lane] = next_hash[lane][9:0];
    end
  end

  order_lookup lookup (
    .clk(clk),
    .rst_n(rst_n),
    .lane_active(lane_active),
    .head_valid(head_valid),
    .head_complete(head_complete),
    .head_hash(head_hash),
    .next_valid(next_valid),
    .next_complete(next_complete),
    .next_hash(slot_hash),
    .head_leaving(leaving),
    .head_queue(head_queue),
    .head_known(head_known),
    .table_request(table_request),
    .table_write(table_write),
    .table_index(table_index),
    .table_write_data(table_write_data),
    .table_done(table_done),
    .table_read_data(table_read_data),
    .table_ready(table_ready)
  );

  // the watermark is registered here, which is safe because an older watermark is still a lower bound
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      watermark_order[lane] <= watermark[lane][ORDER_BITS-1:0];
      head_words[lane] <= 7'd1 + head_descriptor[lane].length[10:4] + 7'(|head_descriptor[lane].length[3:0]);
    end
  end

  // start pointer and segment state of each head's queue, read while the head waits so that the release
  // path does not pass the queue muxes. They hold because no head is released in the cycle after its
  // queue was reserved or closed.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_pointer[lane] <= queue_pointer[head_queue[lane]];
      lane_open[lane] <= segment_open[{head_queue[lane], queue_pointer[head_queue[lane]][5]}];
    end
  end

  // lane state
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_order[lane] = head_timestamp[lane][ORDER_BITS-1:0];
      visible[lane] = head_valid[lane] && !leaving[lane];
      drained[lane] = lane_empty[lane] && !next_valid[lane] && (!head_valid[lane] || leaving[lane]);
    end
  end

  // pairwise compares modulo 2^ORDER_BITS, with one subtraction per pair so that both directions agree
  always_comb begin
    head_after = '0;
    watermark_past = '0;
    for (int first = 0; first < LANES; first++) begin
      for (int second = first + 1; second < LANES; second++) begin
        logic [ORDER_BITS-1:0] difference;
        difference = head_order[second] - head_order[first];
        head_after[second][first] = !difference[ORDER_BITS-1];
        head_after[first][second] = difference[ORDER_BITS-1];
      end
    end
    for (int other = 0; other < LANES; other++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (other != lane) begin
          logic [ORDER_BITS-1:0] margin;
          margin = watermark_order[other] - head_order[lane];
          watermark_past[other][lane] = !margin[ORDER_BITS-1] && margin != '0;
        end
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
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        goes_before[lane][other] = other == lane
                                   || !lane_active[other]
                                   || settled[other][lane]
                                   || (visible[other] && !rejoining[other] && !settled[lane][other]
                                       && head_after[other][lane])
                                   || (drained[other] && watermark_past[other][lane]);
      end
      candidate[lane] = table_ready && lane_active[lane] && !rejoining[lane] && visible[lane]
                        && head_complete[lane] && head_known[lane] && writer_ready[lane]
                        && !queue_busy[head_queue[lane]]
                        && !(reserve_valid && reserve_queue == head_queue[lane])
                        && !(close_pending && close_pending_queue == head_queue[lane]);
      release_next[lane] = candidate[lane] && &goes_before[lane];
    end
  end

  // rejoin filter on all 64 bits. The compare is registered and counts only if neither the head nor
  // the last released timestamp has changed since.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      later_than_last[lane] <= head_timestamp[lane] > last_released;
      compare_current[lane] <= visible[lane] && !reserve_valid;
    end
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
      last_released <= '0;
    end else begin
      release_lane <= release_next;
      discard_lane <= discard_next;
      if (reserve_valid) begin
        last_released <= writer_header.timestamp;
      end
    end
  end

  // release outputs
  always_comb begin
    writer_header = '0;
    reserve_queue = '0;
    reserve_words = '0;
    reserve_pointer = '0;
    reserve_open = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (release_lane[lane]) begin
        writer_header.timestamp = head_timestamp[lane];
        writer_header.hash = head_descriptor[lane].hash;
        writer_header.length = head_descriptor[lane].length;
        writer_header.queue = head_queue[lane];
        writer_header.lane = 2'(lane);
        writer_header.status = head_descriptor[lane].status;
        reserve_queue = head_queue[lane];
        reserve_words = head_words[lane];
        reserve_pointer = lane_pointer[lane];
        reserve_open = lane_open[lane];
      end
    end
  end

  assign reserve_valid = |release_lane;
  assign head_release = release_lane;
  assign writer_start = release_lane;
  assign record_released = release_lane;
  assign head_discard = discard_lane;
  assign stale_discarded = discard_lane;

  // checks
  release_single: assert property (@(posedge clk) disable iff (!rst_n) (release_next & (release_next - 1'b1)) == '0);

  release_in_order: assert property (@(posedge clk) disable iff (!rst_n)
    reserve_valid |-> writer_header.timestamp >= last_released);

endmodule
