// Reset synchronizer with scan bypass.
module nprach_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic released;

  nprach_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_chain (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // Scan capture resets the block from the port, so the chain is bypassed
  assign rst_n_sync = test_mode ? rst_n : released;

endmodule
