module lane_writer
  import surigao_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // release
  input  logic start,
  input  header_t header,
  input  logic [5:0] start_pointer,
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
endmodule
