// Shard registers on the configuration bus, answered two cycles after the access
module frd_shard_regs
  import frd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     cfg_valid,
  input  logic                     cfg_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CFG_DATA_BITS-1:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     cfg_ack,
  output logic [CFG_DATA_BITS-1:0] cfg_rdata,

  output logic                     issue_enable,

  input  logic [4:0]               window_entries,
  input  logic [3:0]               cam_entries,
  input  logic [QUEUE_SLOT_BITS:0] queued_slots,
  input  logic [2:0]               slot_errors,
  input  logic [2:0]               tag_errors,
  input  logic [2:0]               duplicate_errors,
  input  logic                     issue_pulse
);

  localparam logic [CFG_ADDR_BITS-1:0] ADDR_CTRL = 3'd0;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_STATUS = 3'd1;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_ERR_SLOT = 3'd2;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_ERR_TAG = 3'd3;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_ERR_DUP = 3'd4;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_ISSUED = 3'd5;

  logic                     access_valid;
  logic                     access_write;
  logic [CFG_ADDR_BITS-1:0] access_addr;
  logic                     access_enable;
  logic                     write_ctrl;
  logic                     clear_slot;
  logic                     clear_tag;
  logic                     clear_duplicate;
  logic [15:0]              slot_count;
  logic [15:0]              tag_count;
  logic [15:0]              duplicate_count;
  logic [31:0]              issued_count;
  logic [CFG_DATA_BITS-1:0] read_value;
  logic                     ctrl_clk;
  logic                     rdata_clk;

  // Access register
  // Write data bit 1 has no load yet. It is kept for the planned second CTRL bit, so that change
  // adds the control flop alone.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic access_spare;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    access_valid <= cfg_valid;
    access_write <= cfg_write;
    access_addr <= cfg_addr;
    access_enable <= cfg_wdata[0];
    access_spare <= cfg_wdata[1];
  end

  assign write_ctrl = access_valid & access_write & (access_addr == ADDR_CTRL);
  assign clear_slot = access_valid & access_write & (access_addr == ADDR_ERR_SLOT);
  assign clear_tag = access_valid & access_write & (access_addr == ADDR_ERR_TAG);
  assign clear_duplicate = access_valid & access_write & (access_addr == ADDR_ERR_DUP);

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= access_valid;
    end
  end

  // Control register on its own clock gate
  frd_clock_gate u_ctrl_gate (
    .clk      (clk),
    .enable   (write_ctrl),
    .rst      (rst),
    .scan_en  (scan_en),
    .gated_clk(ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      issue_enable <= 1'b1;
    end else begin
      issue_enable <= access_enable;
    end
  end

  // Error counters saturate, and a write clears them ahead of a count
  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [2:0] errors);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(errors);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_count <= '0;
      tag_count <= '0;
      duplicate_count <= '0;
      issued_count <= '0;
    end else begin
      slot_count <= clear_slot ? 16'd0 : saturating_add(slot_count, slot_errors);
      tag_count <= clear_tag ? 16'd0 : saturating_add(tag_count, tag_errors);
      duplicate_count <= clear_duplicate ? 16'd0 : saturating_add(duplicate_count, duplicate_errors);
      issued_count <= issued_count + 32'(issue_pulse);
    end
  end

  // Read data
  always_comb begin
    case (access_addr)
      ADDR_CTRL: read_value = {31'd0, issue_enable};
      ADDR_STATUS: read_value = {7'd0, queued_slots, 4'd0, cam_entries, 3'd0, window_entries};
      ADDR_ERR_SLOT: read_value = {16'd0, slot_count};
      ADDR_ERR_TAG: read_value = {16'd0, tag_count};
      ADDR_ERR_DUP: read_value = {16'd0, duplicate_count};
      ADDR_ISSUED: read_value = issued_count;
      default: read_value = '0;
    endcase
  end

  frd_clock_gate u_rdata_gate (
    .clk      (clk),
    .enable   (access_valid),
    .rst      (rst),
    .scan_en  (scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_value;
    end
  end

endmodule
