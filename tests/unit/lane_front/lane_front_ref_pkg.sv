package lane_front_ref_pkg;

  typedef byte unsigned bytes_t[$];

  // reset value of KEY0 to KEY9
  localparam logic [319:0] RSS_KEY = {
    32'h6d5a56da, 32'h255b0ec2, 32'h4167253d, 32'h43a38fb0, 32'hd0ca2bcb,
    32'hae7b30b4, 32'h77cb2da3, 32'h8030f20c, 32'h6a42b73b, 32'hbeac01fa
  };

  // published vectors from Microsoft, "Verifying the RSS Hash Calculation",
  // the IPv4 and IPv6 tables (destination, source, hash of the addresses
  // alone, hash with TCP). the published input order is source address,
  // destination address, source port and destination port.
  typedef struct {
    bit ipv6;
    logic [127:0] destination;
    logic [15:0] destination_port;
    logic [127:0] source;
    logic [15:0] source_port;
    logic [31:0] pair_hash;
    logic [31:0] full_hash;
  } rss_vector_t;

  localparam int RSS_VECTORS = 8;

  function automatic rss_vector_t rss_vector(input int index);
    case (index)
      0: return '{1'b0, 128'({8'd161, 8'd142, 8'd100, 8'd80}), 16'd1766,
          128'({8'd66, 8'd9, 8'd149, 8'd187}), 16'd2794, 32'h323e8fc2, 32'h51ccc178};
      1: return '{1'b0, 128'({8'd65, 8'd69, 8'd140, 8'd83}), 16'd4739,
          128'({8'd199, 8'd92, 8'd111, 8'd2}), 16'd14230, 32'hd718262a, 32'hc626b0ea};
      2: return '{1'b0, 128'({8'd12, 8'd22, 8'd207, 8'd184}), 16'd38024,
          128'({8'd24, 8'd19, 8'd198, 8'd95}), 16'd12898, 32'hd2d0a5de, 32'h5c2b394a};
      3: return '{1'b0, 128'({8'd209, 8'd142, 8'd163, 8'd6}), 16'd2217,
          128'({8'd38, 8'd27, 8'd205, 8'd30}), 16'd48228, 32'h82989176, 32'hafc7327f};
      4: return '{1'b0, 128'({8'd202, 8'd188, 8'd127, 8'd2}), 16'd1303,
          128'({8'd153, 8'd39, 8'd163, 8'd191}), 16'd44251, 32'h5d1809c5, 32'h10e828a2};
      5: return '{1'b1, 128'h3ffe_2501_0200_0003_0000_0000_0000_0001, 16'd1766,
          128'h3ffe_2501_0200_1fff_0000_0000_0000_0007, 16'd2794, 32'h2cc18cd5, 32'h40207d3d};
      6: return '{1'b1, 128'hff02_0000_0000_0000_0000_0000_0000_0001, 16'd4739,
          128'h3ffe_0501_0008_0000_0260_97ff_fe40_efab, 16'd14230, 32'h0f0c461c, 32'hdde51bbf};
      7: return '{1'b1, 128'hfe80_0000_0000_0000_0200_f8ff_fe21_67cf, 16'd38024,
          128'h3ffe_1900_4545_0003_0200_f8ff_fe21_67cf, 16'd44251, 32'h4b61e985, 32'h02d1feef};
      default: return '{default: 0};
    endcase
  endfunction

  function automatic logic [31:0] toeplitz(input logic [319:0] key, input bytes_t data);
    logic [31:0] result;
    result = '0;
    for (int i = 0; i < data.size() * 8; i++) begin
      if (data[i / 8][7 - i % 8]) begin
        result ^= key[319 - i -: 32];
      end
    end
    return result;
  endfunction

  function automatic void put(ref bytes_t data, input logic [127:0] value, input int count);
    for (int i = count - 1; i >= 0; i--) begin
      data.push_back(value[8*i +: 8]);
    end
  endfunction

  // raw published tuple, source first
  function automatic bytes_t vector_tuple(input rss_vector_t vector, input bit with_ports);
    bytes_t data;
    int width;
    width = vector.ipv6 ? 16 : 4;
    put(data, vector.source, width);
    put(data, vector.destination, width);
    if (with_ports) begin
      put(data, 128'(vector.source_port), 2);
      put(data, 128'(vector.destination_port), 2);
    end
    return data;
  endfunction

  // reference parse of the stored bytes
  typedef struct {
    bit found;
    bit ipv6;
    bit l4;
    bit fragment;
    logic [31:0] hash;
  } parse_t;

  function automatic logic [15:0] field16(input bytes_t data, input int at);
    return {data[at], data[at + 1]};
  endfunction

  function automatic bit is_vlan(input logic [15:0] value);
    return value == 16'h8100 || value == 16'h88A8;
  endfunction

  function automatic logic [127:0] take(input bytes_t data, input int at, input int count);
    logic [127:0] value;
    value = '0;
    for (int i = 0; i < count; i++) begin
      value = {value[119:0], data[at + i]};
    end
    return value;
  endfunction

  function automatic parse_t reference_parse(input logic [319:0] key, input bytes_t data, input int length);
    parse_t result;
    logic [15:0] ether_type;
    int tags;
    int layer;
    int width;
    int need;
    int ports_at;
    int source_at;
    logic [143:0] source;
    logic [143:0] destination;
    bytes_t tuple;

    result = '{default: 0};
    if (length < 22) begin
      return result;
    end

    ether_type = field16(data, 12);
    tags = 0;
    while (is_vlan(ether_type) && tags < 3) begin
      tags++;
      ether_type = field16(data, 12 + 4 * tags);
    end
    if (tags == 3) begin
      return result;
    end
    layer = 14 + 4 * tags;

    if (ether_type == 16'h0800) begin
      int ihl;
      if (length < layer + 12 || data[layer][7:4] != 4'd4 || data[layer][3:0] < 4'd5) begin
        return result;
      end
      ihl = data[layer][3:0];
      result.fragment = data[layer + 6][5] || {data[layer + 6][4:0], data[layer + 7]} != 13'd0;
      result.l4 = !result.fragment && (data[layer + 9] == 8'd6 || data[layer + 9] == 8'd17);
      width = 4;
      source_at = layer + 12;
      ports_at = layer + 4 * ihl;
    end else if (ether_type == 16'h86DD) begin
      if (length < layer + 8 || data[layer][7:4] != 4'd6) begin
        return result;
      end
      result.ipv6 = 1'b1;
      result.l4 = data[layer + 6] == 8'd6 || data[layer + 6] == 8'd17;
      width = 16;
      source_at = layer + 8;
      ports_at = layer + 40;
    end else begin
      return result;
    end

    need = result.l4 ? ports_at + 4 : source_at + 2 * width;
    if (length < need) begin
      result = '{default: 0};
      return result;
    end

    source = {take(data, source_at, width), result.l4 ? field16(data, ports_at) : 16'd0};
    destination = {take(data, source_at + width, width), result.l4 ? field16(data, ports_at + 2) : 16'd0};
    if (destination < source) begin
      logic [143:0] swap;
      swap = source;
      source = destination;
      destination = swap;
    end
    put(tuple, source[143:16], width);
    put(tuple, destination[143:16], width);
    if (result.l4) begin
      put(tuple, 128'(source[15:0]), 2);
      put(tuple, 128'(destination[15:0]), 2);
    end
    result.found = 1'b1;
    result.fragment = result.fragment && !result.ipv6;
    result.hash = toeplitz(key, tuple);
    return result;
  endfunction

  // frame builders
  function automatic void put_ethernet(ref bytes_t data, input int tags, input logic [15:0] outer_tpid,
                                       input logic [15:0] inner_tpid, input logic [15:0] ether_type);
    put(data, 128'h02_00_00_00_00_01, 6);
    put(data, 128'h02_00_00_00_00_02, 6);
    if (tags >= 1) begin
      put(data, 128'(outer_tpid), 2);
      put(data, 128'h0064, 2);
    end
    if (tags >= 2) begin
      put(data, 128'(inner_tpid), 2);
      put(data, 128'h0065, 2);
    end
    put(data, 128'(ether_type), 2);
  endfunction

  // random payload, or cut the headers short
  function automatic void fit(ref bytes_t data, input int length);
    while (data.size() < length) begin
      data.push_back(8'($urandom));
    end
    while (data.size() > length) begin
      void'(data.pop_back());
    end
  endfunction

  function automatic bytes_t ipv4_frame(input int tags, input int ihl, input logic [7:0] protocol,
                                        input logic [31:0] source, input logic [31:0] destination,
                                        input logic [15:0] source_port, input logic [15:0] destination_port,
                                        input logic [15:0] flags_offset, input int length);
    bytes_t data;
    put_ethernet(data, tags, 16'h8100, 16'h8100, 16'h0800);
    data.push_back({4'd4, 4'(ihl)});
    data.push_back(8'h00);
    put(data, 128'(length - 14 - 4 * tags), 2);
    put(data, 128'h1234, 2);
    put(data, 128'(flags_offset), 2);
    data.push_back(8'd64);
    data.push_back(protocol);
    put(data, 128'h0000, 2);
    put(data, 128'(source), 4);
    put(data, 128'(destination), 4);
    for (int i = 5; i < ihl; i++) begin
      put(data, 128'h01010101, 4);
    end
    put(data, 128'(source_port), 2);
    put(data, 128'(destination_port), 2);
    fit(data, length);
    return data;
  endfunction

  function automatic bytes_t ipv6_frame(input int tags, input logic [7:0] next_header,
                                        input logic [127:0] source, input logic [127:0] destination,
                                        input logic [15:0] source_port, input logic [15:0] destination_port,
                                        input int length);
    bytes_t data;
    put_ethernet(data, tags, 16'h88A8, 16'h8100, 16'h86DD);
    put(data, 128'h6000_0000, 4);
    put(data, 128'(length - 54 - 4 * tags), 2);
    data.push_back(next_header);
    data.push_back(8'd64);
    put(data, source, 16);
    put(data, destination, 16);
    put(data, 128'(source_port), 2);
    put(data, 128'(destination_port), 2);
    fit(data, length);
    return data;
  endfunction

endpackage
