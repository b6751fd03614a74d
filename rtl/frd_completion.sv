// Completion unit: four lanes a cycle, registered at the pins and checked in the next cycle.
// A lane completes its entry when the slot names a valid, issued entry, the tag matches, and no
// lower-numbered lane that passed both checks names the same slot. Dropped lanes are counted in the
// first category that fails them.
module frd_completion
  import frd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  input  logic [PORTS-1:0]              cpl_valid,
  input  logic [PORTS*SLOT_BITS-1:0]    cpl_slot,
  input  logic [PORTS*16-1:0]           cpl_tag,

  input  logic [WINDOW_DEPTH-1:0]       valid,
  input  logic [WINDOW_DEPTH-1:0]       issued,
  input  logic [DESC_BITS-1:0]          entry_desc [WINDOW_DEPTH],

  output logic [WINDOW_DEPTH-1:0]       completing,
  output logic [2:0]                    slot_errors,
  output logic [2:0]                    tag_errors,
  output logic [2:0]                    duplicate_errors
);

  logic [PORTS-1:0]           lane_valid_q;
  logic [PORTS*SLOT_BITS-1:0] lane_slot_q;
  logic [PORTS*16-1:0]        lane_tag_q;
  logic [PORTS-1:0]           lane_valid;
  logic [SLOT_BITS-1:0]       lane_slot [PORTS];
  logic [PORTS-1:0]           entry_ok;
  logic [PORTS-1:0]           tag_ok;
  logic [PORTS-1:0]           passed;
  logic [PORTS-1:0]           repeated;
  logic [PORTS-1:0]           lane_done;

  // Shard completion register
  always_ff @(posedge clk) begin
    lane_valid_q <= cpl_valid;
    lane_slot_q <= cpl_slot;
    lane_tag_q <= cpl_tag;
  end

  // Slot and tag checks
  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      logic [WINDOW_DEPTH-1:0] slot_hit;
      logic [15:0]             entry_tag;
      lane_valid[k] = lane_valid_q[k] & ~rst;
      lane_slot[k] = lane_slot_q[k*SLOT_BITS +: SLOT_BITS];
      slot_hit = '0;
      entry_tag = '0;
      for (int w = 0; w < WINDOW_DEPTH; w++) begin
        slot_hit[w] = lane_slot[k] == SLOT_BITS'(w);
        entry_tag = entry_tag | (desc_tag(entry_desc[w]) & {16{slot_hit[w]}});
      end
      entry_ok[k] = |(slot_hit & valid & issued);
      tag_ok[k] = entry_tag == lane_tag_q[k*16 +: 16];
      passed[k] = lane_valid[k] & entry_ok[k] & tag_ok[k];
    end
  end

  // Repeats of a slot that a lower lane passed
  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      repeated[k] = 1'b0;
      for (int j = 0; j < k; j++) begin
        repeated[k] = repeated[k] | (passed[j] & (lane_slot[j] == lane_slot[k]));
      end
      lane_done[k] = passed[k] & ~repeated[k];
    end
  end

  always_comb begin
    completing = '0;
    for (int k = 0; k < PORTS; k++) begin
      for (int w = 0; w < WINDOW_DEPTH; w++) begin
        completing[w] = completing[w] | (lane_done[k] & (lane_slot[k] == SLOT_BITS'(w)));
      end
    end
  end

  // Error counts for this cycle
  always_comb begin
    slot_errors = '0;
    tag_errors = '0;
    duplicate_errors = '0;
    for (int k = 0; k < PORTS; k++) begin
      slot_errors = slot_errors + {2'd0, lane_valid[k] & ~entry_ok[k]};
      tag_errors = tag_errors + {2'd0, lane_valid[k] & entry_ok[k] & ~tag_ok[k]};
      duplicate_errors = duplicate_errors + {2'd0, passed[k] & repeated[k]};
    end
  end

endmodule
