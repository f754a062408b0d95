`timescale 1ns/1ps

module surigao_rss_tb;
  import surigao_tb_pkg::*;

  localparam real RX_PERIOD_NS = 1.241;
  localparam real HCLK_PERIOD_NS = 4.0;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int SAMPLE_LEAD_PS = 10;

  localparam int POLICY_DELIVER = 0;
  localparam int POLICY_DROP = 1;
  localparam int POLICY_UNSURE = 2;
  localparam int POLICY_COUNTED = 3;
  localparam int POLICY_DISCARD = 4;

  localparam int KIND_IPV4_MIN = 0;
  localparam int KIND_IPV6_MIN = 1;
  localparam int KIND_LONG = 2;
  localparam int KIND_MIXED = 3;
  localparam int KIND_SMALL = 4;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTY = 2;
  localparam int READY_LOW = 3;

  localparam int ACCOUNT_STRICT = 0;
  localparam int ACCOUNT_COUNTED = 1;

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

  // a single slave on the bus
  assign hready = hreadyout;

  logic lane_valid [4];
  logic lane_first [4];
  logic [127:0] lane_data [4];
  logic [63:0] lane_side [4];

  // the design's inputs are copied here from the bench variables. Logic
  // behind a variable that only a class method writes is not ordered after
  // the write in Verilator, so a decode in front of a flop would see the
  // value of an earlier edge. A class method that changes an input triggers
  // pins_changed afterwards.
  event pins_changed;
  logic core_rst_pin = 1'b0;
  logic rx_rst_pin = 1'b0;
  logic hreset_pin = 1'b0;
  logic [47:0] mac_time_pin = '0;
  logic m_axis_tready_pin = 1'b0;
  logic hsel_pin = 1'b0;
  logic [11:0] haddr_pin = '0;
  logic [1:0] htrans_pin = '0;
  logic hwrite_pin = 1'b0;
  logic [2:0] hsize_pin = 3'd2;
  logic [2:0] hburst_pin = '0;
  logic [3:0] hprot_pin = 4'b0011;
  logic [31:0] hwdata_pin = '0;

  always @(pins_changed) begin
    core_rst_pin = core_rst_n;
    rx_rst_pin = rx_rst_n;
    hreset_pin = hresetn;
    mac_time_pin = mac_time;
    m_axis_tready_pin = m_axis_tready;
    hsel_pin = hsel;
    haddr_pin = haddr;
    htrans_pin = htrans;
    hwrite_pin = hwrite;
    hsize_pin = hsize;
    hburst_pin = hburst;
    hprot_pin = hprot;
    hwdata_pin = hwdata;
    mac0_valid = lane_valid[0];
    mac0_first = lane_first[0];
    mac0_data = lane_data[0];
    mac0_side = lane_side[0];
    mac1_valid = lane_valid[1];
    mac1_first = lane_first[1];
    mac1_data = lane_data[1];
    mac1_side = lane_side[1];
    mac2_valid = lane_valid[2];
    mac2_first = lane_first[2];
    mac2_data = lane_data[2];
    mac2_side = lane_side[2];
    mac3_valid = lane_valid[3];
    mac3_first = lane_first[3];
    mac3_data = lane_data[3];
    mac3_side = lane_side[3];
  end

  surigao_rss dut (
    .core_clk(core_clk),
    .rx_clk(rx_clk),
    .hclk(hclk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_pin),
    .rx_rst_n(rx_rst_pin),
    .hresetn(hreset_pin),
    .mac_time(mac_time_pin),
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
    .m_axis_tready(m_axis_tready_pin),
    .hsel(hsel_pin),
    .haddr(haddr_pin),
    .htrans(htrans_pin),
    .hwrite(hwrite_pin),
    .hsize(hsize_pin),
    .hburst(hburst_pin),
    .hprot(hprot_pin),
    .hwdata(hwdata_pin),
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
  string test_name = "ipv4_line";
  int unsigned seed = 1;
  real core_period_ns = 0.941;
  int line_frames = 1000;
  int line_lag_max = 16;
  int line_timeout = -1;
  bit setup_done = 1'b0;
  bit finished = 1'b0;
  random_source rng;

  int error_count = 0;

  // outputs are sampled 10 ps before each rising edge and inputs change on the falling edge
  event core_sample;
  event rx_sample;
  event h_sample;

  // each clock can be stopped low, which is how test_mode is changed. In shift every domain runs on
  // scan_clk, and the bench drives and samples it there.
  bit core_on = 1'b1;
  bit rx_on = 1'b1;
  bit h_on = 1'b1;
  bit scan_on = 1'b1;
  logic core_domain_clk;
  logic rx_domain_clk;
  logic register_clk;

  assign core_domain_clk = test_mode ? scan_clk : core_clk;
  assign rx_domain_clk = test_mode ? scan_clk : rx_clk;
  assign register_clk = test_mode ? scan_clk : hclk;

  int core_period_ps = 941;
  int rx_period_ps = 1241;

  // models of the configuration
  logic [319:0] key_model;
  logic [4:0] table_model [1024];
  logic [3:0] control_model = '0;
  logic [31:0] timeout_model = TIMEOUT_RESET;

  // lane driver state
  frame_record pending [4][$];
  frame_record current [4];
  frame_record outstanding [4][$];
  frame_record delivered_frames [4][$];
  int beat_index [4];
  int idle_needed [4];
  longint unsigned lane_last_timestamp [4];
  int lane_policy [4];

  bit traffic_on [4];
  int traffic_kind [4];
  real traffic_load [4];
  real traffic_interval_ns [4];
  real traffic_due [4];
  int traffic_count [4];
  int traffic_lag_max [4];

  longint unsigned rx_time = 64'd0;
  longint unsigned time_jump = 64'd0;
  bit time_jump_back = 1'b0;
  int time_epoch = 0;
  int rx_cycle = 0;
  bit drivers_on = 1'b0;
  int next_serial = 0;
  int owed_frames = 0;
  int offered_count [4];
  int delivered_count [4];
  int truncated_count [4];
  int peak_waiting [4];
  real peak_latency_ns = 0.0;

  logic rx_reset_drive = 1'b0;
  int rx_release_step = -1;
  int rx_low_steps = 0;
  int rx_high_steps = 0;

  bit truncation_allowed = 1'b0;

  // no frame offered since the power-on reset, so every counter must read 0
  bit counters_fresh = 1'b0;

  // sustained-rate bookkeeping
  bit line_measure = 1'b0;
  int line_offered = 0;
  int line_first_cycle = -1;
  int line_last_cycle = -1;
  frame_record line_frames_list [$];

  // output stream and record rebuild
  bit monitor_on = 1'b0;
  bit previous_stall = 1'b0;
  logic [511:0] previous_data;
  logic [63:0] previous_keep;
  logic previous_last;
  logic [4:0] previous_dest;
  bit stream_busy = 1'b0;

  bit segment_open = 1'b0;
  int segment_dest = 0;
  int segment_beats = 0;
  int segment_words = 0;
  int segment_serial = 0;
  int segments_seen = 0;
  int short_segments_seen = 0;

  bit parse_active [32];
  frame_record parse_candidates [32][$];
  logic [127:0] parse_header [32];
  int parse_segment [32];
  int parse_words_left [32];
  int parse_length [32];
  logic [7:0] parse_bytes [32][$];
  bit queue_has_last [32];
  longint unsigned queue_last_timestamp [32];
  int queue_last_lane [32];
  int queue_last_epoch [32];

  int core_low_samples = 0;
  int core_high_samples = 0;
  bit core_in_reset = 1'b0;
  logic core_reset_drive = 1'b0;

  // host side of the stream, and the core reset pin
  int ready_mode = READY_ALWAYS;
  int ready_low_left = 0;

  // bench counts against the counters
  typedef struct {
    logic [31:0] admitted [4];
    logic [31:0] refused [4];
    logic [31:0] truncated [4];
    logic [31:0] released [4];
    logic [31:0] discarded [4];
    logic [31:0] segments;
    logic [31:0] timeouts;
  } counters_t;

  typedef struct {
    int delivered [4];
    int truncated [4];
    int segments;
    int short_segments;
    int serial;
  } tally_t;

  class testbench;

    function automatic void fail(string message);
      error_count++;
      if (error_count <= 40) $display("ERROR %0.3f ns: %s", $realtime, message);
      if (error_count == 40) $display("ERROR further errors are counted but not printed");
    endfunction

    task automatic wait_core(int cycles);
      repeat (cycles) @(core_sample);
    endtask

    task automatic wait_rx(int cycles);
      repeat (cycles) @(rx_sample);
    endtask

    task automatic wait_h(int cycles);
      repeat (cycles) @(h_sample);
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

    task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                input logic [2:0] size, output logic [31:0] read_data, output bit error_response);
      int waits;
      bit error_first;

      @(negedge register_clk);
      hsel = 1'b1;
      haddr = address;
      htrans = 2'b10;
      hwrite = write;
      hsize = size;
      hburst = 3'b000;
      hprot = 4'b0011;
      -> pins_changed;
      // the bus is idle here, and an IDLE data phase must complete at once
      waits = 0;
      forever begin
        @(h_sample);
        if (hreadyout) break;
        if (waits == 0) fail($sformatf("hreadyout low in an IDLE data phase before the transfer to 0x%03h", address));
        waits++;
        if (waits > 400) begin
          fail($sformatf("AHB address phase to 0x%03h never taken (hreadyout low)", address));
          break;
        end
      end

      @(negedge register_clk);
      hsel = 1'b0;
      htrans = 2'b00;
      haddr = 12'(rng.word());
      hwrite = 1'b0;
      hwdata = write ? write_data : rng.word();
      -> pins_changed;
      waits = 0;
      error_first = 1'b0;
      forever begin
        @(h_sample);
        if (hreadyout) break;
        if (hresp) error_first = 1'b1;
        waits++;
        if (waits > 2000) begin
          fail($sformatf("AHB data phase at 0x%03h never completed", address));
          break;
        end
      end
      if ($isunknown({hreadyout, hresp})) fail($sformatf("hreadyout or hresp unknown at the end of the transfer to 0x%03h", address));
      read_data = hrdata;
      error_response = hresp;
      if (hresp && !error_first) fail($sformatf("AHB ERROR at 0x%03h without its first cycle (hreadyout low)", address));
    endtask

    task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
      bit error_response;
      ahb_transfer(1'b0, address, '0, 3'd2, value, error_response);
      if (error_response) fail($sformatf("AHB read of 0x%03h got ERROR", address));
      if ($isunknown(value)) fail($sformatf("AHB read of 0x%03h returned unknown bits", address));
    endtask

    task automatic ahb_write(input logic [11:0] address, input logic [31:0] value);
      logic [31:0] unused;
      bit error_response;
      ahb_transfer(1'b1, address, value, 3'd2, unused, error_response);
      if (error_response) fail($sformatf("AHB write of 0x%03h got ERROR", address));
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                   input string label);
      logic [31:0] value;
      ahb_read(address, value);
      if ((value & mask) !== (expected & mask))
        fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", label, address, value, expected, mask));
    endtask

    function automatic int effective_policy(int lane);
      if (!rx_rst_n && rx_low_steps >= 3) return POLICY_DROP;
      if (!rx_rst_n) return POLICY_UNSURE;
      if (rx_high_steps >= 1 && rx_high_steps <= 2) return POLICY_DROP;
      return lane_policy[lane];
    endfunction

    function automatic void offer(int lane, frame_record frame);
      tuple_t tuple;
      int seen;
      int sent_beats;
      logic [7:0] status;

      frame.offer_time = $realtime;
      frame.epoch = time_epoch;
      counters_fresh = 1'b0;
      seen = (frame.cut_beats > 0) ? 16 * frame.cut_beats : frame.data.size();
      sent_beats = (frame.cut_beats > 0) ? frame.cut_beats : frame.beats;
      frame.sent_length = seen;
      frame.expected_length = (seen > MAX_RECORD_BYTES) ? MAX_RECORD_BYTES : seen;
      tuple = extract_tuple(frame.data, seen);
      frame.expected_hash = tuple.has_tuple ? toeplitz(key_model, tuple.tuple) : 32'h0;
      status = '0;
      status[ST_MAC_ERROR] = (frame.cut_beats > 0) || (frame.error_flags != 0 && frame.error_beat > 0 && frame.error_beat < sent_beats);
      status[ST_TRUNCATED_LONG] = seen > MAX_RECORD_BYTES;
      status[ST_IPV4] = tuple.has_tuple && tuple.ipv4;
      status[ST_IPV6] = tuple.has_tuple && tuple.ipv6;
      status[ST_L4] = tuple.has_tuple && tuple.l4;
      status[ST_FRAGMENT] = tuple.has_tuple && tuple.ipv4 && tuple.fragment;
      frame.expected_status = status;
      frame.expected_queue = int'(table_model[frame.expected_hash[9:0]]);

      frame.policy = effective_policy(lane);
      if (frame.expect_discard && frame.policy == POLICY_DELIVER) frame.policy = POLICY_DISCARD;
      frame.must_deliver = (frame.policy == POLICY_DELIVER);
      frame.must_not_deliver = (frame.policy == POLICY_DROP || frame.policy == POLICY_DISCARD);
      if (frame.must_deliver) owed_frames++;

      outstanding[lane].push_back(frame);
      offered_count[lane]++;
      if (outstanding[lane].size() > peak_waiting[lane]) peak_waiting[lane] = outstanding[lane].size();

      if (line_measure) begin
        line_offered++;
        if (line_first_cycle < 0) line_first_cycle = rx_cycle;
        line_last_cycle = rx_cycle;
        line_frames_list.push_back(frame);
      end
    endfunction

    // the descriptor is taken at the truncation point, so only the stored beats give the tuple and errors
    function automatic void expect_truncated(frame_record frame, int length);
      tuple_t tuple;
      logic [7:0] status;
      tuple = extract_tuple(frame.data, length);
      frame.expected_hash = tuple.has_tuple ? toeplitz(key_model, tuple.tuple) : 32'h0;
      status = '0;
      status[ST_MAC_ERROR] = frame.error_flags != 0 && frame.error_beat > 0 && frame.error_beat < length / 16;
      status[ST_IPV4] = tuple.has_tuple && tuple.ipv4;
      status[ST_IPV6] = tuple.has_tuple && tuple.ipv6;
      status[ST_L4] = tuple.has_tuple && tuple.l4;
      status[ST_FRAGMENT] = tuple.has_tuple && tuple.ipv4 && tuple.fragment;
      frame.expected_status = status;
      frame.expected_queue = int'(table_model[frame.expected_hash[9:0]]);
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

      frame = current[lane];
      k = beat_index[lane];
      sent_beats = (frame.cut_beats > 0) ? frame.cut_beats : frame.beats;
      last = (k == sent_beats - 1);
      for (int b = 0; b < 16; b++) begin
        index = 16 * k + b;
        data[8 * b +: 8] = (index < frame.data.size()) ? frame.data[index] : 8'(rng.word());
      end
      if (k == 0) begin
        side = frame.timestamp;
      end else begin
        side = rng.next();
        side[15:8] = (k == frame.error_beat) ? frame.error_flags : 8'h00;
        side[7:6] = 2'b00;
        if (last && frame.cut_beats == 0) begin
          side[0] = 1'b1;
          side[5:1] = 5'(frame.data.size() - 16 * k);
        end else begin
          side[0] = 1'b0;
        end
      end
      lane_valid[lane] = 1'b1;
      lane_first[lane] = (k == 0);
      lane_data[lane] = data;
      lane_side[lane] = side;
      beat_index[lane] = k + 1;
      if (last) begin
        current[lane] = null;
        idle_needed[lane] = (frame.cut_beats > 0) ? 0 : 1;
        if (frame.cut_beats > 0 && pending[lane].size() == 0) fail($sformatf("bench: lane %0d cut a frame with nothing queued behind it", lane));
      end
    endfunction

    function automatic void start_frame(int lane, frame_record frame);
      longint unsigned stamp;
      if (frame.explicit_timestamp) begin
        stamp = frame.timestamp;
      end else begin
        stamp = rx_time - 64'(frame.lag);
        if (stamp < lane_last_timestamp[lane]) stamp = lane_last_timestamp[lane];
      end
      if (stamp > rx_time || (rx_time - stamp > 64'd16 && !frame.overdue) || stamp < lane_last_timestamp[lane])
        fail($sformatf("bench: lane %0d timestamp 0x%016h breaks the lane rules at time 0x%016h (step %0d, planned %0d)", lane, stamp,
                       rx_time, rx_cycle, frame.start_cycle));
      frame.timestamp = stamp;
      lane_last_timestamp[lane] = stamp;
      frame.start_cycle = rx_cycle;
      offer(lane, frame);
      current[lane] = frame;
      beat_index[lane] = 0;
      drive_beat(lane);
    endfunction

    function automatic real wire_ns(int bytes);
      return real'(bytes + 24) * 0.08;
    endfunction

    function automatic void generate_traffic(int lane);
      frame_record frame;
      real interval;
      frame = traffic_frame(lane, traffic_kind[lane]);
      frame.lag = rng.range(0, traffic_lag_max[lane]);
      frame.start_cycle = rx_cycle;
      interval = (traffic_interval_ns[lane] > 0.0) ? traffic_interval_ns[lane] : wire_ns(frame.data.size()) / traffic_load[lane];
      traffic_due[lane] = traffic_due[lane] + interval / RX_PERIOD_NS;
      pending[lane].push_back(frame);
      if (traffic_count[lane] > 0) begin
        traffic_count[lane]--;
        if (traffic_count[lane] == 0) traffic_on[lane] = 1'b0;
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
        drive_idle(lane);
        return;
      end
      if (pending[lane].size() == 0 && traffic_on[lane] && real'(rx_cycle) >= $floor(traffic_due[lane]))
        generate_traffic(lane);
      if (pending[lane].size() > 0 && pending[lane][0].start_cycle <= rx_cycle) begin
        frame = pending[lane].pop_front();
        start_frame(lane, frame);
        return;
      end
      drive_idle(lane);
    endfunction

    function automatic bit drivers_idle();
      for (int lane = 0; lane < 4; lane++) begin
        if (current[lane] != null || pending[lane].size() != 0 || traffic_on[lane]) return 1'b0;
      end
      return 1'b1;
    endfunction

    function automatic longint unsigned time_at_step(int step);
      return rx_time + 64'(step - rx_cycle);
    endfunction

    // frames
    function automatic flow_spec_t random_ipv4_spec(int length);
      flow_spec_t spec;
      spec = default_spec();
      spec.ip_version = 4;
      spec.source = 128'(rng.word());
      spec.destination = 128'(rng.word());
      spec.source_port = 16'(rng.word());
      spec.destination_port = 16'(rng.word());
      spec.protocol = rng.chance(50) ? 8'd6 : 8'd17;
      spec.length = length;
      return spec;
    endfunction

    function automatic flow_spec_t random_ipv6_spec(int length);
      flow_spec_t spec;
      spec = default_spec();
      spec.ip_version = 6;
      spec.source = rng.wide();
      spec.destination = rng.wide();
      spec.source_port = 16'(rng.word());
      spec.destination_port = 16'(rng.word());
      spec.protocol = 8'd17;
      spec.length = length;
      return spec;
    endfunction

    function automatic frame_record make_frame(int lane, flow_spec_t spec);
      frame_record frame;
      bytes_t bytes;
      bytes = build_frame(spec, rng);
      frame = new(next_serial, lane, bytes);
      next_serial++;
      return frame;
    endfunction

    function automatic logic [31:0] frame_hash(bytes_t bytes);
      tuple_t tuple;
      tuple = extract_tuple(bytes, bytes.size());
      return tuple.has_tuple ? toeplitz(key_model, tuple.tuple) : 32'h0;
    endfunction

    // a frame whose hash selects the given queue under the current key and table
    function automatic frame_record queue_frame(int lane, int queue, int length);
      flow_spec_t spec;
      bytes_t bytes;
      logic [31:0] hash;
      frame_record frame;
      for (int attempt = 0; attempt < 4000; attempt++) begin
        spec = random_ipv4_spec(length);
        bytes = build_frame(spec, rng);
        hash = frame_hash(bytes);
        if (int'(table_model[hash[9:0]]) == queue) begin
          frame = new(next_serial, lane, bytes);
          next_serial++;
          return frame;
        end
      end
      fail($sformatf("bench: no flow found for queue %0d", queue));
      bytes = build_frame(random_ipv4_spec(length), rng);
      frame = new(next_serial, lane, bytes);
      next_serial++;
      return frame;
    endfunction

    function automatic frame_record traffic_frame(int lane, int kind);
      flow_spec_t spec;
      int pick;
      case (kind)
        KIND_IPV4_MIN: return make_frame(lane, random_ipv4_spec(60));
        KIND_IPV6_MIN: return make_frame(lane, random_ipv6_spec(62));
        KIND_LONG: return make_frame(lane, random_ipv4_spec(1514));
        KIND_SMALL: begin
          if (rng.chance(70)) return make_frame(lane, random_ipv4_spec(rng.range(60, 200)));
          return make_frame(lane, random_ipv6_spec(rng.range(62, 200)));
        end
        default: begin
          pick = rng.range(0, 99);
          if (pick < 50) return make_frame(lane, random_ipv4_spec(rng.range(60, 128)));
          if (pick < 70) return make_frame(lane, random_ipv6_spec(rng.range(62, 160)));
          if (pick < 88) return make_frame(lane, random_ipv4_spec(rng.range(129, 600)));
          if (pick < 92) return make_frame(lane, random_ipv4_spec(1514));
          spec = default_spec();
          spec.ip_version = 0;
          spec.length = rng.range(60, 100);
          return make_frame(lane, spec);
        end
      endcase
    endfunction

    function automatic void start_traffic(int lane, int kind, real load, int count, int lag_max);
      traffic_kind[lane] = kind;
      traffic_load[lane] = load;
      traffic_interval_ns[lane] = 0.0;
      traffic_count[lane] = count;
      traffic_lag_max[lane] = lag_max;
      traffic_due[lane] = real'(rx_cycle + 1);
      traffic_on[lane] = 1'b1;
    endfunction

    function automatic void stop_traffic();
      for (int lane = 0; lane < 4; lane++) traffic_on[lane] = 1'b0;
    endfunction

    function automatic void queue_directed(int lane, frame_record frame, int start_cycle);
      frame.start_cycle = start_cycle;
      pending[lane].push_back(frame);
    endfunction

    // frames still in the design when a lane loses its buffer may be dropped
    function automatic void excuse_frame(frame_record frame);
      if (frame.must_deliver && !frame.delivered) begin
        frame.must_deliver = 1'b0;
        frame.policy = POLICY_UNSURE;
        owed_frames--;
      end
    endfunction

    function automatic void excuse_outstanding(int lane);
      foreach (outstanding[lane][index]) excuse_frame(outstanding[lane][index]);
    endfunction

    function automatic void set_policy(logic [3:0] lanes, int policy);
      for (int lane = 0; lane < 4; lane++) if (lanes[lane]) lane_policy[lane] = policy;
    endfunction

    function automatic void stream_reset();
      for (int queue = 0; queue < 32; queue++) begin
        parse_active[queue] = 1'b0;
        parse_candidates[queue].delete();
        parse_words_left[queue] = 0;
        parse_bytes[queue].delete();
      end
      segment_open = 1'b0;
      previous_stall = 1'b0;
    endfunction

    function automatic bit data_matches(frame_record frame, int queue, int length);
      for (int index = 0; index < length && index < frame.data.size(); index++) begin
        if (parse_bytes[queue][index] !== frame.data[index]) return 1'b0;
      end
      return 1'b1;
    endfunction

    function automatic void start_record(int queue, logic [127:0] word);
      longint unsigned stamp;
      int length;
      int lane;
      int epoch;
      bit known;

      stamp = word[63:0];
      length = int'(word[111:96]);
      lane = int'(word[119:118]);

      if (int'(word[116:112]) != queue) fail($sformatf("record header on tdest %0d names queue %0d", queue, word[116:112]));
      if (word[117] || word[127]) fail($sformatf("queue %0d: header zero bits set (bit 117 %0b, status bit 7 %0b)", queue, word[117], word[127]));
      if (length < 1 || length > MAX_RECORD_BYTES) fail($sformatf("queue %0d: record length %0d out of range", queue, length));

      parse_candidates[queue].delete();
      foreach (outstanding[lane][index]) begin
        if (outstanding[lane][index].timestamp == stamp) parse_candidates[queue].push_back(outstanding[lane][index]);
      end

      // a step back of the MAC time starts the order again, and records from before it come first
      epoch = (parse_candidates[queue].size() > 0) ? parse_candidates[queue][0].epoch : time_epoch;
      if (queue_has_last[queue] && epoch < queue_last_epoch[queue]) begin
        fail($sformatf("queue %0d: record ts 0x%016h lane %0d from before a step back of the MAC time follows ts 0x%016h lane %0d",
                       queue, stamp, lane, queue_last_timestamp[queue], queue_last_lane[queue]));
      end else if (queue_has_last[queue] && epoch == queue_last_epoch[queue]) begin
        if (stamp < queue_last_timestamp[queue] || (stamp == queue_last_timestamp[queue] && lane < queue_last_lane[queue]))
          fail($sformatf("queue %0d: record ts 0x%016h lane %0d follows ts 0x%016h lane %0d", queue, stamp, lane,
                         queue_last_timestamp[queue], queue_last_lane[queue]));
      end
      queue_has_last[queue] = 1'b1;
      queue_last_timestamp[queue] = stamp;
      queue_last_lane[queue] = lane;
      queue_last_epoch[queue] = epoch;

      if (parse_candidates[queue].size() == 0) begin
        known = 1'b0;
        foreach (delivered_frames[lane][index]) begin
          if (delivered_frames[lane][index].timestamp == stamp) begin
            fail($sformatf("queue %0d: second record of lane %0d ts 0x%016h (frame %0d)", queue, lane, stamp,
                           delivered_frames[lane][index].serial));
            known = 1'b1;
            break;
          end
        end
        if (!known) fail($sformatf("queue %0d: record lane %0d ts 0x%016h matches no offered frame", queue, lane, stamp));
      end

      parse_active[queue] = 1'b1;
      parse_header[queue] = word;
      parse_segment[queue] = segment_serial;
      parse_length[queue] = length;
      parse_words_left[queue] = (length + 15) / 16;
      parse_bytes[queue].delete();
      if (parse_words_left[queue] == 0) finish_record(queue);
    endfunction

    // frames of one lane may share a timestamp, so the record is matched on its whole content
    function automatic void finish_record(int queue);
      logic [127:0] word;
      logic [31:0] hash;
      logic [7:0] status;
      logic [7:0] expected;
      int length;
      int lane;
      int mismatches;
      frame_record frame;
      bit ok;

      parse_active[queue] = 1'b0;
      if (parse_candidates[queue].size() == 0) return;
      word = parse_header[queue];
      hash = word[95:64];
      length = parse_length[queue];
      lane = int'(word[119:118]);
      status = word[127:120];

      frame = null;
      foreach (parse_candidates[queue][index]) begin
        if (parse_candidates[queue][index].expected_queue == queue && parse_candidates[queue][index].expected_hash === hash &&
            data_matches(parse_candidates[queue][index], queue, length)) begin
          frame = parse_candidates[queue][index];
          break;
        end
      end
      if (frame == null && status[ST_TRUNCATED_FULL]) begin
        foreach (parse_candidates[queue][index]) begin
          if (data_matches(parse_candidates[queue][index], queue, length)) begin
            frame = parse_candidates[queue][index];
            break;
          end
        end
      end
      if (frame == null) begin
        foreach (parse_candidates[queue][index]) begin
          if (parse_candidates[queue][index].expected_queue == queue) begin
            frame = parse_candidates[queue][index];
            break;
          end
        end
      end
      if (frame == null) frame = parse_candidates[queue][0];
      parse_candidates[queue].delete();
      if (frame.delivered) begin
        fail($sformatf("queue %0d: second record of lane %0d frame %0d", queue, lane, frame.serial));
        return;
      end
      if (status[ST_TRUNCATED_FULL] && length < frame.expected_length && length % 16 == 0) expect_truncated(frame, length);
      foreach (outstanding[lane][index]) begin
        if (outstanding[lane][index] == frame) begin
          outstanding[lane].delete(index);
          break;
        end
      end

      frame.delivered = 1'b1;
      frame.delivered_time = $realtime;
      frame.header_segment = parse_segment[queue];
      delivered_frames[lane].push_back(frame);
      delivered_count[lane]++;
      if (frame.must_deliver) owed_frames--;
      if ($realtime - frame.offer_time > peak_latency_ns) peak_latency_ns = $realtime - frame.offer_time;

      ok = 1'b1;
      if (frame.must_not_deliver) begin
        fail($sformatf("lane %0d frame %0d ts 0x%016h could not be admitted, yet it has a record", lane, frame.serial, frame.timestamp));
        ok = 1'b0;
      end
      if (frame.expected_queue != queue) begin
        fail($sformatf("lane %0d frame %0d: queue %0d, expected %0d (hash 0x%08h)", lane, frame.serial, queue, frame.expected_queue,
                       frame.expected_hash));
        ok = 1'b0;
      end
      if (hash !== frame.expected_hash) begin
        fail($sformatf("lane %0d frame %0d: hash 0x%08h, expected 0x%08h", lane, frame.serial, hash, frame.expected_hash));
        ok = 1'b0;
      end
      expected = frame.expected_status;
      if (status[ST_TRUNCATED_FULL]) begin
        if (!truncation_allowed) begin
          fail($sformatf("lane %0d frame %0d: TRUNCATED_FULL where the buffer cannot fill", lane, frame.serial));
          ok = 1'b0;
        end
        expected[ST_TRUNCATED_FULL] = 1'b1;
        frame.truncated_full = 1'b1;
        if (length >= frame.expected_length || length % 16 != 0) begin
          fail($sformatf("lane %0d frame %0d: TRUNCATED_FULL length %0d from %0d bytes", lane, frame.serial, length,
                         frame.expected_length));
          ok = 1'b0;
        end
      end else if (length != frame.expected_length) begin
        fail($sformatf("lane %0d frame %0d: length %0d, expected %0d", lane, frame.serial, length, frame.expected_length));
        ok = 1'b0;
      end
      if (status !== expected) begin
        fail($sformatf("lane %0d frame %0d: status 0x%02h, expected 0x%02h", lane, frame.serial, status, expected));
        ok = 1'b0;
      end
      if (status[ST_TRUNCATED_FULL] || status[ST_TRUNCATED_LONG]) truncated_count[lane]++;

      mismatches = 0;
      for (int index = 0; index < length && index < frame.data.size(); index++) begin
        if (parse_bytes[queue][index] !== frame.data[index]) begin
          if (mismatches == 0)
            fail($sformatf("lane %0d frame %0d: data byte %0d is 0x%02h, expected 0x%02h", lane, frame.serial, index,
                           parse_bytes[queue][index], frame.data[index]));
          mismatches++;
        end
      end
      frame.intact = ok && mismatches == 0;
    endfunction

    function automatic void take_word(int queue, logic [127:0] word);
      if (!parse_active[queue]) begin
        start_record(queue, word);
        return;
      end
      for (int b = 0; b < 16; b++) parse_bytes[queue].push_back(word[8 * b +: 8]);
      parse_words_left[queue]--;
      if (parse_words_left[queue] == 0) finish_record(queue);
    endfunction

    function automatic void accept_beat();
      logic [15:0] group;
      bit gap;
      int kept;

      if (!segment_open) begin
        segment_open = 1'b1;
        segment_dest = int'(m_axis_tdest);
        segment_beats = 0;
        segment_words = 0;
        segment_serial++;
      end else if (int'(m_axis_tdest) != segment_dest) begin
        fail($sformatf("tdest changed from %0d to %0d inside a segment", segment_dest, m_axis_tdest));
      end
      segment_beats++;

      gap = 1'b0;
      kept = 0;
      for (int j = 0; j < 4; j++) begin
        group = m_axis_tkeep[16 * j +: 16];
        if (group == 16'hFFFF) begin
          if (gap) fail($sformatf("tkeep 0x%016h keeps a word after an empty one", m_axis_tkeep));
          kept++;
        end else if (group == 16'h0000) begin
          gap = 1'b1;
        end else begin
          fail($sformatf("tkeep 0x%016h splits a 16-byte word", m_axis_tkeep));
        end
      end
      if (!m_axis_tlast && kept != 4) fail($sformatf("tkeep 0x%016h on a beat without tlast", m_axis_tkeep));
      if (kept == 0) fail("beat with no word kept");

      for (int j = 0; j < kept; j++) begin
        segment_words++;
        take_word(segment_dest, m_axis_tdata[128 * j +: 128]);
      end
      if (segment_beats > 8 || segment_words > 32)
        fail($sformatf("segment on queue %0d runs to %0d beats, %0d words", segment_dest, segment_beats, segment_words));

      if (m_axis_tlast) begin
        segments_seen++;
        if (segment_words < 32) begin
          short_segments_seen++;
          if (parse_active[segment_dest])
            fail($sformatf("queue %0d: segment of %0d words closed inside a record", segment_dest, segment_words));
        end
        segment_open = 1'b0;
      end
    endfunction

    function automatic tally_t current_tally();
      tally_t tally;
      for (int lane = 0; lane < 4; lane++) begin
        tally.delivered[lane] = delivered_count[lane];
        tally.truncated[lane] = truncated_count[lane];
      end
      tally.segments = segments_seen;
      tally.short_segments = short_segments_seen;
      tally.serial = next_serial;
      return tally;
    endfunction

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
      int polls;
      ahb_write(REG_SNAPSHOT, 32'h1);
      polls = 0;
      forever begin
        ahb_read(REG_SNAPSHOT, value);
        if (!value[0]) break;
        polls++;
        if (polls > 100) begin
          fail("SNAPSHOT bit 0 still reads 1 after 100 polls");
          break;
        end
      end
      read_counters(counters);
      if (counters_fresh) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (counters.admitted[lane] != 0 || counters.refused[lane] != 0 || counters.truncated[lane] != 0 ||
              counters.released[lane] != 0 || counters.discarded[lane] != 0)
            fail($sformatf("lane %0d counters not 0 in the first snapshot after reset: %0h %0h %0h %0h %0h", lane,
                           counters.admitted[lane], counters.refused[lane], counters.truncated[lane],
                           counters.released[lane], counters.discarded[lane]));
        end
        if (counters.segments != 0 || counters.timeouts != 0) fail("SEGMENTS or TIMEOUTS not 0 in the first snapshot after reset");
      end
    endtask

    task automatic check_counters(input counters_t opening, input counters_t closing, input tally_t opening_tally,
                                  input tally_t closing_tally, input int mode, input string label);
      int delivered;
      int truncated;
      int undelivered;
      int unsure;
      int released;
      int admitted;
      int refused;
      int discarded;
      int segments;
      int timeouts;

      for (int lane = 0; lane < 4; lane++) begin
        delivered = closing_tally.delivered[lane] - opening_tally.delivered[lane];
        truncated = closing_tally.truncated[lane] - opening_tally.truncated[lane];
        released = int'(closing.released[lane] - opening.released[lane]);
        admitted = int'(closing.admitted[lane] - opening.admitted[lane]);
        refused = int'(closing.refused[lane] - opening.refused[lane]);
        discarded = int'(closing.discarded[lane] - opening.discarded[lane]);
        undelivered = 0;
        unsure = 0;
        foreach (outstanding[lane][index]) begin
          if (outstanding[lane][index].serial >= opening_tally.serial && outstanding[lane][index].serial < closing_tally.serial) begin
            if (outstanding[lane][index].policy == POLICY_DELIVER || outstanding[lane][index].policy == POLICY_COUNTED ||
                outstanding[lane][index].policy == POLICY_DISCARD) undelivered++;
            if (outstanding[lane][index].policy == POLICY_UNSURE) unsure++;
          end
        end
        foreach (delivered_frames[lane][index]) begin
          if (delivered_frames[lane][index].serial >= opening_tally.serial && delivered_frames[lane][index].serial < closing_tally.serial &&
              delivered_frames[lane][index].policy == POLICY_UNSURE) unsure++;
        end

        if (released != delivered) fail($sformatf("%s: RELEASED%0d moved by %0d, %0d records arrived", label, lane, released, delivered));
        if (truncated != int'(closing.truncated[lane] - opening.truncated[lane]))
          fail($sformatf("%s: TRUNCATED%0d moved by %0d, %0d truncated records arrived", label, lane,
                         int'(closing.truncated[lane] - opening.truncated[lane]), truncated));
        if (unsure == 0) begin
          if (refused + discarded != undelivered)
            fail($sformatf("%s: lane %0d lost %0d frames, REFUSED moved by %0d and DISCARDED by %0d", label, lane,
                           undelivered, refused, discarded));
          if (admitted != delivered + discarded)
            fail($sformatf("%s: ADMITTED%0d moved by %0d, expected %0d delivered plus %0d discarded", label, lane,
                           admitted, delivered, discarded));
        end
        if (mode == ACCOUNT_STRICT && (refused != 0 || discarded != 0))
          fail($sformatf("%s: lane %0d REFUSED moved by %0d and DISCARDED by %0d where nothing may be lost", label, lane,
                         refused, discarded));
      end
      segments = int'(closing.segments - opening.segments);
      timeouts = int'(closing.timeouts - opening.timeouts);
      if (segments != closing_tally.segments - opening_tally.segments)
        fail($sformatf("%s: SEGMENTS moved by %0d, %0d segments arrived", label, segments,
                       closing_tally.segments - opening_tally.segments));
      if (timeouts < closing_tally.short_segments - opening_tally.short_segments || timeouts > segments)
        fail($sformatf("%s: TIMEOUTS moved by %0d with %0d short segments of %0d", label, timeouts,
                       closing_tally.short_segments - opening_tally.short_segments, segments));
    endtask

    // waiting for the design
    task automatic drain(input int limit_cycles, input string label);
      int cycles;
      int quiet;
      int quiet_needed;
      quiet_needed = (timeout_model[19:0] == 0) ? 200 : int'(timeout_model[19:0]) + 200;
      cycles = 0;
      quiet = 0;
      forever begin
        @(core_sample);
        cycles++;
        if (stream_busy) quiet = 0;
        else quiet++;
        if (drivers_idle() && owed_frames == 0 && quiet >= quiet_needed) break;
        if (cycles > limit_cycles) begin
          fail($sformatf("%s: %0d frames still owed after %0d core cycles", label, owed_frames, cycles));
          break;
        end
      end
    endtask

    task automatic wait_lanes_idle();
      while (!drivers_idle()) @(rx_sample);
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

    // lanes are enabled or disabled and the bench waits for the handshake to finish
    task automatic request_lanes(input logic [3:0] mask);
      logic [3:0] changing;
      changing = mask ^ control_model;
      for (int lane = 0; lane < 4; lane++) begin
        if (changing[lane]) begin
          lane_policy[lane] = POLICY_UNSURE;
          if (!mask[lane]) excuse_outstanding(lane);
        end
      end
      ahb_write(REG_CONTROL, {28'h0, mask});
    endtask

    task automatic await_lanes(input logic [3:0] mask);
      logic [3:0] changing;
      changing = mask ^ control_model;
      wait_status(32'h0000_0F0F, {20'h0, 4'h0, 4'h0, mask}, 400, "lane handshake");
      for (int lane = 0; lane < 4; lane++) begin
        if (changing[lane]) lane_policy[lane] = mask[lane] ? POLICY_DELIVER : POLICY_DROP;
      end
      control_model = mask;
    endtask

    task automatic set_lanes(input logic [3:0] mask);
      request_lanes(mask);
      await_lanes(mask);
    endtask

    task automatic write_key(input logic [319:0] key);
      for (int index = 0; index < 10; index++) ahb_write(REG_KEY + 12'(4 * index), key[319 - 32 * index -: 32]);
      key_model = key;
    endtask

    task automatic write_timeout(input logic [31:0] value);
      ahb_write(REG_TIMEOUT, value);
      timeout_model = value & 32'h000F_FFFF;
    endtask

    task automatic power_on_reset();
      int order;
      core_reset_drive = 1'b0;
      rx_reset_drive = 1'b0;
      hresetn = 1'b0;
      -> pins_changed;
      wait_h(6);
      wait_core(24);
      wait_rx(24);
      monitor_on = 1'b1;
      order = rng.range(0, 2);
      for (int step = 0; step < 3; step++) begin
        case ((order + step) % 3)
          0: begin
            @(negedge hclk);
            hresetn = 1'b1;
            -> pins_changed;
          end
          1: core_reset_drive = 1'b1;
          default: rx_reset_drive = 1'b1;
        endcase
        wait_core(rng.range(0, 6));
      end
      wait_h(3);
      table_model_reset();
      key_model = default_key();
      control_model = '0;
      timeout_model = TIMEOUT_RESET;
      for (int lane = 0; lane < 4; lane++) lane_policy[lane] = POLICY_DROP;
      truncation_allowed = 1'b0;
      wait_status(32'h0007_0000, 32'h0004_0000, 400, "reset");
      counters_fresh = 1'b1;
    endtask

    // test_mode changes only while every clock is stopped low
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
    endtask

    task automatic bring_up(input logic [3:0] lanes);
      power_on_reset();
      set_lanes(lanes);
    endtask

    task automatic final_check();
      int lost;
      int excused;
      lost = 0;
      excused = 0;
      for (int lane = 0; lane < 4; lane++) begin
        foreach (outstanding[lane][index]) begin
          if (outstanding[lane][index].must_deliver) begin
            lost++;
            if (lost <= 10)
              fail($sformatf("lane %0d frame %0d ts 0x%016h (%0d bytes, queue %0d) never arrived", lane,
                             outstanding[lane][index].serial, outstanding[lane][index].timestamp,
                             outstanding[lane][index].sent_length, outstanding[lane][index].expected_queue));
          end else begin
            excused++;
          end
        end
      end
      for (int queue = 0; queue < 32; queue++) begin
        if (parse_active[queue]) fail($sformatf("queue %0d: record left incomplete at the end", queue));
      end
      if (lost > 10) fail($sformatf("%0d frames never arrived in all", lost));
      $display("frames offered %0d %0d %0d %0d, records %0d %0d %0d %0d, excused and missing %0d, segments %0d",
               offered_count[0], offered_count[1], offered_count[2], offered_count[3], delivered_count[0],
               delivered_count[1], delivered_count[2], delivered_count[3], excused, segments_seen);
    endtask

    task automatic finish_run();
      if (finished) return;
      final_check();
      finished = 1'b1;
      if (error_count == 0) $display("BENCH PASS");
      else $display("BENCH FAIL (%0d errors)", error_count);
      $finish;
    endtask

    // the bench checks its own hash against the published verification vectors
    function automatic void check_published_vectors();
      logic [31:0] source [8];
      logic [31:0] destination [8];
      logic [15:0] source_port [8];
      logic [15:0] destination_port [8];
      logic [31:0] two_tuple [8];
      logic [31:0] four_tuple [8];
      bytes_t tuple;

      vectors_ipv4(source, destination, source_port, destination_port, two_tuple, four_tuple);
      for (int index = 0; index < 5; index++) begin
        tuple = new[12];
        for (int b = 0; b < 4; b++) begin
          tuple[b] = source[index][31 - 8 * b -: 8];
          tuple[4 + b] = destination[index][31 - 8 * b -: 8];
        end
        tuple[8] = source_port[index][15:8];
        tuple[9] = source_port[index][7:0];
        tuple[10] = destination_port[index][15:8];
        tuple[11] = destination_port[index][7:0];
        if (toeplitz(default_key(), tuple) != four_tuple[index])
          fail($sformatf("bench hash disagrees with IPv4 TCP vector %0d", index + 1));
        tuple = new[8](tuple);
        if (toeplitz(default_key(), tuple) != two_tuple[index])
          fail($sformatf("bench hash disagrees with IPv4 vector %0d", index + 1));
      end
    endfunction

    // Microsoft, "Verifying the RSS Hash Calculation", IPv4 table: source, destination, ports, IPv4 hash, IPv4 with TCP hash
    function automatic void vectors_ipv4(output logic [31:0] source [8], output logic [31:0] destination [8],
                                         output logic [15:0] source_port [8], output logic [15:0] destination_port [8],
                                         output logic [31:0] two_tuple [8], output logic [31:0] four_tuple [8]);
      source = '{32'h4209_95BB, 32'hC75C_6F02, 32'h1813_C65F, 32'h261B_CD1E, 32'h9927_A3BF, 0, 0, 0};
      destination = '{32'hA18E_6450, 32'h4145_8C53, 32'h0C16_CFB8, 32'hD18E_A306, 32'hCABC_7F02, 0, 0, 0};
      source_port = '{16'd2794, 16'd14230, 16'd12898, 16'd48228, 16'd44251, 0, 0, 0};
      destination_port = '{16'd1766, 16'd4739, 16'd38024, 16'd2217, 16'd1303, 0, 0, 0};
      two_tuple = '{32'h323e8fc2, 32'hd718262a, 32'hd2d0a5de, 32'h82989176, 32'h5d1809c5, 0, 0, 0};
      four_tuple = '{32'h51ccc178, 32'hc626b0ea, 32'h5c2b394a, 32'hafc7327f, 32'h10e828a2, 0, 0, 0};
    endfunction

    // same document, IPv6 table
    function automatic void vectors_ipv6(output logic [127:0] source [3], output logic [127:0] destination [3],
                                         output logic [15:0] source_port [8], output logic [15:0] destination_port [8],
                                         output logic [31:0] two_tuple [8], output logic [31:0] four_tuple [8]);
      source = '{128'h3ffe_2501_0200_1fff_0000_0000_0000_0007, 128'h3ffe_0501_0008_0000_0260_97ff_fe40_efab,
                 128'h3ffe_1900_4545_0003_0200_f8ff_fe21_67cf};
      destination = '{128'h3ffe_2501_0200_0003_0000_0000_0000_0001, 128'hff02_0000_0000_0000_0000_0000_0000_0001,
                      128'hfe80_0000_0000_0000_0200_f8ff_fe21_67cf};
      source_port = '{16'd2794, 16'd14230, 16'd44251, 0, 0, 0, 0, 0};
      destination_port = '{16'd1766, 16'd4739, 16'd38024, 0, 0, 0, 0, 0};
      two_tuple = '{32'h2cc18cd5, 32'h0f0c461c, 32'h4b61e985, 0, 0, 0, 0, 0};
      four_tuple = '{32'h40207d3d, 32'hdde51bbf, 32'h02d1feef, 0, 0, 0, 0, 0};
    endfunction

    function automatic void check_published_vectors_ipv6();
      logic [127:0] source6 [3];
      logic [127:0] destination6 [3];
      logic [15:0] source_port [8];
      logic [15:0] destination_port [8];
      logic [31:0] two_tuple [8];
      logic [31:0] four_tuple [8];
      bytes_t tuple;
      vectors_ipv6(source6, destination6, source_port, destination_port, two_tuple, four_tuple);
      for (int index = 0; index < 3; index++) begin
        tuple = new[36];
        for (int b = 0; b < 16; b++) begin
          tuple[b] = source6[index][127 - 8 * b -: 8];
          tuple[16 + b] = destination6[index][127 - 8 * b -: 8];
        end
        tuple[32] = source_port[index][15:8];
        tuple[33] = source_port[index][7:0];
        tuple[34] = destination_port[index][15:8];
        tuple[35] = destination_port[index][7:0];
        if (toeplitz(default_key(), tuple) != four_tuple[index])
          fail($sformatf("bench hash disagrees with IPv6 TCP vector %0d", index + 1));
        tuple = new[32](tuple);
        if (toeplitz(default_key(), tuple) != two_tuple[index])
          fail($sformatf("bench hash disagrees with IPv6 vector %0d", index + 1));
      end
    endfunction

    // one rx cycle of the lanes, the MAC time and the rx reset pin
    function automatic void rx_step();
      rx_cycle++;
      if (time_jump_back) begin
        rx_time = rx_time - time_jump;
        time_epoch++;
      end else begin
        rx_time = rx_time + time_jump;
      end
      time_jump = 64'd0;
      time_jump_back = 1'b0;
      rx_time = rx_time + 64'd1;
      mac_time = rx_time[47:0];

      if (rx_release_step == rx_cycle) begin
        rx_reset_drive = 1'b1;
        rx_release_step = -1;
      end
      rx_rst_n = rx_reset_drive;
      if (!rx_rst_n) begin
        rx_low_steps++;
        rx_high_steps = 0;
      end else if (rx_low_steps > 0) begin
        rx_high_steps++;
        if (rx_high_steps > 2) begin
          rx_low_steps = 0;
          rx_high_steps = 0;
        end
      end

      for (int lane = 0; lane < 4; lane++) lane_step(lane);
      -> pins_changed;
    endfunction

    // output sampling, 10 ps before the core clock edge
    function automatic void core_step();
      if (!core_rst_n) begin
        core_low_samples++;
        core_high_samples = 0;
      end else if (core_low_samples > 0) begin
        core_high_samples++;
        if (core_high_samples > 3) begin
          core_low_samples = 0;
          core_high_samples = 0;
        end
      end
      if ((!core_rst_n && core_low_samples >= 4) || (core_rst_n && core_high_samples >= 1 && core_low_samples >= 4)) begin
        if (!core_in_reset) stream_reset();
        core_in_reset = 1'b1;
      end else begin
        core_in_reset = 1'b0;
      end

      stream_busy = m_axis_tvalid;
      if (monitor_on && !finished && !core_in_reset) begin
        if ($isunknown(m_axis_tvalid) || (m_axis_tvalid && $isunknown({m_axis_tlast, m_axis_tdest, m_axis_tkeep})))
          fail("stream control signals unknown after reset");
      end
      if (monitor_on && !finished) begin
        if (core_in_reset) begin
          if (m_axis_tvalid && m_axis_tready) fail("stream transfer accepted while the core domain is in reset");
          previous_stall = 1'b0;
        end else begin
          if (previous_stall) begin
            if (!m_axis_tvalid) fail("tvalid fell before tready");
            else if (m_axis_tdata != previous_data || m_axis_tkeep != previous_keep || m_axis_tlast != previous_last ||
                     m_axis_tdest != previous_dest)
              fail("stream beat changed while tready was low");
          end
          if (m_axis_tvalid && m_axis_tready) accept_beat();
          previous_stall = m_axis_tvalid && !m_axis_tready;
          previous_data = m_axis_tdata;
          previous_keep = m_axis_tkeep;
          previous_last = m_axis_tlast;
          previous_dest = m_axis_tdest;
        end
      end
    endfunction

    // host ready and the core reset pin, on the falling core clock edge
    function automatic void host_step();
      core_rst_n = core_reset_drive;
      case (ready_mode)
        READY_ALWAYS: m_axis_tready = 1'b1;
        READY_LOW: m_axis_tready = 1'b0;
        READY_RANDOM: m_axis_tready = rng.chance(75);
        default: begin
          if (ready_low_left > 0) begin
            ready_low_left--;
            m_axis_tready = 1'b0;
          end else if (rng.chance(2)) begin
            ready_low_left = rng.range(1, 40);
            m_axis_tready = 1'b0;
          end else begin
            m_axis_tready = 1'b1;
          end
        end
      endcase
      -> pins_changed;
    endfunction

    `include "surigao_rss_tb_tests.svh"

  endclass

  testbench bench;

  initial begin : core_clock_source
    int high_ps;
    int low_ps;
    wait (setup_done);
    core_period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    high_ps = core_period_ps / 2;
    low_ps = core_period_ps - high_ps;
    #(rng.range(0, core_period_ps - 1) / 1000.0);
    forever begin
      if (!core_on) wait (core_on);
      #((low_ps - SAMPLE_LEAD_PS) / 1000.0);
      if (!test_mode) -> core_sample;
      #(SAMPLE_LEAD_PS / 1000.0);
      core_clk = 1'b1;
      #(high_ps / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin : rx_clock_source
    int high_ps;
    int low_ps;
    wait (setup_done);
    rx_period_ps = $rtoi(RX_PERIOD_NS * 1000.0 + 0.5);
    high_ps = rx_period_ps / 2;
    low_ps = rx_period_ps - high_ps;
    #(rng.range(0, rx_period_ps - 1) / 1000.0);
    forever begin
      if (!rx_on) wait (rx_on);
      #((low_ps - SAMPLE_LEAD_PS) / 1000.0);
      if (!test_mode) -> rx_sample;
      #(SAMPLE_LEAD_PS / 1000.0);
      rx_clk = 1'b1;
      #(high_ps / 1000.0);
      rx_clk = 1'b0;
    end
  end

  initial begin : hclk_source
    int period_ps;
    wait (setup_done);
    period_ps = $rtoi(HCLK_PERIOD_NS * 1000.0 + 0.5);
    #(rng.range(0, period_ps - 1) / 1000.0);
    forever begin
      if (!h_on) wait (h_on);
      #((period_ps / 2 - SAMPLE_LEAD_PS) / 1000.0);
      if (!test_mode) -> h_sample;
      #(SAMPLE_LEAD_PS / 1000.0);
      hclk = 1'b1;
      #((period_ps - period_ps / 2) / 1000.0);
      hclk = 1'b0;
    end
  end

  // scan_clk runs in functional mode too, because the period check covers every clock
  initial begin : scan_clock_source
    wait (setup_done);
    forever begin
      if (!scan_on) wait (scan_on);
      #(SCAN_PERIOD_NS / 2.0 - SAMPLE_LEAD_PS / 1000.0);
      if (test_mode) -> h_sample;
      if (test_mode && scan_en) begin
        -> core_sample;
        -> rx_sample;
      end
      #(SAMPLE_LEAD_PS / 1000.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b0;
    end
  end

  // the bodies are class methods so that the simulator keeps their statements in order
  always @(negedge rx_domain_clk) if (drivers_on && !(test_mode && !scan_en)) bench.rx_step();
  always @(core_sample) if (bench != null) bench.core_step();
  always @(negedge core_domain_clk) if (bench != null && !(test_mode && !scan_en)) bench.host_step();

  // watchdog
  initial begin : watchdog
    wait (setup_done);
    #(400_000.0);
    bench.fail("watchdog: the run did not finish within 400 us of simulated time");
    bench.finish_run();
  end

  initial begin : main
    real period;
    int value;

    for (int lane = 0; lane < 4; lane++) begin
      lane_valid[lane] = 1'b0;
      lane_first[lane] = 1'b0;
      lane_data[lane] = '0;
      lane_side[lane] = '0;
      current[lane] = null;
      beat_index[lane] = 0;
      idle_needed[lane] = 0;
      lane_last_timestamp[lane] = 64'd0;
      lane_policy[lane] = POLICY_DROP;
      traffic_on[lane] = 1'b0;
      traffic_kind[lane] = KIND_IPV4_MIN;
      traffic_load[lane] = 1.0;
      traffic_interval_ns[lane] = 0.0;
      traffic_due[lane] = 0.0;
      traffic_count[lane] = 0;
      traffic_lag_max[lane] = 0;
      offered_count[lane] = 0;
      delivered_count[lane] = 0;
      truncated_count[lane] = 0;
      peak_waiting[lane] = 0;
    end
    for (int queue = 0; queue < 32; queue++) begin
      parse_active[queue] = 1'b0;
      parse_words_left[queue] = 0;
      parse_length[queue] = 0;
      parse_segment[queue] = 0;
      queue_has_last[queue] = 1'b0;
      queue_last_timestamp[queue] = 64'd0;
      queue_last_lane[queue] = 0;
      queue_last_epoch[queue] = 0;
    end
    bench = new;
    bench.table_model_reset();
    key_model = default_key();

    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", value)) seed = value;
    if ($value$plusargs("period_ns=%f", period)) core_period_ns = period;
    if ($value$plusargs("frames=%d", value)) line_frames = value;
    if ($value$plusargs("timeout=%d", value)) line_timeout = value;
    if ($value$plusargs("lag_max=%d", value)) line_lag_max = value;
    rng = new(seed);

    // start near a wrap of the low 48 bits so that most runs cross it
    rx_time = {16'(rng.range(1, 16'h7FFF)), 48'hFFFF_FFFF_FFFF - 48'(rng.range(2000, 40000))};
    mac_time = rx_time[47:0];
    -> pins_changed;

    $display("run %s seed %0d core period %0.3f ns", test_name, seed, core_period_ns);
    bench.check_published_vectors();
    bench.check_published_vectors_ipv6();
    setup_done = 1'b1;
    drivers_on = 1'b1;

    case (test_name)
      "ipv4_line": begin
        bench.test_line(KIND_IPV4_MIN);
        bench.test_lag_spread(1'b0);
      end
      "ipv6_line": begin
        bench.test_line(KIND_IPV6_MIN);
        bench.test_lag_line();
      end
      "mixed_sizes": bench.test_mixed_sizes();
      "backpressure": bench.test_backpressure();
      "rx_reset": bench.test_rx_reset();
      "core_reset": bench.test_core_reset();
      "ahb_reset": bench.test_ahb_reset();
      "registers": bench.test_registers();
      "timeout_sweep": bench.test_timeout_sweep();
      "hash": begin
        bench.test_hash();
        bench.test_cut_hash();
      end
      "truncation": begin
        bench.test_truncation();
        bench.test_long_frames();
        bench.test_held_record();
        bench.test_queue_in_flight(5);
      end
      "lane_enable": begin
        bench.test_lane_enable();
        bench.test_time_step_back();
        bench.test_step_back_waiting();
        bench.test_disable_count();
      end
      "long_frames": bench.test_long_frames();
      "lag_line": bench.test_lag_line();
      "time_step_back": bench.test_time_step_back();
      "disable_count": bench.test_disable_count();
      "cut_hash": bench.test_cut_hash();
      "held_record": bench.test_held_record();
      "lag_spread": bench.test_lag_spread(1'b1);
      "queue_in_flight": bench.test_queue_in_flight(16);
      "step_back_waiting": bench.test_step_back_waiting();
      default: bench.fail($sformatf("unknown test %s", test_name));
    endcase
    bench.finish_run();
  end

endmodule
