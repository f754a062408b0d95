module lane_front_tb;
  import surigao_pkg::*;
  import lane_front_ref_pkg::*;

  parameter int SLICE_BITS = HASH_SLICE_BITS;
  parameter int DESCRIPTOR_QUEUE = 4;
  parameter int SKIP_LIMIT = 7;

  localparam int CAPACITY = 128;
  localparam int BASE_DEPTH = 8;
  localparam int MAX_BEATS = MAX_FRAME_BYTES / 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic enable = 1'b0;
  logic mac_valid = 1'b0;
  logic mac_first = 1'b0;
  logic [127:0] mac_data = '0;
  logic [63:0] mac_side = '0;
  logic [7:0] free_entries = 8'(CAPACITY);
  logic [319:0] key = RSS_KEY;
  logic beat_valid;
  logic beat_first;
  logic [127:0] beat_data;
  logic [63:0] beat_side;
  logic descriptor_valid;
  descriptor_t descriptor;
  logic frame_admitted;
  logic frame_refused;
  logic frame_truncated;

  always #0.62 clk = !clk;

  lane_front #(
    .SLICE_BITS(SLICE_BITS),
    .DESCRIPTOR_QUEUE(DESCRIPTOR_QUEUE),
    .SKIP_LIMIT(SKIP_LIMIT)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .key(key),
    .mac_valid(mac_valid),
    .mac_first(mac_first),
    .mac_data(mac_data),
    .mac_side(mac_side),
    .free_entries(free_entries),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_data(beat_data),
    .beat_side(beat_side),
    .descriptor_valid(descriptor_valid),
    .descriptor(descriptor),
    .frame_admitted(frame_admitted),
    .frame_refused(frame_refused),
    .frame_truncated(frame_truncated)
  );

  int errors = 0;
  longint cycle = 0;

  // frames as sent on the lane
  class test_frame;
    bytes_t data;
    int cut_beats;
    int error_beat;
    int gap;
    int flow;
    int enable_off_at;
    int enable_on_at;
    bit unseen;
    bit abandoned;
    bit refuse_expected;
    bit has_published;
    logic [31:0] published;
    logic [127:0] beat_word [$];
    logic [63:0] side_word [$];
    longint last_at;

    function new(bytes_t frame_data, int cut = 0, int idle = 1);
      data = frame_data;
      cut_beats = cut;
      error_beat = -1;
      gap = idle;
      enable_off_at = -1;
      enable_on_at = -1;
    endfunction

    function int beats();
      return (data.size() + 15) / 16;
    endfunction

    function int sent();
      return cut_beats != 0 ? cut_beats : beats();
    endfunction

    // beats with garbage past the end and in unused sideband bits
    function void build();
      beat_word.delete();
      side_word.delete();
      for (int b = 0; b < beats(); b++) begin
        logic [127:0] value;
        logic [63:0] side;
        int count;
        count = data.size() - 16 * b;
        for (int k = 0; k < 16; k++) begin
          value[8*k +: 8] = k < count ? data[16 * b + k] : 8'($urandom);
        end
        side = {$urandom, $urandom};
        if (b != 0) begin
          side[15:8] = b == error_beat ? 8'h04 : 8'h00;
          side[0] = b == beats() - 1;
          if (side[0]) begin
            side[5:1] = 5'(count);
          end
        end
        beat_word.push_back(value);
        side_word.push_back(side);
      end
    endfunction
  endclass

  // lane buffer model
  // reads become visible to the lane front only after free_lag cycles, which
  // is the direction in which free_entries may lag. a first beat keeps the
  // next entry for its descriptor, and skips it if no other beat followed.
  int occupied = 0;
  int seen_used = 0;
  bit single = 1'b0;
  int backlog = 0;
  int max_backlog = 0;
  int total_backlog = 0;
  bit drain = 1'b1;
  int drain_period = 1;
  int free_lag = 3;
  longint frees [$];
  int outstanding = 0;
  int max_outstanding = 0;
  int open_frames = 0;
  int max_open_frames = 0;
  int total_outstanding = 0;
  int total_open_frames = 0;

  task automatic set_free(input int count);
    drain = 1'b0;
    frees.delete();
    occupied = CAPACITY - count;
    seen_used = CAPACITY - count;
  endtask

  task automatic set_drain(input int period);
    drain = 1'b1;
    drain_period = period;
    occupied = 0;
    seen_used = 0;
    frees.delete();
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!enable) begin
      occupied = 0;
      seen_used = 0;
      single = 1'b0;
      backlog = 0;
      frees.delete();
      outstanding = 0;
      open_frames = 0;
    end else begin
      if (!(beat_valid && beat_first) && outstanding > 0) begin
        outstanding--;
        open_frames--;
      end

      // the Gray write pointer follows one entry a cycle
      if (backlog > 0) begin
        backlog--;
      end
      if (beat_valid) begin
        int taken;
        taken = beat_first ? 1 + int'(single) : 1;
        if (occupied + taken + int'(beat_first) > CAPACITY) begin
          $error("beat written into a full lane buffer");
          errors++;
        end
        occupied += taken;
        seen_used += taken;
        backlog += taken;
        single = beat_first;
        if (beat_first) begin
          open_frames++;
        end
      end
      if (backlog > max_backlog) begin
        max_backlog = backlog;
      end
      if (descriptor_valid) begin
        outstanding++;
      end
      if (outstanding > max_outstanding) begin
        max_outstanding = outstanding;
      end
      if (open_frames > max_open_frames) begin
        max_open_frames = open_frames;
      end
      if (drain && occupied > 0 && cycle % drain_period == 0) begin
        occupied--;
        frees.push_back(cycle + free_lag);
      end
      while (frees.size() > 0 && frees[0] <= cycle) begin
        void'(frees.pop_front());
        seen_used--;
      end
    end
    free_entries <= 8'(CAPACITY - seen_used - int'(single));
  end

  // output monitor
  class record_t;
    bit first [$];
    logic [127:0] data [$];
    logic [63:0] side [$];
    longint at [$];
  endclass

  record_t records [$];
  record_t current;
  descriptor_t descriptors [$];
  longint descriptor_at [$];
  bit admissions [$];
  int truncations = 0;
  int drops = 0;

  // in an ample lane buffer only marked frames may be refused
  bit strict = 1'b1;

  // outputs before the first reset edge are not looked at
  always @(posedge clk) begin
    if (rst_n) begin
      // the lane buffer writes a beat only while the lane is enabled
      if (beat_valid && enable) begin
        if (beat_first) begin
          current = new();
          records.push_back(current);
        end
        if (current == null) begin
          $error("beat outside a frame");
          errors++;
        end else begin
          current.first.push_back(beat_first);
          current.data.push_back(beat_data);
          current.side.push_back(beat_side);
          current.at.push_back(cycle);
        end
      end
      if (descriptor_valid) begin
        descriptors.push_back(descriptor);
        descriptor_at.push_back(cycle);
      end
      if (frame_admitted) begin
        admissions.push_back(1'b1);
      end
      if (frame_refused) begin
        admissions.push_back(1'b0);
      end
      if (frame_truncated) begin
        truncations++;
      end
      if (dut.dropped) begin
        drops++;
      end

      // beats already on the outputs when the lane clears still belong to the frame
      if (!dut.enabled) begin
        current = null;
      end
    end
  end

  // driver
  test_frame phase [$];

  task automatic send(input test_frame frame);
    frame.build();
    for (int b = 0; b < frame.sent(); b++) begin
      if (b == frame.enable_off_at) begin
        enable <= 1'b0;
      end
      if (b == frame.enable_on_at) begin
        enable <= 1'b1;
      end
      mac_valid <= 1'b1;
      mac_first <= b == 0;
      mac_data <= frame.beat_word[b];
      mac_side <= frame.side_word[b];
      @(posedge clk);
      frame.last_at = cycle;
    end
    mac_valid <= 1'b0;
    if (frame.cut_beats == 0) begin
      repeat (frame.gap) @(posedge clk);
    end
  endtask

  function automatic void add(input test_frame frame);
    phase.push_back(frame);
  endfunction

  function automatic test_frame make(input bytes_t data, input int cut = 0, input int idle = 1);
    test_frame frame;
    frame = new(data, cut, idle);
    return frame;
  endfunction

  // checks after the phase has drained
  function automatic bit same_beat(input record_t record, input int at, input test_frame frame, input int b);
    return record.first[at] == (b == 0) && record.data[at] == frame.beat_word[b]
           && record.side[at] == frame.side_word[b];
  endfunction

  task automatic check_phase(input string name, input bit exact, input int free_start);
    int free_count;
    int pad;
    bit stub_before;
    int seen_index;
    int record_index;
    int descriptor_index;
    int expected_truncations;
    int phase_errors;
    longint latency;
    longint max_latency;
    logic [31:0] flow_hash [int];

    phase_errors = errors;
    free_count = exact ? free_start : 1 << 30;
    stub_before = 1'b0;
    seen_index = 0;
    record_index = 0;
    descriptor_index = 0;
    expected_truncations = 0;
    max_latency = 0;

    foreach (phase[i]) begin
      test_frame frame;
      bit admitted;
      int stored;
      int sent;
      bit long_cut;
      bit full_cut;
      int length;
      bit mac_error;
      parse_t parse;
      logic [6:0] status;
      record_t record;

      frame = phase[i];
      if (frame.unseen) begin
        continue;
      end
      if (seen_index >= admissions.size()) begin
        $error("%s: frame %0d has no admission event", name, i);
        errors++;
        break;
      end
      admitted = admissions[seen_index];
      seen_index++;

      pad = stub_before ? 1 : 0;
      free_count -= pad;
      if (exact) begin
        bit predicted;
        predicted = !frame.refuse_expected && free_count >= 2;
        if (admitted != predicted) begin
          $error("%s: frame %0d admitted %0d, expected %0d", name, i, admitted, predicted);
          errors++;
        end
      end else if (admitted == frame.refuse_expected && (strict || frame.refuse_expected)) begin
        $error("%s: frame %0d admitted %0d, expected %0d", name, i, admitted, !frame.refuse_expected);
        errors++;
      end
      stub_before = admitted && frame.cut_beats == 1;
      if (!admitted) begin
        continue;
      end

      if (record_index >= records.size()) begin
        $error("%s: frame %0d has no record", name, i);
        errors++;
        break;
      end
      record = records[record_index];
      record_index++;

      if (frame.abandoned) begin
        for (int b = 0; b < record.data.size(); b++) begin
          if (b >= frame.sent() || !same_beat(record, b, frame, b)) begin
            $error("%s: abandoned frame %0d beat %0d differs", name, i, b);
            errors++;
          end
        end
        continue;
      end

      sent = frame.sent();
      stored = record.data.size();
      if (exact) begin
        int predicted;
        predicted = sent;
        if (predicted > free_count) begin
          predicted = free_count;
        end
        if (predicted > MAX_BEATS) begin
          predicted = MAX_BEATS;
        end
        if (stored != predicted) begin
          $error("%s: frame %0d stored %0d beats, expected %0d", name, i, stored, predicted);
          errors++;
        end
        free_count -= stored;
      end

      for (int b = 0; b < stored; b++) begin
        if (!same_beat(record, b, frame, b)) begin
          $error("%s: frame %0d beat %0d differs", name, i, b);
          errors++;
        end
      end

      long_cut = stored < sent && stored == MAX_BEATS;
      full_cut = stored < sent && !long_cut;
      expected_truncations += (long_cut || full_cut) ? 1 : 0;
      length = (frame.cut_beats != 0 || stored < sent) ? 16 * stored : frame.data.size();
      mac_error = (frame.cut_beats != 0 && stored == sent) || (frame.error_beat >= 1 && frame.error_beat < stored);
      parse = reference_parse(key, frame.data, length);
      status = {parse.fragment, parse.l4, parse.ipv6, parse.found && !parse.ipv6, full_cut, long_cut, mac_error};
      if (!parse.found) begin
        status[6:3] = 4'd0;
      end

      if (frame.has_published && parse.hash !== frame.published) begin
        $error("%s: frame %0d reference hash %h, published %h", name, i, parse.hash, frame.published);
        errors++;
      end

      if (descriptor_index >= descriptors.size()) begin
        $error("%s: frame %0d has no descriptor", name, i);
        errors++;
        break;
      end
      begin
        descriptor_t got;
        got = descriptors[descriptor_index];
        if (got.hash !== parse.hash || got.length !== 16'(length) || got.status !== {1'b0, status}
            || got.reserved !== 8'd0) begin
          $error("%s: frame %0d descriptor hash %h length %0d status %b, expected %h %0d %b",
                 name, i, got.hash, got.length, got.status, parse.hash, length, status);
          errors++;
        end
        if (frame.has_published && got.hash !== frame.published) begin
          $error("%s: frame %0d hash %h, published %h", name, i, got.hash, frame.published);
          errors++;
        end
        if (frame.flow != 0) begin
          if (flow_hash.exists(frame.flow) && flow_hash[frame.flow] !== got.hash) begin
            $error("%s: frame %0d flow %0d hash %h, other direction %h", name, i, frame.flow, got.hash,
                   flow_hash[frame.flow]);
            errors++;
          end
          flow_hash[frame.flow] = got.hash;
        end
        if (descriptor_at[descriptor_index] <= record.at[stored - 1]) begin
          $error("%s: frame %0d descriptor before its last beat", name, i);
          errors++;
        end
        latency = descriptor_at[descriptor_index] - frame.last_at;
        if (latency > max_latency) begin
          max_latency = latency;
        end
      end
      descriptor_index++;
    end

    if (seen_index != admissions.size()) begin
      $error("%s: %0d admission events, expected %0d", name, admissions.size(), seen_index);
      errors++;
    end
    if (record_index != records.size()) begin
      $error("%s: %0d records, expected %0d", name, records.size(), record_index);
      errors++;
    end
    if (descriptor_index != descriptors.size()) begin
      $error("%s: %0d descriptors, expected %0d", name, descriptors.size(), descriptor_index);
      errors++;
    end
    if (truncations != expected_truncations) begin
      $error("%s: %0d truncations, expected %0d", name, truncations, expected_truncations);
      errors++;
    end

    $write("%s: frames %0d, descriptors %0d, refused %0d, truncated %0d, ", name, phase.size(), descriptors.size(),
           admissions.size() - record_index, truncations);
    $display("latency max %0d, outstanding max %0d, open max %0d, pointer lag max %0d, errors %0d", max_latency,
             max_outstanding, max_open_frames, max_backlog, errors - phase_errors);
    if (max_outstanding > DESCRIPTOR_QUEUE || max_open_frames > BASE_DEPTH || max_backlog > SKIP_LIMIT + 1) begin
      $error("%s: lane buffer limits exceeded, %0d descriptors and %0d frames waiting, pointer lag %0d", name,
             max_outstanding, max_open_frames, max_backlog);
      errors++;
    end
    total_outstanding = max_outstanding > total_outstanding ? max_outstanding : total_outstanding;
    total_open_frames = max_open_frames > total_open_frames ? max_open_frames : total_open_frames;
    total_backlog = max_backlog > total_backlog ? max_backlog : total_backlog;
    max_outstanding = 0;
    max_open_frames = 0;
    max_backlog = 0;

    phase.delete();
    records.delete();
    descriptors.delete();
    descriptor_at.delete();
    admissions.delete();
    truncations = 0;
  endtask

  task automatic run_phase(input string name, input bit exact, input int free_start);
    foreach (phase[i]) begin
      send(phase[i]);
    end
    repeat (80) @(posedge clk);
    check_phase(name, exact, free_start);
  endtask

  // frame makers
  function automatic logic [127:0] random_address(input bit ipv6);
    return ipv6 ? {$urandom, $urandom, $urandom, $urandom} : 128'($urandom);
  endfunction

  function automatic test_frame vector_frame(input int v, input bit reverse, input logic [7:0] protocol,
                                             input bit published);
    rss_vector_t vector;
    bytes_t data;
    test_frame frame;
    logic [127:0] source;
    logic [127:0] destination;
    logic [15:0] source_port;
    logic [15:0] destination_port;

    vector = rss_vector(v);
    source = reverse ? vector.destination : vector.source;
    destination = reverse ? vector.source : vector.destination;
    source_port = reverse ? vector.destination_port : vector.source_port;
    destination_port = reverse ? vector.source_port : vector.destination_port;
    if (vector.ipv6) begin
      data = ipv6_frame(0, protocol, source, destination, source_port, destination_port, 80);
    end else begin
      data = ipv4_frame(0, 5, protocol, source[31:0], destination[31:0], source_port, destination_port, 16'h0000, 64);
    end
    frame = make(data);
    frame.flow = 100 * (v + 1) + protocol;
    frame.has_published = published;
    frame.published = (protocol == 8'd6 || protocol == 8'd17) ? vector.full_hash : vector.pair_hash;
    return frame;
  endfunction

  function automatic bytes_t random_data(input int max_length);
    int kind;
    int tags;
    int length;
    bit same;
    logic [127:0] source;
    logic [127:0] destination;
    logic [7:0] protocol;
    logic [15:0] flags_offset;
    bytes_t data;

    kind = $urandom_range(0, 9);
    tags = $urandom_range(0, 2);
    length = $urandom_range(60, max_length);
    same = $urandom_range(0, 9) == 0;
    source = random_address(kind >= 4);
    destination = same ? source : random_address(kind >= 4);
    case ($urandom_range(0, 3))
      0: protocol = 8'd1;
      1: protocol = 8'd17;
      default: protocol = 8'd6;
    endcase
    if (kind < 4) begin
      flags_offset = $urandom_range(0, 9) == 0 ? 16'(16'h2000 | $urandom_range(0, 3)) : 16'h4000;
      data = ipv4_frame(tags, $urandom_range(0, 3) == 0 ? $urandom_range(5, 15) : 5, protocol, source[31:0],
                        destination[31:0], 16'($urandom), 16'($urandom), flags_offset, length);
    end else if (kind < 8) begin
      if (protocol == 8'd1) begin
        protocol = 8'd58;
      end
      data = ipv6_frame(tags, protocol, source, destination, 16'($urandom), 16'($urandom), length);
    end else begin
      put_ethernet(data, tags, 16'h8100, 16'h88A8, kind == 8 ? 16'h0806 : 16'h8100);
      fit(data, length);
    end
    return data;
  endfunction

  // phases
  task automatic published_vectors();
    for (int v = 0; v < RSS_VECTORS; v++) begin
      bit in_order;
      in_order = rss_vector(v).source < rss_vector(v).destination;
      for (int reverse = 0; reverse < 2; reverse++) begin
        add(vector_frame(v, reverse[0], 8'd6, in_order));
        add(vector_frame(v, reverse[0], 8'd17, in_order));
        add(vector_frame(v, reverse[0], rss_vector(v).ipv6 ? 8'd58 : 8'd1, in_order));
      end
    end
    run_phase("published", 1'b0, 0);
  endtask

  task automatic parser_classes();
    bytes_t data;
    test_frame frame;

    // tags and header lengths, ports of the longest in beat 5
    for (int tags = 0; tags < 3; tags++) begin
      for (int ihl = 5; ihl <= 15; ihl++) begin
        add(make(ipv4_frame(tags, ihl, 8'd6, 32'h0a000001, 32'h0a000002, 16'd1000, 16'd80, 16'h4000, 100)));
      end
      add(make(ipv4_frame(tags, 5, 8'd17, 32'hc0a80001, 32'h0a000002, 16'd53, 16'd5353, 16'h0000, 60)));
      add(make(ipv4_frame(tags, 5, 8'd47, 32'hc0a80001, 32'h0a000002, 16'd53, 16'd5353, 16'h0000, 60)));
      add(make(ipv6_frame(tags, 8'd6, 128'h20010db8_0000_0001, 128'h20010db8_0000_0002, 16'd443, 16'd50000, 80)));
      add(make(ipv6_frame(tags, 8'd17, 128'h20010db8_0000_0009, 128'h20010db8_0000_0002, 16'd443, 16'd50000, 80)));
      add(make(ipv6_frame(tags, 8'd58, 128'h20010db8_0000_0009, 128'h20010db8_0000_0002, 16'd443, 16'd50000, 80)));
      add(make(ipv6_frame(tags, 8'd44, 128'h20010db8_0000_0009, 128'h20010db8_0000_0002, 16'd443, 16'd50000, 80)));
    end

    // fragments give the address pair
    add(make(ipv4_frame(1, 5, 8'd6, 32'h0a000001, 32'h0a000002, 16'd1000, 16'd80, 16'h2000, 64)));
    add(make(ipv4_frame(1, 5, 8'd6, 32'h0a000001, 32'h0a000002, 16'd1000, 16'd80, 16'h00b9, 64)));
    add(make(ipv4_frame(2, 6, 8'd17, 32'h0a000001, 32'h0a000002, 16'd1000, 16'd80, 16'h3fff, 64)));

    // no tuple
    data = ipv4_frame(0, 5, 8'd6, 32'h0a000001, 32'h0a000002, 16'd1000, 16'd80, 16'h0000, 64);
    data[14] = 8'h55;
    add(make(data));
    data = ipv4_frame(0, 5, 8'd6, 32'h0a000001, 32'h0a000002, 16'd1000, 16'd80, 16'h0000, 64);
    data[14] = 8'h44;
    add(make(data));
    data = ipv6_frame(0, 8'd6, 128'h1, 128'h2, 16'd1, 16'd2, 80);
    data[14] = 8'h40;
    add(make(data));
    data.delete();
    put_ethernet(data, 0, 16'h8100, 16'h8100, 16'h0806);
    fit(data, 60);
    add(make(data));
    data.delete();
    put_ethernet(data, 2, 16'h88A8, 16'h8100, 16'h8100);
    put(data, 128'h0066_0800, 4);
    data.push_back(8'h45);
    fit(data, 90);
    add(make(data));

    // frames that end at or just before the last tuple byte
    add(make(ipv4_frame(0, 15, 8'd6, 32'h0a000001, 32'h0a000002, 16'd1000, 16'd80, 16'h0000, 78)));
    add(make(ipv4_frame(0, 15, 8'd6, 32'h0a000001, 32'h0a000002, 16'd1000, 16'd80, 16'h0000, 77)));
    add(make(ipv4_frame(2, 15, 8'd6, 32'h0a000001, 32'h0a000002, 16'd1000, 16'd80, 16'h0000, 60)));
    add(make(ipv4_frame(2, 15, 8'd6, 32'h0a000001, 32'h0a000002, 16'd1000, 16'd80, 16'h0000, 86)));
    add(make(ipv4_frame(2, 15, 8'd6, 32'h0a000001, 32'h0a000002, 16'd1000, 16'd80, 16'h0000, 85)));
    add(make(ipv6_frame(2, 8'd6, 128'h1, 128'h2, 16'd1, 16'd2, 66)));
    add(make(ipv6_frame(2, 8'd6, 128'h1, 128'h2, 16'd1, 16'd2, 65)));
    add(make(ipv6_frame(0, 8'd17, 128'h1, 128'h2, 16'd1, 16'd2, 60)));
    for (int length = 60; length <= 76; length++) begin
      add(make(ipv6_frame(1, 8'd17, 128'h7, 128'h3, 16'd9, 16'd2, length)));
    end

    // both directions of a flow, including equal addresses and equal endpoints
    for (int flow = 1; flow <= 24; flow++) begin
      bit ipv6;
      bit same;
      int tags;
      logic [127:0] first;
      logic [127:0] second;
      logic [15:0] first_port;
      logic [15:0] second_port;
      logic [7:0] protocol;
      ipv6 = flow % 2 == 0;
      same = flow % 6 < 2;
      tags = flow % 3;
      first = random_address(ipv6);
      second = same ? first : random_address(ipv6);
      first_port = 16'($urandom);
      second_port = flow % 12 == 0 ? first_port : 16'($urandom);
      protocol = flow % 5 == 0 ? 8'd50 : 8'd6;
      for (int reverse = 0; reverse < 2; reverse++) begin
        if (ipv6) begin
          data = ipv6_frame(tags, protocol, reverse ? second : first, reverse ? first : second,
                            reverse ? second_port : first_port, reverse ? first_port : second_port, 90);
        end else begin
          data = ipv4_frame(tags, 5 + flow % 4, protocol, reverse ? second[31:0] : first[31:0],
                            reverse ? first[31:0] : second[31:0], reverse ? second_port : first_port,
                            reverse ? first_port : second_port, 16'h0000, 90);
        end
        frame = make(data);
        frame.flow = flow;
        add(frame);
      end
    end
    run_phase("classes", 1'b0, 0);
  endtask

  task automatic truncation();
    test_frame frame;
    bytes_t minimum;
    minimum = ipv4_frame(0, 5, 8'd6, 32'h0a000001, 32'h0a000002, 16'd1000, 16'd80, 16'h0000, 64);

    set_free(12);
    add(make(minimum));
    add(make(ipv4_frame(0, 5, 8'd6, 32'h0a000003, 32'h0a000002, 16'd1000, 16'd80, 16'h0000, 320)));
    add(make(minimum));
    add(make(minimum));
    run_phase("full", 1'b1, 12);

    // the second entry only, before the ports
    set_free(2);
    add(make(minimum));
    add(make(minimum));
    run_phase("two free", 1'b1, 2);

    set_free(1);
    add(make(minimum));
    run_phase("one free", 1'b1, 1);

    set_free(5);
    add(make(ipv4_frame(2, 15, 8'd6, 32'h0a000001, 32'h0a000002, 16'd1000, 16'd80, 16'h0000, 100)));
    run_phase("before tuple", 1'b1, 5);

    set_free(100);
    add(make(ipv6_frame(1, 8'd6, 128'h1, 128'h2, 16'd1, 16'd2, 1600)));
    run_phase("long", 1'b1, 100);

    set_free(50);
    add(make(ipv6_frame(1, 8'd6, 128'h1, 128'h2, 16'd1, 16'd2, 1600)));
    run_phase("long full", 1'b1, 50);

    set_drain(1);
    add(make(ipv4_frame(0, 5, 8'd17, 32'h0a000001, 32'h0a000002, 16'd1000, 16'd80, 16'h0000, 1536)));
    add(make(ipv4_frame(0, 5, 8'd17, 32'h0a000001, 32'h0a000002, 16'd1000, 16'd80, 16'h0000, 1537)));
    add(make(ipv4_frame(0, 5, 8'd17, 32'h0a000001, 32'h0a000002, 16'd1000, 16'd80, 16'h0000, 1521)));
    add(make(minimum));
    run_phase("length", 1'b0, 0);

    // the second beat goes into the entry kept at admission
    set_free(3);
    add(make(minimum));
    run_phase("three free", 1'b1, 3);

    set_free(4);
    add(make(minimum, 2));
    add(make(minimum));
    run_phase("two-beat frame with 4 free", 1'b1, 4);

    // the skipped entry counts against a nearly full buffer
    for (int free = 6; free >= 3; free--) begin
      set_free(free);
      add(make(minimum, 1));
      add(make(minimum));
      run_phase($sformatf("one-beat frame with %0d free", free), 1'b1, free);
    end
  endtask

  task automatic cuts();
    test_frame frame;
    bytes_t minimum;
    minimum = ipv4_frame(0, 5, 8'd1, 32'h0a000001, 32'h0a000002, 16'd1000, 16'd80, 16'h0000, 64);

    set_drain(1);
    add(make(minimum, 3));
    add(make(minimum));
    add(make(minimum, 1));
    add(make(minimum));
    add(make(minimum, 1));
    add(make(minimum, 1));
    add(make(minimum));
    add(make(minimum));
    frame = make(ipv6_frame(0, 8'd6, 128'h5, 128'h2, 16'd1, 16'd2, 100));
    frame.error_beat = 2;
    add(frame);
    frame = make(ipv6_frame(0, 8'd6, 128'h5, 128'h2, 16'd1, 16'd2, 100));
    frame.error_beat = 6;
    add(frame);
    add(make(minimum, 1));
    add(make(ipv6_frame(0, 8'd17, 128'h5, 128'h2, 16'd1, 16'd2, 64), 3));
    add(make(ipv6_frame(0, 8'd17, 128'h5, 128'h2, 16'd1, 16'd2, 64), 2));
    add(make(minimum));
    run_phase("cuts", 1'b0, 0);
  endtask

  // runs of one-beat frames, each cut by the next first beat. a run and the
  // frame after it hold one undescribed frame each, eight at most, and every
  // skip in the lane buffer adds a cycle of pointer lag, seven at most.
  task automatic cut_runs();
    test_frame frame;
    bytes_t minimum;
    bytes_t late;
    minimum = ipv4_frame(0, 5, 8'd6, 32'h0a000001, 32'h0a000002, 16'd1000, 16'd80, 16'h0000, 64);
    late = ipv6_frame(2, 8'd6, 128'h5, 128'h2, 16'd1, 16'd2, 80);

    set_drain(1);
    for (int length = 1; length <= 7; length++) begin
      add(make(minimum, 0, 16));
      for (int index = 0; index < length; index++) begin
        add(make(minimum, 1));
      end
    end
    add(make(minimum, 0, 16));
    for (int index = 0; index < 8; index++) begin
      add(make(minimum, 1));
    end
    frame = make(minimum, 0, 16);
    frame.refuse_expected = 1'b1;
    add(frame);
    add(make(minimum));
    run_phase("cut runs", 1'b0, 0);

    // two one-beat frames right behind frames whose hashes are still running
    for (int count = 1; count <= 4; count++) begin
      for (int index = 0; index < count; index++) begin
        add(make(late));
      end
      add(make(minimum, 1));
      add(make(minimum, 1));
      add(make(minimum, 0, 16));
    end
    for (int count = 1; count <= 8; count++) begin
      for (int index = 0; index < count; index++) begin
        add(make(ipv4_frame(0, 5, 8'd6, $urandom, $urandom, 16'($urandom), 16'($urandom), 16'h0000, 160), 3));
      end
      add(make(minimum, 1));
      add(make(minimum, 1));
      add(make(minimum, 0, 16));
    end
    for (int count = 1; count <= 8; count++) begin
      for (int index = 0; index < count; index++) begin
        add(make(ipv6_frame(0, 8'd6, random_address(1'b1), random_address(1'b1), 16'($urandom), 16'($urandom), 160), 5));
      end
      add(make(minimum, 1));
      add(make(minimum, 1));
      add(make(minimum, 0, 16));
    end
    run_phase("runs behind hashes", 1'b0, 0);

    // one-beat frames between frames cut later leave no idle cycle, so the lag
    // grows by one per pair and the eighth skip is refused
    for (int pair = 0; pair < 9; pair++) begin
      add(make(minimum, 1));
      frame = make(ipv6_frame(0, 8'd17, 128'h5, 128'h2, 16'd1, 16'd2, 160), 6);
      frame.refuse_expected = pair == 7;
      add(frame);
    end
    add(make(minimum));
    run_phase("skip lag", 1'b0, 0);

    // longer runs there find eight frames undescribed and are cut short
    strict = 1'b0;
    for (int count = 4; count <= 7; count++) begin
      for (int index = 0; index < count; index++) begin
        add(make(ipv4_frame(0, 5, 8'd6, $urandom, $urandom, 16'($urandom), 16'($urandom), 16'h0000, 160), 3));
      end
      for (int index = 0; index < 6; index++) begin
        add(make(minimum, 1));
      end
      add(make(minimum, 0, 16));
    end
    add(make(minimum));
    run_phase("long runs behind hashes", 1'b0, 0);
    strict = 1'b1;
  endtask

  // random traffic within the limits of the interface chapter: runs of at
  // most two one-beat frames, or seven after 16 idle cycles, and at least as
  // many idle cycles between two runs as frames in the first
  task automatic cut_rule(input int count);
    int owed;
    int length;
    set_drain(1);
    owed = 0;
    for (int i = 0; i < count; i++) begin
      test_frame frame;
      int choice;
      choice = $urandom_range(0, 9);
      if (choice < 3 && owed == 0) begin
        length = $urandom_range(1, 2);
        if ($urandom_range(0, 3) == 0) begin
          add(make(random_data(200), 0, 16));
          length = $urandom_range(3, 7);
        end
        for (int index = 0; index < length; index++) begin
          add(make(random_data(100), 1));
        end
        owed = length;
      end
      frame = make(random_data(300), 0, $urandom_range(1, 3));
      if (choice >= 7) begin
        frame.cut_beats = $urandom_range(2, frame.beats() - 1);
      end else begin
        owed = owed > frame.gap ? owed - frame.gap : 0;
      end
      add(frame);
    end
    phase[phase.size() - 1].cut_beats = 0;
    run_phase("cut rule", 1'b0, 0);
  endtask

  task automatic hunt();
    test_frame frame;
    bytes_t minimum;
    minimum = ipv4_frame(1, 5, 8'd6, 32'h0a000001, 32'h0a000002, 16'd1000, 16'd80, 16'h0000, 64);

    set_drain(1);
    enable <= 1'b0;
    frame = make(minimum);
    frame.unseen = 1'b1;
    add(frame);
    frame = make(minimum);
    frame.unseen = 1'b1;
    frame.enable_on_at = 2;
    add(frame);
    add(make(minimum));
    frame = make(minimum, 0, 40);
    add(frame);
    frame = make(ipv6_frame(0, 8'd6, 128'h5, 128'h2, 16'd1, 16'd2, 200));
    frame.enable_off_at = 3;
    frame.abandoned = 1'b1;
    add(frame);
    frame = make(minimum, 0, 40);
    frame.enable_on_at = 0;
    add(frame);

    // enabled again before the frame ends, its later beats are still dropped
    frame = make(ipv6_frame(0, 8'd6, 128'h5, 128'h2, 16'd1, 16'd2, 200));
    frame.enable_off_at = 3;
    frame.enable_on_at = 5;
    frame.abandoned = 1'b1;
    add(frame);
    add(make(minimum, 0, 40));
    frame = make(minimum);
    frame.enable_off_at = 0;
    frame.unseen = 1'b1;
    add(frame);
    frame = make(minimum);
    frame.enable_on_at = 0;
    add(frame);
    add(make(minimum));
    run_phase("hunt", 1'b0, 0);
  endtask

  // a beat that reaches the outputs after the enable falls is not written, and its
  // admission, refusal or truncation is not counted
  task automatic stopping();
    test_frame frame;
    bytes_t minimum;
    minimum = ipv4_frame(0, 5, 8'd6, 32'h0a000001, 32'h0a000002, 16'd1000, 16'd80, 16'h0000, 64);

    set_drain(1);
    for (int off = 1; off <= 3; off++) begin
      frame = make(minimum, 0, 20);
      frame.enable_off_at = off;
      frame.unseen = off < 3;
      frame.abandoned = off == 3;
      add(frame);
      frame = make(minimum, 0, 40);
      frame.enable_on_at = 0;
      add(frame);
    end
    run_phase("stop at first beat", 1'b0, 0);

    for (int off = 1; off <= 3; off++) begin
      set_free(1);
      frame = make(minimum);
      frame.enable_off_at = off;
      frame.unseen = off < 3;
      frame.refuse_expected = 1'b1;
      add(frame);
      frame = make(minimum);
      frame.enable_on_at = 0;
      add(frame);
      run_phase($sformatf("stop at refusal, off at beat %0d", off), 1'b0, 0);
    end

    // three free entries truncate the frame at its fourth beat
    for (int off = 4; off <= 5; off++) begin
      set_free(3);
      frame = make(ipv4_frame(0, 5, 8'd6, 32'h0a000001, 32'h0a000002, 16'd1000, 16'd80, 16'h0000, 128));
      frame.enable_off_at = off;
      frame.abandoned = 1'b1;
      add(frame);
      frame = make(minimum);
      frame.enable_on_at = 0;
      add(frame);
      run_phase($sformatf("stop at truncation, off at beat %0d", off), 1'b0, 0);
    end
  endtask

  task automatic line_rate();
    int drops_before;
    set_drain(1);

    drops_before = drops;
    for (int i = 0; i < 200; i++) begin
      add(make(ipv4_frame(0, 5, $urandom_range(0, 1) ? 8'd6 : 8'd17, $urandom, $urandom, 16'($urandom),
                         16'($urandom), 16'h4000, 64)));
    end
    run_phase("ipv4 64", 1'b0, 0);

    for (int i = 0; i < 200; i++) begin
      add(make(ipv6_frame(0, $urandom_range(0, 1) ? 8'd6 : 8'd17, random_address(1'b1), random_address(1'b1),
                         16'($urandom), 16'($urandom), 64)));
    end
    run_phase("ipv6 64", 1'b0, 0);

    for (int i = 0; i < 300; i++) begin
      bytes_t data;
      case (i % 4)
        0: data = ipv6_frame(0, 8'd6, random_address(1'b1), random_address(1'b1), 16'($urandom), 16'($urandom), 64);
        1: data = ipv4_frame(0, 5, 8'd6, $urandom, $urandom, 16'($urandom), 16'($urandom), 16'h0000, 64);
        2: begin
          put_ethernet(data, 0, 16'h8100, 16'h8100, 16'h0806);
          fit(data, 64);
        end
        default: data = ipv6_frame(2, 8'd17, random_address(1'b1), random_address(1'b1), 16'($urandom),
                                   16'($urandom), 80);
      endcase
      add(make(data));
    end
    run_phase("mixed 64", 1'b0, 0);

    if (drops != drops_before) begin
      $error("line rate: %0d tuples dropped by the hash engine", drops - drops_before);
      errors++;
    end
  endtask

  task automatic random_traffic(input int count, input int max_length, input int period, input bit with_cuts,
                                input string name);
    set_drain(period);
    for (int i = 0; i < count; i++) begin
      test_frame frame;
      frame = make(random_data(max_length), 0, $urandom_range(1, 3));
      if ($urandom_range(0, 19) == 0) begin
        frame.error_beat = $urandom_range(1, frame.beats() - 1);
      end
      if (with_cuts && $urandom_range(0, 19) == 0) begin
        frame.cut_beats = $urandom_range(2, frame.beats() - 1);
      end
      add(frame);
    end
    phase[phase.size() - 1].cut_beats = 0;
    strict = period == 1 && !with_cuts;
    run_phase(name, 1'b0, 0);
    strict = 1'b1;
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    enable <= 1'b1;
    repeat (4) @(posedge clk);

    published_vectors();
    parser_classes();
    truncation();
    cuts();
    cut_runs();
    cut_rule(600);
    hunt();
    stopping();
    line_rate();
    random_traffic(400, 300, 1, 1'b0, "random");
    random_traffic(400, 300, 1, 1'b1, "random cuts");

    // the key changes only while the lane is disabled
    enable <= 1'b0;
    repeat (4) @(posedge clk);
    key <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    enable <= 1'b1;
    repeat (4) @(posedge clk);
    random_traffic(200, 200, 1, 1'b0, "other key");
    enable <= 1'b0;
    repeat (4) @(posedge clk);
    key <= RSS_KEY;
    enable <= 1'b1;
    repeat (4) @(posedge clk);

    random_traffic(300, 600, 2, 1'b1, "pressure");

    $display("lane_front_tb SLICE_BITS=%0d: lane buffer descriptors outstanding max %0d, frames open max %0d, pointer lag max %0d",
             SLICE_BITS, total_outstanding, total_open_frames, total_backlog);
    $display("lane_front_tb SLICE_BITS=%0d: %0d errors", SLICE_BITS, errors);
    if (errors != 0) begin
      $fatal(1, "lane_front_tb failed");
    end
    $finish;
  end

endmodule
