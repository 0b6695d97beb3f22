// Reset synchroniser

module clu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic rst_n_sync;

  // Both edges of the reset are synchronous, so no flop with an asynchronous clear is needed.
  clu_sync synchroniser (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign rst = !rst_n_sync;

endmodule
