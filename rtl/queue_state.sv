module queue_state
  import surigao_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [19:0] timeout_cycles,

  // reservation at release
  input  logic reserve_valid,
  input  logic [4:0] reserve_queue,
  input  logic [6:0] reserve_words,
  output logic [5:0] reserve_pointer,
  output logic [QUEUES-1:0] queue_busy,

  // lane writers
  input  logic [LANES-1:0] segment_done,
  input  logic [LANES-1:0][5:0] segment_done_index,
  input  logic [LANES-1:0] record_done,
  input  logic [LANES-1:0][4:0] record_done_queue,
  output logic [SEGMENTS-1:0] segment_open,

  // flush gather
  output logic flush_valid,
  output logic [5:0] flush_segment,
  output logic [5:0] flush_words,
  input  logic flush_ready,
  input  logic segment_freed,
  input  logic [5:0] segment_freed_index,

  // events
  output logic timeout_closed
);
endmodule
