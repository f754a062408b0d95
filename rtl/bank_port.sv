module bank_port
  import surigao_pkg::*;
#(
  parameter int BANK = 0,
  parameter bit POSTED_WRITE = 1'b1
) (
  input  logic clk,
  input  logic rst_n,

  // lane writers
  input  logic [LANES-1:0] write_valid,
  input  logic [LANES-1:0][5:0] write_segment,
  input  logic [LANES-1:0][4:0] write_word,
  input  logic [LANES-1:0][127:0] write_data,
  output logic [LANES-1:0] write_grant,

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
  logic [LANES-1:0] second;
  logic [1:0] first_lane;
  logic [1:0] second_lane;
  logic second_found;
  logic [LANES-1:0] posted_pick;
  logic [7:0] first_row;
  logic [7:0] posted_row_next;
  logic [127:0] first_data;
  logic [127:0] posted_data_next;
  logic urgent;
  logic in_half;
  logic first_granted;
  logic second_granted;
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

  // request decode
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      request[lane] = write_valid[lane] && write_word[lane][2:0] == BANK_INDEX;
    end
  end

  assign wanted = |request;

  // round robin, first and second requester from the pointer on
  always_comb begin
    logic found;
    found = 1'b0;
    second_found = 1'b0;
    first = '0;
    second = '0;
    first_lane = '0;
    second_lane = '0;
    for (int offset = 0; offset < LANES; offset++) begin
      if (request[(int'(pointer) + offset) % LANES]) begin
        if (!found) begin
          found = 1'b1;
          first[(int'(pointer) + offset) % LANES] = 1'b1;
          first_lane = 2'((int'(pointer) + offset) % LANES);
        end else if (!second_found) begin
          second_found = 1'b1;
          second[(int'(pointer) + offset) % LANES] = 1'b1;
          second_lane = 2'((int'(pointer) + offset) % LANES);
        end
      end
    end
  end

  // crossbar, to the macro and to the posted register
  always_comb begin
    first_row = '0;
    posted_row_next = '0;
    first_data = '0;
    posted_data_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      first_row |= first[lane] ? {write_segment[lane], write_word[lane][4:3]} : '0;
      posted_row_next |= posted_pick[lane] ? {write_segment[lane], write_word[lane][4:3]} : '0;
      first_data |= first[lane] ? write_data[lane] : '0;
      posted_data_next |= posted_pick[lane] ? write_data[lane] : '0;
    end
  end

  // priority: urgent read, posted word, writer, early read, and a writer
  // refused the macro takes the posted register when it is free
  assign in_half = beat_valid && beat_half == HALF;
  assign drain = !urgent && posted_valid;
  assign direct = !urgent && !posted_valid && wanted;
  assign first_granted = wanted && (!urgent || (POSTED && !posted_valid));
  assign second_granted = POSTED && direct && second_found;
  assign to_posted = POSTED && ((first_granted && !direct) || second_granted);
  assign posted_pick = second_granted ? second : first;
  assign write_grant = (first_granted ? first : '0) | (second_granted ? second : '0);
  assign write = drain || direct;
  assign enable = urgent || write || in_half;
  assign data = drain ? posted_data : first_data;

  always_comb begin
    if (urgent) begin
      row = urgent_row;
    end else if (drain) begin
      row = posted_row;
    end else if (direct) begin
      row = first_row;
    end else begin
      row = beat_row;
    end
  end

  // the pointer, the urgent flag and the posted register close the grant
  // loop, so keep them out of clock gating because an enable setup would not
  // fit in the cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      urgent <= 1'b0;
      posted_valid <= 1'b0;
    end else begin
      if (second_granted) begin
        pointer <= second_lane + 2'd1;
      end else if (first_granted) begin
        pointer <= first_lane + 2'd1;
      end
      urgent <= in_half && (wanted || posted_valid);
      posted_valid <= POSTED && (to_posted || (posted_valid && !drain));
    end
  end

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

  // a segment is flushed only after its last word is accepted, and a posted
  // word drains before the first read of its bank, so reads need no bypass
  always_ff @(posedge clk) begin
    if (rst_n && urgent && posted_valid) begin
      assert (posted_row != urgent_row);
    end
  end

endmodule
