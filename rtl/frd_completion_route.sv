// Completion port registers at the east end, decoded into per-shard lane valids
module frd_completion_route
  import frd_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,

  input  logic [PORTS-1:0]                      cpl_valid,
  input  logic [PORTS-1:0][COMPLETION_BITS-1:0] cpl_data,

  output logic [SHARDS-1:0][PORTS-1:0]          shard_cpl_valid,
  output logic [PORTS*SLOT_BITS-1:0]            cpl_slot,
  output logic [PORTS*16-1:0]                   cpl_tag
);

  for (genvar n = 0; n < PORTS; n++) begin : g_lane
    logic [SHARD_BITS-1:0] shard;
    logic [SHARDS-1:0]     valid_q;
    logic [SLOT_BITS-1:0]  slot_q;
    logic [15:0]           tag_q;

    assign shard = cpl_data[n][COMPLETION_BITS-1 -: SHARD_BITS];

    // The shard number is decoded ahead of the register to keep the spine crossing short
    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= '0;
      end else begin
        valid_q <= {SHARDS{cpl_valid[n]}} & (SHARDS'(1) << shard);
      end
    end

    always_ff @(posedge clk) begin
      slot_q <= cpl_data[n][16 +: SLOT_BITS];
      tag_q <= cpl_data[n][15:0];
    end

    assign cpl_slot[n*SLOT_BITS +: SLOT_BITS] = slot_q;
    assign cpl_tag[n*16 +: 16] = tag_q;

    for (genvar s = 0; s < SHARDS; s++) begin : g_shard
      assign shard_cpl_valid[s][n] = valid_q[s];
    end
  end

endmodule
