// Two-register synchronizer whose second register runs on a related clock
module frd_sync2_related (
  input  logic first_clk,
  input  logic second_clk,
  input  logic d,
  output logic q
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge first_clk) begin
    first_stage <= d;
  end

  always_ff @(posedge second_clk) begin
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule
