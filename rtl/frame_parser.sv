module frame_parser #(
  parameter int TAG_BITS = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,

  // stored beats of the frame
  input  logic beat_valid,
  input  logic beat_first,
  input  logic beat_end,
  input  logic [4:0] beat_bytes,
  input  logic [127:0] beat_data,
  input  logic [TAG_BITS-1:0] beat_tag,
  input  logic close,

  // one of found and missing per frame
  output logic found,
  output logic missing,
  output logic [TAG_BITS-1:0] frame_tag,
  output logic ipv6,
  output logic l4,
  output logic fragment,
  output logic [127:0] source_address,
  output logic [127:0] destination_address,
  output logic [15:0] source_port,
  output logic [15:0] destination_port
);

  localparam logic [1:0] LAYER_NONE = 2'd0;
  localparam logic [1:0] LAYER_IPV4 = 2'd1;
  localparam logic [1:0] LAYER_IPV6 = 2'd2;

  function automatic logic is_vlan(input logic [15:0] value);
    return value == 16'h8100 || value == 16'h88A8;
  endfunction

  function automatic logic is_tcp_udp(input logic [7:0] value);
    return value == 8'd6 || value == 8'd17;
  endfunction

  logic [7:0] beat_byte [16];

  for (genvar k = 0; k < 16; k++) begin : g_byte
    assign beat_byte[k] = beat_data[8*k +: 8];
  end

  // beat count and the bytes carried into the next beat
  logic [2:0] next_index;
  logic [2:0] index;
  logic [15:0] carry;
  logic [15:0] outer_type;

  assign index = beat_first ? 3'd0 : next_index;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      next_index <= index == 3'd7 ? 3'd7 : index + 3'd1;
      carry <= {beat_byte[14], beat_byte[15]};
    end
    if (beat_valid && index == 3'd0) begin
      outer_type <= {beat_byte[12], beat_byte[13]};
    end
  end

  // vlan tags and ethertype, decided on beat 1
  logic [15:0] inner_type;
  logic [15:0] third_type;
  logic [15:0] ether_type;
  logic [1:0] tags_now;
  logic [1:0] layer_now;
  logic [1:0] held_tags;
  logic [1:0] held_layer;

  assign inner_type = {beat_byte[0], beat_byte[1]};
  assign third_type = {beat_byte[4], beat_byte[5]};

  always_comb begin
    if (!is_vlan(outer_type)) begin
      tags_now = 2'd0;
      ether_type = outer_type;
    end else if (!is_vlan(inner_type)) begin
      tags_now = 2'd1;
      ether_type = inner_type;
    end else begin
      tags_now = 2'd2;
      ether_type = third_type;
    end
    if (tags_now == 2'd2 && is_vlan(third_type)) begin
      layer_now = LAYER_NONE;
    end else if (ether_type == 16'h0800) begin
      layer_now = LAYER_IPV4;
    end else if (ether_type == 16'h86DD) begin
      layer_now = LAYER_IPV6;
    end else begin
      layer_now = LAYER_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && index == 3'd1) begin
      held_tags <= tags_now;
      held_layer <= layer_now;
    end
  end

  // words at byte offsets 2 + 4n
  // every IP field that is used starts at such an offset for any tag count.
  // beat b then carries words 4b-1 to 4b+2, word 4b-1 taking bytes 14 and 15
  // of the previous beat.
  logic [31:0] word [4];
  logic [3:0] word_present;

  assign word[0] = {carry, beat_byte[0], beat_byte[1]};

  for (genvar k = 1; k < 4; k++) begin : g_word
    assign word[k] = {beat_byte[4*k-2], beat_byte[4*k-1], beat_byte[4*k], beat_byte[4*k+1]};
  end

  for (genvar k = 0; k < 4; k++) begin : g_present
    assign word_present[k] = !beat_end || beat_bytes >= 5'(4*k+2);
  end

  // word stage
  logic stage_valid;
  logic stage_first;
  logic stage_end;
  logic stage_close;
  logic [2:0] stage_index;
  logic [3:0] stage_present;
  logic [1:0] stage_tags;
  logic [1:0] stage_layer;
  logic [TAG_BITS-1:0] stage_tag;
  logic [31:0] stage_word [4];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      stage_valid <= 1'b0;
      stage_close <= 1'b0;
    end else begin
      stage_valid <= beat_valid;
      stage_close <= close;
    end
  end

  // loaded every cycle, used only with stage_valid
  always_ff @(posedge clk) begin
    stage_first <= beat_first;
    stage_end <= beat_end;
    stage_index <= index;
    stage_present <= word_present;
    stage_tags <= index == 3'd1 ? tags_now : held_tags;
    stage_layer <= index == 3'd1 ? layer_now : held_layer;
    stage_tag <= beat_tag;
    stage_word <= word;
  end

  // field positions
  // a target holds the word number plus one, so its bits 4:2 give the beat
  // and bits 1:0 the lane.
  logic stage_ipv4;
  logic stage_ipv6;
  logic [4:0] base;
  logic [4:0] port_target;
  logic port_armed;
  logic [4:0] source_target [4];
  logic [4:0] destination_target [4];

  assign stage_ipv4 = stage_layer == LAYER_IPV4;
  assign stage_ipv6 = stage_layer == LAYER_IPV6;
  assign base = 5'd4 + {3'd0, stage_tags};

  for (genvar j = 0; j < 4; j++) begin : g_target
    assign source_target[j] = stage_ipv6 ? base + 5'(2 + j) : base + 5'd3;
    assign destination_target[j] = stage_ipv6 ? base + 5'(6 + j) : base + 5'd4;
  end

  function automatic logic here(input logic [4:0] target, input logic [2:0] at, input logic [3:0] present);
    return target[4:2] == at && present[target[1:0]];
  endfunction

  logic take_header;
  logic take_fragment;
  logic take_protocol;
  logic take_port;
  logic [3:0] take_source;
  logic [3:0] take_destination;
  logic [7:0] header_byte;
  logic [15:0] fragment_field;
  logic [7:0] protocol_byte;
  logic [31:0] port_word;

  assign take_header = stage_valid && !stage_first && (stage_ipv4 || stage_ipv6)
                       && here(base, stage_index, stage_present);
  assign take_fragment = stage_valid && !stage_first && (stage_ipv4 || stage_ipv6)
                         && here(base + 5'd1, stage_index, stage_present);
  assign take_protocol = stage_valid && !stage_first && stage_ipv4
                         && here(base + 5'd2, stage_index, stage_present);
  assign take_port = stage_valid && !stage_first && port_armed
                     && here(port_target, stage_index, stage_present);

  for (genvar j = 0; j < 4; j++) begin : g_take
    assign take_source[j] = stage_valid && !stage_first && (stage_ipv6 || (stage_ipv4 && j == 3))
                            && here(source_target[j], stage_index, stage_present);
    assign take_destination[j] = stage_valid && !stage_first && (stage_ipv6 || (stage_ipv4 && j == 3))
                                 && here(destination_target[j], stage_index, stage_present);
  end

  // version and IHL, flags and offset or next header, protocol
  assign header_byte = stage_word[base[1:0]][31:24];
  assign fragment_field = stage_word[2'(base[1:0] + 2'd1)][15:0];
  assign protocol_byte = stage_word[2'(base[1:0] + 2'd2)][23:16];
  assign port_word = stage_word[port_target[1:0]];

  // capture
  logic open;
  logic ended;
  logic emitted;
  logic [1:0] layer;
  logic header_ok;
  logic decided;
  logic protocol_l4;
  logic fragmented;
  logic addresses_done;
  logic ports_done;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (take_source[j]) begin
        source_address[127-32*j -: 32] <= stage_word[source_target[j][1:0]];
      end
      if (take_destination[j]) begin
        destination_address[127-32*j -: 32] <= stage_word[destination_target[j][1:0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_port) begin
      source_port <= port_word[31:16];
      destination_port <= port_word[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid && stage_first) begin
      frame_tag <= stage_tag;
      header_ok <= 1'b0;
      decided <= 1'b0;
      protocol_l4 <= 1'b0;
      fragmented <= 1'b0;
      addresses_done <= 1'b0;
      ports_done <= 1'b0;
      port_armed <= 1'b0;
    end else begin
      if (take_header) begin
        layer <= stage_layer;
        port_armed <= 1'b1;
        if (stage_ipv6) begin
          header_ok <= header_byte[7:4] == 4'd6;
          port_target <= base + 5'd10;
        end else begin
          header_ok <= header_byte[7:4] == 4'd4 && header_byte[3:0] >= 4'd5;
          port_target <= base + {1'b0, header_byte[3:0]};
        end
      end
      if (take_fragment) begin
        if (stage_ipv6) begin
          protocol_l4 <= is_tcp_udp(fragment_field[15:8]);
          decided <= 1'b1;
        end else begin
          fragmented <= fragment_field[13] || fragment_field[12:0] != 13'd0;
        end
      end
      if (take_protocol) begin
        protocol_l4 <= is_tcp_udp(protocol_byte);
        decided <= 1'b1;
      end
      if (take_destination[3]) begin
        addresses_done <= 1'b1;
      end
      if (take_port) begin
        ports_done <= 1'b1;
      end
    end
  end

  // one event per frame
  // the close of a frame cut by a new first beat reaches this stage with that
  // beat, while the registers still hold the old frame.
  logic complete;
  logic closing;

  assign ipv6 = layer == LAYER_IPV6;
  assign fragment = layer == LAYER_IPV4 && fragmented;
  assign l4 = protocol_l4 && !fragment;
  assign complete = header_ok && decided && (l4 ? ports_done : addresses_done);
  assign closing = open && (ended || stage_close);
  assign found = open && !emitted && complete;
  assign missing = closing && !emitted && !complete;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      open <= 1'b0;
      ended <= 1'b0;
      emitted <= 1'b0;
    end else if (stage_valid && stage_first) begin
      open <= 1'b1;
      ended <= 1'b0;
      emitted <= 1'b0;
    end else begin
      if (closing) begin
        open <= 1'b0;
      end
      if (found) begin
        emitted <= 1'b1;
      end
      if (stage_valid && stage_end) begin
        ended <= 1'b1;
      end
    end
  end

endmodule
