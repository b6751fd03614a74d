// Shared sizes, descriptor layout and ordering helpers
package frd_pkg;

  // Sizing
  localparam int WINDOW_DEPTH = 16;
  localparam int SLOT_BITS = 5;
  localparam int SHARDS = 8;
  localparam int SHARD_BITS = 3;
  localparam int PORTS = 4;
  localparam int QUEUE_SLOTS = 256;
  localparam int QUEUE_SLOT_BITS = 8;
  localparam int CAM_ENTRIES = 8;
  localparam int STAMP_BITS = 10;

  // Descriptor layout
  localparam int DESC_BITS = 160;
  localparam int OPCODE_MSB = 159;
  localparam int OPCODE_LSB = 152;
  localparam int NODE_MSB = 151;
  localparam int NODE_LSB = 88;
  localparam int OFFSET_MSB = 87;
  localparam int OFFSET_LSB = 40;
  localparam int LENGTH_MSB = 39;
  localparam int LENGTH_LSB = 16;
  localparam int TAG_MSB = 15;
  localparam int TAG_LSB = 0;

  localparam int ISSUE_BITS = SLOT_BITS + DESC_BITS;
  localparam int DISPATCH_BITS = SHARD_BITS + ISSUE_BITS;
  localparam int COMPLETION_BITS = SHARD_BITS + SLOT_BITS + 16;

  // Page numbers are offset bits 47:12, and a last page may carry into bit 48
  localparam int PAGE_BITS = 37;

  localparam logic [7:0] OPCODE_READ = 8'd15;
  localparam logic [7:0] OPCODE_WRITE = 8'd16;

  // Configuration bus
  localparam int CFG_ADDR_BITS = 3;
  localparam int CFG_DATA_BITS = 32;

  function automatic logic [7:0] desc_opcode(input logic [DESC_BITS-1:0] desc);
    return desc[OPCODE_MSB:OPCODE_LSB];
  endfunction

  function automatic logic [63:0] desc_node(input logic [DESC_BITS-1:0] desc);
    return desc[NODE_MSB:NODE_LSB];
  endfunction

  function automatic logic [15:0] desc_tag(input logic [DESC_BITS-1:0] desc);
    return desc[TAG_MSB:TAG_LSB];
  endfunction

  function automatic logic is_metadata(input logic [7:0] opcode);
    return (opcode != OPCODE_READ) && (opcode != OPCODE_WRITE);
  endfunction

  // Shard bit i is the parity of the node ID bits whose index is i modulo 3
  function automatic logic [SHARD_BITS-1:0] node_shard(input logic [63:0] node);
    logic [SHARD_BITS-1:0] shard;
    shard = '0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      shard[bit_index % 3] = shard[bit_index % 3] ^ node[bit_index];
    end
    return shard;
  endfunction

  function automatic logic [PAGE_BITS-1:0] first_page(input logic [DESC_BITS-1:0] desc);
    return {1'b0, desc[OFFSET_MSB:OFFSET_LSB+12]};
  endfunction

  // A length of zero covers the page that holds the offset
  function automatic logic [PAGE_BITS-1:0] last_page(input logic [DESC_BITS-1:0] desc);
    logic [48:0] span;
    logic [48:0] end_byte;
    span = (desc[LENGTH_MSB:LENGTH_LSB] == '0) ? 49'd1 : {25'd0, desc[LENGTH_MSB:LENGTH_LSB]};
    end_byte = {1'b0, desc[OFFSET_MSB:OFFSET_LSB]} + span - 49'd1;
    return end_byte[48:12];
  endfunction

  // Link word of a queue slot: the next slot of the node, with that slot's stamp and class
  localparam int LINK_BITS = 1 + STAMP_BITS + QUEUE_SLOT_BITS;

endpackage
