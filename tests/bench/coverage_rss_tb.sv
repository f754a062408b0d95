`timescale 1ns/1ps

module coverage_rss_tb;
  import surigao_tb_pkg::*;

  localparam real RX_PERIOD_NS = 1.241;
  localparam real HCLK_PERIOD_NS = 4.0;
  localparam real SCAN_PERIOD_NS = 10.0;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // design ports
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [47:0] mac_time = '0;
  logic [3:0] lane_valid = '0;
  logic [3:0] lane_first = '0;
  logic [127:0] lane_data [4];
  logic [63:0] lane_side [4];

  logic [511:0] m_axis_tdata;
  logic [63:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic [4:0] m_axis_tdest;
  logic m_axis_tready = 1'b0;

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = '0;
  logic [3:0] hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  surigao_rss dut (
    .core_clk(core_clk),
    .rx_clk(rx_clk),
    .hclk(hclk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .rx_rst_n(rx_rst_n),
    .hresetn(hresetn),
    .mac_time(mac_time),
    .mac0_valid(lane_valid[0]),
    .mac0_first(lane_first[0]),
    .mac0_data(lane_data[0]),
    .mac0_side(lane_side[0]),
    .mac1_valid(lane_valid[1]),
    .mac1_first(lane_first[1]),
    .mac1_data(lane_data[1]),
    .mac1_side(lane_side[1]),
    .mac2_valid(lane_valid[2]),
    .mac2_first(lane_first[2]),
    .mac2_data(lane_data[2]),
    .mac2_side(lane_side[2]),
    .mac3_valid(lane_valid[3]),
    .mac3_first(lane_first[3]),
    .mac3_data(lane_data[3]),
    .mac3_side(lane_side[3]),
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
    .hready(hreadyout),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "registers";
  int seed = 1;
  real core_period_ns = 0.941;
  bit clocks_on = 1'b0;
  bit scan_run = 1'b0;
  random_source rng;
  int error_count = 0;
  bit finished = 1'b0;

  // every domain runs on scan_clk in the scan run's shift phase, so the
  // bench drives and samples each domain on its own clock
  logic core_side_clk;
  logic rx_side_clk;
  logic h_side_clk;

  assign core_side_clk = scan_run ? scan_clk : core_clk;
  assign rx_side_clk = scan_run ? scan_clk : rx_clk;
  assign h_side_clk = scan_run ? scan_clk : hclk;

  // configuration models
  logic [319:0] key_model;
  logic [4:0] table_model [1024];

  // lane driver
  frame_record pending [4][$];
  int pending_gap [4][$];
  int gap_after [4];
  frame_record current [4];
  frame_record outstanding [4][$];
  int beat_index [4];
  int idle_needed [4];
  longint unsigned rx_time = 64'h0000_0000_0010_0000;
  int rx_cycle = 0;
  bit drivers_on = 1'b0;
  logic rx_reset_drive = 1'b0;
  int next_serial = 0;
  bit lane_delivers [4];
  bit lane_unsure [4];
  int offered [4];
  int delivered [4];
  int delivered_total [4];
  int refusable_missing [4];

  // stream monitor
  bit monitor_on = 1'b0;
  int ready_mode = READY_ALWAYS;
  bit previous_stall = 1'b0;
  logic [511:0] previous_data;
  logic [63:0] previous_keep;
  logic previous_last;
  logic [4:0] previous_dest;
  bit segment_open = 1'b0;
  int segment_dest = 0;
  int segment_words = 0;
  logic [127:0] segment_buffer [$];
  logic [127:0] queue_words [32][$];
  bit queue_seen [32];
  longint unsigned queue_last_timestamp [32];
  int queue_last_lane [32];
  int segments_seen = 0;
  int short_segments = 0;
  int quiet_cycles = 0;

  typedef struct {
    logic [31:0] admitted [4];
    logic [31:0] refused [4];
    logic [31:0] truncated [4];
    logic [31:0] released [4];
    logic [31:0] discarded [4];
    logic [31:0] segments;
    logic [31:0] timeouts;
  } counters_t;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_side_clk);
  endtask

  task automatic wait_rx(int cycles);
    repeat (cycles) @(negedge rx_side_clk);
  endtask

  task automatic wait_h(int cycles);
    repeat (cycles) @(negedge h_side_clk);
  endtask

  function automatic void table_model_reset();
    for (int entry = 0; entry < 1024; entry++) table_model[entry] = 5'(entry % 32);
  endfunction

  function automatic logic [31:0] table_word(int index);
    logic [31:0] value;
    value = '0;
    for (int k = 0; k < 4; k++) value[8 * k +: 5] = table_model[4 * index + k];
    return value;
  endfunction

  function automatic void table_model_write(int index, logic [31:0] value);
    for (int k = 0; k < 4; k++) table_model[4 * index + k] = value[8 * k +: 5];
  endfunction

  // clocks
  initial begin : core_clock_source
    wait (clocks_on);
    #0.31;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin : rx_clock_source
    wait (clocks_on);
    #0.57;
    forever begin
      #(RX_PERIOD_NS / 2.0);
      rx_clk = ~rx_clk;
    end
  end

  initial begin : hclk_source
    wait (clocks_on);
    #1.13;
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  initial begin : scan_clock_source
    wait (clocks_on);
    #2.9;
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // ahb-lite master with one transfer at a time. outputs are read on the
  // falling edge, where they hold the value that the next rising edge samples
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              input logic [2:0] size, output logic [31:0] read_data, output bit error_response,
                              output int waits);
    int guard;
    @(negedge h_side_clk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    guard = 0;
    while (!hreadyout) begin
      @(negedge h_side_clk);
      guard++;
      if (guard > 2000) begin
        fail($sformatf("address phase to 0x%03h never taken", address));
        break;
      end
    end

    @(negedge h_side_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? write_data : 32'hDEAD_BEEF;
    waits = 0;
    error_response = 1'b0;
    while (!hreadyout) begin
      if (hresp) error_response = 1'b1;
      waits++;
      if (waits > 2000) begin
        fail($sformatf("data phase at 0x%03h never completed", address));
        break;
      end
      @(negedge h_side_clk);
    end
    read_data = hrdata;
    if (hresp && !error_response) fail($sformatf("ERROR at 0x%03h in one cycle", address));
    if (!hresp && error_response) fail($sformatf("ERROR at 0x%03h dropped in its second cycle", address));
    error_response = hresp;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    bit error_response;
    int waits;
    ahb_transfer(1'b0, address, '0, 3'd2, value, error_response, waits);
    if (error_response) fail($sformatf("read of 0x%03h got ERROR", address));
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error_response;
    int waits;
    ahb_transfer(1'b1, address, value, 3'd2, unused, error_response, waits);
    if (error_response) fail($sformatf("write of 0x%03h got ERROR", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string label);
    logic [31:0] value;
    ahb_read(address, value);
    if (value !== expected) fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", label, address, value, expected));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string label);
    logic [31:0] status;
    for (int poll = 0; poll <= limit; poll++) begin
      ahb_read(REG_STATUS, status);
      if ((status & mask) == (value & mask)) return;
    end
    fail($sformatf("%s: STATUS reads 0x%08h, waiting for 0x%08h under 0x%08h", label, status, value, mask));
  endtask

  task automatic set_lanes(input logic [3:0] mask);
    ahb_write(REG_CONTROL, {28'h0, mask});
    wait_status(32'h0000_0F0F, {28'h0, mask}, 400, "lane handshake");
    for (int lane = 0; lane < 4; lane++) lane_delivers[lane] = mask[lane];
  endtask

  task automatic read_counters(output counters_t counters);
    for (int lane = 0; lane < 4; lane++) begin
      ahb_read(reg_admitted(lane), counters.admitted[lane]);
      ahb_read(reg_refused(lane), counters.refused[lane]);
      ahb_read(reg_truncated(lane), counters.truncated[lane]);
      ahb_read(reg_released(lane), counters.released[lane]);
      ahb_read(reg_discarded(lane), counters.discarded[lane]);
    end
    ahb_read(REG_SEGMENTS, counters.segments);
    ahb_read(REG_TIMEOUTS, counters.timeouts);
  endtask

  task automatic take_snapshot(output counters_t counters);
    logic [31:0] value;
    ahb_write(REG_SNAPSHOT, 32'h1);
    for (int poll = 0; poll < 100; poll++) begin
      ahb_read(REG_SNAPSHOT, value);
      if (!value[0]) break;
    end
    if (value[0]) fail("SNAPSHOT bit 0 still set after 100 polls");
    read_counters(counters);
  endtask

  // power-up with the three pins low together
  task automatic power_on();
    core_rst_n = 1'b0;
    rx_reset_drive = 1'b0;
    hresetn = 1'b0;
    wait_h(4);
    wait_core(8);
    wait_rx(8);
    @(negedge h_side_clk);
    hresetn = 1'b1;
    @(negedge core_side_clk);
    core_rst_n = 1'b1;
    rx_reset_drive = 1'b1;
    wait_h(3);
    table_model_reset();
    key_model = default_key();
    wait_status(32'h0007_0000, 32'h0004_0000, 400, "power-up");
  endtask

  task automatic rx_reset_pulse(int cycles);
    @(negedge rx_side_clk);
    rx_reset_drive = 1'b0;
    wait_rx(cycles);
    rx_reset_drive = 1'b1;
  endtask

  // frames
  function automatic frame_record ipv4_frame(int lane, int length);
    flow_spec_t spec;
    bytes_t bytes;
    frame_record frame;
    spec = default_spec();
    spec.source = 128'(rng.word());
    spec.destination = 128'(rng.word());
    spec.source_port = 16'(rng.word());
    spec.destination_port = 16'(rng.word());
    spec.protocol = rng.chance(50) ? 8'd6 : 8'd17;
    spec.length = length;
    bytes = build_frame(spec, rng);
    frame = new(next_serial, lane, bytes);
    next_serial++;
    return frame;
  endfunction

  // a frame whose hash selects an entry in the lower half of the table
  function automatic frame_record low_table_frame(int lane, int length);
    frame_record frame;
    tuple_t tuple;
    logic [31:0] hash;
    for (int attempt = 0; attempt < 64; attempt++) begin
      frame = ipv4_frame(lane, length);
      tuple = extract_tuple(frame.data, frame.data.size());
      hash = toeplitz(key_model, tuple.tuple);
      if (!hash[9]) return frame;
    end
    fail("bench: no flow found for the lower half of the table");
    return frame;
  endfunction

  function automatic frame_record cut_frame(int lane, int beats);
    frame_record frame;
    frame = ipv4_frame(lane, 96);
    frame.cut_beats = beats;
    return frame;
  endfunction

  task automatic send(int lane, frame_record frame, int gap = 0);
    frame.start_cycle = rx_cycle;
    pending[lane].push_back(frame);
    pending_gap[lane].push_back(gap);
  endtask

  // what the record of a frame must hold, from the bytes sent
  function automatic void offer(int lane, frame_record frame);
    tuple_t tuple;
    int seen;
    logic [7:0] status;
    seen = (frame.cut_beats > 0) ? 16 * frame.cut_beats : frame.data.size();
    frame.sent_length = seen;
    frame.expected_length = (seen > MAX_RECORD_BYTES) ? MAX_RECORD_BYTES : seen;
    tuple = extract_tuple(frame.data, seen);
    frame.expected_hash = tuple.has_tuple ? toeplitz(key_model, tuple.tuple) : 32'h0;
    status = '0;
    status[ST_MAC_ERROR] = frame.cut_beats > 0;
    status[ST_TRUNCATED_LONG] = seen > MAX_RECORD_BYTES;
    status[ST_IPV4] = tuple.has_tuple && tuple.ipv4;
    status[ST_IPV6] = tuple.has_tuple && tuple.ipv6;
    status[ST_L4] = tuple.has_tuple && tuple.l4;
    status[ST_FRAGMENT] = tuple.has_tuple && tuple.ipv4 && tuple.fragment;
    frame.expected_status = status;
    frame.expected_queue = int'(table_model[frame.expected_hash[9:0]]);
    frame.must_deliver = lane_delivers[lane] && !lane_unsure[lane] && rx_rst_n;
    frame.must_not_deliver = !lane_delivers[lane] && !lane_unsure[lane];
    outstanding[lane].push_back(frame);
    offered[lane]++;
  endfunction

  function automatic void drive_beat(int lane);
    frame_record frame;
    int k;
    int sent_beats;
    int index;
    bit last;
    logic [127:0] data;
    logic [63:0] side;
    frame = current[lane];
    k = beat_index[lane];
    sent_beats = (frame.cut_beats > 0) ? frame.cut_beats : frame.beats;
    last = k == sent_beats - 1;
    for (int b = 0; b < 16; b++) begin
      index = 16 * k + b;
      data[8 * b +: 8] = (index < frame.data.size()) ? frame.data[index] : 8'(rng.word());
    end
    if (k == 0) begin
      side = frame.timestamp;
    end else begin
      side = rng.next();
      side[15:8] = 8'h00;
      side[0] = last && frame.cut_beats == 0;
      if (side[0]) side[5:1] = 5'(frame.data.size() - 16 * k);
    end
    lane_valid[lane] = 1'b1;
    lane_first[lane] = k == 0;
    lane_data[lane] = data;
    lane_side[lane] = side;
    beat_index[lane] = k + 1;
    if (last) begin
      current[lane] = null;
      idle_needed[lane] = ((frame.cut_beats > 0) ? 0 : 1) + gap_after[lane];
    end
  endfunction

  function automatic void lane_step(int lane);
    frame_record frame;
    if (current[lane] != null) begin
      drive_beat(lane);
      return;
    end
    if (idle_needed[lane] > 0) begin
      idle_needed[lane]--;
    end else if (pending[lane].size() > 0 && pending[lane][0].start_cycle <= rx_cycle) begin
      frame = pending[lane].pop_front();
      gap_after[lane] = pending_gap[lane].pop_front();
      frame.timestamp = rx_time - 64'd2;
      offer(lane, frame);
      current[lane] = frame;
      beat_index[lane] = 0;
      drive_beat(lane);
      return;
    end
    lane_valid[lane] = 1'b0;
    lane_first[lane] = 1'b0;
    lane_data[lane] = rng.wide();
    lane_side[lane] = rng.next();
  endfunction

  function automatic bit lanes_idle();
    for (int lane = 0; lane < 4; lane++) begin
      if (current[lane] != null || pending[lane].size() != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(negedge rx_side_clk) begin
    if (drivers_on) begin
      rx_cycle++;
      rx_time = rx_time + 64'd1;
      mac_time = rx_time[47:0];
      rx_rst_n = rx_reset_drive;
      for (int lane = 0; lane < 4; lane++) lane_step(lane);
    end
  end

  // record rebuild
  function automatic void check_record(int queue, logic [127:0] words [$]);
    logic [127:0] header;
    longint unsigned stamp;
    int length;
    int lane;
    int found;
    frame_record frame;
    int mismatches;
    logic [7:0] expected_byte;

    header = words[0];
    stamp = header[63:0];
    length = int'(header[111:96]);
    lane = int'(header[119:118]);
    if (int'(header[116:112]) != queue) fail($sformatf("record on tdest %0d names queue %0d", queue, header[116:112]));
    if (header[117] || header[127]) fail($sformatf("queue %0d: reserved header bits set", queue));

    if (queue_seen[queue] && (stamp < queue_last_timestamp[queue] ||
                              (stamp == queue_last_timestamp[queue] && lane < queue_last_lane[queue])))
      fail($sformatf("queue %0d: lane %0d ts 0x%016h follows lane %0d ts 0x%016h", queue, lane, stamp,
                     queue_last_lane[queue], queue_last_timestamp[queue]));
    queue_seen[queue] = 1'b1;
    queue_last_timestamp[queue] = stamp;
    queue_last_lane[queue] = lane;

    found = -1;
    foreach (outstanding[lane][index]) begin
      if (outstanding[lane][index].timestamp == stamp) begin
        found = index;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("queue %0d: record of lane %0d ts 0x%016h matches no frame still owed", queue, lane, stamp));
      return;
    end
    frame = outstanding[lane][found];
    outstanding[lane].delete(found);
    delivered[lane]++;
    delivered_total[lane]++;

    if (frame.must_not_deliver) fail($sformatf("lane %0d frame %0d arrived from a disabled lane", lane, frame.serial));
    if (frame.expected_queue != queue)
      fail($sformatf("lane %0d frame %0d: queue %0d, expected %0d", lane, frame.serial, queue, frame.expected_queue));
    if (header[95:64] !== frame.expected_hash)
      fail($sformatf("lane %0d frame %0d: hash 0x%08h, expected 0x%08h", lane, frame.serial, header[95:64],
                     frame.expected_hash));
    if (length != frame.expected_length)
      fail($sformatf("lane %0d frame %0d: length %0d, expected %0d", lane, frame.serial, length, frame.expected_length));
    if (header[127:120] !== frame.expected_status)
      fail($sformatf("lane %0d frame %0d: status 0x%02h, expected 0x%02h", lane, frame.serial, header[127:120],
                     frame.expected_status));
    mismatches = 0;
    for (int index = 0; index < length && index < frame.data.size(); index++) begin
      expected_byte = frame.data[index];
      if (words[1 + index / 16][8 * (index % 16) +: 8] !== expected_byte) mismatches++;
    end
    if (mismatches != 0) fail($sformatf("lane %0d frame %0d: %0d data bytes differ", lane, frame.serial, mismatches));
  endfunction

  function automatic void parse_queue(int queue);
    int length;
    int needed;
    logic [127:0] words [$];
    forever begin
      if (queue_words[queue].size() == 0) return;
      length = int'(queue_words[queue][0][111:96]);
      if (length < 1 || length > MAX_RECORD_BYTES) begin
        fail($sformatf("queue %0d: record length %0d out of range", queue, length));
        queue_words[queue].delete();
        return;
      end
      needed = 1 + (length + 15) / 16;
      if (queue_words[queue].size() < needed) return;
      words.delete();
      for (int index = 0; index < needed; index++) words.push_back(queue_words[queue].pop_front());
      check_record(queue, words);
    end
  endfunction

  function automatic void accept_beat(logic [511:0] data, logic [63:0] keep, logic last, logic [4:0] dest);
    int kept;
    bit gap;
    logic [15:0] group;
    if (!segment_open) begin
      segment_open = 1'b1;
      segment_dest = int'(dest);
      segment_words = 0;
      segment_buffer.delete();
    end else if (int'(dest) != segment_dest) begin
      fail($sformatf("tdest changed from %0d to %0d inside a segment", segment_dest, dest));
    end
    kept = 0;
    gap = 1'b0;
    for (int j = 0; j < 4; j++) begin
      group = keep[16 * j +: 16];
      if (group == 16'hFFFF && !gap) kept++;
      else if (group == 16'h0000) gap = 1'b1;
      else fail($sformatf("tkeep 0x%016h does not keep whole words from word 0", keep));
    end
    if (!last && kept != 4) fail($sformatf("tkeep 0x%016h on a beat without tlast", keep));
    for (int j = 0; j < kept; j++) segment_buffer.push_back(data[128 * j +: 128]);
    segment_words += kept;
    if (segment_words > 32) fail($sformatf("segment on queue %0d runs to %0d words", segment_dest, segment_words));
    if (last) begin
      segments_seen++;
      if (segment_words < 32) short_segments++;
      foreach (segment_buffer[index]) queue_words[segment_dest].push_back(segment_buffer[index]);
      segment_open = 1'b0;
      parse_queue(segment_dest);
      if (segment_words < 32 && queue_words[segment_dest].size() != 0)
        fail($sformatf("queue %0d: segment of %0d words ends inside a record", segment_dest, segment_words));
    end
  endfunction

  // host side: tready is chosen on the falling edge and holds through the
  // next rising edge, so a beat shown now with tready high is taken there
  always @(negedge core_side_clk) begin
    if (monitor_on && !finished) begin
      if (previous_stall) begin
        if (!m_axis_tvalid) fail("tvalid fell before tready");
        else if (m_axis_tdata !== previous_data || m_axis_tkeep !== previous_keep || m_axis_tlast !== previous_last ||
                 m_axis_tdest !== previous_dest)
          fail("stream beat changed while tready was low");
      end
      case (ready_mode)
        READY_ALWAYS: m_axis_tready = 1'b1;
        READY_LOW: m_axis_tready = 1'b0;
        default: m_axis_tready = rng.chance(60);
      endcase
      if (m_axis_tvalid === 1'b1 && m_axis_tready) accept_beat(m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tdest);
      if ($isunknown(m_axis_tvalid)) fail("tvalid unknown");
      previous_stall = m_axis_tvalid === 1'b1 && !m_axis_tready;
      previous_data = m_axis_tdata;
      previous_keep = m_axis_tkeep;
      previous_last = m_axis_tlast;
      previous_dest = m_axis_tdest;
      quiet_cycles = m_axis_tvalid ? 0 : quiet_cycles + 1;
    end
  end

  function automatic int owed();
    int count;
    count = 0;
    for (int lane = 0; lane < 4; lane++) begin
      foreach (outstanding[lane][index]) if (outstanding[lane][index].must_deliver) count++;
    end
    return count;
  endfunction

  task automatic drain(input int limit, input string label, input int quiet = 200);
    int cycles;
    cycles = 0;
    while (!(lanes_idle() && owed() == 0 && quiet_cycles > quiet)) begin
      @(negedge core_side_clk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("%s: %0d frames still owed after %0d core cycles", label, owed(), cycles));
        return;
      end
    end
  endtask

  // frames that may be refused and were not delivered leave the books here
  function automatic void settle_refusals(int lane);
    frame_record kept [$];
    foreach (outstanding[lane][index]) begin
      if (outstanding[lane][index].must_deliver) kept.push_back(outstanding[lane][index]);
      else refusable_missing[lane]++;
    end
    outstanding[lane] = kept;
  endfunction

  // frames that were in the design when a lane lost its buffer may be missing
  function automatic void excuse_all();
    for (int lane = 0; lane < 4; lane++) begin
      foreach (outstanding[lane][index]) outstanding[lane][index].must_deliver = 1'b0;
    end
  endfunction

  task automatic check_deltas(input counters_t opening, input counters_t closing, input int lane_delivered [4],
                              input int lane_missing [4], input string label);
    int released;
    int admitted;
    int lost;
    int timeouts;
    for (int lane = 0; lane < 4; lane++) begin
      released = int'(closing.released[lane] - opening.released[lane]);
      admitted = int'(closing.admitted[lane] - opening.admitted[lane]);
      lost = int'(closing.refused[lane] - opening.refused[lane]) + int'(closing.discarded[lane] - opening.discarded[lane]);
      if (released != lane_delivered[lane])
        fail($sformatf("%s: RELEASED%0d moved by %0d, %0d records arrived", label, lane, released, lane_delivered[lane]));
      if (admitted != lane_delivered[lane] + int'(closing.discarded[lane] - opening.discarded[lane]))
        fail($sformatf("%s: ADMITTED%0d moved by %0d for %0d records", label, lane, admitted, lane_delivered[lane]));
      if (lost != lane_missing[lane])
        fail($sformatf("%s: REFUSED%0d and DISCARDED%0d moved by %0d, %0d frames may be missing", label, lane, lane,
                       lost, lane_missing[lane]));
      if (closing.truncated[lane] != opening.truncated[lane])
        fail($sformatf("%s: TRUNCATED%0d moved", label, lane));
    end
    if (int'(closing.segments - opening.segments) != segments_seen)
      fail($sformatf("%s: SEGMENTS moved by %0d, %0d segments arrived", label, int'(closing.segments - opening.segments),
                     segments_seen));
    timeouts = int'(closing.timeouts - opening.timeouts);
    if (timeouts < short_segments || timeouts > segments_seen)
      fail($sformatf("%s: TIMEOUTS moved by %0d with %0d short segments of %0d", label, timeouts, short_segments,
                     segments_seen));
  endtask

  function automatic void clear_tally();
    for (int lane = 0; lane < 4; lane++) begin
      delivered[lane] = 0;
      refusable_missing[lane] = 0;
    end
    segments_seen = 0;
    short_segments = 0;
  endfunction

  task automatic check_tally(input counters_t opening, input string label);
    counters_t closing;
    int missing [4];
    take_snapshot(closing);
    for (int lane = 0; lane < 4; lane++) missing[lane] = refusable_missing[lane];
    check_deltas(opening, closing, delivered, missing, label);
  endtask

  // a burst of frames on the given lanes
  task automatic burst(input logic [3:0] lanes, input int count, input int length);
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) for (int index = 0; index < count; index++) send(lane, ipv4_frame(lane, length));
    end
  endtask

  // tests
  `include "coverage_rss_tests.svh"

  // watchdog
  initial begin : watchdog
    wait (clocks_on);
    #(200_000.0);
    fail("watchdog: the run did not finish within 200 us");
    finish_run();
  end

  task automatic finish_run();
    if (finished) return;
    for (int lane = 0; lane < 4; lane++) begin
      foreach (outstanding[lane][index]) begin
        if (outstanding[lane][index].must_deliver)
          fail($sformatf("lane %0d frame %0d ts 0x%016h never arrived", lane, outstanding[lane][index].serial,
                         outstanding[lane][index].timestamp));
      end
    end
    for (int queue = 0; queue < 32; queue++)
      if (queue_words[queue].size() != 0) fail($sformatf("queue %0d: record left incomplete", queue));
    finished = 1'b1;
    $display("frames offered %0d %0d %0d %0d, records %0d %0d %0d %0d", offered[0], offered[1], offered[2], offered[3],
             delivered_total[0], delivered_total[1], delivered_total[2], delivered_total[3]);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  initial begin : main
    real period;
    int value;
    for (int lane = 0; lane < 4; lane++) begin
      lane_data[lane] = '0;
      lane_side[lane] = '0;
      current[lane] = null;
      beat_index[lane] = 0;
      idle_needed[lane] = 0;
      gap_after[lane] = 0;
      lane_delivers[lane] = 1'b0;
      lane_unsure[lane] = 1'b0;
      offered[lane] = 0;
      delivered[lane] = 0;
      delivered_total[lane] = 0;
      refusable_missing[lane] = 0;
    end
    for (int queue = 0; queue < 32; queue++) queue_seen[queue] = 1'b0;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", value)) seed = value;
    if ($value$plusargs("period_ns=%f", period)) core_period_ns = period;
    rng = new(seed);
    table_model_reset();
    key_model = default_key();
    $display("run %s seed %0d core period %0.3f ns", test_name, seed, core_period_ns);

    // test_mode is static, so it is set before any clock edge
    scan_run = test_name == "scan";
    test_mode = scan_run;
    scan_en = scan_run;
    #1;
    clocks_on = 1'b1;
    drivers_on = 1'b1;
    monitor_on = 1'b1;

    case (test_name)
      "registers": test_registers();
      "handshake": test_handshake();
      "cut_frames": test_cut_frames();
      "cut_runs": test_cut_runs();
      "table_traffic": test_table_traffic();
      "table_reset": test_table_reset();
      "scan": test_scan();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
