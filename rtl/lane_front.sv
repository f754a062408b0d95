module lane_front
  import surigao_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic [319:0] key,
  input  logic mac_valid,
  input  logic mac_first,
  input  logic [127:0] mac_data,
  input  logic [63:0] mac_side,
  input  logic [7:0] free_entries,
  output logic beat_valid,
  output logic beat_first,
  output logic [127:0] beat_data,
  output logic [63:0] beat_side,
  output logic descriptor_valid,
  output descriptor_t descriptor,
  output logic frame_admitted,
  output logic frame_refused,
  output logic frame_truncated
);
endmodule
