module flush_handshake (
  // rx side
  input  logic rx_clk,
  input  logic rx_rst_n,
  input  logic rx_enable,
  output logic rx_accept,
  output logic rx_clear,

  // core side
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic core_enable,
  input  logic core_drained,
  output logic core_run,
  output logic core_run_status,
  output logic core_clear
);

  typedef enum logic [2:0] {
    RX_FLUSH,
    RX_SETTLE,
    RX_ACKNOWLEDGE,
    RX_JOIN,
    RX_RUN
  } rx_state_t;

  typedef enum logic [1:0] {
    CORE_DRAIN,
    CORE_CLEARED,
    CORE_RELEASE,
    CORE_RUN
  } core_state_t;

  rx_state_t rx_state;
  logic [1:0] settle_count;
  logic rx_flushing;
  logic rx_acknowledge;
  logic flushing_target;
  logic acknowledge_target;
  logic cleared_generation;
  logic [1:0] since_clear;
  logic settled;
  logic rx_generation;
  logic request_seen;
  logic generation_seen;

  core_state_t core_state;
  logic [2:0] dwell_count;
  logic core_request;
  logic core_generation;
  logic rx_stopped;
  logic rx_current;
  logic clear_ready;
  logic acknowledge_used;
  logic flushing_seen;
  logic acknowledge_seen;
  logic rx_generation_seen;

  // crossings
  sync_cell request_sync (
    .clk(rx_clk),
    .d(core_request),
    .q(request_seen)
  );

  sync_cell generation_sync (
    .clk(rx_clk),
    .d(core_generation),
    .q(generation_seen)
  );

  sync_cell rx_generation_sync (
    .clk(core_clk),
    .d(rx_generation),
    .q(rx_generation_seen)
  );

  sync_cell flushing_sync (
    .clk(core_clk),
    .d(rx_flushing),
    .q(flushing_seen)
  );

  sync_cell acknowledge_sync (
    .clk(core_clk),
    .d(rx_acknowledge),
    .q(acknowledge_seen)
  );

  // rx side
  // The core side toggles its generation once it has taken the counts and
  // cleared its own pointers. The rx side clears once for each toggle, in
  // any state, and the core side runs again only after RX_JOIN, which waits
  // for that clear. A reset loads the generation without clearing, unless a
  // clear is due anyway. The generation goes back, and the acknowledge
  // rises, three cycles after the last clear, once the cleared Gray
  // registers have settled.
  assign rx_clear = generation_seen != cleared_generation;
  assign rx_accept = rx_rst_n && rx_enable && !request_seen && rx_state == RX_RUN;
  assign settled = since_clear == 2'd3 && !rx_clear;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n || rx_clear) begin
      cleared_generation <= generation_seen;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n || rx_clear) begin
      since_clear <= '0;
    end else if (since_clear != 2'd3) begin
      since_clear <= since_clear + 2'd1;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (settled) begin
      rx_generation <= cleared_generation;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      rx_state <= RX_FLUSH;
    end else begin
      case (rx_state)
        RX_FLUSH: begin
          if (request_seen) begin
            rx_state <= RX_SETTLE;
          end
        end
        RX_SETTLE: begin
          if (settle_count == 2'd2 && settled) begin
            rx_state <= RX_ACKNOWLEDGE;
          end
        end
        RX_ACKNOWLEDGE: begin
          if (!request_seen && rx_enable && settled) begin
            rx_state <= RX_JOIN;
          end
        end
        RX_JOIN: begin
          if (settle_count == 2'd2 && settled) begin
            rx_state <= RX_RUN;
          end
        end
        default: begin
          if (request_seen || !rx_enable) begin
            rx_state <= RX_FLUSH;
          end
        end
      endcase
    end
  end

  // RX_SETTLE and RX_JOIN hold three cycles, so the Gray registers have
  // settled before the core side sees the next state
  always_ff @(posedge rx_clk) begin
    if (rx_state == RX_SETTLE || rx_state == RX_JOIN) begin
      settle_count <= settle_count + {1'b0, settle_count != 2'd2};
    end else begin
      settle_count <= '0;
    end
  end

  // state to the core side: RX_RUN 00, RX_FLUSH and RX_SETTLE 10,
  // RX_ACKNOWLEDGE 11, RX_JOIN 01 (flushing, acknowledge). Every step but a
  // reset in RX_JOIN changes one bit, and the 00 or 11 that reset can show
  // is harmless, since the rx side has cleared and admitted nothing since.
  assign flushing_target = rx_state == RX_FLUSH || rx_state == RX_SETTLE || rx_state == RX_ACKNOWLEDGE;
  assign acknowledge_target = rx_state == RX_ACKNOWLEDGE || rx_state == RX_JOIN;

  always_ff @(posedge rx_clk) begin
    rx_flushing <= flushing_target;
    rx_acknowledge <= acknowledge_target;
  end

  // core side
  // A clear needs the acknowledge and the rx side cleared for every earlier
  // clear. An acknowledge is used for one clear only. Back in CORE_DRAIN
  // before the acknowledge is seen to fall, the rx side may already run, and
  // a second clear would drop what it admits meanwhile.
  assign rx_stopped = flushing_seen && acknowledge_seen;
  assign rx_current = rx_generation_seen == core_generation;
  assign clear_ready = core_state == CORE_DRAIN && core_drained && rx_stopped && rx_current && !acknowledge_used;
  assign core_run = core_rst_n && core_enable && core_state == CORE_RUN;

  // The status port takes a register copy of the decode. Two state bits change together on the
  // step from CORE_CLEARED to CORE_RELEASE, and the decode of them must not reach a synchronizer.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_run_status <= 1'b0;
    end else begin
      core_run_status <= core_run;
    end
  end

  // the clear is a register, one cycle into CORE_CLEARED, because it reaches
  // most of the core side
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_clear <= 1'b0;
    end else begin
      core_clear <= clear_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_DRAIN;
      core_request <= 1'b1;
    end else begin
      case (core_state)
        CORE_DRAIN: begin
          if (core_drained && rx_stopped && (rx_current || acknowledge_used)) begin
            core_state <= CORE_CLEARED;
          end
        end
        CORE_CLEARED: begin
          if (!acknowledge_seen) begin
            core_state <= CORE_DRAIN;
          end else if (dwell_count == 3'd7 && core_enable) begin
            core_state <= CORE_RELEASE;
            core_request <= 1'b0;
          end
        end
        CORE_RELEASE: begin
          if (!core_enable || (flushing_seen && !acknowledge_seen)) begin
            core_state <= CORE_DRAIN;
            core_request <= 1'b1;
          end else if (!flushing_seen && !acknowledge_seen) begin
            core_state <= CORE_RUN;
          end
        end
        default: begin
          if (!core_enable || flushing_seen) begin
            core_state <= CORE_DRAIN;
            core_request <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !rx_stopped) begin
      acknowledge_used <= 1'b0;
    end else if (clear_ready) begin
      acknowledge_used <= 1'b1;
    end
  end

  // the request is held eight cycles after a clear, so the rx side sees the
  // cleared read pointer before the request falls
  always_ff @(posedge core_clk) begin
    if (core_state != CORE_CLEARED) begin
      dwell_count <= '0;
    end else if (dwell_count != 3'd7) begin
      dwell_count <= dwell_count + 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_generation <= 1'b0;
    end else if (core_clear) begin
      core_generation <= !core_generation;
    end
  end

endmodule
