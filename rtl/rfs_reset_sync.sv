// Reset synchronizer that carries both edges of a reset on the clock.
module rfs_reset_sync (
  input  logic clk,
  input  logic reset_async_n,
  output logic reset_n
);

  // Neither flop has an asynchronous clear. An asynchronous assertion would reach the
  // synchronous resets of running logic at any point in the cycle and split a transfer.
  rfs_sync u_sync (
    .clk(clk),
    .d  (reset_async_n),
    .q  (reset_n)
  );

endmodule
