module bank_array
  import surigao_pkg::*;
#(
  // one-word posted-write register in each bank
  parameter bit POSTED_WRITE = 1'b1
) (
  input  logic clk,
  input  logic rst_n,

  // lane writers, granted in the request cycle
  input  logic [LANES-1:0] write_valid,
  input  logic [LANES-1:0][5:0] write_segment,
  input  logic [LANES-1:0][4:0] write_word,
  input  logic [LANES-1:0][127:0] write_data,
  output logic [LANES-1:0] write_grant,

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
  logic [BANKS-1:0][127:0] read_data;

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

  // banks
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
      .beat_valid(beat_valid),
      .beat_half(beat_half),
      .beat_row(beat_row),
      .urgent_row(urgent_row),
      .read_data(read_data[bank])
    );
  end

  // each writer asks one bank
  always_comb begin
    write_grant = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      write_grant |= bank_grant[bank];
    end
  end

  // gather, slot j from bank j or j+4 of channel j
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign beat_data[128*slot +: 128] = half_delay[READ_LATENCY] ? read_data[slot + 4] : read_data[slot];
  end

  assign beat_data_valid = valid_delay[READ_LATENCY];

  // two requests in a row must alternate halves
  always_ff @(posedge clk) begin
    if (rst_n && beat_valid && valid_delay[1]) begin
      assert (beat_half != half_delay[1]);
    end
  end

endmodule
