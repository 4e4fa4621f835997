// Reset synchronizer with test bypass
module fie_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic released;

  // Assert at once, release on the second edge
  fie_sync u_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .d       (1'b1),
    .q       (released)
  );

  assign rst_sync_n = test_mode ? rst_n : released;

endmodule
