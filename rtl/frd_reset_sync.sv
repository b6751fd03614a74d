// Reset synchronizer with a test-mode bypass
module frd_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst
);

  logic released;

  frd_sync2 u_sync (
    .clk(clk),
    .d  (rst_n_async),
    .q  (released)
  );

  // In test mode the reset pin drives the domain directly, so that scan capture controls it
  assign rst = test_mode ? ~rst_n_async : ~released;

endmodule
