// Two-register synchronizer
module frd_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= d;
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule
