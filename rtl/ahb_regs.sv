module ahb_regs
  import surigao_pkg::*;
#(
  parameter int RX_COUNTERS = 3 * LANES,
  parameter int CORE_COUNTERS = 2 * LANES + 2
) (
  input  logic clk,
  input  logic rst_n,

  // ahb-lite slave
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic [31:0] hrdata,
  output logic hreadyout,
  output logic hresp,

  // configuration toward the mirrors
  output logic [LANES-1:0] control_next,
  output logic [319:0] key_next,
  output logic [19:0] timeout_next,

  // status, already synchronized
  input  logic [LANES-1:0] lane_active,
  input  logic [LANES-1:0] lane_flushing,
  input  logic core_in_reset,
  input  logic rx_in_reset,
  input  logic table_ready,

  // indirection table access
  input  logic table_idle,
  output logic table_start,
  output logic table_write,
  output logic [7:0] table_index,
  output logic [31:0] table_write_data,
  input  logic [31:0] table_read_data,

  // counter snapshot
  output logic snapshot_start,
  input  logic snapshot_busy,
  input  logic snapshot_valid,
  input  logic [RX_COUNTERS-1:0][31:0] rx_counts,
  input  logic [CORE_COUNTERS-1:0][31:0] core_counts
);

  localparam logic [31:0] ID = 32'h5352_5301;
  localparam logic [19:0] TIMEOUT_RESET = 20'h00400;
  localparam logic [31:0] TABLE_MASK = 32'h1f1f_1f1f;
  localparam logic [319:0] KEY_RESET = {
    32'h6d5a56da, 32'h255b0ec2, 32'h4167253d, 32'h43a38fb0, 32'hd0ca2bcb,
    32'hae7b30b4, 32'h77cb2da3, 32'h8030f20c, 32'h6a42b73b, 32'hbeac01fa
  };

  // word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_TIMEOUT = 10'h003;
  localparam logic [9:0] ADDRESS_SNAPSHOT = 10'h004;
  localparam logic [9:0] ADDRESS_LANE_COUNTERS = 10'h008;
  localparam logic [9:0] ADDRESS_DISCARDED = 10'h018;
  localparam logic [9:0] ADDRESS_SEGMENTS = 10'h01c;
  localparam logic [9:0] ADDRESS_TIMEOUTS = 10'h01d;
  localparam logic [9:0] ADDRESS_KEY = 10'h020;

  typedef enum logic [2:0] {
    IDLE,
    ERROR,
    TABLE_START,
    TABLE_WAIT,
    COUNTER_WAIT
  } state_t;

  state_t state;
  logic [9:0] data_word;
  logic data_write;
  logic register_write;

  logic [LANES-1:0] control;
  logic [19:0] timeout;
  logic [319:0] key;

  logic address_phase;
  logic [9:0] address_word;
  logic size_error;
  logic table_access;
  logic counter_access;
  logic snapshot_busy_next;

  logic [9:0] read_word;
  logic [31:0] read_value;
  logic [1:0] counter_lane;
  logic [3:0] rx_index;
  logic [31:0] counter_value;
  logic [31:0] status_value;

  // address phase decode
  assign address_phase = hsel && hready && htrans[1];
  assign address_word = haddr[11:2];
  assign size_error = hsize != 3'b010;
  assign table_access = haddr[11:10] == 2'b01;
  assign counter_access = address_word >= ADDRESS_LANE_COUNTERS && address_word <= ADDRESS_TIMEOUTS;

  // register writes, one data phase cycle after the address phase
  always_comb begin
    control_next = control;
    timeout_next = timeout;
    key_next = key;
    snapshot_start = 1'b0;
    if (register_write) begin
      if (data_word == ADDRESS_CONTROL)
        control_next = hwdata[LANES-1:0];
      if (data_word == ADDRESS_TIMEOUT)
        timeout_next = hwdata[19:0];
      if (data_word == ADDRESS_SNAPSHOT)
        snapshot_start = hwdata[0];
      for (int word = 0; word < 10; word++) begin
        if (data_word == ADDRESS_KEY + 10'(word))
          key_next[319 - 32 * word -: 32] = hwdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= '0;
      timeout <= TIMEOUT_RESET;
      key <= KEY_RESET;
    end else begin
      control <= control_next;
      timeout <= timeout_next;
      key <= key_next;
    end
  end

  // reads see the value that a write in the same cycle leaves, because the
  // read of the next transfer is registered while that write completes.
  assign snapshot_busy_next = snapshot_busy || snapshot_start;
  assign read_word = state == COUNTER_WAIT ? data_word : address_word;

  assign status_value = {
    13'd0, table_ready, rx_in_reset, core_in_reset,
    4'd0, lane_flushing,
    4'd0, lane_active
  };

  // lane N counters start at word 8 + 4N
  assign counter_lane = read_word[3:2] - 2'd2;
  assign rx_index = 4'(3 * counter_lane) + 4'(read_word[1:0]);

  always_comb begin
    counter_value = '0;
    if (read_word < ADDRESS_DISCARDED) begin
      if (read_word[1:0] == 2'd3)
        counter_value = core_counts[counter_lane];
      else
        counter_value = rx_counts[rx_index];
    end else if (read_word < ADDRESS_SEGMENTS) begin
      counter_value = core_counts[LANES + int'(read_word[1:0])];
    end else if (read_word == ADDRESS_SEGMENTS) begin
      counter_value = core_counts[2 * LANES];
    end else begin
      counter_value = core_counts[2 * LANES + 1];
    end
  end

  always_comb begin
    read_value = '0;
    if (read_word == ADDRESS_ID)
      read_value = ID;
    if (read_word == ADDRESS_CONTROL)
      read_value = 32'(control_next);
    if (read_word == ADDRESS_STATUS)
      read_value = status_value;
    if (read_word == ADDRESS_TIMEOUT)
      read_value = 32'(timeout_next);
    if (read_word == ADDRESS_SNAPSHOT)
      read_value = 32'(snapshot_busy_next);
    if (read_word >= ADDRESS_LANE_COUNTERS && read_word <= ADDRESS_TIMEOUTS && snapshot_valid)
      read_value = counter_value;
    for (int word = 0; word < 10; word++) begin
      if (read_word == ADDRESS_KEY + 10'(word))
        read_value = key_next[319 - 32 * word -: 32];
    end
  end

  // table access
  assign table_start = state == TABLE_START && table_idle;
  assign table_write = data_write;
  assign table_index = data_word[7:0];
  assign table_write_data = hwdata;

  // transfer sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      register_write <= 1'b0;
      data_word <= '0;
      data_write <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          register_write <= 1'b0;
          hresp <= 1'b0;
          if (address_phase) begin
            data_word <= address_word;
            data_write <= hwrite;
            if (size_error || (table_access && (core_in_reset || !table_ready))) begin
              state <= ERROR;
              hreadyout <= 1'b0;
              hresp <= 1'b1;
            end else if (table_access) begin
              state <= TABLE_START;
              hreadyout <= 1'b0;
            end else if (hwrite) begin
              register_write <= 1'b1;
            end else if (counter_access && snapshot_busy_next) begin
              state <= COUNTER_WAIT;
              hreadyout <= 1'b0;
            end else begin
              hrdata <= read_value;
            end
          end
        end
        ERROR: begin
          state <= IDLE;
          hreadyout <= 1'b1;
        end
        TABLE_START: begin
          if (table_idle)
            state <= TABLE_WAIT;
        end
        TABLE_WAIT: begin
          if (table_idle) begin
            state <= IDLE;
            hreadyout <= 1'b1;
            hrdata <= table_read_data & TABLE_MASK;
          end
        end
        COUNTER_WAIT: begin
          if (!snapshot_busy) begin
            state <= IDLE;
            hreadyout <= 1'b1;
            hrdata <= read_value;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
