// Dispatcher top: ingress crossbar, eight shards, dispatch crossbar and registers
//
// Requests are buffered at the west end and launched on four port buses, one per
// ingress port, from which each shard takes its own. Issued operations leave each
// column of two shards through a column arbiter to a column FIFO at the east end,
// and the dispatch allocator sends them to the workers. Completions are registered
// at the east end and sent back to all shards on four lanes.
module frd_top
  import frd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aclk,
  input  logic         aresetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [36:0]  scan_in,
  output logic [36:0]  scan_out,

  input  logic         ing0_valid,
  output logic         ing0_ready,
  input  logic [159:0] ing0_desc,

  input  logic         ing1_valid,
  output logic         ing1_ready,
  input  logic [159:0] ing1_desc,

  input  logic         ing2_valid,
  output logic         ing2_ready,
  input  logic [159:0] ing2_desc,

  input  logic         ing3_valid,
  output logic         ing3_ready,
  input  logic [159:0] ing3_desc,

  output logic         dsp0_valid,
  output logic [167:0] dsp0_req,
  input  logic         dsp0_credit,

  output logic         dsp1_valid,
  output logic [167:0] dsp1_req,
  input  logic         dsp1_credit,

  output logic         dsp2_valid,
  output logic [167:0] dsp2_req,
  input  logic         dsp2_credit,

  output logic         dsp3_valid,
  output logic [167:0] dsp3_req,
  input  logic         dsp3_credit,

  input  logic         cpl0_valid,
  input  logic [23:0]  cpl0_data,

  input  logic         cpl1_valid,
  input  logic [23:0]  cpl1_data,

  input  logic         cpl2_valid,
  input  logic [23:0]  cpl2_data,

  input  logic         cpl3_valid,
  input  logic [23:0]  cpl3_data,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  // Resets
  logic core_rst;
  logic core_rst_ahead;
  logic axi_rst;
  logic shard_rst_n;

  // The core reset is asserted one clk edge after its synchronizer sees it. That edge gives the
  // AXI slave, which sees the reset on aclk, and the ingress readies time to fall before the logic
  // behind them enters reset.
  frd_reset_sync #(
    .LATE(1'b1)
  ) u_core_reset (
    .clk        (clk),
    .rst_n_async(rst_n),
    .test_mode  (test_mode),
    .rst        (core_rst),
    .rst_ahead  (core_rst_ahead)
  );

  frd_reset_sync u_axi_reset (
    .clk        (aclk),
    .rst_n_async(aresetn),
    .test_mode  (test_mode),
    .rst        (axi_rst),
    .rst_ahead  ()
  );

  assign shard_rst_n = ~core_rst;

  // Core reset as the AXI slave sees it
  // The second register runs on aclk, so that the slave withdraws its readies one clk cycle
  // sooner than a capture of core_rst would. It has no test-mode bypass, because the readies
  // are gated with it and rst_n would otherwise reach them as a path from pin to pin.
  logic slave_core_released;

  frd_sync2_related u_sync_slave_core_reset (
    .first_clk (clk),
    .second_clk(aclk),
    .d         (rst_n),
    .q         (slave_core_released)
  );

  // Ingress ports
  logic [PORTS-1:0]                    ing_valid;
  logic [PORTS-1:0]                    ing_ready;
  logic [PORTS-1:0][DESC_BITS-1:0]     ing_desc;
  logic [PORTS-1:0]                    first_valid;
  logic [PORTS-1:0][SHARD_BITS-1:0]    first_shard;
  logic [PORTS-1:0]                    second_valid;
  logic [PORTS-1:0][SHARD_BITS-1:0]    second_shard;
  logic [PORTS-1:0]                    take_first;
  logic [PORTS-1:0]                    take_second;
  logic [PORTS-1:0][DESC_BITS-1:0]     launch_desc;
  logic [PORTS-1:0]                    ingress_busy;
  logic [PORTS-1:0]                    accepted;

  assign ing_valid = {ing3_valid, ing2_valid, ing1_valid, ing0_valid};
  assign ing_desc = {ing3_desc, ing2_desc, ing1_desc, ing0_desc};
  assign ing0_ready = ing_ready[0];
  assign ing1_ready = ing_ready[1];
  assign ing2_ready = ing_ready[2];
  assign ing3_ready = ing_ready[3];

  frd_ingress_port u_ingress0 (
    .clk          (clk),
    .rst          (core_rst),
    .rst_ahead    (core_rst_ahead),
    .scan_en      (scan_en),
    .ing_valid    (ing_valid[0]),
    .ing_ready    (ing_ready[0]),
    .ing_desc     (ing_desc[0]),
    .first_valid  (first_valid[0]),
    .first_shard  (first_shard[0]),
    .second_valid (second_valid[0]),
    .second_shard (second_shard[0]),
    .take_first   (take_first[0]),
    .take_second  (take_second[0]),
    .launch_desc  (launch_desc[0]),
    .holds_request(ingress_busy[0]),
    .accepted     (accepted[0])
  );

  frd_ingress_port u_ingress1 (
    .clk          (clk),
    .rst          (core_rst),
    .rst_ahead    (core_rst_ahead),
    .scan_en      (scan_en),
    .ing_valid    (ing_valid[1]),
    .ing_ready    (ing_ready[1]),
    .ing_desc     (ing_desc[1]),
    .first_valid  (first_valid[1]),
    .first_shard  (first_shard[1]),
    .second_valid (second_valid[1]),
    .second_shard (second_shard[1]),
    .take_first   (take_first[1]),
    .take_second  (take_second[1]),
    .launch_desc  (launch_desc[1]),
    .holds_request(ingress_busy[1]),
    .accepted     (accepted[1])
  );

  frd_ingress_port u_ingress2 (
    .clk          (clk),
    .rst          (core_rst),
    .rst_ahead    (core_rst_ahead),
    .scan_en      (scan_en),
    .ing_valid    (ing_valid[2]),
    .ing_ready    (ing_ready[2]),
    .ing_desc     (ing_desc[2]),
    .first_valid  (first_valid[2]),
    .first_shard  (first_shard[2]),
    .second_valid (second_valid[2]),
    .second_shard (second_shard[2]),
    .take_first   (take_first[2]),
    .take_second  (take_second[2]),
    .launch_desc  (launch_desc[2]),
    .holds_request(ingress_busy[2]),
    .accepted     (accepted[2])
  );

  frd_ingress_port u_ingress3 (
    .clk          (clk),
    .rst          (core_rst),
    .rst_ahead    (core_rst_ahead),
    .scan_en      (scan_en),
    .ing_valid    (ing_valid[3]),
    .ing_ready    (ing_ready[3]),
    .ing_desc     (ing_desc[3]),
    .first_valid  (first_valid[3]),
    .first_shard  (first_shard[3]),
    .second_valid (second_valid[3]),
    .second_shard (second_shard[3]),
    .take_first   (take_first[3]),
    .take_second  (take_second[3]),
    .launch_desc  (launch_desc[3]),
    .holds_request(ingress_busy[3]),
    .accepted     (accepted[3])
  );

  // Ingress allocator and port buses
  logic [SHARDS-1:0]                   req_credit;
  logic [PORTS-1:0]                    bus_valid;
  logic [PORTS-1:0][SHARD_BITS-1:0]    bus_shard;
  logic [PORTS-1:0][DESC_BITS-1:0]     bus_desc;

  frd_ingress_alloc u_ingress_alloc (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .first_valid (first_valid),
    .first_shard (first_shard),
    .second_valid(second_valid),
    .second_shard(second_shard),
    .take_first  (take_first),
    .take_second (take_second),
    .launch_desc (launch_desc),
    .req_credit  (req_credit),
    .bus_valid   (bus_valid),
    .bus_shard   (bus_shard),
    .bus_desc    (bus_desc)
  );

  // Shard taps, registered beside each shard
  logic [SHARDS-1:0]                   req_valid;
  logic [SHARDS-1:0][DESC_BITS-1:0]    req_desc;

  frd_shard_tap #(
    .SHARD(0)
  ) u_tap0 (
    .clk      (clk),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .bus_valid(bus_valid),
    .bus_shard(bus_shard),
    .bus_desc (bus_desc),
    .req_valid(req_valid[0]),
    .req_desc (req_desc[0])
  );

  frd_shard_tap #(
    .SHARD(1)
  ) u_tap1 (
    .clk      (clk),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .bus_valid(bus_valid),
    .bus_shard(bus_shard),
    .bus_desc (bus_desc),
    .req_valid(req_valid[1]),
    .req_desc (req_desc[1])
  );

  frd_shard_tap #(
    .SHARD(2)
  ) u_tap2 (
    .clk      (clk),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .bus_valid(bus_valid),
    .bus_shard(bus_shard),
    .bus_desc (bus_desc),
    .req_valid(req_valid[2]),
    .req_desc (req_desc[2])
  );

  frd_shard_tap #(
    .SHARD(3)
  ) u_tap3 (
    .clk      (clk),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .bus_valid(bus_valid),
    .bus_shard(bus_shard),
    .bus_desc (bus_desc),
    .req_valid(req_valid[3]),
    .req_desc (req_desc[3])
  );

  frd_shard_tap #(
    .SHARD(4)
  ) u_tap4 (
    .clk      (clk),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .bus_valid(bus_valid),
    .bus_shard(bus_shard),
    .bus_desc (bus_desc),
    .req_valid(req_valid[4]),
    .req_desc (req_desc[4])
  );

  frd_shard_tap #(
    .SHARD(5)
  ) u_tap5 (
    .clk      (clk),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .bus_valid(bus_valid),
    .bus_shard(bus_shard),
    .bus_desc (bus_desc),
    .req_valid(req_valid[5]),
    .req_desc (req_desc[5])
  );

  frd_shard_tap #(
    .SHARD(6)
  ) u_tap6 (
    .clk      (clk),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .bus_valid(bus_valid),
    .bus_shard(bus_shard),
    .bus_desc (bus_desc),
    .req_valid(req_valid[6]),
    .req_desc (req_desc[6])
  );

  frd_shard_tap #(
    .SHARD(7)
  ) u_tap7 (
    .clk      (clk),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .bus_valid(bus_valid),
    .bus_shard(bus_shard),
    .bus_desc (bus_desc),
    .req_valid(req_valid[7]),
    .req_desc (req_desc[7])
  );

  // Completion lanes
  logic [PORTS-1:0]                        cpl_valid;
  logic [PORTS-1:0][COMPLETION_BITS-1:0]   cpl_data;
  logic [SHARDS-1:0][PORTS-1:0]            shard_cpl_valid;
  logic [PORTS*SLOT_BITS-1:0]              cpl_slot;
  logic [PORTS*16-1:0]                     cpl_tag;

  assign cpl_valid = {cpl3_valid, cpl2_valid, cpl1_valid, cpl0_valid};
  assign cpl_data = {cpl3_data, cpl2_data, cpl1_data, cpl0_data};

  frd_completion_route u_completion_route (
    .clk            (clk),
    .rst            (core_rst),
    .cpl_valid      (cpl_valid),
    .cpl_data       (cpl_data),
    .shard_cpl_valid(shard_cpl_valid),
    .cpl_slot       (cpl_slot),
    .cpl_tag        (cpl_tag)
  );

  // Shards
  logic [SHARDS-1:0]                   iss_valid;
  logic [SHARDS-1:0][ISSUE_BITS-1:0]   iss_req;
  logic [SHARDS-1:0]                   iss_ready;
  logic [SHARDS-1:0]                   cfg_valid;
  logic                                cfg_write;
  logic [CFG_ADDR_BITS-1:0]            cfg_addr;
  logic [CFG_DATA_BITS-1:0]            cfg_wdata;
  logic [SHARDS-1:0]                   cfg_ack;
  logic [SHARDS-1:0][CFG_DATA_BITS-1:0] cfg_rdata;

  frd_shard u_shard0 (
    .clk       (clk),
    .rst_n     (shard_rst_n),
    .req_valid (req_valid[0]),
    .req_desc  (req_desc[0]),
    .req_credit(req_credit[0]),
    .iss_valid (iss_valid[0]),
    .iss_req   (iss_req[0]),
    .iss_ready (iss_ready[0]),
    .cpl_valid (shard_cpl_valid[0]),
    .cpl_slot  (cpl_slot),
    .cpl_tag   (cpl_tag),
    .cfg_valid (cfg_valid[0]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[0]),
    .cfg_rdata (cfg_rdata[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  frd_shard u_shard1 (
    .clk       (clk),
    .rst_n     (shard_rst_n),
    .req_valid (req_valid[1]),
    .req_desc  (req_desc[1]),
    .req_credit(req_credit[1]),
    .iss_valid (iss_valid[1]),
    .iss_req   (iss_req[1]),
    .iss_ready (iss_ready[1]),
    .cpl_valid (shard_cpl_valid[1]),
    .cpl_slot  (cpl_slot),
    .cpl_tag   (cpl_tag),
    .cfg_valid (cfg_valid[1]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[1]),
    .cfg_rdata (cfg_rdata[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  frd_shard u_shard2 (
    .clk       (clk),
    .rst_n     (shard_rst_n),
    .req_valid (req_valid[2]),
    .req_desc  (req_desc[2]),
    .req_credit(req_credit[2]),
    .iss_valid (iss_valid[2]),
    .iss_req   (iss_req[2]),
    .iss_ready (iss_ready[2]),
    .cpl_valid (shard_cpl_valid[2]),
    .cpl_slot  (cpl_slot),
    .cpl_tag   (cpl_tag),
    .cfg_valid (cfg_valid[2]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[2]),
    .cfg_rdata (cfg_rdata[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  frd_shard u_shard3 (
    .clk       (clk),
    .rst_n     (shard_rst_n),
    .req_valid (req_valid[3]),
    .req_desc  (req_desc[3]),
    .req_credit(req_credit[3]),
    .iss_valid (iss_valid[3]),
    .iss_req   (iss_req[3]),
    .iss_ready (iss_ready[3]),
    .cpl_valid (shard_cpl_valid[3]),
    .cpl_slot  (cpl_slot),
    .cpl_tag   (cpl_tag),
    .cfg_valid (cfg_valid[3]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[3]),
    .cfg_rdata (cfg_rdata[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  frd_shard u_shard4 (
    .clk       (clk),
    .rst_n     (shard_rst_n),
    .req_valid (req_valid[4]),
    .req_desc  (req_desc[4]),
    .req_credit(req_credit[4]),
    .iss_valid (iss_valid[4]),
    .iss_req   (iss_req[4]),
    .iss_ready (iss_ready[4]),
    .cpl_valid (shard_cpl_valid[4]),
    .cpl_slot  (cpl_slot),
    .cpl_tag   (cpl_tag),
    .cfg_valid (cfg_valid[4]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[4]),
    .cfg_rdata (cfg_rdata[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[19:16]),
    .scan_out  (scan_out[19:16])
  );

  frd_shard u_shard5 (
    .clk       (clk),
    .rst_n     (shard_rst_n),
    .req_valid (req_valid[5]),
    .req_desc  (req_desc[5]),
    .req_credit(req_credit[5]),
    .iss_valid (iss_valid[5]),
    .iss_req   (iss_req[5]),
    .iss_ready (iss_ready[5]),
    .cpl_valid (shard_cpl_valid[5]),
    .cpl_slot  (cpl_slot),
    .cpl_tag   (cpl_tag),
    .cfg_valid (cfg_valid[5]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[5]),
    .cfg_rdata (cfg_rdata[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[23:20]),
    .scan_out  (scan_out[23:20])
  );

  frd_shard u_shard6 (
    .clk       (clk),
    .rst_n     (shard_rst_n),
    .req_valid (req_valid[6]),
    .req_desc  (req_desc[6]),
    .req_credit(req_credit[6]),
    .iss_valid (iss_valid[6]),
    .iss_req   (iss_req[6]),
    .iss_ready (iss_ready[6]),
    .cpl_valid (shard_cpl_valid[6]),
    .cpl_slot  (cpl_slot),
    .cpl_tag   (cpl_tag),
    .cfg_valid (cfg_valid[6]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[6]),
    .cfg_rdata (cfg_rdata[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[27:24]),
    .scan_out  (scan_out[27:24])
  );

  frd_shard u_shard7 (
    .clk       (clk),
    .rst_n     (shard_rst_n),
    .req_valid (req_valid[7]),
    .req_desc  (req_desc[7]),
    .req_credit(req_credit[7]),
    .iss_valid (iss_valid[7]),
    .iss_req   (iss_req[7]),
    .iss_ready (iss_ready[7]),
    .cpl_valid (shard_cpl_valid[7]),
    .cpl_slot  (cpl_slot),
    .cpl_tag   (cpl_tag),
    .cfg_valid (cfg_valid[7]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[7]),
    .cfg_rdata (cfg_rdata[7]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[31:28]),
    .scan_out  (scan_out[31:28])
  );

  // The top's own chains are stitched by the flow
  assign scan_out[36:32] = 5'd0;

  // Column arbiters and column buses
  logic [PORTS-1:0]                    column_valid;
  logic [PORTS-1:0]                    column_lower;
  logic [PORTS-1:0][ISSUE_BITS-1:0]    column_req;
  logic [PORTS-1:0]                    fifo_credit;

  frd_column_arbiter u_arbiter0 (
    .clk         (clk),
    .rst         (core_rst),
    .upper_valid (iss_valid[0]),
    .upper_req   (iss_req[0]),
    .upper_ready (iss_ready[0]),
    .lower_valid (iss_valid[4]),
    .lower_req   (iss_req[4]),
    .lower_ready (iss_ready[4]),
    .column_valid(column_valid[0]),
    .column_lower(column_lower[0]),
    .column_req  (column_req[0]),
    .fifo_credit (fifo_credit[0])
  );

  frd_column_arbiter u_arbiter1 (
    .clk         (clk),
    .rst         (core_rst),
    .upper_valid (iss_valid[1]),
    .upper_req   (iss_req[1]),
    .upper_ready (iss_ready[1]),
    .lower_valid (iss_valid[5]),
    .lower_req   (iss_req[5]),
    .lower_ready (iss_ready[5]),
    .column_valid(column_valid[1]),
    .column_lower(column_lower[1]),
    .column_req  (column_req[1]),
    .fifo_credit (fifo_credit[1])
  );

  frd_column_arbiter u_arbiter2 (
    .clk         (clk),
    .rst         (core_rst),
    .upper_valid (iss_valid[2]),
    .upper_req   (iss_req[2]),
    .upper_ready (iss_ready[2]),
    .lower_valid (iss_valid[6]),
    .lower_req   (iss_req[6]),
    .lower_ready (iss_ready[6]),
    .column_valid(column_valid[2]),
    .column_lower(column_lower[2]),
    .column_req  (column_req[2]),
    .fifo_credit (fifo_credit[2])
  );

  frd_column_arbiter u_arbiter3 (
    .clk         (clk),
    .rst         (core_rst),
    .upper_valid (iss_valid[3]),
    .upper_req   (iss_req[3]),
    .upper_ready (iss_ready[3]),
    .lower_valid (iss_valid[7]),
    .lower_req   (iss_req[7]),
    .lower_ready (iss_ready[7]),
    .column_valid(column_valid[3]),
    .column_lower(column_lower[3]),
    .column_req  (column_req[3]),
    .fifo_credit (fifo_credit[3])
  );

  // Column FIFOs
  logic [PORTS-1:0]                    head_valid;
  logic [PORTS-1:0]                    head_lower;
  logic [PORTS-1:0][ISSUE_BITS-1:0]    head_req;
  logic [PORTS-1:0]                    head_pop;

  frd_column_fifo u_column_fifo0 (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .column_valid(column_valid[0]),
    .column_lower(column_lower[0]),
    .column_req  (column_req[0]),
    .head_valid  (head_valid[0]),
    .head_lower  (head_lower[0]),
    .head_req    (head_req[0]),
    .pop         (head_pop[0]),
    .credit      (fifo_credit[0])
  );

  frd_column_fifo u_column_fifo1 (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .column_valid(column_valid[1]),
    .column_lower(column_lower[1]),
    .column_req  (column_req[1]),
    .head_valid  (head_valid[1]),
    .head_lower  (head_lower[1]),
    .head_req    (head_req[1]),
    .pop         (head_pop[1]),
    .credit      (fifo_credit[1])
  );

  frd_column_fifo u_column_fifo2 (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .column_valid(column_valid[2]),
    .column_lower(column_lower[2]),
    .column_req  (column_req[2]),
    .head_valid  (head_valid[2]),
    .head_lower  (head_lower[2]),
    .head_req    (head_req[2]),
    .pop         (head_pop[2]),
    .credit      (fifo_credit[2])
  );

  frd_column_fifo u_column_fifo3 (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .column_valid(column_valid[3]),
    .column_lower(column_lower[3]),
    .column_req  (column_req[3]),
    .head_valid  (head_valid[3]),
    .head_lower  (head_lower[3]),
    .head_req    (head_req[3]),
    .pop         (head_pop[3]),
    .credit      (fifo_credit[3])
  );

  // Dispatch ports
  logic [PORTS-1:0]                    dsp_credit;
  logic [PORTS-1:0]                    dsp_valid;
  logic [PORTS-1:0][DISPATCH_BITS-1:0] dsp_req;
  logic [PORTS-1:0][3:0]               credit_count;
  logic [PORTS-1:0]                    credit_dropped;

  assign dsp_credit = {dsp3_credit, dsp2_credit, dsp1_credit, dsp0_credit};

  frd_dispatch_alloc u_dispatch_alloc (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_lower    (head_lower),
    .head_req      (head_req),
    .pop           (head_pop),
    .dsp_credit    (dsp_credit),
    .dsp_valid     (dsp_valid),
    .dsp_req       (dsp_req),
    .credit_count  (credit_count),
    .credit_dropped(credit_dropped)
  );
  assign dsp0_valid = dsp_valid[0];
  assign dsp0_req = dsp_req[0];
  assign dsp1_valid = dsp_valid[1];
  assign dsp1_req = dsp_req[1];
  assign dsp2_valid = dsp_valid[2];
  assign dsp2_req = dsp_req[2];
  assign dsp3_valid = dsp_valid[3];
  assign dsp3_req = dsp_req[3];

  // AXI4-Lite slave and configuration block
  logic        request;
  logic        request_write;
  logic [11:2] request_addr;
  logic [31:0] request_wdata;
  logic        request_strobe;
  logic        response;
  logic [31:0] response_rdata;
  logic        response_error;

  frd_axi_slave u_axi_slave (
    .aclk          (aclk),
    .arst          (axi_rst),
    .aresetn       (aresetn),
    .test_mode     (test_mode),
    .core_in_reset (~slave_core_released),
    .scan_en       (scan_en),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr[11:2]),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr[11:2]),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .request_strobe(request_strobe),
    .response      (response),
    .response_rdata(response_rdata),
    .response_error(response_error)
  );

  frd_config u_config (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .request_strobe(request_strobe),
    .response      (response),
    .response_rdata(response_rdata),
    .response_error(response_error),
    .ingress_busy  (ingress_busy),
    .fifo_busy     (head_valid),
    .credit_count  (credit_count),
    .credit_dropped(credit_dropped),
    .accepted      (accepted),
    .dispatched    (dsp_valid),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata)
  );

  // Protection bits, byte address bits and the top's own scan inputs are not used by the logic
  logic unused_inputs;

  assign unused_inputs = ^{s_axi_awprot, s_axi_arprot, s_axi_awaddr[1:0], s_axi_araddr[1:0], scan_in[36:32]};

endmodule
