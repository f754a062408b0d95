module order_bench_narrow;

  order_bench #(
    .ORDER_BITS(8)
  ) bench ();

endmodule
