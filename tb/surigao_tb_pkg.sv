`timescale 1ns/1ps

package surigao_tb_pkg;

  typedef byte unsigned bytes_t[];

  // record status bits
  localparam int ST_MAC_ERROR = 0;
  localparam int ST_TRUNCATED_LONG = 1;
  localparam int ST_TRUNCATED_FULL = 2;
  localparam int ST_IPV4 = 3;
  localparam int ST_IPV6 = 4;
  localparam int ST_L4 = 5;
  localparam int ST_FRAGMENT = 6;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_TIMEOUT = 12'h00C;
  localparam logic [11:0] REG_SNAPSHOT = 12'h010;
  localparam logic [11:0] REG_SEGMENTS = 12'h070;
  localparam logic [11:0] REG_TIMEOUTS = 12'h074;
  localparam logic [11:0] REG_KEY = 12'h080;
  localparam logic [11:0] REG_TABLE = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h5352_5301;
  localparam logic [31:0] TIMEOUT_RESET = 32'h0000_0400;
  localparam int MAX_RECORD_BYTES = 1536;

  function automatic logic [11:0] reg_admitted(int lane);
    return 12'h020 + 12'(16 * lane);
  endfunction

  function automatic logic [11:0] reg_refused(int lane);
    return 12'h024 + 12'(16 * lane);
  endfunction

  function automatic logic [11:0] reg_truncated(int lane);
    return 12'h028 + 12'(16 * lane);
  endfunction

  function automatic logic [11:0] reg_released(int lane);
    return 12'h02C + 12'(16 * lane);
  endfunction

  function automatic logic [11:0] reg_discarded(int lane);
    return 12'h060 + 12'(4 * lane);
  endfunction

  // key of the Microsoft RSS verification suite, also the reset value of KEY0 to KEY9
  function automatic logic [319:0] default_key();
    return 320'h6d5a56da_255b0ec2_4167253d_43a38fb0_d0ca2bcb_ae7b30b4_77cb2da3_8030f20c_6a42b73b_beac01fa;
  endfunction

  // xorshift64*, so that runs repeat whatever the simulator does with $urandom
  class random_source;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
      if (state == 0) state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function logic [31:0] word();
      logic [63:0] value;
      value = next();
      return value[63:32];
    endfunction

    function int range(int low, int high);
      logic [31:0] span;
      if (high <= low) return low;
      span = 32'(high - low + 1);
      return low + int'(word() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [127:0] wide();
      return {next(), next()};
    endfunction
  endclass

  // bit i of the tuple (bit 7 of byte 0 first) adds key bits i to i+31
  function automatic logic [31:0] toeplitz(logic [319:0] key, bytes_t tuple);
    logic [31:0] result;
    int position;
    result = '0;
    for (int index = 0; index < tuple.size(); index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        position = 8 * index + (7 - bit_index);
        if (tuple[index][bit_index]) result = result ^ key[319 - position -: 32];
      end
    end
    return result;
  endfunction

  typedef struct {
    bit has_tuple;
    bit ipv4;
    bit ipv6;
    bit l4;
    bit fragment;
    bytes_t tuple;
  } tuple_t;

  function automatic logic [127:0] read_field(bytes_t frame, int offset, int size);
    logic [127:0] value;
    value = '0;
    for (int index = 0; index < size; index++) value = {value[119:0], frame[offset + index]};
    return value;
  endfunction

  // lower address first, then lower port
  function automatic bytes_t ordered_tuple(logic [127:0] source, logic [127:0] destination,
                                           logic [15:0] source_port, logic [15:0] destination_port,
                                           int address_bytes, bit with_ports);
    bytes_t tuple;
    logic [127:0] first_address;
    logic [127:0] second_address;
    logic [15:0] first_port;
    logic [15:0] second_port;
    int length;

    if (source < destination || (source == destination && source_port <= destination_port)) begin
      first_address = source;
      second_address = destination;
      first_port = source_port;
      second_port = destination_port;
    end else begin
      first_address = destination;
      second_address = source;
      first_port = destination_port;
      second_port = source_port;
    end

    length = 2 * address_bytes + (with_ports ? 4 : 0);
    tuple = new[length];
    for (int index = 0; index < address_bytes; index++) begin
      tuple[index] = first_address[8 * (address_bytes - 1 - index) +: 8];
      tuple[address_bytes + index] = second_address[8 * (address_bytes - 1 - index) +: 8];
    end
    if (with_ports) begin
      tuple[2 * address_bytes] = first_port[15:8];
      tuple[2 * address_bytes + 1] = first_port[7:0];
      tuple[2 * address_bytes + 2] = second_port[15:8];
      tuple[2 * address_bytes + 3] = second_port[7:0];
    end
    return tuple;
  endfunction

  // tuple from the first length bytes of a frame
  function automatic tuple_t extract_tuple(bytes_t frame, int length);
    tuple_t result;
    logic [15:0] ethertype;
    int offset;
    int tags;
    int header_bytes;
    int l4_offset;
    logic [7:0] protocol;
    bit fragment;
    logic [127:0] source;
    logic [127:0] destination;

    result.has_tuple = 0;
    result.ipv4 = 0;
    result.ipv6 = 0;
    result.l4 = 0;
    result.fragment = 0;
    result.tuple = new[0];
    if (length < 14) return result;

    ethertype = 16'(read_field(frame, 12, 2));
    offset = 14;
    tags = 0;
    while ((ethertype == 16'h8100 || ethertype == 16'h88A8) && tags < 2) begin
      if (length < offset + 4) return result;
      ethertype = 16'(read_field(frame, offset + 2, 2));
      offset += 4;
      tags++;
    end

    if (ethertype == 16'h0800) begin
      if (length < offset + 20) return result;
      header_bytes = 4 * int'(frame[offset][3:0]);
      protocol = frame[offset + 9];
      fragment = frame[offset + 6][5] || ({frame[offset + 6][4:0], frame[offset + 7]} != 0);
      source = read_field(frame, offset + 12, 4);
      destination = read_field(frame, offset + 16, 4);
      l4_offset = offset + header_bytes;
      if (!fragment && (protocol == 6 || protocol == 17)) begin
        if (length < l4_offset + 4) return result;
        result.l4 = 1;
        result.tuple = ordered_tuple(source, destination, 16'(read_field(frame, l4_offset, 2)),
                                     16'(read_field(frame, l4_offset + 2, 2)), 4, 1);
      end else begin
        result.tuple = ordered_tuple(source, destination, 0, 0, 4, 0);
      end
      result.has_tuple = 1;
      result.ipv4 = 1;
      result.fragment = fragment;
    end else if (ethertype == 16'h86DD) begin
      if (length < offset + 40) return result;
      protocol = frame[offset + 6];
      source = read_field(frame, offset + 8, 16);
      destination = read_field(frame, offset + 24, 16);
      l4_offset = offset + 40;
      if (protocol == 6 || protocol == 17) begin
        if (length < l4_offset + 4) return result;
        result.l4 = 1;
        result.tuple = ordered_tuple(source, destination, 16'(read_field(frame, l4_offset, 2)),
                                     16'(read_field(frame, l4_offset + 2, 2)), 16, 1);
      end else begin
        result.tuple = ordered_tuple(source, destination, 0, 0, 16, 0);
      end
      result.has_tuple = 1;
      result.ipv6 = 1;
    end
    return result;
  endfunction

  // frame description for the builder
  typedef struct {
    int ip_version;
    int tag_count;
    logic [15:0] tag_type[3];
    logic [15:0] raw_ethertype;
    logic [127:0] source;
    logic [127:0] destination;
    logic [15:0] source_port;
    logic [15:0] destination_port;
    logic [7:0] protocol;
    int header_words;
    bit more_fragments;
    bit dont_fragment;
    logic [12:0] fragment_offset;
    int length;
  } flow_spec_t;

  function automatic flow_spec_t default_spec();
    flow_spec_t spec;
    spec.ip_version = 4;
    spec.tag_count = 0;
    spec.tag_type[0] = 16'h8100;
    spec.tag_type[1] = 16'h8100;
    spec.tag_type[2] = 16'h8100;
    spec.raw_ethertype = 16'h0806;
    spec.source = '0;
    spec.destination = '0;
    spec.source_port = '0;
    spec.destination_port = '0;
    spec.protocol = 8'd17;
    spec.header_words = 5;
    spec.more_fragments = 0;
    spec.dont_fragment = 0;
    spec.fragment_offset = '0;
    spec.length = 60;
    return spec;
  endfunction

  function automatic void push_field(ref byte unsigned buffer[$], input logic [127:0] value, input int size);
    for (int index = size - 1; index >= 0; index--) buffer.push_back(value[8 * index +: 8]);
  endfunction

  function automatic logic [15:0] ipv4_checksum(byte unsigned buffer[$], int start, int size);
    logic [31:0] sum;
    sum = '0;
    for (int index = 0; index < size; index += 2) sum += {buffer[start + index], buffer[start + index + 1]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  // frame bytes without FCS, with headers cut at spec.length
  function automatic bytes_t build_frame(flow_spec_t spec, random_source source_of_bytes);
    byte unsigned buffer[$];
    bytes_t frame;
    int l3_start;
    int l3_bytes;
    int l4_bytes;
    int l4_start;
    logic [15:0] checksum;

    push_field(buffer, 48'h02_00_5E_10_00_01, 6);
    push_field(buffer, {16'h0200, source_of_bytes.word()}, 6);
    for (int tag = 0; tag < spec.tag_count; tag++) begin
      push_field(buffer, spec.tag_type[tag], 2);
      push_field(buffer, 16'(source_of_bytes.range(1, 4094)), 2);
    end

    l4_bytes = (spec.protocol == 6) ? 20 : (spec.protocol == 17) ? 8 : 0;
    if (spec.ip_version == 4) begin
      push_field(buffer, 16'h0800, 2);
      l3_start = buffer.size();
      l3_bytes = 4 * spec.header_words;
      buffer.push_back({4'd4, 4'(spec.header_words)});
      buffer.push_back(8'h00);
      push_field(buffer, 16'(spec.length > l3_start ? spec.length - l3_start : 0), 2);
      push_field(buffer, 16'(source_of_bytes.word()), 2);
      push_field(buffer, {1'b0, spec.dont_fragment, spec.more_fragments, spec.fragment_offset}, 2);
      buffer.push_back(8'd64);
      buffer.push_back(spec.protocol);
      push_field(buffer, 16'h0000, 2);
      push_field(buffer, spec.source[31:0], 4);
      push_field(buffer, spec.destination[31:0], 4);
      for (int index = 20; index < l3_bytes; index++) buffer.push_back(8'h01);
      checksum = ipv4_checksum(buffer, l3_start, l3_bytes);
      buffer[l3_start + 10] = checksum[15:8];
      buffer[l3_start + 11] = checksum[7:0];
    end else if (spec.ip_version == 6) begin
      push_field(buffer, 16'h86DD, 2);
      l3_start = buffer.size();
      push_field(buffer, {4'd6, 8'h00, 20'(source_of_bytes.word())}, 4);
      push_field(buffer, 16'(spec.length > l3_start + 40 ? spec.length - l3_start - 40 : 0), 2);
      buffer.push_back(spec.protocol);
      buffer.push_back(8'd64);
      push_field(buffer, spec.source, 16);
      push_field(buffer, spec.destination, 16);
    end else begin
      push_field(buffer, spec.raw_ethertype, 2);
    end

    if (spec.ip_version != 0 && l4_bytes != 0) begin
      l4_start = buffer.size();
      push_field(buffer, spec.source_port, 2);
      push_field(buffer, spec.destination_port, 2);
      if (spec.protocol == 6) begin
        push_field(buffer, {source_of_bytes.word(), source_of_bytes.word()}, 8);
        push_field(buffer, 32'h5010_FFFF, 4);
        push_field(buffer, 32'h0000_0000, 4);
      end else begin
        push_field(buffer, 16'(spec.length > l4_start + 8 ? spec.length - l4_start : 8), 2);
        push_field(buffer, 16'h0000, 2);
      end
    end

    while (buffer.size() < spec.length) buffer.push_back(8'(source_of_bytes.word()));
    frame = new[spec.length];
    foreach (frame[index]) frame[index] = buffer[index];
    return frame;
  endfunction

  // a frame of the bench and what its record must show
  class frame_record;
    int serial;
    int lane;
    bytes_t data;
    int beats;
    int cut_beats;
    int error_beat;
    logic [7:0] error_flags;
    bit explicit_timestamp;
    bit expect_discard;
    bit overdue;
    longint unsigned timestamp;
    int epoch;
    int lag;
    int start_cycle;
    int policy;

    real offer_time;
    int sent_length;
    int expected_length;
    logic [31:0] expected_hash;
    logic [7:0] expected_status;
    int expected_queue;

    // outcome
    bit must_deliver;
    bit must_not_deliver;
    bit delivered;
    bit intact;
    bit truncated_full;
    int header_segment;
    real delivered_time;

    function new(int serial_number, int lane_number, bytes_t bytes);
      serial = serial_number;
      lane = lane_number;
      data = bytes;
      beats = (bytes.size() + 15) / 16;
      cut_beats = 0;
      error_beat = 0;
      error_flags = '0;
      explicit_timestamp = 0;
      expect_discard = 0;
      overdue = 0;
      timestamp = 0;
      epoch = 0;
      lag = 0;
      start_cycle = 0;
      policy = 0;
      offer_time = 0.0;
      sent_length = bytes.size();
      expected_length = 0;
      expected_hash = '0;
      expected_status = '0;
      expected_queue = 0;
      must_deliver = 1;
      must_not_deliver = 0;
      delivered = 0;
      intact = 0;
      truncated_full = 0;
      header_segment = -1;
      delivered_time = 0.0;
    endfunction
  endclass

endpackage
