module tuple_order #(
  parameter int SLICE_BITS = surigao_pkg::HASH_SLICE_BITS,
  parameter int TAG_BITS = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,

  // endpoints, held by the parser for two cycles after found
  input  logic found,
  input  logic [TAG_BITS-1:0] found_tag,
  input  logic found_ipv6,
  input  logic found_l4,
  input  logic found_fragment,
  input  logic [127:0] source_address,
  input  logic [127:0] destination_address,
  input  logic [15:0] source_port,
  input  logic [15:0] destination_port,

  output logic tuple_valid,
  output logic [287:0] tuple,
  output logic [2:0] tuple_slices,
  output logic [TAG_BITS-1:0] tuple_tag,
  output logic [3:0] tuple_class
);

  localparam logic [2:0] IPV4_PAIR_SLICES = 3'((64 + SLICE_BITS - 1) / SLICE_BITS);
  localparam logic [2:0] IPV4_FULL_SLICES = 3'((96 + SLICE_BITS - 1) / SLICE_BITS);
  localparam logic [2:0] IPV6_PAIR_SLICES = 3'((256 + SLICE_BITS - 1) / SLICE_BITS);
  localparam logic [2:0] IPV6_FULL_SLICES = 3'((288 + SLICE_BITS - 1) / SLICE_BITS);

  // chunk compares, address words 0 to 3 then the ports
  logic [4:0] less;
  logic [4:0] equal;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      less[i] <= destination_address[127-32*i -: 32] < source_address[127-32*i -: 32];
      equal[i] <= destination_address[127-32*i -: 32] == source_address[127-32*i -: 32];
    end
    less[4] <= destination_port < source_port;
    equal[4] <= destination_port == source_port;
  end

  logic ipv6;
  logic l4;
  logic fragment;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      tuple_valid <= 1'b0;
    end else begin
      tuple_valid <= found;
    end
  end

  always_ff @(posedge clk) begin
    if (found) begin
      tuple_tag <= found_tag;
      ipv6 <= found_ipv6;
      l4 <= found_l4;
      fragment <= found_fragment;
    end
  end

  // destination first if it is the lower endpoint
  logic swap;

  always_comb begin
    swap = 1'b0;
    for (int i = 4; i >= 0; i--) begin
      if ((i < 3 && ipv6) || i == 3 || (i == 4 && l4)) begin
        swap = less[i] || (equal[i] && swap);
      end
    end
  end

  logic [127:0] first_address;
  logic [127:0] second_address;
  logic [15:0] first_port;
  logic [15:0] second_port;

  assign first_address = swap ? destination_address : source_address;
  assign second_address = swap ? source_address : destination_address;
  assign first_port = !l4 ? 16'd0 : swap ? destination_port : source_port;
  assign second_port = !l4 ? 16'd0 : swap ? source_port : destination_port;

  // pairs hash alike with zero ports, which add nothing to the sum
  always_comb begin
    if (ipv6) begin
      tuple = {first_address, second_address, first_port, second_port};
      tuple_slices = l4 ? IPV6_FULL_SLICES : IPV6_PAIR_SLICES;
    end else begin
      tuple = {first_address[31:0], second_address[31:0], first_port, second_port, 192'd0};
      tuple_slices = l4 ? IPV4_FULL_SLICES : IPV4_PAIR_SLICES;
    end
  end

  assign tuple_class = {fragment, l4, ipv6, !ipv6};

endmodule
