module lane_writer
  import surigao_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // release, with the lane's front as the ordering stage shows it
  input  logic start,
  input  header_t head_header,
  input  logic [511:0] head_beats,
  input  logic [6:0] head_base,
  input  logic [5:0] start_pointer,
  output logic ready,
  output logic busy,

  // lane buffer read port
  output logic read_valid,
  output logic [6:0] read_index,
  input  logic read_ready,
  input  logic [127:0] read_data,
  output logic frame_done,

  // bank write ports, word w on the first and w+1 on the second
  output logic write_valid,
  output logic [5:0] write_segment,
  output logic [4:0] write_word,
  output logic [127:0] write_data,
  input  logic write_grant,
  output logic second_valid,
  output logic [5:0] second_segment,
  output logic [4:0] second_word,
  output logic [127:0] second_data,
  input  logic second_grant,

  // queue state
  input  logic [SEGMENTS-1:0] segment_open,
  output logic segment_done,
  output logic [5:0] segment_done_index,
  output logic record_done,
  output logic [4:0] record_done_queue
);

  localparam int SETS = 3;
  localparam int SET_WORDS = 5;
  localparam int STAGE_DEPTH = 4;

  // record sets, each with the header and first four data words of a record
  header_t set_header [SETS];
  logic [SET_WORDS-2:0][127:0] set_beat [SETS];
  logic [6:0] set_base [SETS];
  logic [5:0] set_pointer [SETS];
  logic [SETS-1:0] set_taken;
  logic [SETS-1:0] set_read_pending;
  logic [1:0] fill_set;
  logic [1:0] fill_next;
  logic [1:0] issue_set;
  logic [1:0] read_set;
  logic set_started;
  logic [2:0] set_next;

  // the set being issued and the set of the next read job
  logic [SET_WORDS-1:0][127:0] set_word [SETS];
  logic [6:0] fill_words;
  logic [6:0] record_words [SETS];
  logic [2:0] held_words [SETS];
  logic [6:0] set_total;
  logic [2:0] set_count;
  logic [10:0] job_length;
  logic [6:0] job_data_words;
  logic [6:0] set_reads;

  // record being issued
  logic [6:0] words_left;
  logic [5:0] position;
  logic [4:0] record_queue;

  // output words
  logic write_full;
  logic write_entry;
  logic write_last;
  logic write_from_set;
  logic second_full;
  logic second_entry;
  logic second_last;
  logic second_from_set;

  // next words from the set or the read stage
  logic new_record;
  logic from_set;
  logic [6:0] left_now;
  logic [5:0] position_now;
  logic [5:0] position_after;
  logic [4:0] queue_now;
  logic [1:0] open_now;
  logic [1:0] open_held;
  // the grant picks among these, so they are kept as nets to hold the grant at the last mux
  (* keep *) logic [127:0] next_data;
  (* keep *) logic [127:0] after_data;
  logic next_ready;
  logic after_from_set;
  logic after_ready;
  logic next_entry;
  logic after_entry;
  logic next_open;
  logic after_open;
  logic write_open;
  logic second_open;

  // grant outcome
  logic write_taken;
  logic second_taken;
  logic load_pair;
  logic shift;
  logic fill_second;
  logic take_next;
  logic take_after;
  logic [6:0] left_one;
  logic [6:0] left_two;
  logic [5:0] position_two;
  logic set_last_one;
  logic set_last_two;
  logic set_two;
  logic set_empty;
  logic stage_pop;

  // read stage
  logic [127:0] stage [STAGE_DEPTH];
  logic [1:0] stage_head;
  logic [1:0] stage_tail;
  logic [2:0] stage_count;
  logic [2:0] count_kept;
  logic [2:0] count_taken;
  logic stage_has;
  logic [127:0] stage_front;

  // read engine
  logic job_take;
  logic [6:0] reads_left;
  logic [6:0] read_pointer;
  logic [6:0] job_reads;
  logic read_room;
  logic read_fire;
  logic read_final;
  logic [1:0] read_pending;
  logic [1:0] done_pending;
  logic arriving;
  logic reset_seen;

  function automatic logic [1:0] set_after(input logic [1:0] set);
    return set == 2'(SETS - 1) ? 2'd0 : set + 2'd1;
  endfunction

  // record sets
  // Releases fill the three sets in turn and records are issued in the same
  // order, so the writer can take two records while it writes the one before,
  // as a lane that releases three frames in a row needs.
  // While free, the set that the next release fills copies the lane's front
  // every cycle, so in the cycle after a release it already holds the record
  // and the output words load from flip-flops. Only a few control bits and
  // the choice of set see the release itself.
  assign fill_next = start ? set_after(fill_set) : fill_set;
  assign ready = !set_taken[fill_next];
  assign fill_words = head_header.length[10:4] + 7'(|head_header.length[3:0]) + 7'd1;

  always_ff @(posedge clk) begin
    for (int index = 0; index < SETS; index++) begin
      if (!set_taken[index] && fill_next == 2'(index)) begin
        set_header[index] <= head_header;
        set_beat[index] <= head_beats;
        set_base[index] <= head_base;
        record_words[index] <= fill_words;
        held_words[index] <= fill_words >= 7'(SET_WORDS) ? 3'(SET_WORDS) : fill_words[2:0];
      end
      if (start && fill_set == 2'(index)) begin
        set_pointer[index] <= start_pointer;
      end
    end
  end

  always_comb begin
    for (int index = 0; index < SETS; index++) begin
      set_word[index] = {set_beat[index], set_header[index]};
    end
  end

  // word counts are kept per set from the fill, so that the grant loop sees no adder
  assign set_total = record_words[issue_set];
  assign set_count = held_words[issue_set];

  assign job_length = set_header[read_set].length[10:0];
  assign job_data_words = job_length[10:4] + 7'(|job_length[3:0]);
  assign set_reads = job_data_words > 7'd4 ? job_data_words - 7'd4 : 7'd0;

  // next words
  // A record takes its header and first four data words from the set and
  // the rest from the read stage. A pair is two consecutive words of one
  // record whose first word is from the set, so at most one word a cycle
  // comes from the read port.
  assign new_record = words_left == 7'd0 && (set_taken[issue_set] || (start && fill_set == issue_set));
  assign from_set = set_started || words_left == 7'd0;
  assign left_now = words_left == 7'd0 ? set_total : words_left;
  assign position_now = words_left != 7'd0 ? position
                        : (set_taken[issue_set] ? set_pointer[issue_set] : start_pointer);
  assign position_after = position_now + 6'd1;
  assign queue_now = words_left == 7'd0 ? set_header[issue_set].queue : record_queue;

  assign stage_has = stage_count != 3'd0 || arriving;
  assign stage_front = stage_count != 3'd0 ? stage[stage_head] : read_data;

  assign next_ready = from_set ? (set_started || new_record) : stage_has;
  assign after_from_set = set_next + 3'd1 < set_count;
  assign after_ready = from_set && left_now >= 7'd2 && (after_from_set || stage_has);

  // one flat choice over both sets and their words, so that no select drives a whole set
  always_comb begin
    next_data = stage_front;
    after_data = stage_front;
    for (int set = 0; set < SETS; set++) begin
      for (int index = 0; index < SET_WORDS; index++) begin
        if (from_set && issue_set == 2'(set) && set_next == 3'(index)) begin
          next_data = set_word[set][index];
        end
        if (after_from_set && issue_set == 2'(set) && set_next + 3'd1 == 3'(index)) begin
          after_data = set_word[set][index];
        end
      end
    end
  end

  // A writer enters a segment only when it is open: at the record's first
  // word and at word 0 of the next segment. Inside a segment no check is
  // needed, because the records of a queue in flight all belong to this
  // writer, and a timeout waits for every one of them.
  assign open_now = {segment_open[{queue_now, 1'b1}], segment_open[{queue_now, 1'b0}]};
  assign open_held = {segment_open[{record_queue, 1'b1}], segment_open[{record_queue, 1'b0}]};
  assign next_entry = words_left == 7'd0 || position_now[4:0] == 5'd0;
  assign after_entry = position_after[4:0] == 5'd0;
  assign next_open = !next_entry || open_now[position_now[5]];
  assign after_open = !after_entry || open_now[position_after[5]];
  assign write_open = !write_entry || open_held[write_segment[0]];
  assign second_open = !second_entry || open_held[second_segment[0]];

  // grant outcome: both words out, the second word moves up, or it waits
  assign write_taken = write_valid && write_grant;
  assign second_taken = second_valid && second_grant;
  assign load_pair = !write_full || (write_taken && (!second_full || second_taken));
  assign shift = write_taken && second_full && !second_taken;
  assign fill_second = write_full && !write_taken && !second_full;

  always_comb begin
    take_next = 1'b0;
    take_after = 1'b0;
    if (load_pair) begin
      take_next = next_ready;
      take_after = next_ready && after_ready;
    end else if (shift) begin
      take_next = second_from_set && words_left != 7'd0 && next_ready;
    end else if (fill_second) begin
      take_next = write_from_set && words_left != 7'd0 && next_ready;
    end
  end

  // counts after one or two words, formed ahead so that the grant only picks one
  assign left_one = left_now - 7'd1;
  assign left_two = left_now - 7'd2;
  assign position_two = position_now + 6'd2;
  assign set_last_one = set_next + 3'd1 == set_count;
  assign set_last_two = set_next + 3'd2 == set_count;
  assign set_two = take_after && after_from_set;
  assign set_empty = from_set && take_next && (set_two ? set_last_two : set_last_one);
  assign stage_pop = (take_next && !from_set) || (take_after && !after_from_set);

  // output words. These registers and the progress counters below load on
  // the grant and must stay ungated, because a clock gate enable would not
  // settle within the grant loop. The keep attribute stops synthesis from
  // turning their enables into clock gates.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_full <= 1'b0;
      write_valid <= 1'b0;
      second_full <= 1'b0;
      second_valid <= 1'b0;
    end else if (load_pair) begin
      write_full <= take_next;
      write_valid <= take_next && next_open;
      second_full <= take_after;
      second_valid <= take_after && after_open;
    end else if (shift) begin
      write_full <= 1'b1;
      write_valid <= second_open;
      second_full <= take_next;
      second_valid <= take_next && next_open;
    end else if (fill_second) begin
      write_valid <= write_open;
      second_full <= take_next;
      second_valid <= take_next && next_open;
    end else begin
      write_valid <= write_open;
      second_valid <= second_full && second_open;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (load_pair) begin
      write_data <= next_data;
      write_segment <= {queue_now, position_now[5]};
      write_word <= position_now[4:0];
      write_entry <= next_entry;
      write_last <= left_now == 7'd1;
      write_from_set <= from_set;
      second_data <= after_data;
      second_segment <= {queue_now, position_after[5]};
      second_word <= position_after[4:0];
      second_entry <= after_entry;
      second_last <= left_now == 7'd2;
      second_from_set <= after_from_set;
    end else if (shift || fill_second) begin
      if (shift) begin
        write_data <= second_data;
        write_segment <= second_segment;
        write_word <= second_word;
        write_entry <= second_entry;
        write_last <= second_last;
        write_from_set <= second_from_set;
      end
      second_data <= next_data;
      second_segment <= {queue_now, position_now[5]};
      second_word <= position_now[4:0];
      second_entry <= next_entry;
      second_last <= left_now == 7'd1;
      second_from_set <= from_set;
    end
  end

  // record and set progress
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_left <= '0;
      set_taken <= '0;
      fill_set <= '0;
      issue_set <= '0;
      set_started <= 1'b0;
      set_next <= '0;
    end else begin
      if (take_next) begin
        words_left <= take_after ? left_two : left_one;
      end
      if (start) begin
        fill_set <= set_after(fill_set);
      end
      for (int index = 0; index < SETS; index++) begin
        if (set_empty && issue_set == 2'(index)) begin
          set_taken[index] <= 1'b0;
        end else if (start && fill_set == 2'(index)) begin
          set_taken[index] <= 1'b1;
        end
      end
      if (set_empty) begin
        issue_set <= set_after(issue_set);
        set_started <= 1'b0;
        set_next <= '0;
      end else if (from_set && take_next) begin
        set_started <= 1'b1;
        set_next <= set_two ? set_next + 3'd2 : set_next + 3'd1;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (take_next) begin
      position <= take_after ? position_two : position_after;
      record_queue <= queue_now;
    end
  end

  // read stage, where a word arriving on an empty stage can go straight out
  assign count_kept = stage_count + 3'(arriving);
  assign count_taken = count_kept - 3'd1;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_head <= '0;
      stage_tail <= '0;
      stage_count <= '0;
    end else begin
      if (arriving && !(stage_pop && stage_count == 3'd0)) begin
        stage_tail <= stage_tail + 2'd1;
      end
      if (stage_pop && stage_count != 3'd0) begin
        stage_head <= stage_head + 2'd1;
      end
      stage_count <= stage_pop ? count_taken : count_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (arriving) begin
      stage[stage_tail] <= read_data;
    end
  end

  // read engine, one record at a time in release order. A record's reads
  // start in its release cycle when the engine is free, so its fifth data
  // word arrives in time to pair with the fourth.
  assign job_take = reads_left == 7'd0 && (set_read_pending[read_set] || (start && fill_set == read_set));
  assign job_reads = job_take ? set_reads : reads_left;
  assign read_room = 3'(stage_count) + 3'(read_pending[0]) + 3'(read_pending[1]) < 3'(STAGE_DEPTH);
  assign read_valid = job_reads != 7'd0 && read_room;
  assign read_index = job_take ? set_base[read_set] + 7'd4 : read_pointer;
  assign read_fire = read_valid && read_ready;
  assign read_final = job_reads == 7'd1;
  assign arriving = read_pending[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_read_pending <= '0;
      read_set <= '0;
      reads_left <= '0;
      read_pending <= '0;
      done_pending <= '0;
    end else begin
      for (int index = 0; index < SETS; index++) begin
        if (job_take && read_set == 2'(index)) begin
          set_read_pending[index] <= 1'b0;
        end else if (start && fill_set == 2'(index)) begin
          set_read_pending[index] <= 1'b1;
        end
      end
      if (job_take) begin
        read_set <= set_after(read_set);
      end
      reads_left <= job_reads - 7'(read_fire);
      read_pending <= {read_pending[0], read_fire};
      done_pending <= {done_pending[0], (read_fire && read_final) || (job_take && set_reads == 7'd0)};
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      read_pointer <= set_base[read_set] + 7'd4 + 7'(read_fire);
    end else if (read_fire) begin
      read_pointer <= read_pointer + 7'd1;
    end
  end

  // frame release back to the lane buffer, in release order
  assign frame_done = done_pending[1];
  assign busy = set_read_pending != '0 || reads_left != 7'd0 || done_pending != '0;

  // completion
  assign record_done = (write_taken && write_last) || (second_taken && second_last);
  assign record_done_queue = write_segment[5:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_done <= 1'b0;
    end else begin
      segment_done <= (write_taken && write_word == 5'd31) || (second_taken && second_word == 5'd31);
    end
    segment_done_index <= second_taken && second_word == 5'd31 ? second_segment : write_segment;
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

  second_follows: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    second_full |-> write_full && second_word == write_word + 5'd1
                    && second_segment == (write_word == 5'd31 ? write_segment ^ 6'd1 : write_segment));

  second_after_first: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    second_taken |-> write_taken);

  start_when_ready: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    start |-> !set_taken[fill_set]);

  set_read_free: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    set_empty |-> !set_read_pending[issue_set]);

endmodule
