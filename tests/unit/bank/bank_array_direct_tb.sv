module bank_array_direct_tb;

  bank_array_tb #(
    .POSTED_WRITE(1'b0)
  ) bench ();

endmodule
