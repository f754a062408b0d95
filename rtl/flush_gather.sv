module flush_gather
  import surigao_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // closed segments
  input  logic flush_valid,
  input  logic [5:0] flush_segment,
  input  logic [5:0] flush_words,
  output logic flush_ready,
  output logic segment_freed,
  output logic [5:0] segment_freed_index,

  // bank array
  output logic beat_valid,
  output logic [5:0] beat_segment,
  output logic [2:0] beat_index,
  input  logic beat_data_valid,
  input  logic [511:0] beat_data,

  // stream
  output logic [511:0] m_axis_tdata,
  output logic [63:0] m_axis_tkeep,
  output logic m_axis_tlast,
  output logic m_axis_tvalid,
  output logic [4:0] m_axis_tdest,
  input  logic m_axis_tready,

  // events
  output logic segment_sent
);
endmodule
