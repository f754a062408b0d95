module lane_buffer_rx
  import surigao_pkg::*;
(
  input  logic clk,
  input  logic accept,
  input  logic clear,
  input  logic [47:0] mac_time,

  // lane front
  input  logic beat_valid,
  input  logic beat_first,
  input  logic [127:0] beat_data,
  input  logic [63:0] beat_side,
  input  logic descriptor_valid,
  input  descriptor_t descriptor,
  output logic [7:0] free_entries,

  // regfile write port
  output logic data_write,
  output logic side_write,
  output logic [6:0] data_address,
  output logic [6:0] side_address,
  output logic [127:0] write_data,
  output logic [63:0] write_side,

  // crossings
  input  logic [6:0] read_pointer_sync,
  output logic [7:0] write_pointer_gray,
  output logic [7:0] start_count_gray,
  output logic [7:0] frame_count_gray,
  output logic [WATERMARK_BITS-1:0] watermark_gray
);

  localparam int BASE_DEPTH = 8;
  localparam int DESCRIPTOR_DEPTH = 4;

  logic [7:0] write_pointer;
  logic [7:0] write_pointer_next;
  logic [7:0] write_pointer_sent;
  logic [7:0] write_pointer_sent_next;
  logic [7:0] start_count;
  logic [7:0] frame_count;
  logic [7:0] read_pointer;
  logic [6:0] read_pointer_binary;
  logic [7:0] free_now;
  logic [1:0] free_taken;
  logic single_entry;
  logic single_entry_next;

  logic [6:0] base_queue [BASE_DEPTH];
  logic [2:0] base_head;
  logic [2:0] base_tail;
  logic [3:0] base_count;

  logic [3:0] base_count_next;

  descriptor_t descriptor_queue [DESCRIPTOR_DEPTH];
  logic [1:0] descriptor_head;
  logic [1:0] descriptor_tail;
  logic [2:0] descriptor_count;

  logic first_beat;
  logic beat_write;
  logic first_write;
  logic skip;
  logic descriptor_write;
  logic descriptor_take;
  logic [6:0] beat_address;
  logic [6:0] descriptor_address;
  logic [47:0] mac_time_sample;
  logic [WATERMARK_BITS-1:0] watermark_value;

  // beats
  // a frame whose only entry is its first keeps the next entry for its
  // descriptor, and the next first beat skips it
  assign first_beat = beat_valid && beat_first;
  assign beat_write = accept && beat_valid;
  assign first_write = accept && first_beat;
  assign skip = beat_first && single_entry;
  assign beat_address = write_pointer[6:0] + {6'd0, skip};

  // descriptors
  // only a first beat writes the sideband macro, because no later beat's
  // sideband is read, so a descriptor can go into any other cycle
  assign descriptor_take = accept && descriptor_valid;
  assign descriptor_write = accept && !first_beat && descriptor_count != 3'd0;
  assign descriptor_address = base_queue[base_head] + 7'd1;

  assign write_pointer_next = write_pointer + {7'd0, beat_write} + {7'd0, beat_write && skip};
  assign base_count_next = base_count + {3'd0, first_write} - {3'd0, descriptor_write};
  assign single_entry_next = beat_write ? beat_first : single_entry;

  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= '0;
      start_count <= '0;
      frame_count <= '0;
      single_entry <= 1'b0;
      base_head <= '0;
      base_tail <= '0;
      base_count <= '0;
      descriptor_head <= '0;
      descriptor_tail <= '0;
      descriptor_count <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      start_count <= start_count + {7'd0, first_write};
      frame_count <= frame_count + {7'd0, descriptor_write};
      single_entry <= single_entry_next;
      base_tail <= base_tail + {2'd0, first_write};
      base_head <= base_head + {2'd0, descriptor_write};
      base_count <= base_count_next;
      descriptor_tail <= descriptor_tail + {1'b0, descriptor_take};
      descriptor_head <= descriptor_head + {1'b0, descriptor_write};
      descriptor_count <= descriptor_count + {2'd0, descriptor_take} - {2'd0, descriptor_write};
    end
  end

  always_ff @(posedge clk) begin
    if (first_write) begin
      base_queue[base_tail] <= beat_address;
    end
    if (descriptor_take) begin
      descriptor_queue[descriptor_tail] <= descriptor;
    end
  end

  // regfile
  assign data_write = beat_write;
  assign side_write = first_write || descriptor_write;
  assign data_address = beat_address;
  assign side_address = first_beat ? beat_address : descriptor_address;
  assign write_data = beat_data;
  assign write_side = first_beat ? beat_side : descriptor_queue[descriptor_head];

  // free entries
  // the read pointer arrives in pairs of entries, rounded down
  gray_decode #(
    .WIDTH(7)
  ) read_pointer_decode (
    .gray(read_pointer_sync),
    .binary(read_pointer_binary)
  );

  // counts every write up to this clock edge and the entry kept after a
  // single-entry frame, but not a beat presented in this cycle. The base
  // queue is kept from overflowing by the lane front, which refuses a ninth
  // frame without a descriptor at its first beat. Later beats of an admitted
  // frame must never see that limit here, or every line-rate frame is cut.
  assign free_now = 8'd128 - (write_pointer - read_pointer);

  // entries this cycle takes, the kept entry included
  always_comb begin
    if (!beat_write) begin
      free_taken = {1'b0, single_entry};
    end else if (beat_first) begin
      free_taken = {1'b1, single_entry};
    end else begin
      free_taken = 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    read_pointer <= {read_pointer_binary, 1'b0};
    free_entries <= free_now - {6'd0, free_taken};
  end

  // gray sources
  // the pointer that crosses follows the write pointer one step a cycle,
  // because a skip moves the write pointer two steps and its Gray code
  // would then change in two bits
  assign write_pointer_sent_next = write_pointer_sent + {7'd0, write_pointer_sent != write_pointer};
  assign watermark_value = mac_time_sample - WATERMARK_BITS'(WATERMARK_LAG);

  // mac_time arrives late in the cycle, so it is registered before the subtract
  always_ff @(posedge clk) begin
    mac_time_sample <= mac_time;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer_sent <= '0;
      write_pointer_gray <= '0;
    end else begin
      write_pointer_sent <= write_pointer_sent_next;
      write_pointer_gray <= write_pointer_sent_next ^ (write_pointer_sent_next >> 1);
    end
    start_count_gray <= start_count ^ (start_count >> 1);
    frame_count_gray <= frame_count ^ (frame_count >> 1);
    watermark_gray <= watermark_value ^ (watermark_value >> 1);
  end

  // lane front limits
  base_space: assert property (@(posedge clk) first_write |-> base_count != 4'(BASE_DEPTH));
  descriptor_owner: assert property (@(posedge clk) descriptor_take |-> {1'b0, descriptor_count} < base_count);
  descriptor_space: assert property (@(posedge clk) descriptor_take |-> descriptor_count != 3'(DESCRIPTOR_DEPTH) || descriptor_write);
  beat_space: assert property (@(posedge clk) beat_write |-> {1'b0, free_now} >= {7'd0, free_taken});

endmodule
