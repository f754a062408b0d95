module lane_buffer
  import surigao_pkg::*;
(
  // rx side
  input  logic rx_clk,
  input  logic rx_rst_n,
  input  logic rx_enable,
  input  logic [47:0] mac_time,
  input  logic beat_valid,
  input  logic beat_first,
  input  logic [127:0] beat_data,
  input  logic [63:0] beat_side,
  input  logic descriptor_valid,
  input  descriptor_t descriptor,
  output logic [7:0] free_entries,
  output logic rx_accept,

  // core side
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic core_enable,
  output logic lane_active,
  output logic lane_active_status,
  output logic lane_empty,
  output logic [WATERMARK_BITS-1:0] watermark,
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
  input  logic read_valid,
  input  logic [6:0] read_index,
  output logic read_ready,
  output logic [127:0] read_data,
  input  logic frame_done,
  input  logic writer_busy,
  output logic flushed_valid,
  output logic [7:0] flushed_frames,
  output logic lane_flushing
);

  logic rx_clear;
  logic core_run;
  logic core_clear;
  logic core_drained;

  logic data_write;
  logic side_write;
  logic [6:0] data_address;
  logic [6:0] side_address;
  logic [127:0] write_data;
  logic [63:0] write_side;
  logic read_enable;
  logic [6:0] read_address;
  logic [127:0] regfile_data;
  logic [63:0] regfile_side;

  logic [7:0] write_pointer_gray;
  logic [7:0] start_count_gray;
  logic [7:0] frame_count_gray;
  logic [WATERMARK_BITS-1:0] watermark_gray;
  logic [6:0] read_pointer_gray;
  logic [7:0] write_pointer_sync;
  logic [7:0] start_count_sync;
  logic [7:0] frame_count_sync;
  logic [WATERMARK_BITS-1:0] watermark_sync;
  logic [6:0] read_pointer_sync;

  flush_handshake handshake (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .rx_enable(rx_enable),
    .rx_accept(rx_accept),
    .rx_clear(rx_clear),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .core_enable(core_enable),
    .core_drained(core_drained),
    .core_run(core_run),
    .core_run_status(lane_active_status),
    .core_clear(core_clear)
  );

  assign lane_active = core_run;

  lane_buffer_rx rx_side (
    .clk(rx_clk),
    .accept(rx_accept),
    .clear(rx_clear),
    .mac_time(mac_time),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_data(beat_data),
    .beat_side(beat_side),
    .descriptor_valid(descriptor_valid),
    .descriptor(descriptor),
    .free_entries(free_entries),
    .data_write(data_write),
    .side_write(side_write),
    .data_address(data_address),
    .side_address(side_address),
    .write_data(write_data),
    .write_side(write_side),
    .read_pointer_sync(read_pointer_sync),
    .write_pointer_gray(write_pointer_gray),
    .start_count_gray(start_count_gray),
    .frame_count_gray(frame_count_gray),
    .watermark_gray(watermark_gray)
  );

  lane_regfile regfile (
    .write_clk(rx_clk),
    .data_write(data_write),
    .side_write(side_write),
    .data_address(data_address),
    .side_address(side_address),
    .write_data(write_data),
    .write_side(write_side),
    .read_clk(core_clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(regfile_data),
    .read_side(regfile_side)
  );

  // rx to core
  gray_sync #(
    .WIDTH(8)
  ) write_pointer_crossing (
    .clk(core_clk),
    .gray(write_pointer_gray),
    .synced(write_pointer_sync)
  );

  gray_sync #(
    .WIDTH(8)
  ) start_count_crossing (
    .clk(core_clk),
    .gray(start_count_gray),
    .synced(start_count_sync)
  );

  gray_sync #(
    .WIDTH(8)
  ) frame_count_crossing (
    .clk(core_clk),
    .gray(frame_count_gray),
    .synced(frame_count_sync)
  );

  gray_sync #(
    .WIDTH(WATERMARK_BITS)
  ) watermark_crossing (
    .clk(core_clk),
    .gray(watermark_gray),
    .synced(watermark_sync)
  );

  gray_decode_pipeline #(
    .WIDTH(WATERMARK_BITS),
    .GROUP(12)
  ) watermark_decode (
    .clk(core_clk),
    .gray(watermark_sync),
    .binary(watermark)
  );

  // core to rx
  gray_sync #(
    .WIDTH(7)
  ) read_pointer_crossing (
    .clk(rx_clk),
    .gray(read_pointer_gray),
    .synced(read_pointer_sync)
  );

  lane_buffer_core core_side (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .run(core_run),
    .clear(core_clear),
    .write_pointer_sync(write_pointer_sync),
    .start_count_sync(start_count_sync),
    .frame_count_sync(frame_count_sync),
    .read_pointer_gray(read_pointer_gray),
    .read_enable(read_enable),
    .read_address(read_address),
    .regfile_data(regfile_data),
    .regfile_side(regfile_side),
    .lane_empty(lane_empty),
    .head_valid(head_valid),
    .head_complete(head_complete),
    .head_described(head_described),
    .head_timestamp(head_timestamp),
    .head_descriptor(head_descriptor),
    .head_base(head_base),
    .head_beats(head_beats),
    .next_valid(next_valid),
    .next_complete(next_complete),
    .next_described(next_described),
    .next_timestamp(next_timestamp),
    .next_descriptor(next_descriptor),
    .last_described(last_described),
    .last_descriptor(last_descriptor),
    .head_release(head_release),
    .head_discard(head_discard),
    .read_valid(read_valid),
    .read_index(read_index),
    .read_ready(read_ready),
    .read_data(read_data),
    .frame_done(frame_done),
    .writer_busy(writer_busy),
    .drained(core_drained),
    .flushed_valid(flushed_valid),
    .flushed_frames(flushed_frames),
    .lane_flushing(lane_flushing)
  );

endmodule
