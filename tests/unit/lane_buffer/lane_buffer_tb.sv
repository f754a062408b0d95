module lane_buffer_tb;
  import surigao_pkg::*;

  localparam real RX_HIGH = 0.620;
  localparam real RX_LOW = 0.621;
  localparam real CORE_HIGH = 0.470;
  localparam real CORE_LOW = 0.471;
  localparam real SAMPLE = 0.05;
  localparam real CORE_PERIOD = 0.941;

  // a frame's first beat is written this many rx cycles after its timestamp
  localparam int FRONT_LAG = 4;
  localparam int ARRIVAL_SPREAD = 16;

  localparam int MAX_BEATS = MAX_FRAME_BYTES / 16;
  localparam int VISIBLE_LIMIT_NS = 12;
  localparam int WATERMARK_SLACK = 12;
  localparam int REJOIN_LIMIT = 64;

  // the lane front admits a frame only while fewer than this many frames
  // wait for their descriptors in the lane buffer
  localparam int FRAME_LIMIT = 8;
  localparam int DESCRIPTOR_LIMIT = 4;

  logic rx_clk = 1'b0;
  logic core_clk = 1'b0;
  logic rx_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_enable = 1'b0;
  logic core_enable = 1'b0;
  logic [47:0] mac_time = '0;
  logic beat_valid = 1'b0;
  logic beat_first = 1'b0;
  logic [127:0] beat_data = '0;
  logic [63:0] beat_side = '0;
  logic descriptor_valid = 1'b0;
  descriptor_t descriptor = '0;
  logic [7:0] free_entries;
  logic rx_accept;
  logic lane_active;
  logic lane_empty;
  logic [WATERMARK_BITS-1:0] watermark;
  logic head_valid;
  logic head_complete;
  logic head_described;
  logic [63:0] head_timestamp;
  descriptor_t head_descriptor;
  logic [6:0] head_base;
  logic [511:0] head_beats;
  logic next_valid;
  logic next_complete;
  logic next_described;
  logic [63:0] next_timestamp;
  descriptor_t next_descriptor;
  logic last_described;
  descriptor_t last_descriptor;
  logic head_release = 1'b0;
  logic head_discard = 1'b0;
  logic read_valid = 1'b0;
  logic [6:0] read_index = '0;
  logic read_ready;
  logic [127:0] read_data;
  logic frame_done = 1'b0;
  logic writer_busy = 1'b0;
  logic flushed_valid;
  logic [7:0] flushed_frames;
  logic lane_flushing;

  lane_buffer dut (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .rx_enable(rx_enable),
    .mac_time(mac_time),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_data(beat_data),
    .beat_side(beat_side),
    .descriptor_valid(descriptor_valid),
    .descriptor(descriptor),
    .free_entries(free_entries),
    .rx_accept(rx_accept),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .core_enable(core_enable),
    .lane_active(lane_active),
    .lane_empty(lane_empty),
    .watermark(watermark),
    .head_valid(head_valid),
    .head_complete(head_complete),
    .head_described(head_described),
    .head_timestamp(head_timestamp),
    .head_descriptor(head_descriptor),
    .head_base(head_base),
    .head_beats(head_beats),
    .next_valid(next_valid),
    .next_complete(next_complete),
    .next_described(next_described),
    .next_timestamp(next_timestamp),
    .next_descriptor(next_descriptor),
    .last_described(last_described),
    .last_descriptor(last_descriptor),
    .head_release(head_release),
    .head_discard(head_discard),
    .read_valid(read_valid),
    .read_index(read_index),
    .read_ready(read_ready),
    .read_data(read_data),
    .frame_done(frame_done),
    .writer_busy(writer_busy),
    .flushed_valid(flushed_valid),
    .flushed_frames(flushed_frames),
    .lane_flushing(lane_flushing)
  );

  // frames
  typedef struct {
    logic [63:0] timestamp;
    descriptor_t descriptor;
    int beats;
    realtime first_time;
  } frame_t;

  frame_t frames [int];
  int expected [$];

  typedef struct {
    int id;
    int base;
    int entries;
    int offset;
  } job_t;

  typedef struct {
    longint due;
    int id;
    int beat;
    int entry;
  } read_t;

  typedef struct {
    longint due;
    int id;
  } due_t;

  job_t jobs [$];
  read_t reads [$];
  due_t descriptors [$];

  // frame whose beat an entry holds until the core side has read it, 0 when free
  int entry_owner [128];

  // test controls
  string test_name = "random";
  int seed = 1;
  longint run_cycles = 20000;
  logic traffic = 1'b1;
  int length_mode = 0;
  int gap_max = 6;
  int cut_percent = 0;
  int error_percent = 5;
  int descriptor_delay_max = 6;
  int release_percent = 100;
  int read_percent = 100;
  int discard_percent = 0;
  int writer_limit = 1;
  logic hold = 1'b0;
  logic rx_reset_request = 1'b0;
  logic core_reset_request = 1'b0;
  logic rx_enable_request = 1'b1;
  logic core_enable_request = 1'b1;
  logic [15:0] epoch;

  // results
  longint rx_cycle = 0;
  longint core_cycle = 0;
  int errors = 0;
  int admitted = 0;
  int refused = 0;
  int truncated = 0;
  int released = 0;
  int discarded = 0;
  int dropped = 0;
  int uncounted = 0;
  int reports = 0;
  int consecutive = 0;
  int minimum_free = 128;
  int rejoins = 0;
  int rejoin_max = 0;
  int single_entry_frames = 0;
  logic lenient = 1'b0;
  logic last_report_seen = 1'b0;
  int last_report = -1;

  // rx side state
  int next_id = 1;
  logic mac_in_frame = 1'b0;
  int mac_gap = 0;
  int mac_id = 0;
  int mac_beat = 0;
  int mac_beats = 0;
  int mac_bytes = 0;
  int mac_cut = 0;
  logic mac_error = 1'b0;
  logic [63:0] mac_timestamp;
  logic front_active = 1'b0;
  int front_stored = 0;
  int front_bytes = 0;
  logic front_full = 1'b0;
  int free_last = 0;
  int cost_now = 0;
  logic presented = 1'b0;
  logic presented_first = 1'b0;
  int presented_id = 0;
  logic accept_during = 1'b0;
  logic accept_before = 1'b0;
  logic clear_during = 1'b0;
  logic descriptor_during = 1'b0;
  int frames_waiting = 0;
  int descriptors_held = 0;
  logic core_cleared = 1'b0;
  longint last_due = 0;
  int first_written_id = 0;

  // gray sources seen last cycle
  logic [7:0] write_pointer_gray_last = '0;
  logic [7:0] start_count_gray_last = '0;
  logic [7:0] frame_count_gray_last = '0;
  logic [WATERMARK_BITS-1:0] watermark_gray_last = '0;
  logic [6:0] read_pointer_gray_last = '0;

  // core side state
  logic active_before = 1'b0;
  logic released_before = 1'b0;
  realtime controls_good = 0;
  realtime jobs_empty = 0;
  logic episode = 1'b0;
  logic active_once = 1'b0;
  int rx_down_cycles = 0;
  int done_count = 0;
  logic flushing_due = 1'b0;
  logic flushing_before = 1'b0;
  longint clear_cycle = -1;
  logic rx_clear_pending = 1'b0;
  int flushing_checks = 0;
  int next_shown = 0;

  logic [31:0] random_state = 32'h1;

  // one generator for every process, so a seed repeats a run in any simulator
  function automatic int random_range(input int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % (32'(limit) + 32'd1));
  endfunction

  function automatic logic [31:0] mix(input int id, input int beat, input int lane);
    logic [31:0] value;
    value = (id * 32'h9e3779b1) ^ (beat * 32'h85ebca6b) ^ (lane * 32'hc2b2ae35);
    value = value ^ (value >> 15);
    value = value * 32'h2c1b3c6d;
    value = value ^ (value >> 12);
    value = value * 32'h297a2d39;
    value = value ^ (value >> 15);
    return value;
  endfunction

  function automatic logic [127:0] frame_beat(input int id, input int beat);
    return {mix(id, beat, 3), mix(id, beat, 2), mix(id, beat, 1), mix(id, beat, 0)};
  endfunction

  function automatic int entries_of(input int beats);
    return beats < 2 ? 2 : beats;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
  endtask

  // a Gray source may change in one bit a cycle while the other side reads it
  task automatic check_gray(input string name, input logic [WATERMARK_BITS-1:0] now, inout logic [WATERMARK_BITS-1:0] last, input logic trusted);
    if (trusted && $countones(now ^ last) > 1) begin
      fail($sformatf("%s changed from %h to %h in one cycle", name, last, now));
    end
    last = now;
  endtask

  function automatic int pick_length();
    int choice;
    case (length_mode)
      1: return 60;
      2: begin
        choice = random_range(4);
        if (choice == 0) return 1536;
        if (choice == 1) return 1537 + random_range(600);
        if (choice == 2) return 1514;
        return 60 + random_range(40);
      end
      3: return 900 + random_range(636);
      default: begin
        choice = random_range(9);
        if (choice < 5) return 60 + random_range(40);
        if (choice < 8) return 100 + random_range(600);
        return 700 + random_range(1300);
      end
    endcase
  endfunction

  // rx side: mac and lane front
  task automatic schedule_descriptor(input int id);
    descriptor_t value;
    int delay;
    value = '0;
    value.hash = mix(id, 999, 7);
    value.length = 16'(front_bytes);
    value.status[STATUS_MAC_ERROR] = mac_error || (mac_cut != 0);
    value.status[STATUS_TRUNCATED_LONG] = mac_bytes > MAX_FRAME_BYTES;
    value.status[STATUS_TRUNCATED_FULL] = front_full;
    value.status[STATUS_IPV4] = mix(id, 5, 5) % 2 == 0;
    frames[id].descriptor = value;
    if (front_full || mac_bytes > MAX_FRAME_BYTES) begin
      truncated++;
    end
    if (front_stored == 1) begin
      single_entry_frames++;
    end
    delay = 1 + random_range(descriptor_delay_max - 1);
    last_due = (rx_cycle + delay > last_due) ? rx_cycle + delay : last_due + 1;
    descriptors.push_back('{due: last_due, id: id});
  endtask

  task automatic front_abandon();
    front_active = 1'b0;
    descriptors.delete();
  endtask

  task automatic rx_step();
    int available;
    logic emit;
    logic first;
    logic last;
    logic [127:0] data;
    logic [63:0] side;
    int bytes;

    rx_cycle++;

    // frames without a written descriptor, counted as the rx side does: a
    // held descriptor goes into the first accepted cycle without a first beat
    if (clear_during) begin
      frames_waiting = 0;
      descriptors_held = 0;
    end else begin
      if (accept_during && !(presented && presented_first) && descriptors_held != 0) begin
        frames_waiting--;
        descriptors_held--;
      end
      if (accept_during && presented && presented_first) begin
        frames_waiting++;
      end
      if (accept_during && descriptor_during) begin
        descriptors_held++;
      end
    end

    // beat presented in the last cycle
    if (presented && accept_during) begin
      if (presented_first) begin
        expected.push_back(presented_id);
        frames[presented_id].first_time = $realtime;
        frames[presented_id].beats = 1;
        admitted++;
        first_written_id = presented_id;
      end else begin
        frames[presented_id].beats++;
      end
    end

    begin
      logic [WATERMARK_BITS-1:0] last;
      last = 48'(write_pointer_gray_last);
      check_gray("write_pointer_gray", 48'(dut.rx_side.write_pointer_gray), last, lane_active);
      write_pointer_gray_last = last[7:0];
      last = 48'(start_count_gray_last);
      check_gray("start_count_gray", 48'(dut.rx_side.start_count_gray), last, lane_active);
      start_count_gray_last = last[7:0];
      last = 48'(frame_count_gray_last);
      check_gray("frame_count_gray", 48'(dut.rx_side.frame_count_gray), last, lane_active);
      frame_count_gray_last = last[7:0];
      check_gray("watermark_gray", dut.rx_side.watermark_gray, watermark_gray_last, lane_active);
    end

    // After a core reset every frame written before the rx side's clear for
    // the first handshake is dropped without a report. Only that clear, seen
    // inside the lane buffer, shows which frames those are.
    if (clear_during && lenient) begin
      uncounted += expected.size();
      foreach (expected[index]) begin
        frames.delete(expected[index]);
      end
      expected.delete();
      if (core_cleared) begin
        lenient = 1'b0;
      end
    end

    // controls, and the lane front follows its own reset
    rx_rst_n = !rx_reset_request;
    rx_enable = rx_enable_request;
    mac_time = mac_time + 48'd1;
    if (!accept_during || !rx_rst_n) begin
      front_abandon();
    end

    available = free_last - ((presented && accept_during) ? cost_now : 0);
    if (accept_during && free_last < minimum_free) begin
      minimum_free = free_last;
    end

    // mac beat
    emit = 1'b0;
    first = 1'b0;
    last = 1'b0;
    data = '0;
    side = '0;
    if (mac_gap > 0) begin
      mac_gap--;
    end else if (mac_in_frame) begin
      emit = 1'b1;
    end else if (traffic) begin
      mac_id = next_id;
      next_id++;
      mac_in_frame = 1'b1;
      mac_beat = 0;
      mac_bytes = pick_length();
      mac_beats = (mac_bytes + 15) / 16;
      mac_cut = (random_range(99) < cut_percent) ? 1 + random_range(2) : 0;
      mac_error = random_range(99) < error_percent;
      mac_timestamp = {epoch, mac_time - 48'(FRONT_LAG + random_range(ARRIVAL_SPREAD))};
      emit = 1'b1;
    end

    presented = 1'b0;
    presented_first = 1'b0;
    if (emit) begin
      first = mac_beat == 0;
      data = frame_beat(mac_id, mac_beat);
      bytes = (mac_beat == mac_beats - 1) ? mac_bytes - 16 * (mac_beats - 1) : 16;
      last = mac_beat == mac_beats - 1;
      if (first) begin
        side = mac_timestamp;
      end else begin
        side[63:16] = {mix(mac_id, mac_beat, 9), 16'(mix(mac_id, mac_beat, 8))};
        side[15:8] = (mac_error && last) ? 8'(mix(mac_id, mac_beat, 10)) | 8'h01 : 8'h00;
        side[5:1] = 5'(bytes);
        side[0] = last;
      end

      // lane front
      if (first) begin
        front_active = 1'b0;
        if (accept_during && rx_rst_n) begin
          if (available >= 2 && frames_waiting < FRAME_LIMIT) begin
            front_active = 1'b1;
            front_stored = 0;
            front_bytes = 0;
            front_full = 1'b0;
            frames[mac_id] = '{timestamp: mac_timestamp, descriptor: '0, beats: 0, first_time: 0};
          end else begin
            refused++;
          end
        end
      end
      if (front_active && !front_full && front_stored < MAX_BEATS) begin
        if (first || front_stored == 1 || available >= 1) begin
          presented = 1'b1;
          presented_first = first;
          presented_id = mac_id;
          cost_now = first ? 2 : (front_stored == 1 ? 0 : 1);
          front_stored++;
          front_bytes += bytes;
        end else begin
          front_full = 1'b1;
        end
      end

      // frame end: the end beat or a cut before the next first beat
      mac_beat++;
      if (last || mac_beat == mac_cut) begin
        if (front_active) begin
          schedule_descriptor(mac_id);
        end
        front_active = 1'b0;
        mac_in_frame = 1'b0;
        mac_gap = last ? 1 + random_range(gap_max) : 0;
      end
    end

    beat_valid = presented;
    beat_first = presented_first;
    beat_data = data;
    beat_side = side;

    descriptor_valid = 1'b0;
    if (descriptors.size() != 0 && descriptors[0].due <= rx_cycle && accept_during
        && descriptors_held < DESCRIPTOR_LIMIT) begin
      descriptor_valid = 1'b1;
      descriptor = frames[descriptors[0].id].descriptor;
      void'(descriptors.pop_front());
    end

    #0.01;
    if (rx_accept && (!rx_enable || !rx_rst_n)) begin
      fail("rx_accept high while the rx side is disabled or in reset");
    end
    accept_before = accept_during;
    accept_during = rx_accept;
    clear_during = dut.rx_clear;
    descriptor_during = descriptor_valid;
    if (dut.rx_clear) begin
      rx_clear_pending = 1'b0;
    end
    free_last = free_entries;

    // a lane that has rejoined holds no frame of the last flush
    if (accept_during && !accept_before && !lenient) begin
      if (expected.size() != 0) begin
        fail($sformatf("lane rejoined with %0d frames of the last flush not reported", expected.size()));
        expected.delete();
      end
    end
  endtask

  initial begin
    @(posedge rx_clk);
    forever begin
      #(SAMPLE);
      rx_step();
      @(posedge rx_clk);
    end
  end

  // a beat must never land on an entry that is still to be read
  initial begin
    foreach (entry_owner[entry]) begin
      entry_owner[entry] = 0;
    end
  end

  always @(negedge rx_clk) begin
    if (dut.data_write) begin
      if (entry_owner[dut.data_address] != 0) begin
        fail($sformatf("frame %0d overwrites entry %0d of frame %0d before it was read", presented_id, dut.data_address,
                       entry_owner[dut.data_address]));
      end
      entry_owner[dut.data_address] = presented_id;
    end
  end

  function automatic void entry_read(input int entry, input int id);
    if (entry_owner[entry % 128] == id) begin
      entry_owner[entry % 128] = 0;
    end
  endfunction

  // core side: ordering stage and writer
  task automatic check_head(input int id);
    if (head_timestamp !== frames[id].timestamp) begin
      fail($sformatf("frame %0d timestamp %h, expected %h", id, head_timestamp, frames[id].timestamp));
    end
    if (head_descriptor !== frames[id].descriptor) begin
      fail($sformatf("frame %0d descriptor %h, expected %h", id, head_descriptor, frames[id].descriptor));
    end
    for (int beat = 0; beat < 4 && beat < frames[id].beats; beat++) begin
      if (head_beats[128*beat +: 128] !== frame_beat(id, beat)) begin
        fail($sformatf("frame %0d beat %0d wrong in the head slot", id, beat));
      end
    end
    if (entries_of(frames[id].beats) != entries_of((int'(head_descriptor.length) + 15) / 16)) begin
      fail($sformatf("frame %0d has %0d beats for length %0d", id, frames[id].beats, head_descriptor.length));
    end
  endtask

  task automatic core_step();
    logic release_now;
    logic discard_now;
    logic done_now;
    logic [47:0] lag;
    int id;

    core_cycle++;

    // the last release has been taken, and head_beats and head_base show slot 0 again without it
    head_release = 1'b0;
    head_discard = 1'b0;
    core_rst_n = !core_reset_request;
    core_enable = core_enable_request;
    #0.01;

    if (!rx_rst_n || !core_rst_n || !rx_enable || !core_enable) begin
      controls_good = $realtime;
      episode = 1'b1;
    end

    begin
      logic [WATERMARK_BITS-1:0] last;
      last = 48'(read_pointer_gray_last);
      check_gray("read_pointer_gray", 48'(dut.core_side.read_pointer_gray), last, rx_accept);
      read_pointer_gray_last = last[6:0];
    end

    // flush reports, which come from the cycle before any reset seen here
    if (flushed_valid) begin
      reports++;
      last_report = flushed_frames;
      last_report_seen = 1'b1;
      if (!active_once) begin
        fail("flush reported at the first handshake after power-up");
      end
      if (!lenient) begin
        if (int'(flushed_frames) != expected.size()) begin
          fail($sformatf("flush reported %0d frames, %0d were buffered", flushed_frames, expected.size()));
        end
        if (jobs.size() != 0) begin
          fail("flush completed while a released record was still being read");
        end
        dropped += expected.size();
        foreach (expected[index]) begin
          frames.delete(expected[index]);
        end
        expected.delete();
      end
    end

    if (!core_rst_n) begin
      jobs.delete();
      reads.delete();
      lenient = 1'b1;
      core_cleared = 1'b0;
    end else if (dut.core_clear) begin
      core_cleared = 1'b1;
    end
    if (dut.core_clear) begin
      foreach (entry_owner[entry]) begin
        entry_owner[entry] = 0;
      end
    end
    if (lane_active) begin
      active_once = 1'b1;
    end

    // read data
    while (reads.size() != 0 && reads[0].due <= core_cycle) begin
      if (reads[0].due == core_cycle && read_data !== frame_beat(reads[0].id, reads[0].beat)) begin
        fail($sformatf("frame %0d beat %0d read wrong", reads[0].id, reads[0].beat));
      end
      entry_read(reads[0].entry, reads[0].id);
      void'(reads.pop_front());
    end

    // writer
    read_valid = 1'b0;
    done_now = 1'b0;
    writer_busy = jobs.size() != 0;
    if (jobs.size() != 0) begin
      if (jobs[0].offset < jobs[0].entries) begin
        if (random_range(99) < read_percent) begin
          read_valid = 1'b1;
          read_index = 7'(jobs[0].base + jobs[0].offset);
          if (read_ready) begin
            if (jobs[0].offset < frames[jobs[0].id].beats) begin
              reads.push_back('{due: core_cycle + LANE_READ_LATENCY, id: jobs[0].id, beat: jobs[0].offset,
                                entry: jobs[0].base + jobs[0].offset});
            end
            jobs[0].offset++;
          end
        end
      end else if (reads.size() == 0) begin
        done_now = 1'b1;
        done_count++;
        frames.delete(jobs[0].id);
        void'(jobs.pop_front());
        if (jobs.size() == 0) begin
          jobs_empty = $realtime;
        end
      end
    end
    frame_done = done_now;

    // the descriptor that the queue lookup takes
    if (lane_active && !lenient && head_valid && head_described && expected.size() != 0
        && head_descriptor !== frames[expected[0]].descriptor) begin
      fail($sformatf("frame %0d described with %h, expected %h", expected[0], head_descriptor,
                     frames[expected[0]].descriptor));
    end
    if (lane_active && !lenient && last_described && expected.size() > 2
        && last_descriptor !== frames[expected[2]].descriptor) begin
      fail($sformatf("frame %0d described with %h in the third slot, expected %h", expected[2], last_descriptor,
                     frames[expected[2]].descriptor));
    end

    // ordering stage
    release_now = 1'b0;
    discard_now = 1'b0;
    if (lane_active && head_valid && head_complete && !hold && expected.size() != 0) begin
      if (discard_percent != 0 && jobs.size() == 0 && random_range(99) < discard_percent) begin
        discard_now = 1'b1;
      end else if (jobs.size() < writer_limit && random_range(99) < release_percent) begin
        release_now = 1'b1;
      end
    end
    if (release_now || discard_now) begin
      id = expected.pop_front();
      check_head(id);
      if (expected.size() != 0 && next_valid && next_described && next_descriptor !== frames[expected[0]].descriptor) begin
        fail($sformatf("frame %0d descriptor %h in the next slot, expected %h", expected[0], next_descriptor,
                       frames[expected[0]].descriptor));
      end
      if (next_complete && !next_described) begin
        fail("next slot complete without its descriptor");
      end
      if (expected.size() != 0 && next_valid && next_timestamp !== frames[expected[0]].timestamp) begin
        fail($sformatf("frame %0d timestamp %h in the next slot, expected %h", expected[0], next_timestamp,
                       frames[expected[0]].timestamp));
      end
      // the writer copies the first four beats from the head slot
      if (release_now) begin
        for (int beat = 0; beat < 4; beat++) begin
          entry_read(int'(head_base) + beat, id);
        end
        jobs.push_back('{id: id, base: int'(head_base), entries: entries_of(frames[id].beats), offset: 4});
        released++;
        if (released_before) begin
          consecutive++;
        end
      end else begin
        discarded++;
        frames.delete(id);
        foreach (entry_owner[entry]) begin
          entry_read(entry, id);
        end
      end
    end
    released_before = release_now;
    head_release = release_now;
    head_discard = discard_now;

    // the lane leaves ordering soon after the rx side is disabled or reset
    rx_down_cycles = (!rx_enable || !rx_rst_n) ? rx_down_cycles + 1 : 0;
    if (lane_active && rx_down_cycles > 12) begin
      fail("lane active while the rx side is disabled or in reset");
    end

    // buffered frames must show, and the watermark must not pass them. lane_empty counts a head that
    // leaves in this cycle as gone, so it is read after the release above has settled.
    #0.01;
    if (release_now && expected.size() != 0 && next_complete) begin
      for (int beat = 0; beat < 4 && beat < frames[expected[0]].beats; beat++) begin
        if (head_beats[128*beat +: 128] !== frame_beat(expected[0], beat)) begin
          fail($sformatf("frame %0d beat %0d not shown while the head before it leaves", expected[0], beat));
        end
      end
      next_shown++;
    end
    if (lane_active) begin
      lag = mac_time - 48'(WATERMARK_LAG) - watermark;
      if (lag > 48'(WATERMARK_SLACK)) begin
        fail($sformatf("watermark %h is %0d behind mac_time - %0d", watermark, lag, WATERMARK_LAG));
      end
      if (head_valid && lane_empty && !head_release && !head_discard) begin
        fail("lane empty with a head frame");
      end
      if (next_valid && lane_empty) begin
        fail("lane empty with a frame in the next slot");
      end
      if (!read_ready && lane_empty) begin
        fail("lane empty while a frame is read into the head slots");
      end
      if (lane_empty && expected.size() != 0 && !lenient) begin
        if ($realtime - frames[expected[0]].first_time > VISIBLE_LIMIT_NS) begin
          fail($sformatf("frame %0d written %0.1f ns ago and still not visible", expected[0], $realtime - frames[expected[0]].first_time));
        end
        foreach (expected[index]) begin
          if (signed'(frames[expected[index]].timestamp[47:0] - watermark) < 0) begin
            fail($sformatf("watermark %h passed hidden frame %0d", watermark, expected[index]));
          end
        end
      end
    end

    // Flush status: raised by a core reset or the end of a run, held eight cycles past the core
    // side's clear and never dropped before the rx side has cleared too
    if (flushing_due && !lane_flushing) begin
      fail("lane_flushing low in the cycle after a reset or the end of a run");
    end
    if (lane_flushing && lane_active) begin
      fail("lane_flushing high while the lane runs");
    end
    if (!core_rst_n) begin
      clear_cycle = -1;
    end else if (dut.core_clear) begin
      clear_cycle = core_cycle;
      rx_clear_pending = 1'b1;
    end
    if (clear_cycle >= 0 && core_cycle == clear_cycle + 8) begin
      flushing_checks++;
      if (lane_flushing) begin
        fail("lane_flushing still high eight cycles after the clear");
      end
    end
    if (clear_cycle >= 0 && core_cycle > clear_cycle && core_cycle < clear_cycle + 8 && !lane_flushing) begin
      fail($sformatf("lane_flushing low %0d cycles after the clear", core_cycle - clear_cycle));
    end
    if (flushing_before && !lane_flushing && rx_clear_pending) begin
      fail("lane_flushing fell before the rx side cleared");
    end
    flushing_due = !core_rst_n || (active_before && !lane_active);
    flushing_before = lane_flushing;

    // rejoin time, counted from the later of the controls and the writer
    if (lane_active && !active_before && episode) begin
      int cycles;
      cycles = int'(($realtime - ((controls_good > jobs_empty) ? controls_good : jobs_empty)) / CORE_PERIOD);
      rejoins++;
      if (cycles > rejoin_max) begin
        rejoin_max = cycles;
      end
      if (cycles > REJOIN_LIMIT) begin
        fail($sformatf("lane rejoined %0d core cycles after the reset or enable", cycles));
      end
      episode = 1'b0;
    end
    active_before = lane_active;
  endtask

  initial begin
    @(posedge core_clk);
    forever begin
      #(SAMPLE);
      core_step();
      @(posedge core_clk);
    end
  end

  // scenarios
  task automatic wait_rx(input int cycles);
    repeat (cycles) @(posedge rx_clk);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // held past the sample point of the last cycle, so a one-cycle pulse is seen
  task automatic pulse_rx_reset(input int cycles);
    rx_reset_request = 1'b1;
    wait_rx(cycles);
    #(2 * SAMPLE);
    rx_reset_request = 1'b0;
  endtask

  task automatic pulse_core_reset(input int cycles);
    core_reset_request = 1'b1;
    wait_core(cycles);
    #(2 * SAMPLE);
    core_reset_request = 1'b0;
  endtask

  task automatic set_enable(input logic value);
    if (random_range(1)) begin
      rx_enable_request = value;
      wait_core(random_range(3));
      core_enable_request = value;
    end else begin
      core_enable_request = value;
      wait_rx(random_range(3));
      rx_enable_request = value;
    end
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((expected.size() != 0 || jobs.size() != 0 || !lane_active) && waited < limit) begin
      wait_core(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%0d frames still buffered and %0d records in the writer", expected.size(), jobs.size()));
    end
  endtask

  // returns after the next first beat is written, or after limit rx cycles
  task automatic wait_first(input int limit);
    int count;
    int waited;
    count = admitted;
    waited = 0;
    while (admitted == count && waited < limit) begin
      wait_rx(1);
      waited++;
    end
  endtask

  // a reset of either side, or a disable, just after a first beat or at random
  task automatic random_event(input int kind);
    if (random_range(2) == 0) begin
      wait_first(2000);
      wait_rx(random_range(6));
    end
    case (kind)
      0: pulse_rx_reset(1 + random_range(30));
      1: pulse_core_reset(1 + random_range(30));
      default: begin
        set_enable(1'b0);
        wait_core(1 + random_range(60));
        set_enable(1'b1);
      end
    endcase
  endtask

  task automatic run_random();
    cut_percent = 4;
    discard_percent = 3;
    release_percent = 60;
    read_percent = 80;
    repeat (16) begin
      wait_rx(1500 + random_range(1000));
      hold = 1'b1;
      wait_core(200 + random_range(600));
      hold = 1'b0;
    end
  endtask

  task automatic run_minimum();
    length_mode = 1;
    gap_max = 0;
    error_percent = 0;
    descriptor_delay_max = 5;
    read_percent = 100;
    wait_rx(run_cycles);
    if (refused != 0 || truncated != 0) begin
      fail($sformatf("minimum frames at line rate: %0d refused, %0d truncated", refused, truncated));
    end
  endtask

  task automatic run_long();
    length_mode = 2;
    gap_max = 3;
    release_percent = 80;
    wait_rx(run_cycles);
  endtask

  task automatic run_full();
    length_mode = 0;
    gap_max = 1;
    cut_percent = 5;
    repeat (4) begin
      wait_rx(600);
      hold = 1'b1;
      wait_rx(1500);
      hold = 1'b0;
    end
    if (refused == 0 || truncated == 0 || minimum_free > 1) begin
      fail($sformatf("buffer not filled: %0d refused, %0d truncated, %0d entries free at least", refused, truncated, minimum_free));
    end
  endtask

  task automatic run_resets(input int kind);
    length_mode = 0;
    cut_percent = 4;
    discard_percent = 3;
    release_percent = 50;
    read_percent = 70;
    repeat (40) begin
      wait_rx(100 + random_range(500));
      if (random_range(1)) begin
        hold = 1'b1;
      end
      random_event(kind);
      hold = 1'b0;
    end
  endtask

  // rx reset while the writer reads a released record
  task automatic run_read_reset();
    int waited;
    length_mode = 3;
    read_percent = 15;
    repeat (8) begin
      wait_rx(200 + random_range(300));
      waited = 0;
      while (!(jobs.size() != 0 && jobs[0].offset > 10) && waited < 20000) begin
        wait_core(1);
        waited++;
      end
      if (waited >= 20000) begin
        fail("no record in the writer to reset under");
      end
      done_count = 0;
      last_report_seen = 1'b0;
      pulse_rx_reset(1 + random_range(10));
      while (!last_report_seen) begin
        wait_core(1);
      end
      if (done_count == 0) begin
        fail("flush reported before the record in the writer was done");
      end
    end
  endtask

  // disable with one complete and one partial frame buffered
  task automatic run_disable();
    int waited;
    length_mode = 0;
    repeat (6) begin
      traffic = 1'b0;
      wait_idle(40000);
      hold = 1'b1;
      length_mode = 1;
      traffic = 1'b1;
      wait_first(2000);
      length_mode = 3;
      wait_first(2000);
      traffic = 1'b0;
      waited = 0;
      while (!(head_complete && frames.exists(first_written_id) && frames[first_written_id].beats > 20) && waited < 5000) begin
        wait_core(1);
        waited++;
      end
      last_report_seen = 1'b0;
      set_enable(1'b0);
      while (!last_report_seen) begin
        wait_core(1);
      end
      if (last_report != 2) begin
        fail($sformatf("disable with a complete and a partial frame reported %0d", last_report));
      end
      hold = 1'b0;
      wait_core(20 + random_range(200));
      length_mode = 0;
      traffic = 1'b1;
      set_enable(1'b1);
      wait_rx(300 + random_range(600));
      random_event(2);
    end

    // one side's enable alone
    repeat (8) begin
      wait_rx(100 + random_range(300));
      if (random_range(1)) begin
        rx_enable_request = 1'b0;
        wait_core(20 + random_range(60));
        rx_enable_request = 1'b1;
      end else begin
        core_enable_request = 1'b0;
        wait_core(20 + random_range(60));
        core_enable_request = 1'b1;
      end
    end
  endtask

  // a second reset or disable that lands while the lane is rejoining
  task automatic run_rejoin();
    length_mode = 1;
    gap_max = 2;
    release_percent = 90;
    repeat (80) begin
      wait_rx(40 + random_range(80));
      random_event(random_range(2));
      wait_core(8 + random_range(24));
      case (random_range(2))
        0: pulse_rx_reset(1 + random_range(3));
        1: pulse_core_reset(1 + random_range(3));
        default: begin
          set_enable(1'b0);
          wait_core(random_range(6));
          set_enable(1'b1);
        end
      endcase
    end
  endtask

  // bursts of cut frames, whose first beats leave no cycle for descriptors
  task automatic run_cuts();
    length_mode = 1;
    cut_percent = 70;
    gap_max = 1;
    descriptor_delay_max = 9;
    release_percent = 70;
    wait_rx(run_cycles / 2);
  endtask

  // long frames behind a slow writer, which frees entries as it reads them
  task automatic run_slow_read();
    length_mode = 3;
    gap_max = 1;
    read_percent = 20;
    wait_rx(run_cycles / 2);
    if (truncated == 0 || minimum_free > 1) begin
      fail($sformatf("buffer not filled behind the writer: %0d truncated, %0d entries free at least", truncated, minimum_free));
    end
  endtask

  task automatic run_consecutive();
    length_mode = 1;
    writer_limit = 2;
    repeat (40) begin
      hold = 1'b1;
      wait_rx(40 + random_range(40));
      hold = 1'b0;
      wait_rx(20);
    end
    if (consecutive < 20) begin
      fail($sformatf("only %0d releases followed a release of the cycle before", consecutive));
    end
  endtask

  // clocks with random phases, then the test
  initial begin
    realtime rx_offset;
    realtime core_offset;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = mix(seed, 1, 1) | 32'h1;
    rx_offset = random_range(1240) / 1000.0;
    core_offset = random_range(940) / 1000.0;
    fork
      begin
        #(rx_offset);
        forever begin
          rx_clk = 1'b1;
          #(RX_HIGH);
          rx_clk = 1'b0;
          #(RX_LOW);
        end
      end
      begin
        #(core_offset);
        forever begin
          core_clk = 1'b1;
          #(CORE_HIGH);
          core_clk = 1'b0;
          #(CORE_LOW);
        end
      end
    join_none

    epoch = 16'(random_range(65535));
    mac_time = (test_name == "random") ? 48'hffff_ffff_f000 : {32'(random_range(2147483646)), 16'(random_range(65535))};
    rx_reset_request = 1'b1;
    core_reset_request = 1'b1;
    wait_rx(4);
    wait_core(random_range(8));
    if (random_range(1)) begin
      rx_reset_request = 1'b0;
      wait_core(random_range(20));
      core_reset_request = 1'b0;
    end else begin
      core_reset_request = 1'b0;
      wait_rx(random_range(20));
      rx_reset_request = 1'b0;
    end

    case (test_name)
      "random": run_random();
      "minimum": run_minimum();
      "long": run_long();
      "full": run_full();
      "rx_reset": run_resets(0);
      "core_reset": run_resets(1);
      "read_reset": run_read_reset();
      "disable": run_disable();
      "consecutive": run_consecutive();
      "rejoin": run_rejoin();
      "cuts": run_cuts();
      "slow_read": run_slow_read();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // drain
    traffic = 1'b0;
    hold = 1'b0;
    release_percent = 100;
    read_percent = 100;
    rx_enable_request = 1'b1;
    core_enable_request = 1'b1;
    wait_rx(200);
    wait_idle(40000);

    $display("%s: %0d admitted, %0d refused, %0d truncated, %0d single-entry", test_name, admitted, refused, truncated, single_entry_frames);
    $display("%s: %0d released, %0d discarded, %0d dropped in %0d reports, %0d dropped by core resets", test_name, released, discarded, dropped, reports, uncounted);
    $display("%s: %0d back-to-back releases, fewest free entries %0d, %0d rejoins, slowest %0d core cycles", test_name, consecutive, minimum_free, rejoins, rejoin_max);
    $display("%s: lane_flushing checked after %0d clears, next frame shown in %0d releases", test_name, flushing_checks, next_shown);
    if (admitted != released + discarded + dropped + uncounted) begin
      fail("frames admitted and frames accounted for differ");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("lane_buffer_tb failed");
    end
    $finish;
  end

  initial begin
    #(200us);
    $display("BENCH FAIL (watchdog)");
    $error("lane_buffer_tb watchdog");
    $finish;
  end

endmodule
