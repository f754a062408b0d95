module surigao_rss
  import surigao_pkg::*;
(
  // clocks and resets
  input  logic core_clk,
  input  logic rx_clk,
  input  logic hclk,
  input  logic scan_clk,
  input  logic core_rst_n,
  input  logic rx_rst_n,
  input  logic hresetn,

  // mac lanes
  input  logic [47:0] mac_time,
  input  logic mac0_valid,
  input  logic mac0_first,
  input  logic [127:0] mac0_data,
  input  logic [63:0] mac0_side,
  input  logic mac1_valid,
  input  logic mac1_first,
  input  logic [127:0] mac1_data,
  input  logic [63:0] mac1_side,
  input  logic mac2_valid,
  input  logic mac2_first,
  input  logic [127:0] mac2_data,
  input  logic [63:0] mac2_side,
  input  logic mac3_valid,
  input  logic mac3_first,
  input  logic [127:0] mac3_data,
  input  logic [63:0] mac3_side,

  // record stream
  output logic [511:0] m_axis_tdata,
  output logic [63:0] m_axis_tkeep,
  output logic m_axis_tlast,
  output logic m_axis_tvalid,
  output logic [4:0] m_axis_tdest,
  input  logic m_axis_tready,

  // register port
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [2:0] hburst,
  input  logic [3:0] hprot,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic [31:0] hrdata,
  output logic hreadyout,
  output logic hresp,

  // test
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  assign scan_out = '0;

endmodule
