// Ingress port buffer of four descriptors with their shard numbers
//
// A descriptor is written into a free slot behind its own clock gate, and its
// node ID is hashed on the way in. A short list keeps the slot numbers and shard
// numbers in arrival order. The allocator may take either of the two oldest
// entries, the second only when it goes to another shard than the first, so the
// order towards one shard is kept. ready comes from a register and is high
// whenever a slot is free for the next cycle.
module frd_ingress_port
  import frd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_ahead,
  input  logic                  scan_en,

  input  logic                  ing_valid,
  output logic                  ing_ready,
  input  logic [DESC_BITS-1:0]  ing_desc,

  output logic                  first_valid,
  output logic [SHARD_BITS-1:0] first_shard,
  output logic                  second_valid,
  output logic [SHARD_BITS-1:0] second_shard,
  input  logic                  take_first,
  input  logic                  take_second,
  output logic [DESC_BITS-1:0]  launch_desc,

  output logic                  holds_request,
  output logic                  accepted
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][DESC_BITS-1:0]  slot_desc;
  logic [DEPTH-1:0]                 slot_busy;
  logic [DEPTH-1:0]                 slot_write;
  logic [DEPTH-1:0]                 slot_clk;
  logic [DEPTH-1:0]                 slot_release;
  logic [1:0]                       write_slot;
  logic [DEPTH-1:0][1:0]            order_slot;
  logic [DEPTH-1:0][SHARD_BITS-1:0] order_shard;
  logic [DEPTH-1:0][1:0]            next_order_slot;
  logic [DEPTH-1:0][SHARD_BITS-1:0] next_order_shard;
  logic [2:0]                       count;
  logic [2:0]                       kept;
  logic [2:0]                       next_count;
  logic                             ready_q;
  logic                             first_valid_q;
  logic                             second_valid_q;
  logic                             accepted_q;
  logic                             take;
  logic                             removing;
  logic [SHARD_BITS-1:0]            arrival_shard;

  assign take = ing_valid & ing_ready;
  assign removing = take_first | take_second;
  assign arrival_shard = node_shard(desc_node(ing_desc));

  // Lowest free slot
  always_comb begin
    write_slot = 2'd0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!slot_busy[i]) begin
        write_slot = 2'(i);
      end
    end
  end

  // Slot storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    assign slot_write[i] = take & (write_slot == 2'(i));

    frd_clock_gate u_gate (
      .clk      (clk),
      .enable   (slot_write[i]),
      .rst      (rst),
      .scan_en  (scan_en),
      .gated_clk(slot_clk[i])
    );

    logic [DESC_BITS-1:0] desc_q;

    always_ff @(posedge slot_clk[i]) begin
      desc_q <= ing_desc;
    end

    assign slot_desc[i] = desc_q;

    assign slot_release[i] = (take_first & (order_slot[0] == 2'(i))) | (take_second & (order_slot[1] == 2'(i)));
  end

  // Launch select
  always_comb begin
    launch_desc = '0;
    for (int i = 0; i < DEPTH; i++) begin
      launch_desc = launch_desc | ({DESC_BITS{slot_release[i]}} & slot_desc[i]);
    end
  end

  // Arrival order list
  // Positions at or above the count are free, so the new entry is written there
  // whether or not a descriptor arrives, which keeps ing_valid off this path.
  assign kept = count - {2'd0, removing};
  assign next_count = kept + {2'd0, take};

  always_comb begin
    next_order_slot = order_slot;
    next_order_shard = order_shard;
    for (int i = 0; i < DEPTH - 1; i++) begin
      if (take_first || (take_second && i >= 1)) begin
        next_order_slot[i] = order_slot[i+1];
        next_order_shard[i] = order_shard[i+1];
      end
    end
    if (!kept[2]) begin
      next_order_slot[kept[1:0]] = write_slot;
      next_order_shard[kept[1:0]] = arrival_shard;
    end
  end

  always_ff @(posedge clk) begin
    order_slot <= next_order_slot;
    order_shard <= next_order_shard;
  end

  // Occupancy and ready
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      slot_busy <= '0;
      ready_q <= 1'b0;
      first_valid_q <= 1'b0;
      second_valid_q <= 1'b0;
      accepted_q <= 1'b0;
    end else begin
      count <= next_count;
      slot_busy <= (slot_busy & ~slot_release) | slot_write;
      ready_q <= (next_count != 3'(DEPTH));
      first_valid_q <= (next_count != 3'd0);
      second_valid_q <= (next_count[2] | next_count[1]) & (next_order_shard[1] != next_order_shard[0]);
      accepted_q <= take;
    end
  end

  // No request is taken once the synchronizer has seen the reset, an edge before the buffer enters it
  assign ing_ready = ready_q & !rst_ahead;
  assign accepted = accepted_q;
  assign holds_request = (count != 3'd0);

  // Offers to the allocator
  // Both valids are registered ahead from the next count and list, because the
  // allocator's grant and the launch select that follows fill the cycle.
  assign first_valid = first_valid_q;
  assign first_shard = order_shard[0];
  assign second_valid = second_valid_q;
  assign second_shard = order_shard[1];

  // The checks start after four cycles of reset. The state before it is arbitrary, and a reset
  // synchronizer that starts in a random state can pass a pulse of a cycle or two before the real reset.
  bit checks_armed = 1'b0;
  int unsigned reset_cycles = 0;
  always_ff @(posedge clk) begin
    reset_cycles <= rst ? reset_cycles + 1 : 0;
    if (reset_cycles >= 4) checks_armed <= 1'b1;
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      assert (!(take_first && !first_valid));
      assert (!(take_second && !second_valid));
      assert (!(take_first && take_second));
      assert (!(take && slot_busy[write_slot]));
      assert (count <= 3'(DEPTH));
      assert (first_valid_q == (count != 3'd0));
      assert (second_valid_q == ((count[2] | count[1]) & (order_shard[1] != order_shard[0])));
    end
  end

endmodule
