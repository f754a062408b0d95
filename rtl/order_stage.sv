module order_stage
  import surigao_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // lane buffers
  input  logic [LANES-1:0] lane_active,
  input  logic [LANES-1:0] lane_empty,
  input  logic [LANES-1:0][WATERMARK_BITS-1:0] watermark,
  input  logic [LANES-1:0] head_valid,
  input  logic [LANES-1:0] head_complete,
  input  logic [LANES-1:0][63:0] head_timestamp,
  input  descriptor_t [LANES-1:0] head_descriptor,
  input  logic [LANES-1:0] next_valid,
  input  logic [LANES-1:0] next_complete,
  input  logic [LANES-1:0][31:0] next_hash,
  output logic [LANES-1:0] head_release,
  output logic [LANES-1:0] head_discard,

  // lane writers
  input  logic [LANES-1:0] writer_ready,
  output logic [LANES-1:0] writer_start,
  output header_t writer_header,

  // queue state
  input  logic [QUEUES-1:0] queue_busy,
  output logic reserve_valid,
  output logic [4:0] reserve_queue,
  output logic [6:0] reserve_words,

  // indirection table access from the register port
  input  logic table_request,
  input  logic table_write,
  input  logic [7:0] table_index,
  input  logic [31:0] table_write_data,
  output logic table_done,
  output logic [31:0] table_read_data,

  // events
  output logic [LANES-1:0] record_released,
  output logic [LANES-1:0] stale_discarded
);
endmodule
