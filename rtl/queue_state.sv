module queue_state
  import surigao_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [19:0] timeout_cycles,

  // reservation at release
  input  logic reserve_valid,
  input  logic [4:0] reserve_queue,
  input  logic [6:0] reserve_words,
  input  logic [5:0] reserve_pointer,
  output logic [QUEUES-1:0] queue_busy,
  output logic [QUEUES-1:0][5:0] queue_pointer,
  output logic close_pending,
  output logic [4:0] close_pending_queue,

  // lane writers
  input  logic [LANES-1:0] segment_done,
  input  logic [LANES-1:0][5:0] segment_done_index,
  input  logic [LANES-1:0] record_done,
  input  logic [LANES-1:0][4:0] record_done_queue,
  output logic [SEGMENTS-1:0] segment_open,

  // flush gather
  output logic flush_valid,
  output logic [5:0] flush_segment,
  output logic [5:0] flush_words,
  input  logic flush_ready,
  input  logic segment_freed,
  input  logic [5:0] segment_freed_index,

  // events
  output logic timeout_closed
);

  logic [QUEUES-1:0][5:0] pointer;
  logic [19:0] cycle_count;
  logic [QUEUES-1:0][19:0] deadline;
  logic [QUEUES-1:0] armed;
  logic [QUEUES-1:0] expired;

  logic [QUEUES-1:0] busy_next;
  logic [QUEUES-1:0] reserved;
  logic [QUEUES-1:0] ended;

  logic [5:0] reserve_end;
  logic reserve_arms;
  logic reserve_disarms;

  logic [QUEUES-1:0] closable;
  logic [QUEUES-1:0] selectable;
  logic candidate_valid;
  logic [4:0] candidate_queue;
  logic close_valid;
  logic [4:0] close_queue;
  logic [5:0] close_pointer;

  logic [5:0] done_index;
  logic push_valid;
  logic [10:0] push_entry;
  logic [10:0] close_list [SEGMENTS];
  logic [6:0] list_head;
  logic [6:0] list_tail;
  logic list_empty;
  logic front_load;
  logic front_bypass;
  logic reset_seen;

  // reservation from the pointer that the ordering stage read ahead. The timer starts when a record
  // takes word 0 of the segment it ends in, and stops when a record ends on a segment boundary.
  assign queue_pointer = pointer;
  assign reserve_end = reserve_pointer + reserve_words[5:0];
  assign reserve_disarms = reserve_end[4:0] == 5'd0;
  assign reserve_arms = reserve_words >= {2'b00, reserve_end[4:0]};

  // timeout deadlines against one free-running count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 20'd1;
    end
  end

  // timeout candidate, picked from registers a cycle ahead to keep the release out of the choice
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      closable[queue] = armed[queue] && expired[queue] && !queue_busy[queue];
    end
  end

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      selectable[queue] = closable[queue] && !(close_valid && close_queue == 5'(queue));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= selectable != '0;
    end
    for (int queue = QUEUES - 1; queue >= 0; queue--) begin
      if (selectable[queue]) begin
        candidate_queue <= 5'(queue);
      end
    end
  end

  // a release to the queue in the same cycle wins, and the timeout waits for that record
  assign close_valid = candidate_valid && closable[candidate_queue] && timeout_cycles != 20'd0
                       && !(reserve_valid && reserve_queue == candidate_queue) && segment_done == '0;
  assign close_queue = candidate_queue;
  assign close_pointer = pointer[candidate_queue];

  // the ordering stage holds releases to this queue for a cycle
  assign close_pending = candidate_valid;
  assign close_pending_queue = candidate_queue;

  always_ff @(posedge clk) begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (!rst_n) begin
        pointer[queue] <= '0;
        armed[queue] <= 1'b0;
      end else if (reserve_valid && reserve_queue == 5'(queue)) begin
        pointer[queue] <= reserve_end;
        if (reserve_disarms) begin
          armed[queue] <= 1'b0;
        end else if (reserve_arms) begin
          armed[queue] <= timeout_cycles != 20'd0;
          deadline[queue] <= cycle_count + timeout_cycles;
        end
      end else if (close_valid && close_queue == 5'(queue)) begin
        pointer[queue] <= {!pointer[queue][5], 5'd0};
        armed[queue] <= 1'b0;
      end
    end
  end

  // a record that continues the same segment leaves its deadline running
  always_ff @(posedge clk) begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (!rst_n) begin
        expired[queue] <= 1'b0;
      end else if (reserve_valid && reserve_queue == 5'(queue) && (reserve_disarms || reserve_arms)) begin
        expired[queue] <= 1'b0;
      end else if (close_valid && close_queue == 5'(queue)) begin
        expired[queue] <= 1'b0;
      end else if (armed[queue] && cycle_count == deadline[queue]) begin
        expired[queue] <= 1'b1;
      end
    end
  end

  // One record in flight per queue, from its reservation until its last word is accepted by its
  // bank. The ordering stage takes a completion in its own cycle, so the busy flag is registered.
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      reserved[queue] = reserve_valid && reserve_queue == 5'(queue);
      ended[queue] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        ended[queue] = ended[queue] || (record_done[lane] && record_done_queue[lane] == 5'(queue));
      end
      busy_next[queue] = reserved[queue] || (queue_busy[queue] && !ended[queue]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_busy <= '0;
    end else begin
      queue_busy <= busy_next;
    end
  end

  // segment states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_open <= '1;
    end else begin
      if (segment_freed) begin
        segment_open[segment_freed_index] <= 1'b1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (segment_done[lane]) begin
          segment_open[segment_done_index[lane]] <= 1'b0;
        end
      end
      if (close_valid) begin
        segment_open[{close_queue, close_pointer[5]}] <= 1'b0;
      end
    end
  end

  // closed segments in close order. A segment is listed at most once, so 64 entries never overflow.
  // Word 31 of every segment lies in bank 7, which grants one write per cycle to either write port, so
  // at most one writer reports a full segment in a cycle. The bank's posted-write register would let a
  // second word 31 in, which this list does not take.
  always_comb begin
    done_index = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (segment_done[lane]) begin
        done_index = segment_done_index[lane];
      end
    end
    push_valid = segment_done != '0 || close_valid;
    push_entry = {close_queue, close_pointer[5], close_pointer[4:0] - 5'd1};
    if (segment_done != '0) begin
      push_entry = {done_index, 5'd31};
    end
  end

  // the entry offered to flush_gather sits in its own register
  assign list_empty = list_head == list_tail;
  assign front_load = !flush_valid || flush_ready;
  assign front_bypass = front_load && list_empty && push_valid;

  always_ff @(posedge clk) begin
    if (push_valid && !front_bypass) begin
      close_list[list_tail[5:0]] <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_head <= '0;
      list_tail <= '0;
      flush_valid <= 1'b0;
    end else begin
      if (push_valid && !front_bypass) begin
        list_tail <= list_tail + 7'd1;
      end
      if (front_load) begin
        flush_valid <= !list_empty || push_valid;
        if (!list_empty) begin
          list_head <= list_head + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (front_load) begin
      if (!list_empty) begin
        flush_segment <= close_list[list_head[5:0]][10:5];
        flush_words <= {1'b0, close_list[list_head[5:0]][4:0]} + 6'd1;
      end else begin
        flush_segment <= push_entry[10:5];
        flush_words <= {1'b0, push_entry[4:0]} + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_closed <= 1'b0;
    end else begin
      timeout_closed <= close_valid;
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

  pointer_current: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    reserve_valid |-> reserve_pointer == pointer[reserve_queue]);

  one_in_flight: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    reserve_valid |-> !queue_busy[reserve_queue]);

  close_single: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (segment_done & (segment_done - 1'b1)) == '0);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    done_in_flight: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      record_done[lane] |-> queue_busy[record_done_queue[lane]]);
  end

endmodule
