module stream_buffer
  import surigao_pkg::*;
#(
  parameter int LATENCY = 3
) (
  input  logic clk,
  input  logic rst_n,

  // beat requested from the banks
  input  logic reserve,
  input  logic [4:0] reserve_dest,
  input  logic reserve_last,
  input  logic [3:0] reserve_keep,
  output logic space,

  // its data, LATENCY cycles later
  input  logic fill,
  input  logic [511:0] fill_data,

  // stream
  output logic [511:0] m_axis_tdata,
  output logic [63:0] m_axis_tkeep,
  output logic m_axis_tlast,
  output logic m_axis_tvalid,
  output logic [4:0] m_axis_tdest,
  input  logic m_axis_tready,

  output logic segment_sent
);

  // a beat holds its credit from the request to the cycle after its pop,
  // LATENCY + 2 cycles, and that many places keep one beat per cycle
  localparam int DEPTH = LATENCY + 2;
  localparam int SKID = DEPTH - 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int POINTER_BITS = $clog2(SKID);

  typedef struct packed {
    logic [4:0] dest;
    logic last;
    logic [3:0] keep;
    logic [511:0] data;
  } beat_t;

  logic [COUNT_BITS-1:0] count;
  logic [LATENCY-1:0][9:0] side_delay;
  beat_t arriving;
  beat_t head;
  logic head_valid;
  beat_t skid [SKID];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] skid_count;
  logic skid_empty;
  logic load;
  logic from_skid;
  logic bypass;
  logic push;
  logic pop;
  logic reset_seen;

  // credit for the request logic, from registers only
  assign space = count < COUNT_BITS'(DEPTH);

  always_ff @(posedge clk) begin
    side_delay <= {side_delay[LATENCY-2:0], {reserve_dest, reserve_last, reserve_keep}};
  end

  assign arriving = {side_delay[LATENCY-1], fill_data};

  // tready ends at the head register enable, the skid pointers and the
  // count, never at a request or an output in the same cycle
  assign pop = head_valid && m_axis_tready;
  assign load = !head_valid || m_axis_tready;
  assign skid_empty = skid_count == '0;
  assign from_skid = load && !skid_empty;
  assign bypass = load && skid_empty && fill;
  assign push = fill && !bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      head_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      skid_count <= '0;
      segment_sent <= 1'b0;
    end else begin
      count <= count + COUNT_BITS'(reserve) - COUNT_BITS'(pop);
      if (load) begin
        head_valid <= from_skid || bypass;
      end
      if (push) begin
        write_pointer <= write_pointer == POINTER_BITS'(SKID - 1) ? '0 : write_pointer + 1'b1;
      end
      if (from_skid) begin
        read_pointer <= read_pointer == POINTER_BITS'(SKID - 1) ? '0 : read_pointer + 1'b1;
      end
      skid_count <= skid_count + COUNT_BITS'(push) - COUNT_BITS'(from_skid);
      segment_sent <= pop && head.last;
    end
  end

  always_ff @(posedge clk) begin
    if (from_skid) begin
      head <= skid[read_pointer];
    end else if (bypass) begin
      head <= arriving;
    end
    // the side fields drive control outputs, which must be known from reset on
    if (!rst_n) begin
      head.dest <= '0;
      head.last <= 1'b0;
      head.keep <= '0;
    end
    // written on every fill to keep tready off the wide enables, and kept
    // only when the write pointer moves
    if (fill) begin
      skid[write_pointer] <= arriving;
    end
  end

  assign m_axis_tvalid = head_valid;
  assign m_axis_tdata = head.data;
  assign m_axis_tdest = head.dest;
  assign m_axis_tlast = head.last;

  for (genvar word = 0; word < 4; word++) begin : g_keep
    assign m_axis_tkeep[16*word +: 16] = {16{head.keep[word]}};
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

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!reserve || space);
      assert (!push || skid_count < COUNT_BITS'(SKID));
    end
  end

endmodule
