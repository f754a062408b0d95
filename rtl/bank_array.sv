module bank_array
  import surigao_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // lane writers
  input  logic [LANES-1:0] write_valid,
  input  logic [LANES-1:0][5:0] write_segment,
  input  logic [LANES-1:0][4:0] write_word,
  input  logic [LANES-1:0][127:0] write_data,
  output logic [LANES-1:0] write_grant,

  // flush beats
  input  logic beat_valid,
  input  logic [5:0] beat_segment,
  input  logic [2:0] beat_index,
  output logic beat_data_valid,
  output logic [511:0] beat_data
);
endmodule
