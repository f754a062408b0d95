module bank_port
  import surigao_pkg::*;
#(
  parameter int BANK = 0,
  parameter bit POSTED_WRITE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,

  // lane writers, first words
  input  logic [LANES-1:0] write_valid,
  input  logic [LANES-1:0][5:0] write_segment,
  input  logic [LANES-1:0][4:0] write_word,
  input  logic [LANES-1:0][127:0] write_data,
  output logic [LANES-1:0] write_grant,

  // lane writers, second words of a pair
  input  logic [LANES-1:0] second_valid,
  input  logic [LANES-1:0][5:0] second_segment,
  input  logic [LANES-1:0][4:0] second_word,
  input  logic [LANES-1:0][127:0] second_data,
  output logic [LANES-1:0] second_grant,

  // first-word winner of this bank and of the bank below
  output logic [LANES-1:0] first_pick,
  output logic [1:0] first_pick_lane,
  output logic first_accepted,
  input  logic [LANES-1:0] previous_pick,
  input  logic [1:0] previous_pick_lane,
  input  logic previous_accepted,

  // flush beat in its request cycle, row of the urgent read one cycle later
  input  logic beat_valid,
  input  logic beat_half,
  input  logic [7:0] beat_row,
  input  logic [7:0] urgent_row,

  output logic [127:0] read_data
);

  localparam logic [2:0] BANK_INDEX = 3'(BANK);
  localparam logic HALF = BANK_INDEX[2];
  localparam logic POSTED = POSTED_WRITE != 0;

  logic [LANES-1:0] request;
  logic wanted;
  logic [1:0] pointer;
  logic [LANES-1:0] first;
  logic [LANES-1:0] runner_up;
  logic [1:0] first_lane;
  logic [1:0] runner_up_lane;
  logic runner_up_found;
  logic [LANES-1:0] posted_pick;
  logic [7:0] first_row;
  logic [7:0] posted_row_next;
  logic [127:0] first_data;
  logic [127:0] posted_data_next;
  logic [LANES-1:0] second_request;
  logic [LANES-1:0] second_candidate;
  logic [7:0] second_row;
  logic [127:0] second_data_picked;
  logic urgent;
  logic in_half;
  logic first_granted;
  logic runner_up_granted;
  logic second_free;
  logic second_direct;
  logic drain;
  logic direct;
  logic to_posted;
  logic posted_valid;
  logic [7:0] posted_row;
  logic [127:0] posted_data;
  logic write;
  logic enable;
  logic [7:0] row;
  logic [127:0] data;
  logic [127:0] macro_data;
  logic read_pending;
  logic reset_seen;

  // request decode
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      request[lane] = write_valid[lane] && write_word[lane][2:0] == BANK_INDEX;
      second_request[lane] = second_valid[lane] && second_word[lane][2:0] == BANK_INDEX;
    end
  end

  assign wanted = |request;

  // round robin, first and runner-up requester from the pointer on
  always_comb begin
    logic found;
    found = 1'b0;
    runner_up_found = 1'b0;
    first = '0;
    runner_up = '0;
    first_lane = '0;
    runner_up_lane = '0;
    for (int offset = 0; offset < LANES; offset++) begin
      if (request[(int'(pointer) + offset) % LANES]) begin
        if (!found) begin
          found = 1'b1;
          first[(int'(pointer) + offset) % LANES] = 1'b1;
          first_lane = 2'((int'(pointer) + offset) % LANES);
        end else if (!runner_up_found) begin
          runner_up_found = 1'b1;
          runner_up[(int'(pointer) + offset) % LANES] = 1'b1;
          runner_up_lane = 2'((int'(pointer) + offset) % LANES);
        end
      end
    end
  end

  // A second word w+1 lands here only when its first word w won the bank
  // below. That bank grants one first word from the macro, so at most one
  // writer qualifies and no second arbiter is needed. The candidate comes
  // from the lower bank's pick, which settles with this bank's own, and its
  // grant waits only for the lower bank's acceptance.
  assign second_candidate = previous_pick & second_request;

  // crossbar, to the macro and to the posted register
  always_comb begin
    first_row = '0;
    posted_row_next = '0;
    second_row = '0;
    first_data = '0;
    posted_data_next = '0;
    second_data_picked = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      first_row |= first[lane] ? {write_segment[lane], write_word[lane][4:3]} : '0;
      posted_row_next |= posted_pick[lane] ? {write_segment[lane], write_word[lane][4:3]} : '0;
      second_row |= previous_pick[lane] ? {second_segment[lane], second_word[lane][4:3]} : '0;
      first_data |= first[lane] ? write_data[lane] : '0;
      posted_data_next |= posted_pick[lane] ? write_data[lane] : '0;
      second_data_picked |= previous_pick[lane] ? second_data[lane] : '0;
    end
  end

  // priority: urgent read, posted word, first word, second word, early read,
  // and a first word refused the macro takes the posted register when it is
  // free. Second words never use the posted register.
  assign in_half = beat_valid && beat_half == HALF;
  assign drain = !urgent && posted_valid;
  assign direct = !urgent && !posted_valid && wanted;
  assign first_granted = wanted && (!urgent || (POSTED && !posted_valid));
  assign runner_up_granted = POSTED && direct && runner_up_found;
  assign to_posted = POSTED && ((first_granted && !direct) || runner_up_granted);
  assign posted_pick = runner_up_granted ? runner_up : first;
  assign second_free = !urgent && !posted_valid && !wanted;
  assign second_direct = second_free && previous_accepted && second_candidate != '0;
  assign write_grant = (first_granted ? first : '0) | (runner_up_granted ? runner_up : '0);
  assign second_grant = second_direct ? second_candidate : '0;
  assign write = drain || direct || second_direct;
  assign enable = urgent || write || in_half;
  assign data = drain ? posted_data : (wanted ? first_data : second_data_picked);

  assign first_pick = first;
  assign first_pick_lane = first_lane;
  assign first_accepted = first_granted;

  always_comb begin
    if (urgent) begin
      row = urgent_row;
    end else if (drain) begin
      row = posted_row;
    end else if (direct) begin
      row = first_row;
    end else if (second_direct) begin
      row = second_row;
    end else begin
      row = beat_row;
    end
  end

  // the pointer, the urgent flag and the posted register close the grant
  // loop, so keep them out of clock gating because an enable setup would not
  // fit in the cycle
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      urgent <= 1'b0;
      posted_valid <= 1'b0;
    end else begin
      if (runner_up_granted) begin
        pointer <= runner_up_lane + 2'd1;
      end else if (first_granted) begin
        pointer <= first_lane + 2'd1;
      end else if (second_direct) begin
        pointer <= previous_pick_lane + 2'd1;
      end
      urgent <= in_half && (wanted || posted_valid || second_direct);
      posted_valid <= POSTED && (to_posted || (posted_valid && !drain));
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (to_posted) begin
      posted_row <= posted_row_next;
      posted_data <= posted_data_next;
    end
  end

  bank_ram ram (
    .clk(clk),
    .enable(enable),
    .write(write),
    .row(row),
    .write_data(data),
    .read_data(macro_data)
  );

  // loaded only after a read, because the macro need not hold rd_out through
  // writes or idle cycles (a beat that lost the bank to a writer loads a stale
  // word first and its urgent read replaces it)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= urgent || in_half;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

  // checks, from the first reset on
  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // a segment is flushed only after its last word is accepted, and a posted
  // word drains before the first read of its bank, so reads need no bypass
  posted_not_read: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    urgent && posted_valid |-> posted_row != urgent_row);

  second_single: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (second_candidate & (second_candidate - 1'b1)) == '0);

endmodule
