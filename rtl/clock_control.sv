module clock_control #(
  parameter int WAIT_CYCLES = 16
) (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk
);

  typedef enum logic [1:0] {
    IDLE,
    WAITING,
    PULSING
  } state_t;

  localparam int COUNT_BITS = $clog2(WAIT_CYCLES);
  localparam logic [COUNT_BITS-1:0] LAST_WAIT = COUNT_BITS'(WAIT_CYCLES - 1);
  localparam logic [COUNT_BITS-1:0] LAST_PULSE = COUNT_BITS'(1);

  state_t state;
  logic [COUNT_BITS-1:0] count;
  logic scan_en_seen;
  logic pulse_enable;
  logic scan_enable;
  logic capture_pulses;
  logic scan_pulses;

  // capture sequence on the functional clock
  sync_cell scan_en_sync (
    .clk(functional_clk),
    .d(scan_en),
    .q(scan_en_seen)
  );

  // wait 16 own cycles after scan_en falls before the launch pulse. scan_en
  // is timed in shift to settle within one scan_clk period (10 ns) of the
  // scan_clk edge that launches it, and 16 core cycles take 15.1 ns, not
  // counting the synchronizer.
  always_ff @(posedge functional_clk) begin
    if (!test_mode) begin
      state <= IDLE;
      count <= '0;
      pulse_enable <= 1'b0;
    end else if (scan_en_seen) begin
      state <= WAITING;
      count <= '0;
      pulse_enable <= 1'b0;
    end else begin
      case (state)
        WAITING: begin
          count <= count + 1'b1;
          if (count == LAST_WAIT) begin
            state <= PULSING;
            count <= '0;
            pulse_enable <= 1'b1;
          end
        end
        PULSING: begin
          count <= count + 1'b1;
          if (count == LAST_PULSE) begin
            state <= IDLE;
            pulse_enable <= 1'b0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // scan_en alone would hold the scan gate enable at a constant 1 in shift,
  // and the timer then passes no edge through the gate. the enable therefore
  // also takes a flop that samples scan_en on the falling edge of scan_clk.
  always_ff @(negedge scan_clk) begin
    scan_enable <= scan_en;
  end

  // the gate latches open only while their clocks are low. scan_en takes
  // both enables directly as well, so the two gates are never open together
  // and each mode sees exactly one clock through them.
  clock_gate capture_gate (
    .clk(functional_clk),
    .enable(pulse_enable && !scan_en),
    .test_enable(1'b0),
    .gated_clk(capture_pulses)
  );

  clock_gate scan_gate (
    .clk(scan_clk),
    .enable(scan_enable && scan_en),
    .test_enable(1'b0),
    .gated_clk(scan_pulses)
  );

  // test_mode is static in every mode
  clock_select output_select (
    .functional_clk(functional_clk),
    .capture_clk(capture_pulses),
    .scan_clk(scan_pulses),
    .test_mode(test_mode),
    .clk(clk)
  );

endmodule
