// Reset synchronizer with a test-mode bypass
//
// With LATE set, the reset is asserted one edge after the synchronizer has seen it and released
// with it. rst_ahead is high from the edge before the first one at which rst is, so that a port can
// drop its ready before the logic behind it enters reset. It has no test-mode bypass, which would
// make a path from the reset pin to the ready.
module frd_reset_sync #(
  parameter bit LATE = 1'b0
) (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst,
  output logic rst_ahead
);

  logic released;
  logic released_before;

  frd_sync2 u_sync (
    .clk(clk),
    .d  (rst_n_async),
    .q  (released)
  );

  // Assertion one edge later
  if (LATE) begin : g_late
    logic released_q;

    always_ff @(posedge clk) begin
      released_q <= released;
    end

    assign released_before = released_q;
  end else begin : g_now
    assign released_before = 1'b0;
  end

  // In test mode the reset pin drives the domain directly, so that scan capture controls it
  assign rst = test_mode ? ~rst_n_async : ~(released | released_before);
  assign rst_ahead = ~released;

endmodule
