// Clock gate wrapper around the library's integrated clock gate
module frd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst,
  input  logic scan_en,
  output logic gated_clk
);

  // The gate opens during reset, because our registers have synchronous resets
  logic open_request;

  assign open_request = enable | rst;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (open_request),
    .SE  (scan_en),
    .GCLK(gated_clk)
  );

endmodule
