module bank_sink
  import surigao_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic host_ready,

  input  logic [LANES-1:0] write_valid,
  input  logic [LANES-1:0][5:0] write_segment,
  input  logic [LANES-1:0][4:0] write_word,
  input  logic [LANES-1:0][127:0] write_data,
  output logic [LANES-1:0] write_grant,
  input  logic [LANES-1:0] second_valid,
  input  logic [LANES-1:0][5:0] second_segment,
  input  logic [LANES-1:0][4:0] second_word,
  input  logic [LANES-1:0][127:0] second_data,
  output logic [LANES-1:0] second_grant,

  input  logic flush_valid,
  input  logic [5:0] flush_segment,
  input  logic [5:0] flush_words,
  output logic flush_ready,
  output logic segment_freed,
  output logic [5:0] segment_freed_index
);

  // knobs set by the bench
  int steal_percent;
  int errors;

  logic [127:0] memory [SEGMENTS][SEGMENT_WORDS];
  bit written [SEGMENTS][SEGMENT_WORDS];
  bit closed [SEGMENTS];
  logic [127:0] stream [QUEUES][$];
  int segments_sent;
  int short_segments;
  int pairs_written;
  int pairs_split;

  logic [BANKS-1:0] stolen;
  int priority_start [BANKS];
  bit sending;
  int beats_left;
  int send_segment;

  function automatic void clear();
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      closed[segment] = 0;
      for (int word = 0; word < SEGMENT_WORDS; word++) begin
        written[segment][word] = 0;
      end
    end
    for (int queue = 0; queue < QUEUES; queue++) begin
      stream[queue].delete();
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      priority_start[bank] = 0;
    end
    sending = 0;
    segments_sent = 0;
    short_segments = 0;
    pairs_written = 0;
    pairs_split = 0;
  endfunction

  initial begin
    steal_percent = 0;
    errors = 0;
    clear();
  end

  // One access per bank and cycle: first words in round-robin, then the second word of the writer whose
  // first word won the bank below. A stolen bank stands for a flush read.
  always_comb begin
    int winner [BANKS];
    bit taken [BANKS];
    write_grant = '0;
    second_grant = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      winner[bank] = -1;
      taken[bank] = stolen[bank];
      for (int turn = 0; turn < LANES; turn++) begin
        int writer;
        writer = (priority_start[bank] + turn) % LANES;
        if (write_valid[writer] && int'(write_word[writer][2:0]) == bank && winner[bank] < 0) begin
          winner[bank] = writer;
        end
      end
      if (winner[bank] >= 0 && !taken[bank]) begin
        write_grant[winner[bank]] = 1'b1;
        taken[bank] = 1;
      end else begin
        winner[bank] = -1;
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      int writer;
      writer = winner[(bank + BANKS - 1) % BANKS];
      if (writer >= 0 && !taken[bank] && second_valid[writer] && int'(second_word[writer][2:0]) == bank) begin
        second_grant[writer] = 1'b1;
        taken[bank] = 1;
      end
    end
  end

  assign flush_ready = !sending;

  always @(posedge clk) begin
    segment_freed <= 1'b0;
    if (!rst_n) begin
      clear();
      stolen <= '0;
    end else begin

      // bank writes, the second word only with its first
      for (int writer = 0; writer < LANES; writer++) begin
        if (second_valid[writer] && second_grant[writer]) begin
          if (!(write_valid[writer] && write_grant[writer])) begin
            $error("writer %0d: second word granted without its first", writer);
            errors++;
          end
          if (second_word[writer] != write_word[writer] + 5'd1
              || second_segment[writer] != (write_word[writer] == 5'd31 ? write_segment[writer] ^ 6'd1
                                                                          : write_segment[writer])) begin
            $error("writer %0d: second word %0d of segment %0d does not follow word %0d of segment %0d", writer,
                   second_word[writer], second_segment[writer], write_word[writer], write_segment[writer]);
            errors++;
          end
          pairs_written++;
        end else if (second_valid[writer] && write_valid[writer] && write_grant[writer]) begin
          pairs_split++;
        end
        for (int port = 0; port < 2; port++) begin
          int segment;
          int word;
          logic [127:0] data;
          if (port == 0 ? write_valid[writer] && write_grant[writer] : second_valid[writer] && second_grant[writer]) begin
            segment = port == 0 ? write_segment[writer] : second_segment[writer];
            word = port == 0 ? write_word[writer] : second_word[writer];
            data = port == 0 ? write_data[writer] : second_data[writer];
            if (closed[segment]) begin
              $error("writer %0d: word %0d written into segment %0d before it was sent", writer, word, segment);
              errors++;
            end
            if (written[segment][word]) begin
              $error("writer %0d: word %0d of segment %0d written twice", writer, word, segment);
              errors++;
            end
            memory[segment][word] = data;
            written[segment][word] = 1;
            priority_start[word % BANKS] = (writer + 1) % LANES;
          end
        end
      end

      // closed segment handed over
      if (flush_valid && flush_ready) begin
        int queue;
        queue = flush_segment / 2;
        if (flush_words == 0 || flush_words > SEGMENT_WORDS) begin
          $error("segment %0d flushed with %0d words", flush_segment, flush_words);
          errors++;
        end
        for (int word = 0; word < SEGMENT_WORDS; word++) begin
          if (written[flush_segment][word] != (word < flush_words)) begin
            $error("segment %0d flushed with %0d words, word %0d written %0d", flush_segment, flush_words, word,
                   written[flush_segment][word]);
            errors++;
          end
          if (word < flush_words) begin
            stream[queue].push_back(memory[flush_segment][word]);
          end
          written[flush_segment][word] = 0;
        end
        closed[flush_segment] = 1;
        sending = 1;
        send_segment = flush_segment;
        beats_left = (flush_words + 3) / 4;
        segments_sent++;
        if (flush_words != SEGMENT_WORDS) begin
          short_segments++;
        end
      end else if (sending && host_ready) begin
        beats_left--;
        if (beats_left == 0) begin
          sending = 0;
          closed[send_segment] = 0;
          segment_freed <= 1'b1;
          segment_freed_index <= 6'(send_segment);
        end
      end

      for (int bank = 0; bank < BANKS; bank++) begin
        stolen[bank] <= $urandom_range(99) < steal_percent;
      end
    end
  end

endmodule
