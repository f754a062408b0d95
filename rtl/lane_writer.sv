module lane_writer
  import surigao_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // release
  input  logic start,
  input  header_t header,
  input  logic [5:0] start_pointer,
  input  logic start_open,
  input  logic [255:0] head_beats,
  input  logic [6:0] head_base,
  output logic ready,
  output logic busy,

  // lane buffer read port
  output logic read_valid,
  output logic [6:0] read_index,
  input  logic read_ready,
  input  logic [127:0] read_data,
  output logic frame_done,

  // bank write port
  output logic write_valid,
  output logic [5:0] write_segment,
  output logic [4:0] write_word,
  output logic [127:0] write_data,
  input  logic write_grant,

  // queue state
  input  logic [SEGMENTS-1:0] segment_open,
  output logic segment_done,
  output logic [5:0] segment_done_index,
  output logic record_done,
  output logic [4:0] record_done_queue
);

  localparam int STAGE_DEPTH = 4;

  logic [6:0] data_words;
  logic [1:0] beat_words;
  logic slot_free;
  logic header_now;
  logic stage_load;
  logic [4:0] open_queue;
  logic [1:0] open_now;
  logic [1:0] open_pair;

  logic loaded;
  logic write_last;
  logic header_staged;
  logic [4:0] record_queue;
  logic [5:0] next_position;
  logic [6:0] words_to_load;
  logic [6:0] words_after_load;

  logic [127:0] stage [STAGE_DEPTH];
  logic [1:0] stage_head;
  logic [1:0] stage_tail;
  logic [2:0] stage_count;
  logic [2:0] count_kept;
  logic [2:0] count_taken;

  logic read_first;
  logic read_more;
  logic read_fire;
  logic read_final;
  logic [6:0] read_pointer;
  logic [6:0] reads_left;
  logic [1:0] read_pending;
  logic [1:0] read_pending_final;
  logic [2:0] read_in_flight;
  logic arriving;
  logic short_done;
  logic reading;

  // record size
  assign data_words = header.length[10:4] + 7'(|header.length[3:0]);
  assign beat_words = data_words >= 7'd2 ? 2'd2 : data_words[1:0];

  // output word handshake, where the late grant only selects among values formed beforehand
  assign words_after_load = words_to_load - 7'd1;
  assign count_kept = stage_count + 3'(arriving);
  assign count_taken = count_kept - 3'd1;
  assign slot_free = !loaded || (write_valid && write_grant);
  assign header_now = start && slot_free;
  assign stage_load = slot_free && stage_count != 3'd0;
  assign ready = words_to_load == 7'd0 && (!loaded || (write_valid && write_last));

  // segment states of the record's queue
  assign open_queue = start ? header.queue : record_queue;
  assign open_now = {segment_open[{open_queue, 1'b1}], segment_open[{open_queue, 1'b0}]};

  always_ff @(posedge clk) begin
    open_pair <= open_now;
  end

  // output word. These registers load on the grant and must stay ungated, because a clock gate enable
  // would not settle within the grant loop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      write_valid <= 1'b0;
      write_last <= 1'b0;
      header_staged <= 1'b0;
      words_to_load <= '0;
    end else if (header_now) begin
      loaded <= 1'b1;
      write_valid <= start_open;
      write_last <= data_words == 7'd0;
      header_staged <= 1'b0;
      words_to_load <= data_words;
    end else if (start) begin
      header_staged <= 1'b1;
      words_to_load <= data_words + 7'd1;
    end else if (stage_load) begin
      loaded <= 1'b1;
      write_valid <= header_staged || next_position[4:0] == 5'd0 ? open_pair[next_position[5]] : 1'b1;
      write_last <= words_to_load == 7'd1;
      header_staged <= 1'b0;
      words_to_load <= words_after_load;
    end else if (slot_free) begin
      loaded <= 1'b0;
      write_valid <= 1'b0;
    end else if (!write_valid) begin
      write_valid <= open_pair[write_segment[0]];
    end
  end

  always_ff @(posedge clk) begin
    if (header_now) begin
      write_data <= header;
      write_segment <= {header.queue, start_pointer[5]};
      write_word <= start_pointer[4:0];
      next_position <= start_pointer + 6'd1;
    end else if (start) begin
      next_position <= start_pointer;
    end else if (stage_load) begin
      write_data <= stage[stage_head];
      write_segment <= {record_queue, next_position[5]};
      write_word <= next_position[4:0];
      next_position <= next_position + 6'd1;
    end
    if (start) begin
      record_queue <= header.queue;
    end
  end

  // staging, where the header waits if the previous last word is still ungranted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_head <= '0;
      stage_tail <= '0;
      stage_count <= '0;
    end else if (start) begin
      stage_head <= '0;
      stage_tail <= header_now ? beat_words : beat_words + 2'd1;
      stage_count <= header_now ? 3'(beat_words) : 3'(beat_words) + 3'd1;
    end else begin
      if (arriving) begin
        stage_tail <= stage_tail + 2'd1;
      end
      if (stage_load) begin
        stage_head <= stage_head + 2'd1;
      end
      stage_count <= stage_load ? count_taken : count_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (header_now) begin
      stage[0] <= head_beats[127:0];
      stage[1] <= head_beats[255:128];
    end else if (start) begin
      stage[0] <= header;
      stage[1] <= head_beats[127:0];
      stage[2] <= head_beats[255:128];
    end else if (arriving) begin
      stage[stage_tail] <= read_data;
    end
  end

  // reads from data word 2 on, the first one in the release cycle
  assign read_first = start && header.length > 16'd32;
  assign read_in_flight = 3'(read_pending[0]) + 3'(read_pending[1]);
  assign read_more = reads_left != 7'd0 && stage_count + read_in_flight < 3'(STAGE_DEPTH);
  assign read_valid = read_first || read_more;
  assign read_index = start ? head_base + 7'd2 : read_pointer;
  assign read_fire = read_valid && read_ready;
  assign read_final = start ? data_words == 7'd3 : reads_left == 7'd1;
  assign arriving = read_pending[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= '0;
      read_pending_final <= '0;
      reads_left <= '0;
    end else begin
      read_pending <= {read_pending[0], read_fire};
      read_pending_final <= {read_pending_final[0], read_fire && read_final};
      if (start) begin
        reads_left <= (read_first ? data_words - 7'd2 : 7'd0) - 7'(read_fire);
      end else if (read_fire) begin
        reads_left <= reads_left - 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_pointer <= head_base + 7'd2 + 7'(read_fire);
    end else if (read_fire) begin
      read_pointer <= read_pointer + 7'd1;
    end
  end

  // frame release back to the lane buffer
  assign frame_done = (read_pending[1] && read_pending_final[1]) || short_done;
  assign busy = reading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      short_done <= 1'b0;
      reading <= 1'b0;
    end else begin
      short_done <= start && !read_first;
      if (start) begin
        reading <= 1'b1;
      end else if (frame_done) begin
        reading <= 1'b0;
      end
    end
  end

  // completion
  assign record_done = write_valid && write_grant && write_last;
  assign record_done_queue = write_segment[5:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_done <= 1'b0;
    end else begin
      segment_done <= write_valid && write_grant && write_word == 5'd31;
    end
    segment_done_index <= write_segment;
  end

endmodule
