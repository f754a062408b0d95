// Diagnostic binds for tracing one seed of the top-level testbench (runs/seed_sweep.rst): each
// lane buffer's free entries and synchronized read pointer on rx_clk, and each reservation and
// release of the order stage on core_clk, printed up to PROBE_END_NS. Compiled beside the RTL and
// the testbench; not part of any check.
`ifndef PROBE_END_NS
`define PROBE_END_NS 1900.0
`endif

module lane_rx_probe (input logic clk, input logic [7:0] free_entries, input logic [6:0] read_pointer_sync,
                      input logic beat_valid, input logic beat_first);
  int cycle = 0;
  always @(posedge clk) begin
    cycle++;
    if ($realtime < `PROBE_END_NS && (beat_first || (beat_valid && cycle % 4 == 0) || (free_entries < 128 && cycle % 8 == 0)))
      $display("%0t %m free=%0d rp=%0d first=%0b valid=%0b", $realtime, free_entries, read_pointer_sync, beat_first, beat_valid);
  end
endmodule

module order_probe #(parameter int LANES = 4) (input logic clk, input logic reserve_valid, input logic [4:0] reserve_queue,
                    input logic [6:0] reserve_words, input logic [LANES-1:0] record_released);
  always @(posedge clk)
    if ($realtime < `PROBE_END_NS && (reserve_valid || |record_released))
      $display("%0t ORDER reserve=%0b queue=%0d words=%0d released=%b", $realtime, reserve_valid, reserve_queue, reserve_words, record_released);
endmodule

bind lane_buffer_rx lane_rx_probe u_probe(.clk(clk), .free_entries(free_entries), .read_pointer_sync(read_pointer_sync),
                                          .beat_valid(beat_valid), .beat_first(beat_first));
bind order_stage order_probe u_oprobe(.clk(clk), .reserve_valid(reserve_valid), .reserve_queue(reserve_queue),
                                      .reserve_words(reserve_words), .record_released(record_released));
