module lane_regfile (
  input  logic write_clk,
  input  logic data_write,
  input  logic side_write,
  input  logic [6:0] data_address,
  input  logic [6:0] side_address,
  input  logic [127:0] write_data,
  input  logic [63:0] write_side,
  input  logic read_clk,
  input  logic read_enable,
  input  logic [6:0] read_address,
  output logic [127:0] read_data,
  output logic [63:0] read_side
);

  fakeregfile_128x64 data_low (
    .wclk(write_clk),
    .wen_in(data_write),
    .waddr_in(data_address),
    .wdata_in(write_data[63:0]),
    .wmask_in({64{1'b1}}),
    .rclk(read_clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data[63:0])
  );

  fakeregfile_128x64 data_high (
    .wclk(write_clk),
    .wen_in(data_write),
    .waddr_in(data_address),
    .wdata_in(write_data[127:64]),
    .wmask_in({64{1'b1}}),
    .rclk(read_clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data[127:64])
  );

  // holds timestamps and descriptors, written apart from the data
  fakeregfile_128x64 side (
    .wclk(write_clk),
    .wen_in(side_write),
    .waddr_in(side_address),
    .wdata_in(write_side),
    .wmask_in({64{1'b1}}),
    .rclk(read_clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_side)
  );

endmodule
