module bank_array
  import surigao_pkg::*;
#(
  // One-word posted-write register in each bank. It stays off: it costs about 5,000 cells, and it
  // lets bank 7 accept two words 31 in one cycle, which queue_state does not take.
  parameter bit POSTED_WRITE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,

  // lane writers, granted in the request cycle
  input  logic [LANES-1:0] write_valid,
  input  logic [LANES-1:0][5:0] write_segment,
  input  logic [LANES-1:0][4:0] write_word,
  input  logic [LANES-1:0][127:0] write_data,
  output logic [LANES-1:0] write_grant,

  // second word of each writer's pair, granted only with its first word
  input  logic [LANES-1:0] second_valid,
  input  logic [LANES-1:0][5:0] second_segment,
  input  logic [LANES-1:0][4:0] second_word,
  input  logic [LANES-1:0][127:0] second_data,
  output logic [LANES-1:0] second_grant,

  // flush beats, beat_data_valid three cycles after beat_valid
  input  logic beat_valid,
  input  logic [5:0] beat_segment,
  input  logic [2:0] beat_index,
  output logic beat_data_valid,
  output logic [511:0] beat_data
);

  localparam int READ_LATENCY = 3;

  logic beat_half;
  logic [7:0] beat_row;
  logic [7:0] urgent_row;
  logic [READ_LATENCY:1] valid_delay;
  logic [READ_LATENCY:1] half_delay;
  logic [BANKS-1:0][LANES-1:0] bank_grant;
  logic [BANKS-1:0][LANES-1:0] bank_second_grant;
  logic [BANKS-1:0][LANES-1:0] first_pick;
  logic [BANKS-1:0][1:0] first_pick_lane;
  logic [BANKS-1:0] first_accepted;
  logic [BANKS-1:0][127:0] read_data;
  logic reset_seen;

  assign beat_half = beat_index[0];
  assign beat_row = {beat_segment, beat_index[2:1]};

  always_ff @(posedge clk) begin
    urgent_row <= beat_row;
    half_delay <= {half_delay[READ_LATENCY-1:1], beat_half};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[READ_LATENCY-1:1], beat_valid};
    end
  end

  // banks, each told the first-word winner of the bank below
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    bank_port #(
      .BANK(bank),
      .POSTED_WRITE(POSTED_WRITE)
    ) port (
      .clk(clk),
      .rst_n(rst_n),
      .write_valid(write_valid),
      .write_segment(write_segment),
      .write_word(write_word),
      .write_data(write_data),
      .write_grant(bank_grant[bank]),
      .second_valid(second_valid),
      .second_segment(second_segment),
      .second_word(second_word),
      .second_data(second_data),
      .second_grant(bank_second_grant[bank]),
      .first_pick(first_pick[bank]),
      .first_pick_lane(first_pick_lane[bank]),
      .first_accepted(first_accepted[bank]),
      .previous_pick(first_pick[(bank + BANKS - 1) % BANKS]),
      .previous_pick_lane(first_pick_lane[(bank + BANKS - 1) % BANKS]),
      .previous_accepted(first_accepted[(bank + BANKS - 1) % BANKS]),
      .beat_valid(beat_valid),
      .beat_half(beat_half),
      .beat_row(beat_row),
      .urgent_row(urgent_row),
      .read_data(read_data[bank])
    );
  end

  // each writer asks one bank per port
  always_comb begin
    write_grant = '0;
    second_grant = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      write_grant |= bank_grant[bank];
      second_grant |= bank_second_grant[bank];
    end
  end

  // gather, slot j from bank j or j+4 of channel j
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign beat_data[128*slot +: 128] = half_delay[READ_LATENCY] ? read_data[slot + 4] : read_data[slot];
  end

  assign beat_data_valid = valid_delay[READ_LATENCY];

  // checks, from the first reset on
  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // two requests in a row must alternate halves
  halves_alternate: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    beat_valid && valid_delay[1] |-> beat_half != half_delay[1]);

  second_with_first: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (second_grant & ~(write_grant & write_valid)) == '0);

endmodule
