`timescale 1ns/1ps

module mutant_rss_tb;
  import surigao_tb_pkg::*;

  localparam real RX_PERIOD_NS = 1.241;
  localparam real HCLK_PERIOD_NS = 4.0;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam real SAMPLE_LEAD_NS = 0.01;
  localparam real WATCHDOG_NS = 120_000.0;

  // ports of the design
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic [47:0] mac_time = '0;
  logic mac0_valid;
  logic mac0_first;
  logic [127:0] mac0_data;
  logic [63:0] mac0_side;
  logic mac1_valid;
  logic mac1_first;
  logic [127:0] mac1_data;
  logic [63:0] mac1_side;
  logic mac2_valid;
  logic mac2_first;
  logic [127:0] mac2_data;
  logic [63:0] mac2_side;
  logic mac3_valid;
  logic mac3_first;
  logic [127:0] mac3_data;
  logic [63:0] mac3_side;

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
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  assign hready = hreadyout;

  logic lane_valid [4];
  logic lane_first [4];
  logic [127:0] lane_data [4];
  logic [63:0] lane_side [4];

  assign mac0_valid = lane_valid[0];
  assign mac0_first = lane_first[0];
  assign mac0_data = lane_data[0];
  assign mac0_side = lane_side[0];
  assign mac1_valid = lane_valid[1];
  assign mac1_first = lane_first[1];
  assign mac1_data = lane_data[1];
  assign mac1_side = lane_side[1];
  assign mac2_valid = lane_valid[2];
  assign mac2_first = lane_first[2];
  assign mac2_data = lane_data[2];
  assign mac2_side = lane_side[2];
  assign mac3_valid = lane_valid[3];
  assign mac3_first = lane_first[3];
  assign mac3_data = lane_data[3];
  assign mac3_side = lane_side[3];

  surigao_rss dut (
    .core_clk(core_clk),
    .rx_clk(rx_clk),
    .hclk(hclk),
    .scan_clk(scan_clk),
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
    .hresp(hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "cut_frames";
  int unsigned seed = 1;
  real core_period_ns = 0.941;
  int frames_behind = 40;
  random_source rng;
  int error_count = 0;
  bit finished = 1'b0;

  // clock sources, each stopped low on request
  bit clocks_started = 1'b0;
  bit core_on = 1'b0;
  bit rx_on = 1'b0;
  bit h_on = 1'b0;
  bit scan_on = 1'b0;
  real core_phase = 0.0;
  real rx_phase = 0.0;
  real h_phase = 0.0;
  real scan_phase = 0.0;

  event scan_sample;

  // the clock each domain runs on, as the bench sees it. in capture the core
  // and rx domains run on internal pulses, which the bench neither drives nor
  // samples.
  event core_domain_sample;
  event register_sample;
  logic core_domain_clk;
  logic rx_domain_clk;
  logic register_clk;
  logic capture;

  assign core_domain_clk = test_mode ? scan_clk : core_clk;
  assign rx_domain_clk = test_mode ? scan_clk : rx_clk;
  assign register_clk = test_mode ? scan_clk : hclk;
  assign capture = test_mode && !scan_en;

  // lane drivers
  frame_record frames [$];
  frame_record lane_waiting [4][$];
  int lane_gap [4][$];
  frame_record lane_current [4];
  int lane_beat [4];
  int lane_idle [4];
  longint unsigned rx_time = 64'd0;
  bit drivers_on = 1'b0;
  int next_serial = 0;

  // host side of the stream
  bit ready_want = 1'b1;
  bit monitor_on = 1'b0;
  bit stall_seen = 1'b0;
  logic [511:0] stall_data;
  logic [63:0] stall_keep;
  logic stall_last;
  logic [4:0] stall_dest;
  int quiet_samples = 0;

  bit segment_open = 1'b0;
  logic [127:0] segment_first;
  bit order_window = 1'b0;
  longint unsigned short_stamps [$];
  int short_lanes [$];
  int segment_dest = 0;
  int segment_beats = 0;
  int segment_words = 0;

  logic [127:0] queue_words [32][$];
  bit parse_active [32];
  logic [127:0] parse_header [32];
  int parse_left [32];
  logic [7:0] parse_bytes [32][$];
  bit queue_seen [32];
  longint unsigned queue_stamp [32];
  int queue_lane [32];

  // tallies for the counters
  int offered [4];
  int records [4];
  int truncated [4];
  int segments_seen = 0;
  int short_segments = 0;
  int rx_base_offered [4];
  int rx_base_records [4];
  int rx_base_truncated [4];
  int core_base_records [4];
  int core_base_segments = 0;
  int core_base_short = 0;
  int timeout_cycles = 1024;

  // what a frame around a reset may show
  localparam int FATE_DELIVER = 0;
  localparam int FATE_FLUSHED = 1;
  localparam int FATE_EDGE = 2;
  localparam int FATE_NONE = 3;
  localparam int FATE_LOST = 4;

  // reset pins, scheduled in cycles of their own domain
  int rx_cycle = 0;
  int rx_fall_at = -1;
  int rx_rise_at = -1;
  int hold_at = -1;
  bit lanes_held = 1'b0;
  frame_record lane_forced [4];
  int lane_forced_at [4];

  int core_cycle = 0;
  int core_fall_at = -1;
  int core_rise_at = -1;
  bit core_window = 1'b0;
  bit stream_idle_check = 1'b0;
  int cut_segments = 0;

  // reset epochs: the counters of a domain count from its last reset
  int rx_epoch = 0;
  int core_epoch = 0;
  int rx_epoch_of [int];
  int flush_epoch_of [int];
  int delivered_epoch_of [int];
  int start_core_cycle [int];
  int delivered_core_cycle [int];

  logic [4:0] table_entries [1024];

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // clocks
  initial begin : core_source
    real high;
    real low;
    wait (clocks_started);
    high = core_period_ns / 2.0;
    low = core_period_ns - high;
    #(core_phase);
    forever begin
      if (!core_on) wait (core_on);
      #(low - SAMPLE_LEAD_NS);
      if (!test_mode) -> core_domain_sample;
      #(SAMPLE_LEAD_NS);
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
    end
  end

  initial begin : rx_source
    real high;
    real low;
    wait (clocks_started);
    high = RX_PERIOD_NS / 2.0;
    low = RX_PERIOD_NS - high;
    #(rx_phase);
    forever begin
      if (!rx_on) wait (rx_on);
      #(low);
      rx_clk = 1'b1;
      #(high);
      rx_clk = 1'b0;
    end
  end

  initial begin : h_source
    wait (clocks_started);
    #(h_phase);
    forever begin
      if (!h_on) wait (h_on);
      #(HCLK_PERIOD_NS / 2.0 - SAMPLE_LEAD_NS);
      if (!test_mode) -> register_sample;
      #(SAMPLE_LEAD_NS);
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
    end
  end

  initial begin : scan_source
    wait (clocks_started);
    #(scan_phase);
    forever begin
      if (!scan_on) wait (scan_on);
      #(SCAN_PERIOD_NS / 2.0 - SAMPLE_LEAD_NS);
      -> scan_sample;
      if (test_mode) -> register_sample;
      if (test_mode && scan_en) -> core_domain_sample;
      #(SAMPLE_LEAD_NS);
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b0;
    end
  end

  // test_mode changes only with scan_clk stopped and the functional clocks low
  task automatic stop_clocks();
    core_on = 1'b0;
    rx_on = 1'b0;
    h_on = 1'b0;
    scan_on = 1'b0;
    #(2.0 * SCAN_PERIOD_NS);
    if (core_clk || rx_clk || hclk || scan_clk) fail("bench: a clock did not stop low");
  endtask

  task automatic start_clocks(input bit with_hclk);
    core_on = 1'b1;
    rx_on = 1'b1;
    h_on = with_hclk;
    scan_on = 1'b1;
    clocks_started = 1'b1;
  endtask

  task automatic wait_register(input int cycles);
    repeat (cycles) @(register_sample);
  endtask

  task automatic wait_scan(input int cycles);
    repeat (cycles) @(negedge scan_clk);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(core_domain_sample);
  endtask

  // register port
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error_response);
    int waits;
    @(negedge register_clk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    waits = 0;
    forever begin
      @(register_sample);
      if (hreadyout) break;
      waits++;
      if (waits > 400) begin
        fail($sformatf("address phase to 0x%03h never taken", address));
        break;
      end
    end

    @(negedge register_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? write_data : 32'h0;
    waits = 0;
    forever begin
      @(register_sample);
      if (hreadyout) break;
      waits++;
      if (waits > 2000) begin
        fail($sformatf("data phase at 0x%03h never completed", address));
        break;
      end
    end
    read_data = hrdata;
    error_response = hresp;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    bit error_response;
    ahb_transfer(1'b0, address, 32'h0, value, error_response);
    if (error_response) fail($sformatf("read of 0x%03h got ERROR", address));
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error_response;
    ahb_transfer(1'b1, address, value, unused, error_response);
    if (error_response) fail($sformatf("write of 0x%03h got ERROR", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input string label);
    logic [31:0] value;
    ahb_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", label, address, value, expected, mask));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string label);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      ahb_read(REG_STATUS, status);
      if ((status & mask) == (value & mask)) break;
      polls++;
      if (polls > limit) begin
        fail($sformatf("%s: STATUS reads 0x%08h, waiting for 0x%08h under 0x%08h", label, status, value, mask));
        break;
      end
    end
  endtask

  task automatic set_lanes(input logic [3:0] lanes);
    ahb_write(REG_CONTROL, {28'h0, lanes});
    wait_status(32'h0000_0F0F, {28'h0, lanes}, 400, "lane handshake");
  endtask

  task automatic set_timeout(input int cycles);
    ahb_write(REG_TIMEOUT, 32'(cycles));
    timeout_cycles = cycles;
  endtask

  // counters, compared as absolute values since the last reset of each domain
  task automatic check_counters(input string label);
    logic [31:0] value;
    int polls;
    int admitted;
    ahb_write(REG_SNAPSHOT, 32'h1);
    polls = 0;
    forever begin
      ahb_read(REG_SNAPSHOT, value);
      if (!value[0]) break;
      polls++;
      if (polls > 200) begin
        fail($sformatf("%s: SNAPSHOT still busy", label));
        break;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      admitted = records[lane] - rx_base_records[lane];
      expect_register(reg_admitted(lane), '1, 32'(admitted), $sformatf("%s ADMITTED%0d", label, lane));
      expect_register(reg_refused(lane), '1, 32'(offered[lane] - rx_base_offered[lane] - admitted),
                      $sformatf("%s REFUSED%0d", label, lane));
      expect_register(reg_truncated(lane), '1, 32'(truncated[lane] - rx_base_truncated[lane]),
                      $sformatf("%s TRUNCATED%0d", label, lane));
      expect_register(reg_released(lane), '1, 32'(records[lane] - core_base_records[lane]),
                      $sformatf("%s RELEASED%0d", label, lane));
      expect_register(reg_discarded(lane), '1, 32'h0, $sformatf("%s DISCARDED%0d", label, lane));
    end
    expect_register(REG_SEGMENTS, '1, 32'(segments_seen - core_base_segments), $sformatf("%s SEGMENTS", label));
    expect_register(REG_TIMEOUTS, '1, 32'(short_segments - core_base_short), $sformatf("%s TIMEOUTS", label));
  endtask

  // both fast domains restart their counters
  function automatic void counters_cleared();
    for (int lane = 0; lane < 4; lane++) begin
      rx_base_offered[lane] = offered[lane];
      rx_base_records[lane] = records[lane];
      rx_base_truncated[lane] = truncated[lane];
      core_base_records[lane] = records[lane];
    end
    core_base_segments = segments_seen;
    core_base_short = short_segments;
  endfunction

  // frames
  function automatic frame_record new_frame(int lane, int ip_version, int length, int cut_beats, bit must_deliver);
    flow_spec_t spec;
    bytes_t bytes;
    frame_record frame;
    spec = default_spec();
    spec.ip_version = ip_version;
    spec.source = (ip_version == 6) ? rng.wide() : 128'(rng.word());
    spec.destination = (ip_version == 6) ? rng.wide() : 128'(rng.word());
    spec.source_port = 16'(rng.word());
    spec.destination_port = 16'(rng.word());
    spec.protocol = rng.chance(50) ? 8'd6 : 8'd17;
    spec.length = length;
    bytes = build_frame(spec, rng);
    frame = new(next_serial, lane, bytes);
    next_serial++;
    frame.cut_beats = cut_beats;
    frame.must_deliver = must_deliver;
    return frame;
  endfunction

  // reset table: the queue is hash[4:0]
  function automatic frame_record queue_frame(int lane, int length, int queue);
    frame_record frame;
    tuple_t tuple;
    logic [31:0] hash;
    for (int attempt = 0; attempt < 2000; attempt++) begin
      frame = new_frame(lane, 4, length, 0, 1'b1);
      tuple = extract_tuple(frame.data, frame.data.size());
      hash = toeplitz(default_key(), tuple.tuple);
      if (int'(hash[4:0]) == queue) return frame;
    end
    fail($sformatf("bench: no flow found for queue %0d", queue));
    return frame;
  endfunction

  // gap: idle cycles before the first beat, beyond the one after an end beat
  function automatic void send(frame_record frame, int gap);
    lane_waiting[frame.lane].push_back(frame);
    lane_gap[frame.lane].push_back(gap);
  endfunction

  // what the record of a frame must show, from the bytes that reach the design
  function automatic void expect_frame(frame_record frame);
    tuple_t tuple;
    int seen;
    logic [7:0] status;
    seen = (frame.cut_beats > 0) ? 16 * frame.cut_beats : frame.data.size();
    frame.sent_length = seen;
    frame.expected_length = (seen > MAX_RECORD_BYTES) ? MAX_RECORD_BYTES : seen;
    tuple = extract_tuple(frame.data, frame.expected_length);
    frame.expected_hash = tuple.has_tuple ? toeplitz(default_key(), tuple.tuple) : 32'h0;
    status = '0;
    status[ST_MAC_ERROR] = frame.cut_beats > 0;
    status[ST_TRUNCATED_LONG] = seen > MAX_RECORD_BYTES;
    status[ST_IPV4] = tuple.has_tuple && tuple.ipv4;
    status[ST_IPV6] = tuple.has_tuple && tuple.ipv6;
    status[ST_L4] = tuple.has_tuple && tuple.l4;
    status[ST_FRAGMENT] = tuple.has_tuple && tuple.ipv4 && tuple.fragment;
    frame.expected_status = status;
    frame.expected_queue = int'(table_entries[frame.expected_hash[9:0]]);
  endfunction

  function automatic void drive_idle(int lane);
    lane_valid[lane] = 1'b0;
    lane_first[lane] = 1'b0;
    lane_data[lane] = rng.wide();
    lane_side[lane] = rng.next();
  endfunction

  function automatic void drive_beat(int lane);
    frame_record frame;
    int k;
    int sent_beats;
    int index;
    bit last;
    logic [127:0] data;
    logic [63:0] side;

    frame = lane_current[lane];
    k = lane_beat[lane];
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
      side[15:0] = 16'h0;
      if (last && frame.cut_beats == 0) begin
        side[0] = 1'b1;
        side[5:1] = 5'(frame.data.size() - 16 * k);
      end
    end
    lane_valid[lane] = 1'b1;
    lane_first[lane] = k == 0;
    lane_data[lane] = data;
    lane_side[lane] = side;
    lane_beat[lane] = k + 1;
    if (last) begin
      lane_current[lane] = null;
      // a cut frame is ended by the next first beat in the very next cycle
      lane_idle[lane] = (frame.cut_beats > 0) ? 0 : 1;
      if (frame.cut_beats > 0 && lane_waiting[lane].size() == 0) fail("bench: cut frame with no frame behind it");
    end
  endfunction

  function automatic void start_frame(int lane, frame_record frame);
    frame.timestamp = rx_time;
    frame.start_cycle = rx_cycle;
    expect_frame(frame);
    frames.push_back(frame);
    offered[lane]++;
    rx_epoch_of[frame.serial] = rx_epoch;
    start_core_cycle[frame.serial] = core_cycle;
    lane_current[lane] = frame;
    lane_beat[lane] = 0;
    drive_beat(lane);
  endfunction

  function automatic void lane_step(int lane);
    frame_record frame;
    if (lane_current[lane] != null) begin
      drive_beat(lane);
      return;
    end
    if (lane_forced[lane] != null && rx_cycle == lane_forced_at[lane]) begin
      if (lane_idle[lane] > 0) fail($sformatf("bench: lane %0d is not idle for its frame at rx cycle %0d", lane, rx_cycle));
      lane_idle[lane] = 0;
      frame = lane_forced[lane];
      lane_forced[lane] = null;
      start_frame(lane, frame);
      return;
    end
    if (lane_idle[lane] > 0) begin
      lane_idle[lane]--;
      drive_idle(lane);
      return;
    end
    if (lanes_held) begin
      drive_idle(lane);
      return;
    end
    if (lane_waiting[lane].size() > 0 && lane_gap[lane][0] > 0) begin
      lane_gap[lane][0]--;
      drive_idle(lane);
      return;
    end
    if (lane_waiting[lane].size() > 0) begin
      void'(lane_gap[lane].pop_front());
      frame = lane_waiting[lane].pop_front();
      start_frame(lane, frame);
      return;
    end
    drive_idle(lane);
  endfunction

  function automatic bit drivers_idle();
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_current[lane] != null || lane_waiting[lane].size() != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // one rx cycle of the lanes and the MAC time
  always @(negedge rx_domain_clk) begin
    if (drivers_on && !capture) begin
      rx_cycle++;
      if (rx_cycle == rx_fall_at) rx_rst_n = 1'b0;
      if (rx_cycle == rx_rise_at) rx_rst_n = 1'b1;
      if (rx_cycle == hold_at) lanes_held = 1'b1;
      rx_time = rx_time + 64'd1;
      mac_time = rx_time[47:0];
      for (int lane = 0; lane < 4; lane++) lane_step(lane);
    end
  end

  always @(negedge core_domain_clk) begin
    m_axis_tready = ready_want && !capture;
    core_cycle++;
    if (core_cycle == core_fall_at) begin
      core_rst_n = 1'b0;
      lanes_held = 1'b1;
    end
    if (core_cycle == core_rise_at) core_rst_n = 1'b1;
  end

  // stream and record rebuild
  function automatic frame_record find_frame(int lane, longint unsigned stamp);
    foreach (frames[index]) begin
      if (frames[index].lane == lane && frames[index].timestamp == stamp) return frames[index];
    end
    return null;
  endfunction

  function automatic void finish_record(int queue);
    logic [127:0] header;
    longint unsigned stamp;
    logic [31:0] hash;
    logic [7:0] status;
    logic [7:0] expected_status;
    logic [31:0] expected_hash;
    int expected_queue;
    int length;
    int lane;
    tuple_t tuple;
    frame_record frame;
    int mismatches;

    parse_active[queue] = 1'b0;
    header = parse_header[queue];
    stamp = header[63:0];
    hash = header[95:64];
    length = int'(header[111:96]);
    lane = int'(header[119:118]);
    status = header[127:120];

    if (queue_seen[queue] && (stamp < queue_stamp[queue] || (stamp == queue_stamp[queue] && lane < queue_lane[queue])))
      fail($sformatf("queue %0d: record ts 0x%016h lane %0d after ts 0x%016h lane %0d", queue, stamp, lane,
                     queue_stamp[queue], queue_lane[queue]));
    queue_seen[queue] = 1'b1;
    queue_stamp[queue] = stamp;
    queue_lane[queue] = lane;

    frame = find_frame(lane, stamp);
    if (frame == null) begin
      fail($sformatf("queue %0d: record of lane %0d ts 0x%016h matches no frame", queue, lane, stamp));
      return;
    end
    if (frame.delivered) begin
      fail($sformatf("queue %0d: second record of lane %0d frame %0d", queue, lane, frame.serial));
      return;
    end
    if (frame.must_not_deliver)
      fail($sformatf("lane %0d frame %0d: record of a frame that the reset must drop (fate %0d)", lane, frame.serial,
                     frame.policy));
    frame.delivered = 1'b1;
    delivered_epoch_of[frame.serial] = core_epoch;
    delivered_core_cycle[frame.serial] = core_cycle;
    records[lane]++;

    expected_hash = frame.expected_hash;
    expected_status = frame.expected_status;
    expected_queue = frame.expected_queue;
    if (status[ST_TRUNCATED_FULL]) begin
      frame.truncated_full = 1'b1;
      if (frame.must_deliver) fail($sformatf("lane %0d frame %0d: TRUNCATED_FULL where the buffer has room", lane, frame.serial));
      if (length < 16 || length >= frame.expected_length || length % 16 != 0)
        fail($sformatf("lane %0d frame %0d: TRUNCATED_FULL length %0d of %0d", lane, frame.serial, length, frame.expected_length));
      // the hash covers a tuple only if it was complete before the cut
      tuple = extract_tuple(frame.data, length);
      expected_hash = tuple.has_tuple ? toeplitz(default_key(), tuple.tuple) : 32'h0;
      expected_status = '0;
      expected_status[ST_TRUNCATED_FULL] = 1'b1;
      expected_status[ST_IPV4] = tuple.has_tuple && tuple.ipv4;
      expected_status[ST_IPV6] = tuple.has_tuple && tuple.ipv6;
      expected_status[ST_L4] = tuple.has_tuple && tuple.l4;
      expected_status[ST_FRAGMENT] = tuple.has_tuple && tuple.ipv4 && tuple.fragment;
      expected_queue = int'(table_entries[expected_hash[9:0]]);
    end else if (length != frame.expected_length) begin
      fail($sformatf("lane %0d frame %0d: length %0d, expected %0d", lane, frame.serial, length, frame.expected_length));
    end
    if (status[ST_TRUNCATED_FULL] || status[ST_TRUNCATED_LONG]) truncated[lane]++;

    if (int'(header[116:112]) != queue || queue != expected_queue)
      fail($sformatf("lane %0d frame %0d: on queue %0d, header queue %0d, expected %0d", lane, frame.serial, queue,
                     header[116:112], expected_queue));
    if (header[117]) fail($sformatf("lane %0d frame %0d: header bit 117 set", lane, frame.serial));
    if (hash !== expected_hash)
      fail($sformatf("lane %0d frame %0d: hash 0x%08h, expected 0x%08h", lane, frame.serial, hash, expected_hash));
    if (status !== expected_status)
      fail($sformatf("lane %0d frame %0d: status 0x%02h, expected 0x%02h", lane, frame.serial, status, expected_status));

    mismatches = 0;
    for (int index = 0; index < length && index < frame.data.size(); index++) begin
      if (parse_bytes[queue][index] !== frame.data[index]) begin
        if (mismatches == 0)
          fail($sformatf("lane %0d frame %0d: byte %0d is 0x%02h, expected 0x%02h", lane, frame.serial, index,
                         parse_bytes[queue][index], frame.data[index]));
        mismatches++;
      end
    end
  endfunction

  function automatic void parse_queue(int queue);
    logic [127:0] word;
    while (queue_words[queue].size() > 0) begin
      word = queue_words[queue].pop_front();
      if (!parse_active[queue]) begin
        parse_active[queue] = 1'b1;
        parse_header[queue] = word;
        parse_left[queue] = (int'(word[111:96]) + 15) / 16;
        parse_bytes[queue].delete();
        if (word[111:96] == 0 || word[111:96] > 16'(MAX_RECORD_BYTES)) begin
          fail($sformatf("queue %0d: record length %0d", queue, word[111:96]));
          parse_active[queue] = 1'b0;
        end
      end else begin
        for (int b = 0; b < 16; b++) parse_bytes[queue].push_back(word[8 * b +: 8]);
        parse_left[queue]--;
        if (parse_left[queue] == 0) finish_record(queue);
      end
    end
  endfunction

  function automatic void accept_beat();
    logic [15:0] group;
    int kept;
    bit gap;

    if (!segment_open) begin
      segment_open = 1'b1;
      segment_first = m_axis_tdata[127:0];
      segment_dest = int'(m_axis_tdest);
      segment_beats = 0;
      segment_words = 0;
    end else if (int'(m_axis_tdest) != segment_dest) begin
      fail($sformatf("tdest changed from %0d to %0d inside a segment", segment_dest, m_axis_tdest));
    end
    segment_beats++;

    kept = 0;
    gap = 1'b0;
    for (int j = 0; j < 4; j++) begin
      group = m_axis_tkeep[16 * j +: 16];
      if (group == 16'hFFFF) begin
        if (gap) fail($sformatf("tkeep 0x%016h keeps a word after an empty one", m_axis_tkeep));
        kept++;
      end else if (group == 16'h0000) begin
        gap = 1'b1;
      end else begin
        fail($sformatf("tkeep 0x%016h splits a word", m_axis_tkeep));
      end
    end
    if (!m_axis_tlast && kept != 4) fail($sformatf("tkeep 0x%016h on a beat without tlast", m_axis_tkeep));
    for (int j = 0; j < kept; j++) queue_words[segment_dest].push_back(m_axis_tdata[128 * j +: 128]);
    segment_words += kept;
    parse_queue(segment_dest);
    if (segment_words > 32 || segment_beats > 8)
      fail($sformatf("segment of queue %0d runs to %0d beats, %0d words", segment_dest, segment_beats, segment_words));

    if (m_axis_tlast) begin
      segments_seen++;
      if (segment_words < 32) begin
        short_segments++;
        if (order_window) begin
          short_stamps.push_back(segment_first[63:0]);
          short_lanes.push_back(int'(segment_first[119:118]));
        end
        if (parse_active[segment_dest]) fail($sformatf("queue %0d: short segment ends inside a record", segment_dest));
      end
      segment_open = 1'b0;
    end
  endfunction

  // a core reset ends the segment being sent without m_axis_tlast and drops
  // every record not yet sent
  function automatic void enter_core_reset();
    if (segment_open) cut_segments++;
    segment_open = 1'b0;
    for (int queue = 0; queue < 32; queue++) begin
      parse_active[queue] = 1'b0;
      queue_words[queue].delete();
      parse_bytes[queue].delete();
    end
    stall_seen = 1'b0;
    core_epoch++;
    core_base_segments = segments_seen;
    core_base_short = short_segments;
    foreach (frames[index]) begin
      if (!frames[index].delivered) begin
        if (frames[index].policy == FATE_DELIVER) frames[index].policy = FATE_LOST;
        frames[index].must_deliver = 1'b0;
        frames[index].must_not_deliver = 1'b1;
      end
    end
    for (int entry = 0; entry < 1024; entry++) table_entries[entry] = 5'(entry);
    stream_idle_check = 1'b1;
  endfunction

  always @(core_domain_sample) begin
    if (monitor_on && !finished && core_fall_at >= 0) begin
      if (core_cycle == core_fall_at + 3) enter_core_reset();
      core_window = core_cycle >= core_fall_at + 3 && (core_rise_at < core_fall_at || core_cycle <= core_rise_at + 2);
    end
    if (monitor_on && !finished && stream_idle_check && m_axis_tvalid !== 1'b0) begin
      fail("m_axis_tvalid after a core reset, before any frame was sent after it");
      stream_idle_check = 1'b0;
    end
    if (monitor_on && !finished && core_window) begin
      if (m_axis_tvalid && m_axis_tready) fail("stream transfer accepted while the core domain is in reset");
      stall_seen = 1'b0;
    end else if (monitor_on && !finished) begin
      if (stall_seen) begin
        if (!m_axis_tvalid) fail("tvalid fell before tready");
        else if (m_axis_tdata != stall_data || m_axis_tkeep != stall_keep || m_axis_tlast != stall_last ||
                 m_axis_tdest != stall_dest) fail("stream beat changed while tready was low");
      end
      if (m_axis_tvalid && m_axis_tready) accept_beat();
      stall_seen = m_axis_tvalid && !m_axis_tready;
      stall_data = m_axis_tdata;
      stall_keep = m_axis_tkeep;
      stall_last = m_axis_tlast;
      stall_dest = m_axis_tdest;
      quiet_samples = m_axis_tvalid ? 0 : quiet_samples + 1;
    end
  end

  // no scan chain is stitched in the RTL, so every chain output stays low
  always @(scan_sample) begin
    if (clocks_started && scan_out !== 8'h00) fail($sformatf("scan_out reads 0x%02h", scan_out));
  end

  // waiting for the design
  task automatic wait_drivers();
    while (!drivers_idle()) @(negedge rx_domain_clk);
  endtask

  function automatic int owed_frames();
    int owed;
    owed = 0;
    foreach (frames[index]) if (frames[index].must_deliver && !frames[index].delivered) owed++;
    return owed;
  endfunction

  task automatic drain(input int limit, input string label);
    int cycles;
    wait_drivers();
    quiet_samples = 0;
    cycles = 0;
    while (owed_frames() != 0 || quiet_samples < timeout_cycles + 300) begin
      @(core_domain_sample);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("%s: %0d frames still owed after %0d cycles", label, owed_frames(), cycles));
        break;
      end
    end
  endtask

  task automatic power_up(input bit with_hclk);
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    hresetn = 1'b0;
    start_clocks(with_hclk);
    wait_register(6);
    @(negedge register_clk);
    hresetn = 1'b1;
    wait_register(3);
  endtask

  task automatic release_fast_resets();
    @(negedge core_domain_clk);
    core_rst_n = 1'b1;
    @(negedge rx_domain_clk);
    rx_rst_n = 1'b1;
    wait_status(32'h0007_0000, 32'h0004_0000, 400, "reset");
  endtask

  task automatic functional_bring_up();
    power_up(1'b1);
    release_fast_resets();
    monitor_on = 1'b1;
    drivers_on = 1'b1;
  endtask

  // a frame cut after its first beat gets an empty second entry, and the
  // cutting first beat waits a cycle in the held register. later beats of that
  // frame pass the held register until an idle cycle. quiet gaps of 16 cycles
  // keep the descriptor queue of the lane front short.
  task automatic test_cut_frames();
    functional_bring_up();
    set_timeout(32);
    set_lanes(4'hF);
    for (int lane = 0; lane < 4; lane++) begin
      send(new_frame(lane, 4, 60, 0, 1'b1), 3 * lane + rng.range(0, 3));
      send(new_frame(lane, 4, 60, 1, 1'b1), 16);
      send(new_frame(lane, 4, 100 + rng.range(0, 40), 0, 1'b1), 0);
      send(new_frame(lane, 4, 80, 2, 1'b1), 16);
      send(new_frame(lane, 4, 60, 0, 1'b1), 0);
      send(new_frame(lane, 6, 62, 1, 1'b1), 16);
      send(new_frame(lane, 6, 62 + rng.range(0, 80), 0, 1'b1), 0);
      send(new_frame(lane, 4, 64, 1, 1'b1), 16);
      send(new_frame(lane, 4, 200 + rng.range(0, 100), 0, 1'b1), 0);
      send(new_frame(lane, 4, 60, 0, 1'b1), 16);
    end
    drain(40000, "cut frames");
    check_counters("cut frames");
  endtask

  // frames cut by first beats back to back, with only the idle cycle that
  // follows each end beat. a frame is refused only when fewer than two buffer
  // entries are free, so every frame must arrive.
  task automatic test_cut_bursts();
    functional_bring_up();
    set_timeout(32);
    set_lanes(4'hF);
    for (int lane = 0; lane < 4; lane++) begin
      send(new_frame(lane, 4, 60, 0, 1'b1), 3 * lane + rng.range(0, 3));
      send(new_frame(lane, 4, 60, 1, 1'b1), 0);
      send(new_frame(lane, 4, 100 + rng.range(0, 40), 0, 1'b1), 0);
      send(new_frame(lane, 4, 80, 2, 1'b1), 0);
      send(new_frame(lane, 4, 60, 0, 1'b1), 0);
      send(new_frame(lane, 4, 64, 1, 1'b1), 0);
      send(new_frame(lane, 4, 200 + rng.range(0, 100), 0, 1'b1), 0);
      send(new_frame(lane, 6, 62, 1, 1'b1), 0);
      send(new_frame(lane, 6, 62 + rng.range(0, 80), 0, 1'b1), 0);
      send(new_frame(lane, 4, 60, 1, 1'b1), 0);
      send(new_frame(lane, 4, 60, 1, 1'b1), 0);
      send(new_frame(lane, 4, 60, 0, 1'b1), 0);
    end
    drain(40000, "cut bursts");
    check_counters("cut bursts");
  endtask

  // a 1,514-byte record is held at its segment boundary with the host not
  // ready, while minimum frames follow it on the same lane. its entries must
  // stay in the lane buffer until they are written, so the frames behind it
  // overflow the buffer and it must still arrive intact.
  task automatic test_stalled_record();
    frame_record frame;
    int order [4];
    int lane;
    int lost;
    int cycles;
    order = '{3, 2, 1, 0};
    functional_bring_up();
    set_timeout(64);
    set_lanes(4'hF);
    for (int step = 0; step < 4; step++) begin
      lane = order[step];
      frame = new_frame(lane, 4, 60, 0, 1'b1);
      send(frame, 0);
      cycles = 0;
      while (!frame.delivered && cycles < 5000) begin
        @(core_domain_sample);
        cycles++;
      end
      if (!frame.delivered) fail($sformatf("lane %0d: first frame not delivered", lane));

      ready_want = 1'b0;
      send(new_frame(lane, 4, 1514, 0, 1'b1), 0);
      for (int index = 0; index < frames_behind; index++) send(new_frame(lane, 4, 60, 0, 1'b0), 0);
      wait_drivers();
      repeat (300) @(negedge rx_domain_clk);
      ready_want = 1'b1;
      drain(40000, $sformatf("stalled record on lane %0d", lane));

      lost = 0;
      foreach (frames[index]) begin
        if (frames[index].lane == lane && !frames[index].must_deliver && (!frames[index].delivered || frames[index].truncated_full))
          lost++;
      end
      if (lost == 0) fail($sformatf("lane %0d: 1,514-byte record and %0d entries behind it fit in the buffer", lane, 4 * frames_behind));
      check_counters($sformatf("stalled record on lane %0d", lane));
    end
  endtask

  // with one TIMEOUT for every queue, segments opened in release order expire
  // in that order, one release per cycle, so while no segment fills and no
  // record is in flight, the segments closed by timeout are sent in release
  // order. a 1,514-byte record held by the host and a record behind it to the
  // same queue keep 20 frames waiting, which are then released close together
  // to queues in falling order.
  task automatic test_timeout_order();
    int first_queue;
    int blocking_queue;
    functional_bring_up();
    set_timeout(400);
    set_lanes(4'hF);
    for (int round = 0; round < 2; round++) begin
      first_queue = (round == 0) ? 31 : 19;
      blocking_queue = (round == 0) ? 0 : 31;
      ready_want = 1'b0;
      send(queue_frame(0, 1514, blocking_queue), 0);
      wait_drivers();
      repeat (200) @(negedge rx_domain_clk);
      send(queue_frame(0, 60, blocking_queue), 0);
      wait_drivers();
      for (int k = 0; k < 5; k++) begin
        for (int lane = 0; lane < 4; lane++) send(queue_frame(lane, 60, first_queue - 4 * k - lane), 0);
      end
      wait_drivers();
      repeat (100) @(negedge rx_domain_clk);

      short_stamps.delete();
      short_lanes.delete();
      order_window = 1'b1;
      ready_want = 1'b1;
      drain(40000, $sformatf("timeout order, round %0d", round));
      order_window = 1'b0;
      if (short_stamps.size() != 21)
        fail($sformatf("round %0d: %0d segments closed by timeout, expected 21", round, short_stamps.size()));
      for (int index = 1; index < short_stamps.size(); index++) begin
        if (short_stamps[index] < short_stamps[index - 1] ||
            (short_stamps[index] == short_stamps[index - 1] && short_lanes[index] < short_lanes[index - 1]))
          fail($sformatf("round %0d: timeout segment %0d (ts 0x%016h lane %0d) sent after ts 0x%016h lane %0d", round, index,
                         short_stamps[index], short_lanes[index], short_stamps[index - 1], short_lanes[index - 1]));
      end
    end
    check_counters("timeout order");
  endtask

  // resets alone in mid-traffic
  task automatic wait_rx_cycle(input int target);
    while (rx_cycle < target) @(negedge rx_domain_clk);
  endtask

  task automatic write_table(input int word, input logic [31:0] value);
    ahb_write(REG_TABLE + 12'(4 * word), value);
    for (int k = 0; k < 4; k++) table_entries[4 * word + k] = value[8 * k +: 5];
  endtask

  function automatic logic [31:0] table_word(int word);
    logic [31:0] value;
    value = '0;
    for (int k = 0; k < 4; k++) value[8 * k +: 5] = table_entries[4 * word + k];
    return value;
  endfunction

  // entry e holds 7e + 3 mod 32, which differs from the reset pattern everywhere
  task automatic program_table();
    logic [31:0] value;
    for (int word = 0; word < 256; word++) begin
      value = '0;
      for (int k = 0; k < 4; k++) value[8 * k +: 5] = 5'(7 * (4 * word + k) + 3);
      write_table(word, value);
    end
  endtask

  task automatic queue_traffic(input int count, input int longest);
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < count; index++)
        send(new_frame(lane, rng.chance(50) ? 4 : 6, rng.range(64, longest), 0, 1'b1), rng.range(1, 6));
    end
  endtask

  // a frame that starts in the rx cycle given, even while the lanes are held
  function automatic void force_frame(int lane, frame_record frame, int cycle);
    lane_forced[lane] = frame;
    lane_forced_at[lane] = cycle;
  endfunction

  // a frame on every lane in the cycle given, which the lanes must neither admit nor count
  function automatic void force_unadmitted(int cycle);
    frame_record frame;
    for (int lane = 0; lane < 4; lane++) begin
      frame = new_frame(lane, 4, 60 + rng.range(0, 40), 0, 1'b0);
      frame.policy = FATE_NONE;
      frame.must_not_deliver = 1'b1;
      force_frame(lane, frame, cycle);
    end
  endfunction

  function automatic void check_forced();
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_forced[lane] != null)
        fail($sformatf("bench: lane %0d did not send its frame at rx cycle %0d", lane, lane_forced_at[lane]));
    end
  endfunction

  task automatic release_lanes();
    stream_idle_check = 1'b0;
    lanes_held = 1'b0;
    hold_at = -1;
  endtask

  task automatic expect_between(input logic [11:0] address, input int low, input int high, input string label);
    logic [31:0] value;
    ahb_read(address, value);
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("%s: 0x%03h reads %0d, expected %0d to %0d", label, address, value, low, high));
  endtask

  // counters against the fates of the frames, each domain counted from its own last reset
  task automatic check_reset_counters(input string label);
    logic [31:0] value;
    int polls;
    int admitted_low;
    int admitted_high;
    int released;
    int discarded_low;
    int discarded_high;
    frame_record frame;
    ahb_write(REG_SNAPSHOT, 32'h1);
    polls = 0;
    forever begin
      ahb_read(REG_SNAPSHOT, value);
      if (!value[0]) break;
      polls++;
      if (polls > 200) begin
        fail($sformatf("%s: SNAPSHOT still busy", label));
        break;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      admitted_low = 0;
      admitted_high = 0;
      released = 0;
      discarded_low = 0;
      discarded_high = 0;
      foreach (frames[index]) begin
        frame = frames[index];
        if (frame.lane != lane) continue;
        if (rx_epoch_of[frame.serial] == rx_epoch) begin
          if (frame.policy == FATE_DELIVER || frame.policy == FATE_FLUSHED || frame.policy == FATE_LOST) admitted_low++;
          if (frame.policy != FATE_NONE) admitted_high++;
        end
        if (frame.delivered && delivered_epoch_of[frame.serial] == core_epoch) released++;
        if (!frame.delivered && flush_epoch_of.exists(frame.serial) && flush_epoch_of[frame.serial] == core_epoch) begin
          if (frame.policy == FATE_FLUSHED) discarded_low++;
          if (frame.policy == FATE_FLUSHED || frame.policy == FATE_EDGE) discarded_high++;
        end
      end
      expect_between(reg_admitted(lane), admitted_low, admitted_high, $sformatf("%s ADMITTED%0d", label, lane));
      expect_register(reg_refused(lane), '1, 32'h0, $sformatf("%s REFUSED%0d", label, lane));
      expect_register(reg_truncated(lane), '1, 32'h0, $sformatf("%s TRUNCATED%0d", label, lane));
      expect_register(reg_released(lane), '1, 32'(released), $sformatf("%s RELEASED%0d", label, lane));
      expect_between(reg_discarded(lane), discarded_low, discarded_high, $sformatf("%s DISCARDED%0d", label, lane));
    end
    expect_register(REG_SEGMENTS, '1, 32'(segments_seen - core_base_segments), $sformatf("%s SEGMENTS", label));
    expect_register(REG_TIMEOUTS, '1, 32'(short_segments - core_base_short), $sformatf("%s TIMEOUTS", label));
  endtask

  // every frame sent after the lanes rejoined must arrive within the timeout and a margin
  function automatic void check_latency(int first_serial, int limit, string label);
    int worst;
    worst = 0;
    foreach (frames[index]) begin
      if (frames[index].serial < first_serial || !frames[index].delivered) continue;
      if (delivered_core_cycle[frames[index].serial] - start_core_cycle[frames[index].serial] > worst)
        worst = delivered_core_cycle[frames[index].serial] - start_core_cycle[frames[index].serial];
    end
    $display("%s: longest first beat to record %0d core cycles", label, worst);
    if (worst > limit) fail($sformatf("%s: a record took %0d core cycles, more than %0d", label, worst, limit));
  endfunction

  // the lane buffers flush. frames whose first beat reached the buffer before
  // the reset acted must arrive or be counted in DISCARDED; those of the last
  // four cycles before it may be counted but never arrive. records in closed
  // segments are kept and sent. a frame on every lane in the first cycle
  // after the reset ends gets no record and no count.
  task automatic test_rx_reset_alone();
    int fall;
    int rise;
    logic [31:0] value;
    functional_bring_up();
    set_timeout(48);
    set_lanes(4'hF);
    for (int round = 0; round < 6; round++) begin
      queue_traffic(10, 140);
      repeat (rng.range(40, 90)) @(negedge rx_domain_clk);

      // one frame per lane at a set offset from the reset: lane 0 has a beat
      // entering as the reset acts, lane 3 hashes an IPv6 tuple across it,
      // and lanes 1 and 2 start within its last four cycles
      ready_want = 1'b0;
      fall = rx_cycle + 30;
      rise = fall + 26 + rng.range(0, 6);
      hold_at = fall - 20;
      force_frame(0, new_frame(0, 4, 100 + rng.range(0, 40), 0, 1'b0), fall - 3 - round % 2);
      force_frame(1, new_frame(1, 4, 80, 0, 1'b0), fall - 2 + round % 2);
      force_frame(2, new_frame(2, 6, 90, 0, 1'b0), fall - 1 - round % 2);
      force_frame(3, new_frame(3, 6, 120, 0, 1'b0), fall - 3 - round);
      rx_fall_at = fall;
      rx_rise_at = rise;
      wait_rx_cycle(fall);
      check_forced();
      force_unadmitted(rise + 2);
      wait_rx_cycle(fall + 3);
      foreach (frames[index]) begin
        if (rx_epoch_of[frames[index].serial] != rx_epoch || frames[index].policy != FATE_DELIVER) continue;
        flush_epoch_of[frames[index].serial] = core_epoch;
        frames[index].must_deliver = 1'b0;
        if (frames[index].start_cycle <= fall - 3) begin
          frames[index].policy = FATE_FLUSHED;
        end else begin
          frames[index].policy = FATE_EDGE;
          frames[index].must_not_deliver = 1'b1;
        end
      end
      rx_epoch++;
      wait_status(32'h0002_0000, 32'h0002_0000, 8, $sformatf("rx reset %0d in STATUS", round));

      // the first cycle after the reset: a first beat on every lane, the host ready, a register read
      wait_rx_cycle(rise + 2);
      ready_want = 1'b1;
      ahb_read(REG_STATUS, value);
      check_forced();
      wait_status(32'h0002_0F0F, 32'h0000_000F, 400, $sformatf("lanes rejoin after rx reset %0d", round));
      release_lanes();
    end
    drain(40000, "after the rx resets");
    check_reset_counters("after the rx resets");
  endtask

  // queues, segments, the output stage and the core counters are cleared,
  // the segment being sent ends without m_axis_tlast, and the lane buffers
  // drop their frames uncounted. the table is filled again and TIMEOUT keeps
  // its value. in the first cycle after the reset ends the host is ready, a
  // frame starts on every lane and a table read starts.
  task automatic test_core_reset_alone();
    int first_serial;
    int index;
    int waited;
    logic [31:0] value;
    bit error_response;
    functional_bring_up();
    program_table();
    set_timeout(40);
    set_lanes(4'hF);
    for (int round = 0; round < 3; round++) begin
      queue_traffic(10, 300);
      repeat (rng.range(60, 100)) @(negedge rx_domain_clk);

      // closed segments pile up, then the stream runs into the reset. in the
      // first round the host stops inside a segment, so the reset must cut it
      ready_want = 1'b0;
      wait_core(60);
      ready_want = 1'b1;
      if (round == 0) begin
        waited = 0;
        forever begin
          @(core_domain_sample);
          if (segment_open) begin
            ready_want = 1'b0;
            wait_core(2);
            if (segment_open) break;
            ready_want = 1'b1;
          end
          waited++;
          if (waited > 2000) begin
            fail("bench: no segment to stop in");
            break;
          end
        end
      end
      core_fall_at = core_cycle + 2 + round;
      core_rise_at = core_fall_at + 24 + rng.range(0, 8);
      wait_core(core_fall_at + 4 - core_cycle);
      ready_want = 1'b1;
      wait_core(core_rise_at + 2 - core_cycle);
      force_unadmitted(rx_cycle + 2);
      index = rng.range(0, 255);
      ahb_transfer(1'b0, REG_TABLE + 12'(4 * index), '0, value, error_response);
      if (!error_response && value != table_word(index))
        fail($sformatf("TABLE%0d reads 0x%08h just after the core reset, reset pattern 0x%08h", index, value,
                       table_word(index)));
      check_forced();
      wait_status(32'h0005_0F0F, 32'h0004_000F, 600, $sformatf("core back from reset %0d", round));
      release_lanes();
    end
    first_serial = next_serial;
    queue_traffic(6, 140);
    drain(40000, "after the core resets");
    if (cut_segments == 0) fail("bench: no core reset met a segment being sent");
    $display("core resets: %0d of 3 cut a segment", cut_segments);
    check_latency(first_serial, timeout_cycles + 400, "after the core resets");
    check_reset_counters("after the core resets");
    expect_register(REG_TIMEOUT, 32'h000F_FFFF, 32'd40, "TIMEOUT kept over the core resets");
    for (int word = 0; word < 256; word += 51)
      expect_register(REG_TABLE + 12'(4 * word), '1, table_word(word), "table refilled after the core resets");
  endtask

  // every register returns to its reset value, so the lanes are disabled
  // and flushed with their dropped frames counted. the table and the
  // counters of the other domains keep their contents, and the core domain
  // takes the reset TIMEOUT. CONTROL is written in the first cycle after the
  // reset ends, with a frame starting on every lane.
  task automatic test_ahb_reset_alone();
    logic [31:0] value;
    bit error_response;
    frame_record lone;
    int waited;
    logic [319:0] key;
    functional_bring_up();
    program_table();
    set_timeout(24);
    set_lanes(4'hF);
    queue_traffic(16, 140);
    repeat (rng.range(80, 120)) @(negedge rx_domain_clk);

    @(negedge hclk);
    hresetn = 1'b0;
    lanes_held = 1'b1;
    repeat (8) @(negedge hclk);
    hresetn = 1'b1;
    foreach (frames[index]) begin
      if (frames[index].policy != FATE_DELIVER) continue;
      flush_epoch_of[frames[index].serial] = core_epoch;
      frames[index].must_deliver = 1'b0;
      frames[index].policy = FATE_FLUSHED;
    end
    @(posedge hclk);
    @(posedge hclk);
    force_unadmitted(rx_cycle + 2);
    ahb_transfer(1'b1, REG_CONTROL, 32'hF, value, error_response);
    if (error_response) fail("CONTROL write in the first cycle after hresetn got ERROR");
    timeout_cycles = 1024;
    check_forced();

    expect_register(REG_CONTROL, '1, 32'hF, "CONTROL written in the first cycle after hresetn");
    expect_register(REG_TIMEOUT, '1, TIMEOUT_RESET, "TIMEOUT after hresetn");
    expect_register(REG_SNAPSHOT, '1, 32'h0, "SNAPSHOT after hresetn");
    key = default_key();
    expect_register(REG_KEY, '1, key[319:288], "KEY0 after hresetn");
    for (int lane = 0; lane < 4; lane++) begin
      expect_register(reg_admitted(lane), '1, 32'h0, "ADMITTED copy after hresetn");
      expect_register(reg_released(lane), '1, 32'h0, "RELEASED copy after hresetn");
    end
    expect_register(REG_SEGMENTS, '1, 32'h0, "SEGMENTS copy after hresetn");
    for (int word = 3; word < 256; word += 63)
      expect_register(REG_TABLE + 12'(4 * word), '1, table_word(word), "table kept over hresetn");
    wait_status(32'h0000_0F0F, 32'h0000_000F, 400, "lanes rejoin after hresetn");
    release_lanes();
    drain(40000, "after hresetn");

    // a lone record's segment now closes on the reset timeout of 1024 core cycles
    lone = new_frame(1, 4, 60, 0, 1'b1);
    send(lone, 0);
    wait_drivers();
    waited = 0;
    while (!lone.delivered && waited < 3000) begin
      @(core_domain_sample);
      waited++;
    end
    if (lone.delivered && delivered_core_cycle[lone.serial] - start_core_cycle[lone.serial] < 1000)
      fail($sformatf("lone record after hresetn sent %0d core cycles after its first beat, before the reset timeout",
                     delivered_core_cycle[lone.serial] - start_core_cycle[lone.serial]));
    drain(40000, "lone record after hresetn");
    check_reset_counters("after hresetn");
  endtask

  // shift runs every domain on scan_clk, and capture gives two pulses in each fast domain
  task automatic capture_window();
    @(negedge scan_clk);
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    wait_status(32'h0003_0000, 32'h0003_0000, 10, "fast domains reset in shift");

    // both resets end within the two pulses, and no edge follows them
    @(posedge scan_clk);
    #1.0;
    scan_en = 1'b0;
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    wait_scan(6);
    expect_register(REG_STATUS, 32'h0003_0000, 32'h0000_0000, "reset released by the capture pulses");
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    wait_scan(8);
    expect_register(REG_STATUS, 32'h0003_0000, 32'h0000_0000, "no clock edge after the capture pulses");
    expect_register(REG_STATUS, 32'h0003_0000, 32'h0000_0000, "no clock edge after the capture pulses");

    @(posedge scan_clk);
    #1.0;
    scan_en = 1'b1;
    wait_status(32'h0003_0000, 32'h0003_0000, 10, "fast domains back on scan_clk");
    counters_cleared();
    @(negedge scan_clk);
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    wait_status(32'h0007_0000, 32'h0004_0000, 400, "reset after capture");
  endtask

  task automatic test_scan_modes();
    test_mode = 1'b1;
    scan_en = 1'b1;

    // hclk stays stopped, so the register port can only run on scan_clk
    power_up(1'b0);
    expect_register(REG_ID, '1, ID_VALUE, "ID in shift");
    expect_register(REG_STATUS, 32'h0003_0000, 32'h0003_0000, "fast domains in reset");
    release_fast_resets();
    expect_register(REG_TABLE, '1, 32'h0302_0100, "TABLE0 in shift");
    expect_register(REG_TABLE + 12'h3FC, '1, 32'h1F1E_1D1C, "TABLE255 in shift");
    monitor_on = 1'b1;
    drivers_on = 1'b1;

    // traffic with every domain on scan_clk
    set_timeout(16);
    set_lanes(4'hF);
    for (int lane = 0; lane < 4; lane++) begin
      send(new_frame(lane, 4, 60, 0, 1'b1), 0);
      send(new_frame(lane, 6, 100 + rng.range(0, 100), 0, 1'b1), 0);
    end
    drain(20000, "shift traffic");
    check_counters("shift");

    capture_window();
    wait_status(32'h0000_0F0F, 32'h0000_000F, 400, "lanes back after capture");
    check_counters("after capture");

    // back to functional mode
    stop_clocks();
    test_mode = 1'b0;
    scan_en = 1'b0;
    start_clocks(1'b1);
    expect_register(REG_ID, '1, ID_VALUE, "ID in functional mode");
    for (int lane = 0; lane < 4; lane++) send(new_frame(lane, 4, 60 + rng.range(0, 60), 0, 1'b1), 0);
    drain(20000, "functional traffic");
    check_counters("functional after test");
  endtask

  task automatic finish_run();
    int lost;
    int delivered;
    if (finished) return;
    lost = 0;
    delivered = 0;
    foreach (frames[index]) begin
      if (frames[index].delivered) delivered++;
      if (frames[index].must_deliver && !frames[index].delivered) begin
        lost++;
        if (lost <= 10)
          fail($sformatf("lane %0d frame %0d ts 0x%016h (%0d bytes) never arrived", frames[index].lane, frames[index].serial,
                         frames[index].timestamp, frames[index].sent_length));
      end
    end
    for (int queue = 0; queue < 32; queue++) begin
      if (parse_active[queue]) fail($sformatf("queue %0d: record left incomplete", queue));
    end
    $display("frames %0d, records %0d, segments %0d (%0d short)", frames.size(), delivered, segments_seen, short_segments);
    finished = 1'b1;
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  initial begin : watchdog
    wait (clocks_started);
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  initial begin : main
    real period;
    int value;

    for (int lane = 0; lane < 4; lane++) begin
      lane_valid[lane] = 1'b0;
      lane_first[lane] = 1'b0;
      lane_data[lane] = '0;
      lane_side[lane] = '0;
      lane_current[lane] = null;
      lane_forced[lane] = null;
      lane_forced_at[lane] = -1;
      lane_beat[lane] = 0;
      lane_idle[lane] = 0;
      offered[lane] = 0;
      records[lane] = 0;
      truncated[lane] = 0;
      rx_base_offered[lane] = 0;
      rx_base_records[lane] = 0;
      rx_base_truncated[lane] = 0;
      core_base_records[lane] = 0;
    end
    for (int entry = 0; entry < 1024; entry++) table_entries[entry] = 5'(entry);
    for (int queue = 0; queue < 32; queue++) begin
      parse_active[queue] = 1'b0;
      parse_left[queue] = 0;
      queue_seen[queue] = 1'b0;
      queue_stamp[queue] = 64'd0;
      queue_lane[queue] = 0;
    end

    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", value)) seed = value;
    if ($value$plusargs("period_ns=%f", period)) core_period_ns = period;
    if ($value$plusargs("behind=%d", value)) frames_behind = value;
    rng = new(seed);
    core_phase = real'(rng.range(0, 940)) / 1000.0;
    rx_phase = real'(rng.range(0, 1240)) / 1000.0;
    h_phase = real'(rng.range(0, 3999)) / 1000.0;
    scan_phase = real'(rng.range(0, 9999)) / 1000.0;
    rx_time = {16'(rng.range(1, 16'h7FFF)), 48'(rng.word()) << 8};
    mac_time = rx_time[47:0];
    $display("run %s seed %0d core period %0.3f ns", test_name, seed, core_period_ns);

    case (test_name)
      "scan_modes": test_scan_modes();
      "cut_frames": test_cut_frames();
      "cut_bursts": test_cut_bursts();
      "stalled_record": test_stalled_record();
      "timeout_order": test_timeout_order();
      "rx_reset_alone": test_rx_reset_alone();
      "core_reset_alone": test_core_reset_alone();
      "ahb_reset_alone": test_ahb_reset_alone();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
