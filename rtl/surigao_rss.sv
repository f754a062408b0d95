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

  // domain clocks
  logic core_clock;
  logic rx_clock;
  logic register_clock;

  clock_control core_clock_control (
    .functional_clk(core_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk(core_clock)
  );

  clock_control rx_clock_control (
    .functional_clk(rx_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk(rx_clock)
  );

  // the register domain takes scan_clk in shift and capture alike
  clock_select register_clock_select (
    .functional_clk(hclk),
    .capture_clk(1'b0),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk(register_clock)
  );

  // functional logic
  surigao_core core (
    .core_clk(core_clock),
    .rx_clk(rx_clock),
    .hclk(register_clock),
    .core_rst_n(core_rst_n),
    .rx_rst_n(rx_rst_n),
    .hresetn(hresetn),
    .mac_time(mac_time),
    .mac0_valid(mac0_valid),
    .mac0_first(mac0_first),
    .mac0_data(mac0_data),
    .mac0_side(mac0_side),
    .mac1_valid(mac1_valid),
    .mac1_first(mac1_first),
    .mac1_data(mac1_data),
    .mac1_side(mac1_side),
    .mac2_valid(mac2_valid),
    .mac2_first(mac2_first),
    .mac2_data(mac2_data),
    .mac2_side(mac2_side),
    .mac3_valid(mac3_valid),
    .mac3_first(mac3_first),
    .mac3_data(mac3_data),
    .mac3_side(mac3_side),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdest(m_axis_tdest),
    .m_axis_tready(m_axis_tready),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
