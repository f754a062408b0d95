module toeplitz_hash_tb;
  import lane_front_ref_pkg::*;

  parameter int SLICE_BITS = surigao_pkg::HASH_SLICE_BITS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tuple_valid = 1'b0;
  logic [287:0] tuple = '0;
  logic [2:0] tuple_slices = '0;
  logic [1:0] tuple_tag = '0;
  logic [3:0] tuple_class = '0;
  logic drop_valid;
  logic [1:0] drop_tag;
  logic hash_valid;
  logic [1:0] hash_tag;
  logic [3:0] hash_class;
  logic [31:0] hash;

  always #0.62 clk = !clk;

  toeplitz_hash #(
    .SLICE_BITS(SLICE_BITS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .clear(1'b0),
    .key(RSS_KEY),
    .tuple_valid(tuple_valid),
    .tuple(tuple),
    .tuple_slices(tuple_slices),
    .tuple_tag(tuple_tag),
    .tuple_class(tuple_class),
    .drop_valid(drop_valid),
    .drop_tag(drop_tag),
    .hash_valid(hash_valid),
    .hash_tag(hash_tag),
    .hash_class(hash_class),
    .hash(hash)
  );

  int errors = 0;
  int checked = 0;
  int drops = 0;
  logic [31:0] expected [$];
  logic [1:0] expected_tag [$];

  always @(posedge clk) begin
    if (hash_valid) begin
      if (expected.size() == 0) begin
        $error("hash %h with none expected", hash);
        errors++;
      end else begin
        if (hash !== expected[0] || hash_tag !== expected_tag[0]) begin
          $error("hash %h tag %0d, expected %h tag %0d", hash, hash_tag, expected[0], expected_tag[0]);
          errors++;
        end
        checked++;
        void'(expected.pop_front());
        void'(expected_tag.pop_front());
      end
    end
    if (drop_valid) begin
      drops++;
    end
  end

  function automatic int slices_for(input int bits);
    return (bits + SLICE_BITS - 1) / SLICE_BITS;
  endfunction

  // present a tuple for one cycle
  task automatic offer(input bytes_t data, input logic [31:0] value, input logic [1:0] tag, input bit counted);
    logic [287:0] packed_tuple;
    packed_tuple = '0;
    for (int i = 0; i < data.size(); i++) begin
      packed_tuple[287 - 8 * i -: 8] = data[i];
    end
    tuple <= packed_tuple;
    tuple_slices <= 3'(slices_for(data.size() * 8));
    tuple_tag <= tag;
    tuple_valid <= 1'b1;
    if (counted) begin
      expected.push_back(value);
      expected_tag.push_back(tag);
    end
    @(posedge clk);
    tuple_valid <= 1'b0;
  endtask

  task automatic wait_idle();
    repeat (40) @(posedge clk);
  endtask

  initial begin
    bytes_t data;
    int reference_errors;

    // the reference against the published values
    reference_errors = 0;
    for (int v = 0; v < RSS_VECTORS; v++) begin
      if (toeplitz(RSS_KEY, vector_tuple(rss_vector(v), 1'b0)) !== rss_vector(v).pair_hash) begin
        reference_errors++;
      end
      if (toeplitz(RSS_KEY, vector_tuple(rss_vector(v), 1'b1)) !== rss_vector(v).full_hash) begin
        reference_errors++;
      end
    end
    if (reference_errors != 0) begin
      $error("reference hash differs from %0d published values", reference_errors);
      errors += reference_errors;
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // one at a time
    for (int v = 0; v < RSS_VECTORS; v++) begin
      offer(vector_tuple(rss_vector(v), 1'b0), rss_vector(v).pair_hash, 2'(v), 1'b1);
      repeat (8) @(posedge clk);
      offer(vector_tuple(rss_vector(v), 1'b1), rss_vector(v).full_hash, 2'(v + 1), 1'b1);
      repeat (8) @(posedge clk);
    end
    wait_idle();

    // back to back at the engine rate
    for (int v = 0; v < RSS_VECTORS; v++) begin
      data = vector_tuple(rss_vector(v), 1'b1);
      offer(data, rss_vector(v).full_hash, 2'(v), 1'b1);
      repeat (slices_for(data.size() * 8) - 1) @(posedge clk);
    end
    wait_idle();

    // two behind a busy engine, the third is dropped
    data = vector_tuple(rss_vector(5), 1'b1);
    offer(data, rss_vector(5).full_hash, 2'd1, 1'b1);
    offer(data, rss_vector(5).full_hash, 2'd2, 1'b1);
    offer(data, 32'd0, 2'd3, 1'b0);
    wait_idle();

    if (drops != 1) begin
      $error("%0d tuples dropped, expected 1", drops);
      errors++;
    end
    if (expected.size() != 0) begin
      $error("%0d hashes missing", expected.size());
      errors++;
    end
    $display("toeplitz_hash_tb SLICE_BITS=%0d: %0d hashes checked, %0d errors", SLICE_BITS, checked, errors);
    if (errors != 0) begin
      $fatal(1, "toeplitz_hash_tb failed");
    end
    $finish;
  end

endmodule
