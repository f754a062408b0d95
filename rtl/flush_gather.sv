module flush_gather
  import surigao_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // closed segments
  input  logic flush_valid,
  input  logic [5:0] flush_segment,
  input  logic [5:0] flush_words,
  output logic flush_ready,
  output logic segment_freed,
  output logic [5:0] segment_freed_index,

  // bank array
  output logic beat_valid,
  output logic [5:0] beat_segment,
  output logic [2:0] beat_index,
  input  logic beat_data_valid,
  input  logic [511:0] beat_data,

  // stream
  output logic [511:0] m_axis_tdata,
  output logic [63:0] m_axis_tkeep,
  output logic m_axis_tlast,
  output logic m_axis_tvalid,
  output logic [4:0] m_axis_tdest,
  input  logic m_axis_tready,

  // events
  output logic segment_sent
);

  // beat_data_valid follows beat_valid by this many cycles
  localparam int BEAT_LATENCY = 3;

  logic active;
  logic [5:0] segment;
  logic [2:0] index;
  logic [2:0] final_index;
  logic [1:0] final_words;
  logic [4:0] flush_last_word;
  logic final_beat;
  logic space;
  logic previous_valid;
  logic previous_half;
  logic issue;
  logic take;
  logic [1:0] freed_delay;
  logic [1:0][5:0] freed_index_delay;
  logic [3:0] keep;

  // beat issue
  assign final_beat = index == final_index;
  assign issue = active && space && !(previous_valid && previous_half == index[0]);
  assign flush_ready = !active || (issue && final_beat);
  assign take = flush_valid && flush_ready;
  assign flush_last_word = 5'(flush_words - 6'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      if (take) begin
        active <= 1'b1;
      end else if (issue && final_beat) begin
        active <= 1'b0;
      end
      previous_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      segment <= flush_segment;
      index <= '0;
      final_index <= flush_last_word[4:2];
      final_words <= flush_last_word[1:0];
    end else if (issue) begin
      index <= index + 3'd1;
    end
    previous_half <= index[0];
  end

  // words of the final beat, as written
  always_comb begin
    for (int word = 0; word < 4; word++) begin
      keep[word] = !final_beat || word <= int'(final_words);
    end
  end

  assign beat_valid = issue;
  assign beat_segment = segment;
  assign beat_index = index;

  // freed two cycles after the final request, once its urgent reads are done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_delay <= '0;
    end else begin
      freed_delay <= {freed_delay[0], issue && final_beat};
    end
  end

  always_ff @(posedge clk) begin
    freed_index_delay <= {freed_index_delay[0], segment};
  end

  assign segment_freed = freed_delay[1];
  assign segment_freed_index = freed_index_delay[1];

  stream_buffer #(
    .LATENCY(BEAT_LATENCY)
  ) output_stage (
    .clk(clk),
    .rst_n(rst_n),
    .reserve(issue),
    .reserve_dest(segment[5:1]),
    .reserve_last(final_beat),
    .reserve_keep(keep),
    .space(space),
    .fill(beat_data_valid),
    .fill_data(beat_data),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdest(m_axis_tdest),
    .m_axis_tready(m_axis_tready),
    .segment_sent(segment_sent)
  );

endmodule
