// Shard input FIFO of four descriptors with credit return.
// req_desc and req_valid go straight to registers, so the entry at the capture pointer takes req_desc
// at every edge where it is free, and the registered req_valid decides afterwards whether that capture
// counts. An entry is looked up in the node CAM first and released, with a credit, when its descriptor
// is written to the descriptor store.
module frd_shard_fifo
  import frd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 req_valid,
  input  logic [DESC_BITS-1:0] req_desc,
  output logic                 req_credit,

  output logic                 lookup_valid,
  output logic [DESC_BITS-1:0] lookup_desc,
  input  logic                 lookup_take,

  output logic [DESC_BITS-1:0] release_desc,
  input  logic                 release_take
);

  localparam int ENTRIES = 4;

  logic                 req_valid_q;
  logic [ENTRIES-1:0]   capture_pointer;
  logic [ENTRIES-1:0]   next_capture;
  logic [ENTRIES-1:0]   lookup_pointer;
  logic [ENTRIES-1:0]   release_pointer;
  logic [ENTRIES-1:0]   held;
  logic [ENTRIES-1:0]   looked_up;
  logic [ENTRIES-1:0]   occupied;
  logic [ENTRIES-1:0]   capture_enable;
  logic [DESC_BITS-1:0] entry_desc [ENTRIES];

  // Input register
  always_ff @(posedge clk) begin
    req_valid_q <= req_valid;
  end

  // One-hot pointers keep the head multiplexers shallow
  function automatic logic [ENTRIES-1:0] rotate(input logic [ENTRIES-1:0] pointer);
    return {pointer[ENTRIES-2:0], pointer[ENTRIES-1]};
  endfunction

  // Occupancy including the capture of the last edge
  assign occupied = held | (capture_pointer & {ENTRIES{req_valid_q}});
  assign next_capture = req_valid_q ? rotate(capture_pointer) : capture_pointer;
  assign capture_enable = next_capture & ~occupied;

  // Pointers and entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_pointer <= ENTRIES'(1);
      lookup_pointer <= ENTRIES'(1);
      release_pointer <= ENTRIES'(1);
      held <= '0;
      looked_up <= '0;
      req_credit <= 1'b0;
    end else begin
      capture_pointer <= next_capture;
      req_credit <= release_take;
      held <= (held | (capture_pointer & {ENTRIES{req_valid_q}})) & ~(release_pointer & {ENTRIES{release_take}});
      looked_up <= (looked_up | (lookup_pointer & {ENTRIES{lookup_take}})) & ~(release_pointer & {ENTRIES{release_take}});
      if (lookup_take) begin
        lookup_pointer <= rotate(lookup_pointer);
      end
      if (release_take) begin
        release_pointer <= rotate(release_pointer);
      end
    end
  end

  // Entries, one clock gate each
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                 gated_clk;
    logic [DESC_BITS-1:0] desc_q;

    frd_clock_gate u_gate (
      .clk      (clk),
      .enable   (capture_enable[i]),
      .rst      (rst),
      .scan_en  (scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      desc_q <= req_desc;
    end

    assign entry_desc[i] = desc_q;
  end

  // Head multiplexers
  always_comb begin
    lookup_desc = '0;
    release_desc = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      lookup_desc = lookup_desc | (entry_desc[i] & {DESC_BITS{lookup_pointer[i]}});
      release_desc = release_desc | (entry_desc[i] & {DESC_BITS{release_pointer[i]}});
    end
  end

  assign lookup_valid = |(lookup_pointer & occupied & ~looked_up);

  // Invariants
  assert property (@(posedge clk) disable iff (rst) ~lookup_take | lookup_valid);
  assert property (@(posedge clk) disable iff (rst) ~release_take | (|(release_pointer & occupied & looked_up)));
  assert property (@(posedge clk) disable iff (rst) ~req_valid_q | ~|(held & capture_pointer));

endmodule
