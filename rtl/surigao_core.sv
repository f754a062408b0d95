module surigao_core
  import surigao_pkg::*;
(
  // domain clocks and raw resets
  input  logic core_clk,
  input  logic rx_clk,
  input  logic hclk,
  input  logic core_rst_n,
  input  logic rx_rst_n,
  input  logic hresetn,

  // mac lanes
  input  logic [47:0] mac_time,
  input  logic mac0_valid,
  input  logic mac0_first,
  input  logic [127:0] mac0_data,
  input  logic [63:0] mac0_side,
  input  logic mac1_valid,
  input  logic mac1_first,
  input  logic [127:0] mac1_data,
  input  logic [63:0] mac1_side,
  input  logic mac2_valid,
  input  logic mac2_first,
  input  logic [127:0] mac2_data,
  input  logic [63:0] mac2_side,
  input  logic mac3_valid,
  input  logic mac3_first,
  input  logic [127:0] mac3_data,
  input  logic [63:0] mac3_side,

  // record stream
  output logic [511:0] m_axis_tdata,
  output logic [63:0] m_axis_tkeep,
  output logic m_axis_tlast,
  output logic m_axis_tvalid,
  output logic [4:0] m_axis_tdest,
  input  logic m_axis_tready,

  // register port
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [2:0] hburst,
  input  logic [3:0] hprot,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic [31:0] hrdata,
  output logic hreadyout,
  output logic hresp
);

  localparam int RX_COUNTERS = 3 * LANES;
  localparam int CORE_COUNTERS = 2 * LANES + 2;

  // clocks
  logic core_clock;
  logic rx_clock;
  logic register_clock;

  assign core_clock = core_clk;
  assign rx_clock = rx_clk;
  assign register_clock = hclk;

  // resets
  logic core_reset_n;
  logic rx_reset_n;
  logic register_reset_n;

  reset_sync core_reset (
    .clk(core_clock),
    .raw_rst_n(core_rst_n),
    .rst_n(core_reset_n)
  );

  reset_sync rx_reset (
    .clk(rx_clock),
    .raw_rst_n(rx_rst_n),
    .rst_n(rx_reset_n)
  );

  reset_sync register_reset (
    .clk(register_clock),
    .raw_rst_n(hresetn),
    .rst_n(register_reset_n)
  );

  // mac lanes as arrays
  logic [LANES-1:0] mac_valid;
  logic [LANES-1:0] mac_first;
  logic [LANES-1:0][127:0] mac_data;
  logic [LANES-1:0][63:0] mac_side;

  assign mac_valid = {mac3_valid, mac2_valid, mac1_valid, mac0_valid};
  assign mac_first = {mac3_first, mac2_first, mac1_first, mac0_first};
  assign mac_data = {mac3_data, mac2_data, mac1_data, mac0_data};
  assign mac_side = {mac3_side, mac2_side, mac1_side, mac0_side};

  // configuration in the fast domains
  logic [LANES-1:0] control_next;
  logic [319:0] key_next;
  logic [19:0] timeout_next;
  logic [LANES-1:0] rx_lane_enable;
  logic [319:0] rx_key;
  logic [LANES-1:0] core_lane_enable;
  logic [19:0] core_timeout;

  config_mirror #(
    .WIDTH(LANES + 320)
  ) rx_config (
    .source_clk(register_clock),
    .source_rst_n(register_reset_n),
    .source({control_next, key_next}),
    .target_clk(rx_clock),
    .target_rst_n(rx_reset_n),
    .target({rx_lane_enable, rx_key})
  );

  config_mirror #(
    .WIDTH(LANES + 20)
  ) core_config (
    .source_clk(register_clock),
    .source_rst_n(register_reset_n),
    .source({control_next, timeout_next}),
    .target_clk(core_clock),
    .target_rst_n(core_reset_n),
    .target({core_lane_enable, core_timeout})
  );

  // lane signals
  logic [LANES-1:0] beat_valid;
  logic [LANES-1:0] beat_first;
  logic [LANES-1:0][127:0] beat_data;
  logic [LANES-1:0][63:0] beat_side;
  logic [LANES-1:0] descriptor_valid;
  descriptor_t [LANES-1:0] descriptor;
  logic [LANES-1:0][7:0] free_entries;
  logic [LANES-1:0] rx_accept;
  logic [LANES-1:0] frame_admitted;
  logic [LANES-1:0] frame_refused;
  logic [LANES-1:0] frame_truncated;

  logic [LANES-1:0] lane_active;
  logic [LANES-1:0] lane_active_status;
  logic [LANES-1:0] lane_empty;
  logic [LANES-1:0][WATERMARK_BITS-1:0] watermark;
  logic [LANES-1:0] head_valid;
  logic [LANES-1:0] head_complete;
  logic [LANES-1:0] head_described;
  logic [LANES-1:0][63:0] head_timestamp;
  descriptor_t [LANES-1:0] head_descriptor;
  logic [LANES-1:0][6:0] head_base;
  logic [LANES-1:0][511:0] head_beats;
  logic [LANES-1:0] next_valid;
  logic [LANES-1:0] next_complete;
  logic [LANES-1:0] next_described;
  logic [LANES-1:0][63:0] next_timestamp;
  descriptor_t [LANES-1:0] next_descriptor;
  logic [LANES-1:0] last_described;
  descriptor_t [LANES-1:0] last_descriptor;
  logic [LANES-1:0] head_release;
  logic [LANES-1:0] head_discard;
  logic [LANES-1:0] flushed_valid;
  logic [LANES-1:0][7:0] flushed_frames;
  logic [LANES-1:0] lane_flushing;

  logic [LANES-1:0] lane_read_valid;
  logic [LANES-1:0][6:0] lane_read_index;
  logic [LANES-1:0] lane_read_ready;
  logic [LANES-1:0][127:0] lane_read_data;
  logic [LANES-1:0] frame_done;

  logic [SEGMENTS-1:0] segment_open;
  logic [LANES-1:0] writer_ready;
  logic [LANES-1:0] writer_busy;
  logic [LANES-1:0] writer_start;
  header_t [LANES-1:0] lane_header;
  logic [LANES-1:0][5:0] lane_pointer;
  logic [LANES-1:0] write_valid;
  logic [LANES-1:0][5:0] write_segment;
  logic [LANES-1:0][4:0] write_word;
  logic [LANES-1:0][127:0] write_data;
  logic [LANES-1:0] write_grant;
  logic [LANES-1:0] second_valid;
  logic [LANES-1:0][5:0] second_segment;
  logic [LANES-1:0][4:0] second_word;
  logic [LANES-1:0][127:0] second_data;
  logic [LANES-1:0] second_grant;
  logic [LANES-1:0] segment_done;
  logic [LANES-1:0][5:0] segment_done_index;
  logic [LANES-1:0] record_done;
  logic [LANES-1:0][4:0] record_done_queue;

  // ordering, queue and stream signals
  logic [QUEUES-1:0] queue_busy;
  logic [QUEUES-1:0][5:0] queue_pointer;
  logic close_pending;
  logic [4:0] close_pending_queue;
  logic reserve_valid;
  logic [4:0] reserve_queue;
  logic [6:0] reserve_words;
  logic [5:0] reserve_pointer;
  logic table_request;
  logic table_write;
  logic [7:0] table_index;
  logic [31:0] table_write_data;
  logic table_done;
  logic [31:0] table_read_data;
  logic table_ready;
  logic [LANES-1:0] record_released;
  logic [LANES-1:0] stale_discarded;

  logic flush_valid;
  logic [5:0] flush_segment;
  logic [5:0] flush_words;
  logic flush_ready;
  logic segment_freed;
  logic [5:0] segment_freed_index;
  logic timeout_closed;
  logic flush_beat_valid;
  logic [5:0] flush_beat_segment;
  logic [2:0] flush_beat_index;
  logic flush_beat_data_valid;
  logic [511:0] flush_beat_data;
  logic segment_sent;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    lane_front front (
      .clk(rx_clock),
      .rst_n(rx_reset_n),
      .enable(rx_accept[lane]),
      .key(rx_key),
      .mac_valid(mac_valid[lane]),
      .mac_first(mac_first[lane]),
      .mac_data(mac_data[lane]),
      .mac_side(mac_side[lane]),
      .free_entries(free_entries[lane]),
      .beat_valid(beat_valid[lane]),
      .beat_first(beat_first[lane]),
      .beat_data(beat_data[lane]),
      .beat_side(beat_side[lane]),
      .descriptor_valid(descriptor_valid[lane]),
      .descriptor(descriptor[lane]),
      .frame_admitted(frame_admitted[lane]),
      .frame_refused(frame_refused[lane]),
      .frame_truncated(frame_truncated[lane])
    );

    lane_buffer buffer (
      .rx_clk(rx_clock),
      .rx_rst_n(rx_reset_n),
      .rx_enable(rx_lane_enable[lane]),
      .mac_time(mac_time),
      .beat_valid(beat_valid[lane]),
      .beat_first(beat_first[lane]),
      .beat_data(beat_data[lane]),
      .beat_side(beat_side[lane]),
      .descriptor_valid(descriptor_valid[lane]),
      .descriptor(descriptor[lane]),
      .free_entries(free_entries[lane]),
      .rx_accept(rx_accept[lane]),
      .core_clk(core_clock),
      .core_rst_n(core_reset_n),
      .core_enable(core_lane_enable[lane]),
      .lane_active(lane_active[lane]),
      .lane_active_status(lane_active_status[lane]),
      .lane_empty(lane_empty[lane]),
      .watermark(watermark[lane]),
      .head_valid(head_valid[lane]),
      .head_complete(head_complete[lane]),
      .head_described(head_described[lane]),
      .head_timestamp(head_timestamp[lane]),
      .head_descriptor(head_descriptor[lane]),
      .head_base(head_base[lane]),
      .head_beats(head_beats[lane]),
      .next_valid(next_valid[lane]),
      .next_complete(next_complete[lane]),
      .next_described(next_described[lane]),
      .next_timestamp(next_timestamp[lane]),
      .next_descriptor(next_descriptor[lane]),
      .last_described(last_described[lane]),
      .last_descriptor(last_descriptor[lane]),
      .head_release(head_release[lane]),
      .head_discard(head_discard[lane]),
      .read_valid(lane_read_valid[lane]),
      .read_index(lane_read_index[lane]),
      .read_ready(lane_read_ready[lane]),
      .read_data(lane_read_data[lane]),
      .frame_done(frame_done[lane]),
      .writer_busy(writer_busy[lane]),
      .flushed_valid(flushed_valid[lane]),
      .flushed_frames(flushed_frames[lane]),
      .lane_flushing(lane_flushing[lane])
    );

    lane_writer writer (
      .clk(core_clock),
      .rst_n(core_reset_n),
      .start(writer_start[lane]),
      .head_header(lane_header[lane]),
      .head_beats(head_beats[lane]),
      .head_base(head_base[lane]),
      .start_pointer(lane_pointer[lane]),
      .ready(writer_ready[lane]),
      .busy(writer_busy[lane]),
      .read_valid(lane_read_valid[lane]),
      .read_index(lane_read_index[lane]),
      .read_ready(lane_read_ready[lane]),
      .read_data(lane_read_data[lane]),
      .frame_done(frame_done[lane]),
      .write_valid(write_valid[lane]),
      .write_segment(write_segment[lane]),
      .write_word(write_word[lane]),
      .write_data(write_data[lane]),
      .write_grant(write_grant[lane]),
      .second_valid(second_valid[lane]),
      .second_segment(second_segment[lane]),
      .second_word(second_word[lane]),
      .second_data(second_data[lane]),
      .second_grant(second_grant[lane]),
      .segment_open(segment_open),
      .segment_done(segment_done[lane]),
      .segment_done_index(segment_done_index[lane]),
      .record_done(record_done[lane]),
      .record_done_queue(record_done_queue[lane])
    );
  end

  // ordering
  order_stage order (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .lane_active(lane_active),
    .lane_empty(lane_empty),
    .watermark(watermark),
    .head_valid(head_valid),
    .head_complete(head_complete),
    .head_described(head_described),
    .head_timestamp(head_timestamp),
    .head_descriptor(head_descriptor),
    .next_valid(next_valid),
    .next_complete(next_complete),
    .next_described(next_described),
    .next_timestamp(next_timestamp),
    .next_descriptor(next_descriptor),
    .last_described(last_described),
    .last_descriptor(last_descriptor),
    .head_release(head_release),
    .head_discard(head_discard),
    .writer_ready(writer_ready),
    .writer_start(writer_start),
    .lane_header(lane_header),
    .lane_pointer(lane_pointer),
    .queue_busy(queue_busy),
    .record_done(record_done),
    .record_done_queue(record_done_queue),
    .queue_pointer(queue_pointer),
    .close_pending(close_pending),
    .close_pending_queue(close_pending_queue),
    .reserve_valid(reserve_valid),
    .reserve_queue(reserve_queue),
    .reserve_words(reserve_words),
    .reserve_pointer(reserve_pointer),
    .table_request(table_request),
    .table_write(table_write),
    .table_index(table_index),
    .table_write_data(table_write_data),
    .table_done(table_done),
    .table_read_data(table_read_data),
    .table_ready(table_ready),
    .record_released(record_released),
    .stale_discarded(stale_discarded)
  );

  // queues, banks and the stream
  queue_state queues (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .timeout_cycles(core_timeout),
    .reserve_valid(reserve_valid),
    .reserve_queue(reserve_queue),
    .reserve_words(reserve_words),
    .reserve_pointer(reserve_pointer),
    .queue_busy(queue_busy),
    .queue_pointer(queue_pointer),
    .close_pending(close_pending),
    .close_pending_queue(close_pending_queue),
    .segment_done(segment_done),
    .segment_done_index(segment_done_index),
    .record_done(record_done),
    .record_done_queue(record_done_queue),
    .segment_open(segment_open),
    .flush_valid(flush_valid),
    .flush_segment(flush_segment),
    .flush_words(flush_words),
    .flush_ready(flush_ready),
    .segment_freed(segment_freed),
    .segment_freed_index(segment_freed_index),
    .timeout_closed(timeout_closed)
  );

  bank_array banks (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .write_valid(write_valid),
    .write_segment(write_segment),
    .write_word(write_word),
    .write_data(write_data),
    .write_grant(write_grant),
    .second_valid(second_valid),
    .second_segment(second_segment),
    .second_word(second_word),
    .second_data(second_data),
    .second_grant(second_grant),
    .beat_valid(flush_beat_valid),
    .beat_segment(flush_beat_segment),
    .beat_index(flush_beat_index),
    .beat_data_valid(flush_beat_data_valid),
    .beat_data(flush_beat_data)
  );

  flush_gather flush (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .flush_valid(flush_valid),
    .flush_segment(flush_segment),
    .flush_words(flush_words),
    .flush_ready(flush_ready),
    .segment_freed(segment_freed),
    .segment_freed_index(segment_freed_index),
    .beat_valid(flush_beat_valid),
    .beat_segment(flush_beat_segment),
    .beat_index(flush_beat_index),
    .beat_data_valid(flush_beat_data_valid),
    .beat_data(flush_beat_data),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdest(m_axis_tdest),
    .m_axis_tready(m_axis_tready),
    .segment_sent(segment_sent)
  );

  // event counters
  logic [RX_COUNTERS-1:0][0:0] rx_events;
  logic [CORE_COUNTERS-1:0][8:0] core_events;
  logic [RX_COUNTERS-1:0][31:0] rx_counts;
  logic [CORE_COUNTERS-1:0][31:0] core_counts;
  logic snapshot_request;
  logic rx_snapshot_acknowledge;
  logic core_snapshot_acknowledge;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_events
    assign rx_events[3 * lane] = frame_admitted[lane];
    assign rx_events[3 * lane + 1] = frame_refused[lane];
    assign rx_events[3 * lane + 2] = frame_truncated[lane];
    assign core_events[lane] = 9'(record_released[lane]);
    assign core_events[LANES + lane] = (flushed_valid[lane] ? 9'(flushed_frames[lane]) : 9'd0) + 9'(stale_discarded[lane]);
  end

  assign core_events[2 * LANES] = 9'(segment_sent);
  assign core_events[2 * LANES + 1] = 9'(timeout_closed);

  event_bank #(
    .COUNT(RX_COUNTERS),
    .AMOUNT_BITS(1)
  ) rx_counters (
    .clk(rx_clock),
    .rst_n(rx_reset_n),
    .amount(rx_events),
    .snapshot_request(snapshot_request),
    .snapshot_acknowledge(rx_snapshot_acknowledge),
    .copy(rx_counts)
  );

  event_bank #(
    .COUNT(CORE_COUNTERS),
    .AMOUNT_BITS(9)
  ) core_counters (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .amount(core_events),
    .snapshot_request(snapshot_request),
    .snapshot_acknowledge(core_snapshot_acknowledge),
    .copy(core_counts)
  );

  logic snapshot_start;
  logic snapshot_busy;
  logic snapshot_valid;

  event_snapshot #(
    .DOMAINS(2)
  ) snapshot (
    .clk(register_clock),
    .rst_n(register_reset_n),
    .start(snapshot_start),
    .busy(snapshot_busy),
    .copy_valid(snapshot_valid),
    .request(snapshot_request),
    .acknowledge({core_snapshot_acknowledge, rx_snapshot_acknowledge}),
    .domain_rst_n({core_reset_n, rx_reset_n})
  );

  // status into the register domain
  logic [LANES-1:0] status_lane_active;
  logic [LANES-1:0] status_lane_flushing;
  logic status_core_reset_n;
  logic status_rx_reset_n;
  logic status_table_ready;

  status_sync #(
    .WIDTH(2 * LANES + 3)
  ) status (
    .clk(register_clock),
    .status_in({table_ready, rx_reset_n, core_reset_n, lane_flushing, lane_active_status}),
    .status_out({status_table_ready, status_rx_reset_n, status_core_reset_n, status_lane_flushing, status_lane_active})
  );

  // register port
  logic table_idle;
  logic table_start;
  logic register_table_write;
  logic [7:0] register_table_index;
  logic [31:0] register_table_write_data;
  logic [31:0] register_table_read_data;

  ahb_regs registers (
    .clk(register_clock),
    .rst_n(register_reset_n),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .control_next(control_next),
    .key_next(key_next),
    .timeout_next(timeout_next),
    .lane_active(status_lane_active),
    .lane_flushing(status_lane_flushing),
    .core_in_reset(!status_core_reset_n),
    .rx_in_reset(!status_rx_reset_n),
    .table_ready(status_table_ready),
    .table_idle(table_idle),
    .table_start(table_start),
    .table_write(register_table_write),
    .table_index(register_table_index),
    .table_write_data(register_table_write_data),
    .table_read_data(register_table_read_data),
    .snapshot_start(snapshot_start),
    .snapshot_busy(snapshot_busy),
    .snapshot_valid(snapshot_valid),
    .rx_counts(rx_counts),
    .core_counts(core_counts)
  );

  config_table_crossing table_crossing (
    .clk(register_clock),
    .rst_n(register_reset_n),
    .start(table_start),
    .write(register_table_write),
    .index(register_table_index),
    .write_data(register_table_write_data),
    .idle(table_idle),
    .read_data(register_table_read_data),
    .core_clk(core_clock),
    .core_rst_n(core_reset_n),
    .table_request(table_request),
    .table_write(table_write),
    .table_index(table_index),
    .table_write_data(table_write_data),
    .table_done(table_done),
    .table_read_data(table_read_data)
  );

endmodule
