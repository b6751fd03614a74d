// Request take for one shard from the four port buses
module frd_shard_tap
  import frd_pkg::*;
#(
  parameter int SHARD = 0
) (
  input  logic [PORTS-1:0]                 bus_valid,
  input  logic [PORTS-1:0][SHARD_BITS-1:0] bus_shard,
  input  logic [PORTS-1:0][DESC_BITS-1:0]  bus_desc,
  output logic                             req_valid,
  output logic [DESC_BITS-1:0]             req_desc
);

  logic [PORTS-1:0] hit;

  // The allocator sends a shard at most one request per cycle, so the take is an AND-OR
  always_comb begin
    req_desc = '0;
    for (int p = 0; p < PORTS; p++) begin
      hit[p] = bus_valid[p] & (bus_shard[p] == SHARD_BITS'(SHARD));
      req_desc = req_desc | ({DESC_BITS{hit[p]}} & bus_desc[p]);
    end
  end

  assign req_valid = |hit;

endmodule
