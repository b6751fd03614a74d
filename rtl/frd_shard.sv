// Shard partition: queues requests per node, admits them to the window and issues the oldest ready.
// Requests pass the input FIFO, the node CAM and the descriptor and link stores on their way to the
// window. Completions free window entries, and the configuration bus reaches the shard registers.
module frd_shard
  import frd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          req_valid,
  input  logic [DESC_BITS-1:0]          req_desc,
  output logic                          req_credit,

  output logic                          iss_valid,
  output logic [ISSUE_BITS-1:0]         iss_req,
  input  logic                          iss_ready,

  input  logic [PORTS-1:0]              cpl_valid,
  input  logic [PORTS*SLOT_BITS-1:0]    cpl_slot,
  input  logic [PORTS*16-1:0]           cpl_tag,

  input  logic                          cfg_valid,
  input  logic                          cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]      cfg_addr,
  input  logic [CFG_DATA_BITS-1:0]      cfg_wdata,
  output logic                          cfg_ack,
  output logic [CFG_DATA_BITS-1:0]      cfg_rdata,

  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                    scan_out
);

  logic rst;

  // Local copy of the core reset
  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  // Chains are stitched in the netlist
  assign scan_out = '0;

  // Input FIFO
  logic                 lookup_valid;
  logic [63:0]          lookup_node;
  logic [7:0]           lookup_opcode;
  logic                 lookup_take;
  logic [DESC_BITS-1:0] release_desc;
  logic                 release_take;

  frd_shard_fifo u_fifo (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_desc     (req_desc),
    .req_credit   (req_credit),
    .lookup_valid (lookup_valid),
    .lookup_node  (lookup_node),
    .lookup_opcode(lookup_opcode),
    .lookup_take  (lookup_take),
    .release_desc (release_desc),
    .release_take (release_take)
  );

  // Node CAM
  logic                       lookup_ok;
  logic                       lookup_miss;
  logic [CAM_ENTRIES-1:0]     lookup_target;
  logic [CAM_ENTRIES-1:0]     linked;
  logic                       append_ready;
  logic                       append;
  logic [STAMP_BITS-1:0]      append_stamp;
  logic                       append_meta;
  logic                       pop;
  logic [CAM_ENTRIES-1:0]     pop_select;
  logic [LINK_BITS-1:0]       read_link;
  logic [CAM_ENTRIES-1:0]     queued;
  logic [CAM_ENTRIES-1:0]     single;
  logic [CAM_ENTRIES-1:0]     deep;
  logic [QUEUE_SLOT_BITS-1:0] head_slot [CAM_ENTRIES];
  logic [STAMP_BITS-1:0]      head_stamp [CAM_ENTRIES];
  logic [CAM_ENTRIES-1:0]     head_meta;
  logic [QUEUE_SLOT_BITS-1:0] second_slot [CAM_ENTRIES];
  logic [QUEUE_SLOT_BITS-1:0] tail_slot [CAM_ENTRIES];
  logic                       free_any;
  logic [QUEUE_SLOT_BITS-1:0] free_slot;

  frd_node_cam u_cam (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .lookup_node  (lookup_node),
    .linked       (linked),
    .lookup_ok    (lookup_ok),
    .lookup_miss  (lookup_miss),
    .lookup_target(lookup_target),
    .append_ready (append_ready),
    .append_slot  (free_slot),
    .append_stamp (append_stamp),
    .append_meta  (append_meta),
    .pop          (pop),
    .pop_select   (pop_select),
    .read_link    (read_link),
    .queued       (queued),
    .single       (single),
    .deep         (deep),
    .head_slot    (head_slot),
    .head_stamp   (head_stamp),
    .head_meta    (head_meta),
    .second_slot  (second_slot),
    .tail_slot    (tail_slot)
  );

  // Free-slot map
  logic                       release_valid;
  logic [QUEUE_SLOT_BITS-1:0] release_slot;
  logic [QUEUE_SLOT_BITS:0]   queued_slots;

  frd_slot_map u_slot_map (
    .clk          (clk),
    .rst          (rst),
    .free_any     (free_any),
    .free_slot    (free_slot),
    .allocate     (append),
    .release_valid(release_valid),
    .release_slot (release_slot),
    .queued_slots (queued_slots)
  );

  // Descriptor and link stores
  logic                       store_write;
  logic [QUEUE_SLOT_BITS-1:0] store_write_slot;
  logic                       store_read;
  logic [QUEUE_SLOT_BITS-1:0] store_read_slot;
  logic [DESC_BITS-1:0]       store_read_desc;
  logic                       link_pending;
  logic [QUEUE_SLOT_BITS-1:0] link_pending_slot;
  logic [LINK_BITS-1:0]       link_pending_value;
  logic                       link_write;
  logic                       link_read;
  logic [QUEUE_SLOT_BITS-1:0] link_read_slot;

  frd_desc_store u_desc_store (
    .clk       (clk),
    .rst       (rst),
    .write     (store_write),
    .write_slot(store_write_slot),
    .write_desc(release_desc),
    .read      (store_read),
    .read_slot (store_read_slot),
    .read_desc (store_read_desc)
  );

  frd_link_store u_link_store (
    .clk          (clk),
    .rst          (rst),
    .pending_valid(link_pending),
    .pending_slot (link_pending_slot),
    .pending_link (link_pending_value),
    .write        (link_write),
    .read         (link_read),
    .read_slot    (link_read_slot),
    .read_link    (read_link)
  );

  // Admission
  logic [WINDOW_DEPTH-1:0] window_valid;
  logic [WINDOW_DEPTH-1:0] window_issued;
  logic [WINDOW_DEPTH-1:0] window_occupied;
  logic [WINDOW_DEPTH-1:0] window_waiting_meta;
  logic [WINDOW_DEPTH-1:0] window_write_select;
  logic                    new_valid;
  logic [DESC_BITS-1:0]    new_desc;
  logic [PAGE_BITS-1:0]    new_last_page;
  logic                    new_meta;
  logic                    new_write;

  frd_admission u_admission (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .lookup_valid       (lookup_valid),
    .lookup_opcode      (lookup_opcode),
    .lookup_take        (lookup_take),
    .release_take       (release_take),
    .lookup_ok          (lookup_ok),
    .lookup_miss        (lookup_miss),
    .lookup_target      (lookup_target),
    .queued             (queued),
    .single             (single),
    .deep               (deep),
    .head_slot          (head_slot),
    .head_stamp         (head_stamp),
    .head_meta          (head_meta),
    .second_slot        (second_slot),
    .tail_slot          (tail_slot),
    .linked             (linked),
    .append_ready       (append_ready),
    .append             (append),
    .append_stamp       (append_stamp),
    .append_meta        (append_meta),
    .pop                (pop),
    .pop_select         (pop_select),
    .free_any           (free_any),
    .free_slot          (free_slot),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .store_write        (store_write),
    .store_write_slot   (store_write_slot),
    .store_read         (store_read),
    .store_read_slot    (store_read_slot),
    .store_read_desc    (store_read_desc),
    .link_pending       (link_pending),
    .link_pending_slot  (link_pending_slot),
    .link_pending_value (link_pending_value),
    .link_write         (link_write),
    .link_read          (link_read),
    .link_read_slot     (link_read_slot),
    .window_valid       (window_valid),
    .window_occupied    (window_occupied),
    .window_waiting_meta(window_waiting_meta),
    .window_write_select(window_write_select),
    .new_valid          (new_valid),
    .new_desc           (new_desc),
    .new_last_page      (new_last_page),
    .new_meta           (new_meta),
    .new_write          (new_write)
  );

  // Window
  logic [WINDOW_DEPTH-1:0] issue_grant;
  logic [WINDOW_DEPTH-1:0] reserved;
  logic [WINDOW_DEPTH-1:0] completing;
  logic [WINDOW_DEPTH-1:0] ready;
  logic [WINDOW_DEPTH-1:0] older [WINDOW_DEPTH];
  logic [DESC_BITS-1:0]    entry_desc [WINDOW_DEPTH];

  frd_window u_window (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .new_valid     (new_valid),
    .new_desc      (new_desc),
    .new_last_page (new_last_page),
    .new_meta      (new_meta),
    .new_write     (new_write),
    .write_select  (window_write_select),
    .issue_grant   (issue_grant),
    .reserved      (reserved),
    .completing    (completing),
    .valid         (window_valid),
    .issued        (window_issued),
    .occupied      (window_occupied),
    .waiting_meta  (window_waiting_meta),
    .ready         (ready),
    .older         (older),
    .entry_desc    (entry_desc)
  );

  // Issue
  logic issue_enable;
  logic issue_pulse;

  frd_issue_select u_issue (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .issue_enable(issue_enable),
    .ready       (ready),
    .older       (older),
    .entry_desc  (entry_desc),
    .issue_grant (issue_grant),
    .reserved    (reserved),
    .issue_pulse (issue_pulse),
    .iss_valid   (iss_valid),
    .iss_req     (iss_req),
    .iss_ready   (iss_ready)
  );

  // Completion
  logic [2:0] slot_errors;
  logic [2:0] tag_errors;
  logic [2:0] duplicate_errors;

  frd_completion u_completion (
    .clk             (clk),
    .rst             (rst),
    .cpl_valid       (cpl_valid),
    .cpl_slot        (cpl_slot),
    .cpl_tag         (cpl_tag),
    .valid           (window_valid),
    .issued          (window_issued),
    .entry_desc      (entry_desc),
    .completing      (completing),
    .slot_errors     (slot_errors),
    .tag_errors      (tag_errors),
    .duplicate_errors(duplicate_errors)
  );

  // Status counts
  logic [4:0] window_entries;
  logic [3:0] cam_entries;

  always_comb begin
    window_entries = '0;
    for (int w = 0; w < WINDOW_DEPTH; w++) begin
      window_entries = window_entries + 5'(window_valid[w]);
    end
    cam_entries = '0;
    for (int c = 0; c < CAM_ENTRIES; c++) begin
      cam_entries = cam_entries + 4'(queued[c]);
    end
  end

  // Registers
  frd_shard_regs u_regs (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .issue_enable    (issue_enable),
    .window_entries  (window_entries),
    .cam_entries     (cam_entries),
    .queued_slots    (queued_slots),
    .slot_errors     (slot_errors),
    .tag_errors      (tag_errors),
    .duplicate_errors(duplicate_errors),
    .issue_pulse     (issue_pulse)
  );

endmodule
