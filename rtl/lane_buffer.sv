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
  output logic lane_empty,
  output logic [WATERMARK_BITS-1:0] watermark,
  output logic head_valid,
  output logic head_complete,
  output logic [63:0] head_timestamp,
  output descriptor_t head_descriptor,
  output logic [6:0] head_base,
  output logic [255:0] head_beats,
  output logic next_valid,
  output logic next_complete,
  output logic [31:0] next_hash,
  input  logic head_release,
  input  logic head_discard,
  input  logic read_valid,
  input  logic [6:0] read_index,
  output logic read_ready,
  output logic [127:0] read_data,
  input  logic frame_done,
  input  logic writer_busy,
  output logic flushed_valid,
  output logic [7:0] flushed_frames
);
endmodule
