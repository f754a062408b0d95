module lane_sources
  import surigao_pkg::*;
  import order_bench_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  longint now,
  input  logic [LANES-1:0] active,
  input  logic [LANES-1:0][47:0] watermark_in,

  output logic [LANES-1:0] lane_active,
  output logic [LANES-1:0] lane_empty,
  output logic [LANES-1:0][WATERMARK_BITS-1:0] watermark,
  output logic [LANES-1:0] head_valid,
  output logic [LANES-1:0] head_complete,
  output logic [LANES-1:0] head_described,
  output logic [LANES-1:0][63:0] head_timestamp,
  output descriptor_t [LANES-1:0] head_descriptor,
  output logic [LANES-1:0][6:0] head_base,
  output logic [LANES-1:0][511:0] head_beats,
  output logic [LANES-1:0] next_valid,
  output logic [LANES-1:0] next_complete,
  output logic [LANES-1:0] next_described,
  output logic [LANES-1:0][63:0] next_timestamp,
  output descriptor_t [LANES-1:0] next_descriptor,
  input  logic [LANES-1:0] head_release,
  input  logic [LANES-1:0] head_discard,

  input  logic [LANES-1:0] read_valid,
  input  logic [LANES-1:0][6:0] read_index,
  output logic [LANES-1:0] read_ready,
  output logic [LANES-1:0][127:0] read_data,
  input  logic [LANES-1:0] frame_done,
  input  logic [LANES-1:0] writer_busy,

  output int head_id [LANES]
);

  // knobs set by the bench
  int fill_cycles [LANES];
  int read_block_percent;
  int errors;

  frame_t waiting [LANES][$];
  frame_t slot [LANES][2];
  bit slot_valid [LANES][2];
  frame_t reading [LANES][$];
  int read_next [LANES][$];
  int fill_left [LANES];
  bit filling [LANES];
  logic [127:0] entry [LANES][128];
  int allocate [LANES];
  int used [LANES];
  logic [LANES-1:0][127:0] read_stage;
  logic [LANES-1:0][6:0] slot_base_out [2];
  logic [LANES-1:0][511:0] slot_beats_out [2];

  function automatic int entries_of(frame_t frame);
    return data_words(frame.length) < 2 ? 2 : data_words(frame.length);
  endfunction

  function automatic void add(ref frame_t frame);
    int words;
    words = entries_of(frame);
    frame.base = allocate[frame.lane];
    for (int word = 0; word < words; word++) begin
      entry[frame.lane][(frame.base + word) % 128] = frame_word(frame.id, word);
    end
    allocate[frame.lane] = (allocate[frame.lane] + words) % 128;
    used[frame.lane] += words;
    if (used[frame.lane] > 128) begin
      $error("lane %0d: bench overfilled the lane buffer", frame.lane);
      errors++;
    end
    waiting[frame.lane].push_back(frame);
  endfunction

  function automatic void clear();
    for (int lane = 0; lane < LANES; lane++) begin
      waiting[lane].delete();
      reading[lane].delete();
      slot_valid[lane][0] = 0;
      slot_valid[lane][1] = 0;
      filling[lane] = 0;
      allocate[lane] = 0;
      used[lane] = 0;
      read_next[lane].delete();
    end
  endfunction

  function automatic descriptor_t describe(frame_t frame, bit complete);
    descriptor_t result;
    result.reserved = '0;
    result.status = 8'(frame.status);
    result.length = 16'(frame.length);
    result.hash = frame.hash;
    if (!complete) begin
      result.status = 8'hff;
      result.length = 16'hffff;
      result.hash = ~frame.hash;
    end
    return result;
  endfunction

  initial begin
    read_block_percent = 0;
    errors = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      fill_cycles[lane] = 2;
    end
    clear();
  end

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      bit port_busy;
      bit complete;
      frame_t frame;

      if (!rst_n || !active[lane]) begin
        waiting[lane].delete();
        slot_valid[lane][0] = 0;
        slot_valid[lane][1] = 0;
        filling[lane] = 0;
      end else begin

        // slot 0 leaves
        if (head_release[lane] || head_discard[lane]) begin
          if (!slot_valid[lane][0]) begin
            $error("lane %0d: release or discard of an empty head slot", lane);
            errors++;
          end else if (head_release[lane] && slot[lane][0].complete_at > now) begin
            $error("lane %0d: incomplete frame %0d released", lane, slot[lane][0].id);
            errors++;
          end else if (head_release[lane]) begin
            reading[lane].push_back(slot[lane][0]);
            read_next[lane].push_back(4);
          end else begin
            used[lane] -= entries_of(slot[lane][0]);
          end
          slot[lane][0] = slot[lane][1];
          slot_valid[lane][0] = slot_valid[lane][1];
          slot_valid[lane][1] = 0;
        end

        // head prefetch
        if (filling[lane]) begin
          fill_left[lane]--;
          if (fill_left[lane] == 0) begin
            filling[lane] = 0;
            frame = waiting[lane].pop_front();
            if (!slot_valid[lane][0]) begin
              slot[lane][0] = frame;
              slot_valid[lane][0] = 1;
            end else begin
              slot[lane][1] = frame;
              slot_valid[lane][1] = 1;
            end
          end
        end else if (!slot_valid[lane][1] && waiting[lane].size() > 0 && waiting[lane][0].visible_at <= now) begin
          filling[lane] = 1;
          fill_left[lane] = fill_cycles[lane];
        end
      end

      // frame release back from the writer
      if (frame_done[lane]) begin
        if (reading[lane].size() == 0) begin
          $error("lane %0d: frame_done with no released frame", lane);
          errors++;
        end else begin
          frame = reading[lane].pop_front();
          if (read_next[lane].pop_front() < data_words(frame.length)) begin
            $error("lane %0d: frame_done for frame %0d before its last read", lane, frame.id);
            errors++;
          end
          used[lane] -= entries_of(frame);
        end
      end

      // read port, the prefetch has priority in the first two cycles of a fill
      port_busy = filling[lane] && fill_left[lane] + 2 > fill_cycles[lane];
      // reads go to the oldest released frame with entries left to read, from entry 4 on
      if (read_valid[lane] && read_ready[lane]) begin
        int owner;
        owner = -1;
        foreach (reading[lane][index]) begin
          if (owner < 0 && read_next[lane][index] < data_words(reading[lane][index].length)) begin
            owner = index;
          end
        end
        if (owner < 0) begin
          $error("lane %0d: read with no released frame left to read", lane);
          errors++;
        end else if (read_index[lane] != 7'((reading[lane][owner].base + read_next[lane][owner]) % 128)) begin
          $error("lane %0d: read of entry %0d out of turn for frame %0d", lane, read_index[lane],
                 reading[lane][owner].id);
          errors++;
        end
        if (owner >= 0) begin
          read_next[lane][owner]++;
        end
      end
      read_stage[lane] <= read_valid[lane] && read_ready[lane] ? entry[lane][read_index[lane]] : 'x;
      read_data[lane] <= read_stage[lane];
      read_ready[lane] <= !port_busy && $urandom_range(99) >= read_block_percent;

      // slot outputs
      complete = slot_valid[lane][0] && slot[lane][0].complete_at <= now + 1;
      lane_active[lane] <= rst_n && active[lane];
      watermark[lane] <= watermark_in[lane];
      head_valid[lane] <= slot_valid[lane][0];
      head_complete[lane] <= complete;
      head_described[lane] <= complete;
      head_timestamp[lane] <= slot[lane][0].timestamp;
      head_descriptor[lane] <= describe(slot[lane][0], complete);
      for (int index = 0; index < 2; index++) begin
        slot_base_out[index][lane] <= 7'(slot[lane][index].base);
        for (int beat = 0; beat < 4; beat++) begin
          slot_beats_out[index][lane][128*beat +: 128] <= entry[lane][(slot[lane][index].base + beat) % 128];
        end
      end
      head_id[lane] <= slot_valid[lane][0] ? slot[lane][0].id : -1;
      next_valid[lane] <= slot_valid[lane][1];
      next_complete[lane] <= slot_valid[lane][1] && slot[lane][1].complete_at <= now + 1;
      next_described[lane] <= slot_valid[lane][1] && slot[lane][1].complete_at <= now + 1;
      next_timestamp[lane] <= slot[lane][1].timestamp;
      next_descriptor[lane] <= describe(slot[lane][1], slot[lane][1].complete_at <= now + 1);
      lane_empty[lane] <= waiting[lane].size() == 0 || waiting[lane][0].visible_at > now + 1;
    end
  end

  // base and beats of the head as it stands after a leave in this cycle
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_base[lane] = slot_base_out[head_release[lane] || head_discard[lane]][lane];
      head_beats[lane] = slot_beats_out[head_release[lane] || head_discard[lane]][lane];
    end
  end

endmodule
