module order_lookup
  import surigao_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // lane slots
  input  logic [LANES-1:0] lane_active,
  input  logic [LANES-1:0] head_valid,
  input  logic [LANES-1:0] head_described,
  input  logic [LANES-1:0][9:0] head_hash,
  input  logic [LANES-1:0] next_valid,
  input  logic [LANES-1:0] next_described,
  input  logic [LANES-1:0][9:0] next_hash,
  input  logic [LANES-1:0] last_described,
  input  logic [LANES-1:0][9:0] last_hash,
  input  logic [LANES-1:0] head_leaving,
  output logic [LANES-1:0][4:0] head_queue,
  output logic [LANES-1:0] head_known,
  output logic [LANES-1:0][4:0] next_queue,
  output logic [LANES-1:0] next_known,

  // register access
  input  logic table_request,
  input  logic table_write,
  input  logic [7:0] table_index,
  input  logic [31:0] table_write_data,
  output logic table_done,
  output logic [31:0] table_read_data,
  output logic table_ready
);

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_READ,
    ACCESS_CAPTURE,
    ACCESS_WRITE
  } access_state_t;

  logic filling;
  logic [6:0] fill_address;
  logic [63:0] fill_data;

  logic lookup_go;
  logic [1:0] lookup_slot;
  logic [1:0] lookup_lane;
  logic [9:0] lookup_hash;

  logic result_valid;
  logic [1:0] result_slot;
  logic [LANES-1:0][4:0] last_queue;
  logic [LANES-1:0] last_known;
  logic [1:0] result_lane;
  logic [2:0] result_byte;
  logic [4:0] result_queue;

  access_state_t access_state;
  logic request_last;
  logic access_write;
  logic [7:0] access_index;
  logic [31:0] access_data;
  logic [63:0] merged_word;
  logic port_free;
  logic access_go;

  logic ram_enable;
  logic ram_write;
  logic [6:0] ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;

  // reset fill, entry e holds e mod 32
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      fill_data[8*k +: 8] = {3'b000, fill_address[1:0], 3'(k)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= 1'b1;
      fill_address <= '0;
      table_ready <= 1'b0;
    end else if (filling) begin
      fill_address <= fill_address + 7'd1;
      if (fill_address == 7'd127) begin
        filling <= 1'b0;
        table_ready <= 1'b1;
      end
    end
  end

  // lookup choice, head slots first and the third slot last
  always_comb begin
    lookup_go = 1'b0;
    lookup_slot = '0;
    lookup_lane = '0;
    lookup_hash = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_active[lane] && last_described[lane] && !last_known[lane]
          && !(result_valid && result_lane == 2'(lane) && result_slot == 2'd2)) begin
        lookup_go = 1'b1;
        lookup_slot = 2'd2;
        lookup_lane = 2'(lane);
        lookup_hash = last_hash[lane];
      end
    end
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_active[lane] && next_valid[lane] && next_described[lane] && !next_known[lane]
          && !(result_valid && result_lane == 2'(lane) && result_slot == 2'd1)) begin
        lookup_go = 1'b1;
        lookup_slot = 2'd1;
        lookup_lane = 2'(lane);
        lookup_hash = next_hash[lane];
      end
    end
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_active[lane] && head_valid[lane] && head_described[lane] && !head_known[lane] && !head_leaving[lane]
          && !(result_valid && result_lane == 2'(lane) && result_slot == 2'd0)) begin
        lookup_go = 1'b1;
        lookup_slot = 2'd0;
        lookup_lane = 2'(lane);
        lookup_hash = head_hash[lane];
      end
    end
    lookup_go = lookup_go && table_ready;
  end

  // register access takes the port when no lookup wants it
  assign port_free = table_ready && !lookup_go;
  assign access_go = port_free && (access_state == ACCESS_READ || access_state == ACCESS_WRITE);

  always_comb begin
    ram_enable = filling || lookup_go || access_go;
    ram_write = filling || (access_go && access_state == ACCESS_WRITE);
    ram_address = lookup_hash[9:3];
    ram_write_data = merged_word;
    if (filling) begin
      ram_address = fill_address;
      ram_write_data = fill_data;
    end else if (!lookup_go) begin
      ram_address = access_index[7:1];
    end
  end

  table_ram ram (
    .clk(clk),
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_address),
    .write_data(ram_write_data),
    .read_data(ram_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= lookup_go;
    end
    result_slot <= lookup_slot - 2'(head_leaving[lookup_lane] && lookup_slot != 2'd0);
    result_lane <= lookup_lane;
    result_byte <= lookup_hash[2:0];
  end

  assign result_queue = ram_read_data[8*result_byte +: 5];

  // slot queues. A result names the slot its frame is in when it arrives, and follows the frame up
  // when the head leaves in that cycle.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic arrived_head;
      logic arrived_next;
      logic arrived_last;
      arrived_head = result_valid && result_lane == 2'(lane) && result_slot == 2'd0;
      arrived_next = result_valid && result_lane == 2'(lane) && result_slot == 2'd1;
      arrived_last = result_valid && result_lane == 2'(lane) && result_slot == 2'd2;
      if (!rst_n || !lane_active[lane]) begin
        head_known[lane] <= 1'b0;
        next_known[lane] <= 1'b0;
        last_known[lane] <= 1'b0;
      end else if (head_leaving[lane]) begin
        last_known[lane] <= 1'b0;
        if (arrived_next) begin
          head_known[lane] <= next_valid[lane];
          head_queue[lane] <= result_queue;
        end else begin
          head_known[lane] <= next_valid[lane] && next_known[lane];
          head_queue[lane] <= next_queue[lane];
        end
        if (arrived_last) begin
          next_known[lane] <= last_described[lane];
          next_queue[lane] <= result_queue;
        end else begin
          next_known[lane] <= last_described[lane] && last_known[lane];
          next_queue[lane] <= last_queue[lane];
        end
      end else begin
        if (!head_valid[lane]) begin
          head_known[lane] <= 1'b0;
        end else if (arrived_head) begin
          head_known[lane] <= 1'b1;
          head_queue[lane] <= result_queue;
        end
        if (!next_valid[lane]) begin
          next_known[lane] <= 1'b0;
        end else if (arrived_next) begin
          next_known[lane] <= 1'b1;
          next_queue[lane] <= result_queue;
        end
        if (!last_described[lane]) begin
          last_known[lane] <= 1'b0;
        end else if (arrived_last) begin
          last_known[lane] <= 1'b1;
          last_queue[lane] <= result_queue;
        end
      end
    end
  end

  // register access, a write is a read-modify-write of the macro word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      request_last <= 1'b0;
      table_done <= 1'b0;
    end else begin
      request_last <= table_request;
      table_done <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (table_request && !request_last) begin
            access_state <= ACCESS_READ;
          end
        end
        ACCESS_READ: begin
          if (access_go) begin
            access_state <= ACCESS_CAPTURE;
          end
        end
        ACCESS_CAPTURE: begin
          if (access_write) begin
            access_state <= ACCESS_WRITE;
          end else begin
            access_state <= ACCESS_IDLE;
            table_done <= 1'b1;
          end
        end
        default: begin
          if (access_go) begin
            access_state <= ACCESS_IDLE;
            table_done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_IDLE && table_request && !request_last) begin
      access_write <= table_write;
      access_index <= table_index;
      access_data <= table_write_data & 32'h1f1f1f1f;
    end
    if (access_state == ACCESS_CAPTURE) begin
      merged_word <= ram_read_data;
      if (access_index[0]) begin
        merged_word[63:32] <= access_data;
      end else begin
        merged_word[31:0] <= access_data;
      end
      if (access_index[0]) begin
        table_read_data <= ram_read_data[63:32] & 32'h1f1f1f1f;
      end else begin
        table_read_data <= ram_read_data[31:0] & 32'h1f1f1f1f;
      end
    end
  end

endmodule
