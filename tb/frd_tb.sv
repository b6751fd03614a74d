// Self-checking testbench of frd_top
module frd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import frd_pkg::*;
  import frd_ref_model::*;

  localparam longint NEVER = 64'sd1 << 60;
  localparam logic [7:0] METADATA_OPCODES [6] = '{8'd3, 8'd4, 8'd1, 8'd25, 8'd20, 8'd2};

  // Clocks
  real period_ns;
  real aclk_skew_ns;
  logic clk;
  logic aclk;
  longint clk_edges;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    aclk_skew_ns = 0.06;
    clk = 0;
    aclk = 0;
    clk_edges = 0;
    forever begin
      #(period_ns / 2.0 * 1ns);
      clk = 1;
      clk_edges++;
      if (aclk_skew_ns == 0.0) aclk = clk_edges[0];
      #(period_ns / 2.0 * 1ns);
      clk = 0;
    end
  end

  // aclk rises a fixed skew after every odd clk edge and falls after the even ones
  initial forever begin
    @(posedge clk);
    if (aclk_skew_ns > 0.0) begin
      #(aclk_skew_ns * 1ns);
      aclk = clk_edges[0];
    end
  end

  // Design under test
  logic rst_n;
  logic aresetn;
  logic test_mode;
  logic [36:0] scan_out;
  logic ing_valid [PORTS];
  logic ing_ready [PORTS];
  logic [DESC_BITS-1:0] ing_desc [PORTS];
  logic dsp_valid [PORTS];
  logic [DISPATCH_BITS-1:0] dsp_req [PORTS];
  logic dsp_credit [PORTS];
  logic cpl_valid [PORTS];
  logic [COMPLETION_BITS-1:0] cpl_data [PORTS];
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  frd_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .aclk         (aclk),
    .aresetn      (aresetn),
    .scan_en      (1'b0),
    .test_mode    (test_mode),
    .scan_in      (37'd0),
    .scan_out     (scan_out),
    .ing0_valid   (ing_valid[0]),
    .ing0_ready   (ing_ready[0]),
    .ing0_desc    (ing_desc[0]),
    .ing1_valid   (ing_valid[1]),
    .ing1_ready   (ing_ready[1]),
    .ing1_desc    (ing_desc[1]),
    .ing2_valid   (ing_valid[2]),
    .ing2_ready   (ing_ready[2]),
    .ing2_desc    (ing_desc[2]),
    .ing3_valid   (ing_valid[3]),
    .ing3_ready   (ing_ready[3]),
    .ing3_desc    (ing_desc[3]),
    .dsp0_valid   (dsp_valid[0]),
    .dsp0_req     (dsp_req[0]),
    .dsp0_credit  (dsp_credit[0]),
    .dsp1_valid   (dsp_valid[1]),
    .dsp1_req     (dsp_req[1]),
    .dsp1_credit  (dsp_credit[1]),
    .dsp2_valid   (dsp_valid[2]),
    .dsp2_req     (dsp_req[2]),
    .dsp2_credit  (dsp_credit[2]),
    .dsp3_valid   (dsp_valid[3]),
    .dsp3_req     (dsp_req[3]),
    .dsp3_credit  (dsp_credit[3]),
    .cpl0_valid   (cpl_valid[0]),
    .cpl0_data    (cpl_data[0]),
    .cpl1_valid   (cpl_valid[1]),
    .cpl1_data    (cpl_data[1]),
    .cpl2_valid   (cpl_valid[2]),
    .cpl2_data    (cpl_data[2]),
    .cpl3_valid   (cpl_valid[3]),
    .cpl3_data    (cpl_data[3]),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awprot (3'd0),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arprot (3'd0),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp)
  );

  // Scoreboard and run state
  frd_scoreboard model;
  string test_name;
  longint cycle;
  longint aclk_cycle;
  longint max_cycles;
  bit checks_on;
  event cycle_done;

  // Random numbers
  longint unsigned random_state;

  function automatic longint unsigned random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % longint'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // Reset state, in edges of each clock
  bit core_reset_active;
  longint core_fall_edge;
  longint core_release_edge;
  bit axi_reset_active;
  longint axi_fall_edge;
  longint axi_release_edge;
  bit reset_probe;

  // First edge of a core reset, counted from R, at which the top's registers are in reset
  localparam int CORE_RESET_LAG = 3;

  // Ingress readies low from R + INGRESS_CLOSED_FROM up to A + INGRESS_CLOSED_UNTIL
  localparam int INGRESS_CLOSED_FROM = 2;
  localparam int INGRESS_CLOSED_UNTIL = 2;

  // test_mode takes the two synchronizer edges out of every reset
  function automatic int reset_lag(int edges);
    return test_mode ? edges - 2 : edges;
  endfunction

  // Third aclk edge after clk edge A, where the slave can take its first transfer after a core reset.
  // Above 0 ps of skew the aclk edge just after A already sees what A launched, so it counts as the
  // first edge after A.
  function automatic longint third_aclk_edge_after(longint release_edge);
    if (release_edge >= NEVER) return NEVER;
    if (release_edge[0] && aclk_skew_ns == 0.0) return release_edge + 6;
    return release_edge[0] ? release_edge + 4 : release_edge + 5;
  endfunction

  function automatic string transfer_kind(bit write);
    if (write) return "write";
    return "read";
  endfunction

  // Edge of a core reset at which no ingress port may be ready
  // With test_mode high the readies still follow the synchronizer, and the registered ready that
  // the reset at R clears is low from R+1.
  function automatic bit ingress_closed(longint at);
    if (test_mode) return at >= core_fall_edge + 1 && at <= core_release_edge + 1;
    return at >= core_fall_edge + INGRESS_CLOSED_FROM && at <= core_release_edge + INGRESS_CLOSED_UNTIL;
  endfunction

  // An edge named from a reference edge, such as R-2 or A+3
  function automatic string edge_from(string reference, longint distance);
    return $sformatf("%s%s%0d", reference, (distance < 0) ? "-" : "+", (distance < 0) ? -distance : distance);
  endfunction

  // Nodes
  logic [63:0] shard_nodes [SHARDS][$];
  bit node_taken [logic [63:0]];

  function automatic logic [63:0] new_node(int shard);
    logic [63:0] node;
    do node = random64();
    while (shard_of(node) != shard || node_taken.exists(node));
    node_taken[node] = 1;
    return node;
  endfunction

  function automatic void make_nodes(int per_shard);
    for (int shard = 0; shard < SHARDS; shard++) begin
      while (shard_nodes[shard].size() < per_shard) shard_nodes[shard].push_back(new_node(shard));
    end
  endfunction

  // Tags, unique among the requests the bench has made and not seen completed
  bit tag_busy [65536];
  int unsigned next_tag;
  int id_of_tag [int];

  // A run makes a few thousand tags, so the count is spread by an odd multiplier, which keeps it a
  // one-to-one map, to set every tag bit
  function automatic logic [15:0] tag_of_count(int unsigned count);
    return 16'(count * 32'd40503);
  endfunction

  function automatic logic [15:0] new_tag();
    while (tag_busy[tag_of_count(next_tag)]) next_tag++;
    tag_busy[tag_of_count(next_tag)] = 1;
    next_tag++;
    return tag_of_count(next_tag - 1);
  endfunction

  function automatic logic [DESC_BITS-1:0] make_desc(logic [7:0] opcode, logic [63:0] node,
                                                     logic [47:0] offset, logic [23:0] length);
    return {opcode, node, offset, length, new_tag()};
  endfunction

  // Ingress sources
  logic [DESC_BITS-1:0] offers [PORTS][$];
  bit source_random [PORTS];
  int source_limit;
  logic [63:0] source_pool [$];
  int metadata_percent;
  int page_count;
  logic [35:0] page_set [$];
  int length_limit;
  bit wide_fields;
  int valid_percent;
  logic ready_at_drive [PORTS];

  function automatic logic [DESC_BITS-1:0] random_desc();
    logic [63:0] node = source_pool[random_below(source_pool.size())];
    logic [7:0] opcode;
    logic [47:0] offset;
    logic [23:0] length;
    if (random_below(100) < metadata_percent) opcode = METADATA_OPCODES[random_below(6)];
    else opcode = random_below(2) ? OPCODE_READ : OPCODE_WRITE;
    if (page_set.size() > 0) offset = {page_set[random_below(page_set.size())], 12'(random_below(4096))};
    else offset = {18'(random_below(page_count)), 12'(random_below(4096))};
    length = 24'(random_range(1, length_limit));

    // Any opcode and length up to the field width
    if (wide_fields && random_below(100) < 10) begin
      do opcode = 8'(random64());
      while (opcode == OPCODE_READ || opcode == OPCODE_WRITE);
    end
    if (wide_fields && random_below(100) < 10) length = 24'(random64());
    return make_desc(opcode, node, offset, length);
  endfunction

  function automatic logic [15:0] send(int port, logic [7:0] opcode, logic [63:0] node,
                                       logic [47:0] offset, logic [23:0] length);
    logic [DESC_BITS-1:0] desc = make_desc(opcode, node, offset, length);
    offers[port].push_back(desc);
    return desc_tag(desc);
  endfunction

  // A request with a tag of its own choosing, as the scenarios of the model counterexamples give it
  function automatic logic [15:0] send_tagged(int port, logic [7:0] opcode, logic [63:0] node,
                                              logic [47:0] offset, logic [23:0] length, logic [15:0] tag);
    if (model.find(tag) >= 0) model.fail($sformatf("bench: tag %h is still live", tag));
    tag_busy[tag] = 1;
    id_of_tag.delete(int'(tag));
    offers[port].push_back({opcode, node, offset, length, tag});
    return tag;
  endfunction

  function automatic void use_pool_of_shards(int first, int last, int per_shard);
    source_pool.delete();
    for (int shard = first; shard <= last; shard++) begin
      for (int i = 0; i < per_shard; i++) source_pool.push_back(shard_nodes[shard][i]);
    end
  endfunction

  function automatic void set_sources(bit enabled);
    for (int port = 0; port < PORTS; port++) source_random[port] = enabled;
  endfunction

  // Workers
  typedef struct {
    longint due;
    int id;
  } completion_t;

  typedef struct {
    longint at;
    int port;
    logic [COMPLETION_BITS-1:0] data;
    int id;
  } raw_completion_t;

  int worker_buffer [PORTS][$];
  int owed_credits [PORTS];
  int take_percent;
  int credit_percent;
  int latency_low;
  int latency_high;
  bit random_completion_ports;
  int completion_rotation;
  bit hold_request [int];
  longint complete_at [int];
  int fixed_latency [int];
  longint credit_edges [PORTS][$];
  int held [$];
  completion_t due [$];
  raw_completion_t raw [$];
  int completion_id [PORTS];

  function automatic void set_workers(int take, int credit, int low, int high);
    take_percent = take;
    credit_percent = credit;
    latency_low = low;
    latency_high = high;
  endfunction

  // AXI master, one read and one write channel
  bit read_go;
  logic [11:0] read_address;
  int read_ready_delay;
  int read_state;
  int read_age;
  bit read_done;
  bit read_aborted;
  logic [31:0] read_data;
  logic [1:0] read_response;
  bit read_waiting;
  logic [33:0] read_held;
  longint read_taken;

  bit write_go;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  int address_delay;
  int data_delay;
  int write_ready_delay;
  int write_state;
  int write_age;
  bit write_done;
  bit write_aborted;
  logic [1:0] write_response;
  bit write_waiting;
  logic [1:0] write_held;
  longint write_taken;
  longint last_response_edge;
  longint transfer_edge;
  longint answer_edge;

  // Bench side of a core reset: workers and parsers share it
  function automatic void reset_core_side();
    for (int port = 0; port < PORTS; port++) begin
      offers[port].delete();
      worker_buffer[port].delete();
      owed_credits[port] = 8;
    end
    held.delete();
    due.delete();
    raw.delete();
    hold_request.delete();
    complete_at.delete();
    fixed_latency.delete();
    model.reset();
  endfunction

  function automatic void abort_axi();
    if (read_go || read_state != 0) read_aborted = 1;
    if (write_go || write_state != 0) write_aborted = 1;
    read_go = 0;
    write_go = 0;
    read_state = 0;
    write_state = 0;
    read_waiting = 0;
    write_waiting = 0;
  endfunction

  // Drive phase, on the falling edge of clk
  function automatic void drive_core();
    bit running = !core_reset_active;

    // Ingress
    for (int port = 0; port < PORTS; port++) begin
      ready_at_drive[port] = ing_ready[port];
      if (running && source_random[port] && offers[port].size() == 0 && source_limit != 0) begin
        offers[port].push_back(random_desc());
        if (source_limit > 0) source_limit--;
      end
      ing_desc[port] = {random64(), random64(), random64()};
      ing_valid[port] = 0;
      if (running && offers[port].size() > 0 && random_below(100) < valid_percent) begin
        ing_valid[port] = 1;
        ing_desc[port] = offers[port][0];
      end
      else if (!running && reset_probe) begin
        ing_valid[port] = 1;
      end
    end

    // Workers take requests and return credits
    for (int port = 0; port < PORTS; port++) begin
      if (running && worker_buffer[port].size() > 0 && random_below(100) < take_percent) begin
        int id = worker_buffer[port].pop_front();
        longint when = model.requests[id].dispatched + longint'(random_range(latency_low, latency_high));
        int tag = int'(desc_tag(model.requests[id].desc));
        if (fixed_latency.exists(tag)) when = model.requests[id].dispatched + fixed_latency[tag];
        if (complete_at.exists(tag)) when = complete_at[tag];
        fixed_latency.delete(tag);
        complete_at.delete(tag);
        owed_credits[port]++;
        if (hold_request.exists(tag)) held.push_back(id);
        else due.push_back('{(when > cycle + 1) ? when : cycle + 1, id});
      end
      dsp_credit[port] = 0;

      // A credit placed on one edge, in or out of reset
      while (credit_edges[port].size() > 0 && credit_edges[port][0] < cycle + 1) void'(credit_edges[port].pop_front());
      if (credit_edges[port].size() > 0 && credit_edges[port][0] == cycle + 1) begin
        dsp_credit[port] = 1;
        void'(credit_edges[port].pop_front());
      end
      else if (running && owed_credits[port] > 0 && random_below(100) < credit_percent) begin
        dsp_credit[port] = 1;
        owed_credits[port]--;
      end
      else if (!running && reset_probe) begin
        dsp_credit[port] = 1;
      end
    end

    // Completions, up to four per cycle on any ports
    for (int port = 0; port < PORTS; port++) begin
      cpl_valid[port] = !running && reset_probe;
      cpl_data[port] = 24'(random64());
      completion_id[port] = -1;
    end
    begin
      raw_completion_t raw_later [$];
      foreach (raw[i]) begin
        if (raw[i].at <= cycle + 1) begin
          cpl_valid[raw[i].port] = 1;
          cpl_data[raw[i].port] = raw[i].data;
          completion_id[raw[i].port] = raw[i].id;
        end
        else raw_later.push_back(raw[i]);
      end
      raw = raw_later;
    end
    if (running) begin
      completion_t later [$];
      int port;
      port = random_completion_ports ? random_below(PORTS) : completion_rotation;
      completion_rotation = (completion_rotation + 1) % PORTS;
      foreach (due[i]) begin
        int free = -1;
        for (int step = 0; step < PORTS; step++) begin
          if (free < 0 && !cpl_valid[(port + step) % PORTS]) free = (port + step) % PORTS;
        end
        if (due[i].due <= cycle + 1 && free >= 0) begin
          request_t r = model.requests[due[i].id];
          cpl_valid[free] = 1;
          cpl_data[free] = {3'(r.shard), 5'(r.slot), desc_tag(r.desc)};
          completion_id[free] = due[i].id;
        end
        else later.push_back(due[i]);
      end
      due = later;
    end
  endfunction

  // Sample phase, just before the rising edge of clk
  function automatic void sample_core();
    bit taking;
    bit quiet;
    cycle = clk_edges + 1;
    model.cycle = cycle;
    taking = !core_reset_active;
    quiet = cycle >= core_fall_edge + reset_lag(4) && cycle <= core_release_edge + reset_lag(2);

    // Dispatch ports and their credits
    for (int port = 0; port < PORTS; port++) begin
      if (dsp_valid[port] && quiet) model.fail($sformatf("port %0d dispatched while the core is in reset", port));
      else if (dsp_valid[port] && taking) begin
        int id = model.dispatch(port, dsp_req[port]);
        if (id >= 0) worker_buffer[port].push_back(id);
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      if (taking && !quiet) model.credit_edge(port, dsp_credit[port], dsp_valid[port]);
      else if (taking) model.credit_edge(port, dsp_credit[port], 1'b0);
    end

    // Completions
    for (int port = 0; port < PORTS; port++) begin
      if (cpl_valid[port] && taking && completion_id[port] >= 0) begin
        model.complete(completion_id[port]);
        tag_busy[desc_tag(model.requests[completion_id[port]].desc)] = 0;
      end
    end

    // Ingress handshakes
    for (int port = 0; port < PORTS; port++) begin
      if (checks_on && ing_ready[port] != ready_at_drive[port])
        model.fail($sformatf("ing%0d_ready changed in the cycle its valid was driven", port));
      if (ing_ready[port] && ingress_closed(cycle))
        model.fail($sformatf("ing%0d_ready high at edge %s of a core reset", port,
                             (cycle > core_release_edge) ? edge_from("A", cycle - core_release_edge) : edge_from("R", cycle - core_fall_edge)));
      if (ing_valid[port] && ing_ready[port] && taking && !quiet) begin
        int id = model.accept(port, ing_desc[port]);
        id_of_tag[int'(desc_tag(ing_desc[port]))] = id;
        void'(offers[port].pop_front());
      end
    end

    if (core_reset_active && cycle == core_release_edge + 1) core_reset_active = 0;
  endfunction

  function automatic void drive_axi();
    s_axi_araddr = 12'(random64());
    s_axi_awaddr = 12'(random64());
    s_axi_wdata = 32'(random64());
    s_axi_wstrb = 4'(random64());
    if (axi_reset_active) begin
      s_axi_arvalid = 0;
      s_axi_rready = 0;
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_bready = 0;
      return;
    end

    // Read channel
    if (read_state == 0 && read_go) begin
      read_state = 1;
      read_age = 0;
    end
    s_axi_arvalid = read_state == 1;
    if (read_state == 1) s_axi_araddr = read_address;
    s_axi_rready = read_state == 2 && read_age >= read_ready_delay;

    // Write channel
    if (write_state == 0 && write_go) begin
      write_state = 1;
      write_age = 0;
    end
    s_axi_awvalid = write_state == 1 && write_age >= address_delay;
    s_axi_wvalid = write_state == 1 && write_age >= data_delay;
    if (s_axi_awvalid) s_axi_awaddr = write_address;
    if (s_axi_wvalid) begin
      s_axi_wdata = write_data;
      s_axi_wstrb = write_strobe;
    end
    s_axi_bready = write_state == 2 && write_age >= write_ready_delay;
  endfunction

  function automatic void sample_axi();
    bit read_taken_now;
    bit write_taken_now;
    aclk_cycle++;

    // Slave quiet in either reset
    if (aclk_cycle >= axi_fall_edge + reset_lag(4) && aclk_cycle <= axi_release_edge + reset_lag(2)) begin
      if (s_axi_arready || s_axi_awready || s_axi_wready || s_axi_rvalid || s_axi_bvalid)
        model.fail("AXI slave active while in reset");
    end
    if (cycle >= core_fall_edge + CORE_RESET_LAG && cycle < third_aclk_edge_after(core_release_edge)) begin
      if ((s_axi_arready && s_axi_arvalid) || (s_axi_awready && s_axi_awvalid))
        model.fail($sformatf("AXI slave took a transfer at edge %s of a core reset",
                             (core_release_edge < NEVER) ? edge_from("A", cycle - core_release_edge) : edge_from("R", cycle - core_fall_edge)));
    end
    if (aclk_cycle >= axi_fall_edge && aclk_cycle < axi_release_edge && !test_mode && (s_axi_rvalid || s_axi_bvalid))
      model.fail("AXI response valid high at an edge that samples aresetn low");
    if (axi_reset_active) begin
      // The master drops its valids only after the edge that samples aresetn low, so a transfer can
      // still be taken there
      if (s_axi_arvalid && s_axi_arready) begin
        transfer_edge = cycle;
        read_taken = aclk_cycle;
      end
      if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) begin
        transfer_edge = cycle;
        write_taken = aclk_cycle;
      end
      if (aclk_cycle == axi_release_edge + 1) axi_reset_active = 0;
      return;
    end

    // Responses
    if ((s_axi_rvalid || s_axi_bvalid) && answer_edge == NEVER) answer_edge = cycle;
    if (s_axi_rvalid) begin
      if (read_state != 2) model.fail("rvalid without a read outstanding");
      else begin
        if (read_waiting && {s_axi_rresp, s_axi_rdata} != read_held) model.fail("R channel changed before rready");
        if (s_axi_rready) begin
          read_data = s_axi_rdata;
          read_response = s_axi_rresp;
          read_state = 0;
          read_go = 0;
          read_done = 1;
          read_waiting = 0;
          last_response_edge = aclk_cycle;
        end
        else begin
          read_waiting = 1;
          read_held = {s_axi_rresp, s_axi_rdata};
        end
      end
    end
    else if (read_waiting) model.fail("rvalid fell before rready");
    if (s_axi_bvalid) begin
      if (write_state != 2) model.fail("bvalid without a write outstanding");
      else begin
        if (write_waiting && s_axi_bresp != write_held) model.fail("B channel changed before bready");
        if (s_axi_bready) begin
          write_response = s_axi_bresp;
          write_state = 0;
          write_go = 0;
          write_done = 1;
          write_waiting = 0;
          last_response_edge = aclk_cycle;
        end
        else begin
          write_waiting = 1;
          write_held = s_axi_bresp;
        end
      end
    end
    else if (write_waiting) model.fail("bvalid fell before bready");

    // Address handshakes, one transfer at a time
    if (s_axi_awready != s_axi_wready) model.fail("awready and wready differ");
    read_taken_now = s_axi_arvalid && s_axi_arready;
    write_taken_now = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
    if ((s_axi_awvalid && s_axi_awready && !s_axi_wvalid) || (s_axi_wvalid && s_axi_wready && !s_axi_awvalid))
      model.fail("write address and data taken apart");
    if (read_taken_now || write_taken_now) begin
      if ((read_taken_now && write_taken_now) || read_state == 2 || write_state == 2 || last_response_edge == aclk_cycle)
        model.fail("AXI slave took a transfer before the last one was answered");
    end
    if (read_taken_now || write_taken_now) begin
      transfer_edge = cycle;
      answer_edge = NEVER;
    end
    if (read_taken_now) begin
      read_state = 2;
      read_age = 0;
      read_taken = aclk_cycle;
    end
    if (write_taken_now) begin
      write_state = 2;
      write_age = 0;
      write_taken = aclk_cycle;
    end
    if (read_state != 0) read_age++;
    if (write_state != 0) write_age++;
    if (read_age > 400 || write_age > 400) begin
      model.fail($sformatf("AXI transfer unanswered after 400 aclk cycles (read %0d, write %0d)", read_state, write_state));
      abort_axi();
    end
  endfunction

  // Cycle loop
  initial begin
    wait (model != null);
    forever begin
      @(negedge clk);
      drive_core();
      if (clk_edges[0]) drive_axi();
      #((period_ns / 2.0 - 0.02) * 1ns);
      sample_core();
      if (cycle[0]) sample_axi();
      if (cycle > max_cycles) begin
        model.fail($sformatf("watchdog: run still going after %0d cycles", max_cycles));
        $display("BENCH FAIL %s: %0d mismatches", test_name, model.mismatches);
        $finish;
      end
      if (model.mismatches > 40) begin
        $display("BENCH FAIL %s: stopped after %0d mismatches", test_name, model.mismatches);
        $finish;
      end
      ->cycle_done;
    end
  end

  // Response valids fall with aresetn
  always @(negedge aresetn) begin
    #(0.005 * 1ns);
    if (checks_on && !test_mode && (s_axi_rvalid || s_axi_bvalid))
      model.fail("AXI response valid still high 5 ps after aresetn fell");
  end

  // Waiting
  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  function automatic int id_of(logic [15:0] tag);
    return id_of_tag.exists(int'(tag)) ? id_of_tag[int'(tag)] : -1;
  endfunction

  function automatic longint dispatched_at(logic [15:0] tag);
    int id = id_of(tag);
    return (id < 0) ? -1 : model.requests[id].dispatched;
  endfunction

  function automatic longint accepted_at(logic [15:0] tag);
    int id = id_of(tag);
    return (id < 0) ? -1 : model.requests[id].accepted;
  endfunction

  function automatic longint completed_at(logic [15:0] tag);
    int id = id_of(tag);
    return (id < 0) ? -1 : model.requests[id].completed;
  endfunction

  task automatic wait_dispatch(logic [15:0] tag, int bound, string what);
    for (int i = 0; i < bound && dispatched_at(tag) < 0; i++) @(cycle_done);
    if (dispatched_at(tag) < 0) model.fail($sformatf("%s (tag %h) not dispatched within %0d cycles", what, tag, bound));
  endtask

  function automatic bit quiet_now();
    if (model.live_count() != 0 || held.size() != 0 || due.size() != 0) return 0;
    for (int port = 0; port < PORTS; port++) begin
      if (offers[port].size() != 0 || worker_buffer[port].size() != 0 || source_random[port]) return 0;
    end
    return 1;
  endfunction

  task automatic wait_offers(int bound, string what);
    for (int i = 0; i < bound; i++) begin
      int left = 0;
      for (int port = 0; port < PORTS; port++) left += offers[port].size();
      if (left == 0) return;
      @(cycle_done);
    end
    model.fail($sformatf("%s: requests still offered after %0d cycles", what, bound));
  endtask

  // Every accepted request must be dispatched and completed once the sources stop
  task automatic drain(int bound);
    set_sources(0);
    for (int i = 0; i < bound && !quiet_now(); i++) @(cycle_done);
    if (!quiet_now()) begin
      int shown = 0;
      model.fail($sformatf("not drained after %0d cycles: %0d requests live, %0d held", bound, model.live_count(), held.size()));
      foreach (model.owner_of_tag[tag]) begin
        int id = model.owner_of_tag[tag];
        if (shown < 6) $display("  stuck: %s dispatched %0d", model.describe(id), model.requests[id].dispatched);
        shown++;
      end
    end
    wait_cycles(8);
  endtask

  // Held requests
  function automatic void hold(logic [15:0] tag);
    hold_request[int'(tag)] = 1;
  endfunction

  function automatic void release_request(logic [15:0] tag);
    foreach (held[i]) begin
      if (desc_tag(model.requests[held[i]].desc) == tag) begin
        due.push_back('{cycle + 1, held[i]});
        held.delete(i);
        return;
      end
    end
    model.fail($sformatf("bench: tag %h is not held", tag));
  endfunction

  function automatic void release_all();
    foreach (held[i]) due.push_back('{cycle + 1, held[i]});
    held.delete();
    hold_request.delete();
  endfunction

  task automatic wait_held(int count, int bound);
    for (int i = 0; i < bound && held.size() < count; i++) @(cycle_done);
    if (held.size() < count) model.fail($sformatf("only %0d of %0d held requests reached their worker", held.size(), count));
  endtask

  // A completion as the worker gives it, or altered, on a chosen port and edge
  function automatic logic [COMPLETION_BITS-1:0] completion_of(logic [15:0] tag);
    request_t r = model.requests[id_of(tag)];
    return {3'(r.shard), 5'(r.slot), tag};
  endfunction

  function automatic void inject(int port, logic [COMPLETION_BITS-1:0] data, int id, int delay);
    raw.push_back('{cycle + 1 + delay, port, data, id});
  endfunction

  // AXI transfers
  task automatic start_read(logic [11:0] address);
    read_address = address;
    read_done = 0;
    read_aborted = 0;
    read_go = 1;
  endtask

  task automatic finish_read(output logic [31:0] data, output logic [1:0] response, output bit aborted);
    wait (read_done || read_aborted);
    data = read_data;
    response = read_response;
    aborted = read_aborted;
  endtask

  task automatic start_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_done = 0;
    write_aborted = 0;
    write_go = 1;
  endtask

  task automatic finish_write(output logic [1:0] response, output bit aborted);
    wait (write_done || write_aborted);
    response = write_response;
    aborted = write_aborted;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit aborted;
    start_read(address);
    finish_read(data, response, aborted);
    @(cycle_done);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, output logic [1:0] response,
                           input logic [3:0] strobe = 4'hF);
    bit aborted;
    start_write(address, data, strobe);
    finish_write(response, aborted);
    @(cycle_done);
  endtask

  task automatic check_read(logic [11:0] address, logic [31:0] expected, logic [1:0] expected_response = 2'd0);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (data !== expected || response !== expected_response)
      model.fail($sformatf("read of %h gave %h response %0d, expected %h response %0d",
                           address, data, response, expected, expected_response));
  endtask

  task automatic check_write(logic [11:0] address, logic [31:0] data, logic [1:0] expected_response = 2'd0,
                             logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    axi_write(address, data, response, strobe);
    if (response !== expected_response)
      model.fail($sformatf("write of %h to %h gave response %0d, expected %0d", data, address, response, expected_response));
  endtask

  function automatic logic [11:0] shard_register(int shard, int index);
    return 12'(12'h100 + 32 * shard + 4 * index);
  endfunction

  // Registers of a quiet block against the model
  task automatic audit(bit with_shards);
    logic [31:0] value;
    logic [1:0] response;
    logic [11:0] top [11] = '{12'h000, 12'h008, 12'h010, 12'h014, 12'h018, 12'h01C,
                              12'h020, 12'h024, 12'h028, 12'h02C, 12'h030};
    wait_cycles(8);
    foreach (top[i]) if (model.expected_register(top[i], value, response)) check_read(top[i], value, response);
    if (model.expected_register(12'h034, value, response)) check_read(12'h034, value, response);
    if (with_shards) begin
      for (int shard = 0; shard < SHARDS; shard++) begin
        for (int index = 0; index < 6; index++) begin
          if (model.expected_register(shard_register(shard, index), value, response))
            check_read(shard_register(shard, index), value, response);
        end
      end
    end
  endtask

  task automatic check_error_counters(int shard);
    logic [31:0] value;
    logic [1:0] response;
    for (int index = 2; index <= 4; index++) begin
      if (model.expected_register(shard_register(shard, index), value, response))
        check_read(shard_register(shard, index), value, response);
    end
  endtask

  task automatic set_control(int shard, logic [31:0] value);
    check_write(shard_register(shard, 0), value);
    model.control[shard] = value[0];
  endtask

  // Resets change a little after a clk edge, and after the aclk edge that follows it
  task automatic change_resets(bit core, bit axi, bit level, real offset_ns);
    @(cycle_done);
    #((0.03 + aclk_skew_ns + offset_ns) * 1ns);
    if (core) begin
      rst_n = level;
      if (!level) begin
        core_reset_active = 1;
        core_fall_edge = cycle + 1;
        core_release_edge = NEVER;
        reset_core_side();
      end
      else core_release_edge = cycle + 1;
    end
    if (axi) begin
      aresetn = level;
      if (!level) begin
        axi_reset_active = 1;
        axi_fall_edge = aclk_cycle + 1;
        axi_release_edge = NEVER;
        abort_axi();
      end
      else axi_release_edge = aclk_cycle + 1;
    end
  endtask

  // A pulse of the minimum length
  task automatic pulse_resets(bit core, bit axi, int length);
    real offset = 0.001 * random_below(250);
    change_resets(core, axi, 0, offset);
    wait_cycles(length - 1);
    change_resets(core, axi, 1, offset);
  endtask

  task automatic wait_out_of_reset();
    while (core_reset_active || axi_reset_active) @(cycle_done);
  endtask

  task automatic power_on();
    rst_n = 0;
    aresetn = 0;
    core_reset_active = 1;
    axi_reset_active = 1;
    core_fall_edge = 1;
    axi_fall_edge = 1;
    core_release_edge = NEVER;
    axi_release_edge = NEVER;
    reset_core_side();
    wait_cycles(20);
    change_resets(1, 1, 1, 0.1);
    wait_out_of_reset();
    checks_on = 1;
    wait_cycles(12);
  endtask

  // A short burst of random traffic, checked and drained
  task automatic burst(int count);
    use_pool_of_shards(0, SHARDS - 1, 8);
    metadata_percent = 10;
    page_count = 64;
    length_limit = 16384;
    source_limit = count;
    set_sources(1);
    wait_cycles(count / 3 + 10);
    drain(400);
  endtask

  // Workload
  task automatic test_workload();
    longint start_count;
    real rate;
    make_nodes(128);
    use_pool_of_shards(0, SHARDS - 1, 128);
    metadata_percent = 10;
    page_count = 262144;
    length_limit = 16384;
    source_limit = -1;
    set_sources(1);
    wait_cycles(300);
    start_count = model.accepted_count;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    wait_cycles(2000);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    rate = real'(model.accepted_count - start_count) / 2000.0;
    $display("FIGURE requests_per_cycle %0.3f", rate);
    if (rate < 3.0) model.fail($sformatf("workload reached %0.3f requests per cycle, below 3.0", rate));
    drain(500);
    audit(1);
  endtask

  // Idle latency on each ingress port to each shard
  task automatic test_idle_latency();
    longint worst = 0;
    set_workers(100, 100, 2, 3);
    for (int port = 0; port < PORTS; port++) begin
      for (int shard = 0; shard < SHARDS; shard++) begin
        logic [15:0] tag = send(port, OPCODE_READ, shard_nodes[shard][port], 48'(random_below(1 << 30)), 24'd4096);
        longint latency;
        wait_dispatch(tag, 40, "idle request");
        latency = dispatched_at(tag) - model.requests[id_of(tag)].accepted;
        if (latency != 13) model.fail($sformatf("latency %0d from port %0d to shard %0d, not 13", latency, port, shard));
        if (latency > worst) worst = latency;
        drain(40);
      end
    end
    $display("FIGURE idle_latency_cycles %0d", worst);
    audit(0);
  endtask

  // A request must pass another that still holds its worker
  task automatic expect_pass(logic [15:0] passing, logic [15:0] holder, string what);
    wait_dispatch(passing, 40, what);
    if (completed_at(holder) >= 0) model.fail($sformatf("%s: the request it should pass has completed", what));
  endtask

  task automatic expect_wait(logic [15:0] waiting, int cycles, string what);
    wait_cycles(cycles);
    if (dispatched_at(waiting) >= 0) model.fail($sformatf("%s dispatched while it should wait", what));
  endtask

  // Returns when a request offered now is driven for the given edge
  task automatic wait_edge(longint target, string what);
    if (cycle >= target) model.fail($sformatf("bench: %s comes after edge %0d", what, target));
    while (cycle < target - 1) @(cycle_done);
  endtask

  function automatic longint latency_of(logic [15:0] tag);
    int id = id_of(tag);
    if (id < 0 || model.requests[id].dispatched < 0) return NEVER;
    return model.requests[id].dispatched - model.requests[id].accepted;
  endfunction

  task automatic test_ordering();
    logic [63:0] node = shard_nodes[3][0];
    logic [15:0] tags [8];
    logic [15:0] first;
    logic [15:0] second;
    logic [15:0] third;
    set_workers(100, 100, 4, 8);

    // Metadata serializes, from one port and from four
    foreach (METADATA_OPCODES[i]) tags[i] = send(0, METADATA_OPCODES[i], node, 48'h1000, 24'd100);
    tags[6] = send(0, OPCODE_READ, node, 48'h1000, 24'd100);
    tags[7] = send(0, OPCODE_WRITE, node, 48'h9000, 24'd100);
    drain(300);
    for (int i = 1; i < 7; i++) begin
      if (dispatched_at(tags[i]) <= completed_at(tags[i - 1]))
        model.fail($sformatf("metadata sequence step %0d dispatched before step %0d completed", i, i - 1));
    end
    for (int port = 0; port < PORTS; port++) void'(send(port, METADATA_OPCODES[port], node, 48'h0, 24'd0));
    drain(300);

    // WRITE then overlapping READ, READ then overlapping WRITE, READ then overlapping READ
    for (int pair = 0; pair < 3; pair++) begin
      logic [7:0] older = (pair == 0) ? OPCODE_WRITE : OPCODE_READ;
      logic [7:0] younger = (pair == 1) ? OPCODE_WRITE : OPCODE_READ;
      first = send(pair, older, node, 48'h4000, 24'h2000);
      hold(first);
      wait_held(1, 60);
      second = send((pair + 1) % PORTS, younger, node, 48'h5FFF, 24'd1);
      expect_wait(second, 40, "overlapping request");
      release_request(first);
      wait_dispatch(second, 40, "overlapping request after the completion");
      drain(200);
    end

    // Disjoint READ and WRITE pass each other and a waiting request
    first = send(0, OPCODE_WRITE, node, 48'h0, 24'h1000);
    hold(first);
    second = send(0, OPCODE_READ, node, 48'h800, 24'd16);
    third = send(0, OPCODE_WRITE, node, 48'h32000, 24'h1000);
    wait_held(1, 60);
    expect_pass(third, first, "disjoint WRITE");
    if (dispatched_at(second) >= 0) model.fail("overlapping READ dispatched before its WRITE completed");
    release_all();
    drain(200);
    first = send(1, OPCODE_READ, node, 48'h0, 24'h1000);
    hold(first);
    second = send(1, OPCODE_WRITE, node, 48'h7000, 24'h1000);
    wait_held(1, 60);
    expect_pass(second, first, "disjoint WRITE after a READ");
    release_all();
    drain(200);

    // Oldest ready first: the older waiting READ sits in a higher slot than the younger one
    begin
      logic [63:0] other = shard_nodes[3][1];
      logic [15:0] filler [4];
      logic [15:0] write_node;
      logic [15:0] write_other;
      foreach (filler[i]) begin
        filler[i] = send(0, OPCODE_WRITE, shard_nodes[3][2 + i], 48'h0, 24'd8);
        hold(filler[i]);
      end
      write_node = send(0, OPCODE_WRITE, node, 48'h0, 24'd8);
      write_other = send(0, OPCODE_WRITE, other, 48'h0, 24'd8);
      hold(write_node);
      hold(write_other);
      first = send(0, OPCODE_READ, node, 48'h0, 24'd8);
      wait_held(6, 80);
      foreach (filler[i]) release_request(filler[i]);
      wait_cycles(20);
      second = send(0, OPCODE_READ, other, 48'h0, 24'd8);
      wait_cycles(30);
      release_request(write_node);
      release_request(write_other);
      drain(200);
      if (dispatched_at(first) > dispatched_at(second))
        model.fail("younger ready READ issued before the older one of its shard");
    end

    // Ranges at the top of the offset space and of length 0
    first = send(2, OPCODE_WRITE, node, 48'hFFFF_FFFF_F800, 24'h1000);
    hold(first);
    tags[0] = send(2, OPCODE_READ, node, 48'hFFFF_FFFF_FFFF, 24'd0);
    tags[1] = send(2, OPCODE_READ, node, 48'hFFFF_FFFF_FFF0, 24'h20);
    tags[2] = send(2, OPCODE_READ, node, 48'h0, 24'h800);
    wait_held(1, 60);
    expect_pass(tags[2], first, "READ of page 0 beside a range at the top");
    if (dispatched_at(tags[0]) >= 0 || dispatched_at(tags[1]) >= 0) model.fail("READ overlapping a range at the top did not wait");
    release_all();
    drain(200);
    first = send(2, OPCODE_WRITE, node, 48'hFFFF_FFFF_F000, 24'hFF_FFFF);
    hold(first);
    tags[0] = send(2, OPCODE_READ, node, 48'h0, 24'h1000);
    tags[1] = send(2, OPCODE_READ, node, 48'hFFF000, 24'd1);
    tags[2] = send(2, OPCODE_READ, node, 48'hFFFF_FFFF_FFFF, 24'd0);
    wait_held(1, 60);
    expect_pass(tags[0], first, "READ of page 0 beside a range past the top");
    expect_pass(tags[1], first, "READ of page 0xFFF beside a range past the top");
    if (dispatched_at(tags[2]) >= 0) model.fail("READ of the last page did not wait");
    release_all();
    drain(200);
    first = send(3, OPCODE_WRITE, node, 48'h5000, 24'd0);
    hold(first);
    tags[0] = send(3, OPCODE_READ, node, 48'h5FFF, 24'd1);
    tags[1] = send(3, OPCODE_READ, node, 48'h6000, 24'd0);
    tags[2] = send(3, OPCODE_READ, node, 48'h4FFF, 24'd1);
    tags[3] = send(3, OPCODE_WRITE, node, 48'h4FFF, 24'd2);
    wait_held(1, 60);
    expect_pass(tags[1], first, "READ of the next page beside a length 0 WRITE");
    expect_pass(tags[2], first, "READ of the page before a length 0 WRITE");
    if (dispatched_at(tags[0]) >= 0 || dispatched_at(tags[3]) >= 0) model.fail("request overlapping a length 0 WRITE did not wait");
    release_all();
    drain(200);

    // Held WRITEs of one page each, high in the offset space, in fifteen window entries of every
    // shard. A READ of the page just below or just above them must pass, one in between must wait.
    begin
      logic [35:0] base = 36'hF_FFFF_FF00;
      logic [15:0] writes [SHARDS];
      logic [15:0] below [SHARDS];
      logic [15:0] above [SHARDS];
      logic [15:0] between [SHARDS];
      for (int shard = 0; shard < SHARDS; shard++) begin
        for (int w = 0; w < WINDOW_DEPTH - 1; w++) begin
          writes[shard] = send(shard % PORTS, OPCODE_WRITE, shard_nodes[shard][4], {base + 36'(w), 12'h0}, 24'h1000);
          hold(writes[shard]);
        end
      end
      wait_held(SHARDS * (WINDOW_DEPTH - 1), 200);
      for (int shard = 0; shard < SHARDS; shard++) begin
        below[shard] = send(shard % PORTS, OPCODE_READ, shard_nodes[shard][4], {base - 36'd1, 12'hFFF}, 24'd1);
        above[shard] = send(shard % PORTS, OPCODE_READ, shard_nodes[shard][4], {base + 36'(WINDOW_DEPTH - 1), 12'h0}, 24'd1);
        between[shard] = send(shard % PORTS, OPCODE_READ, shard_nodes[shard][4], {base + 36'd7, 12'h800}, 24'd1);
      end
      for (int shard = 0; shard < SHARDS; shard++) begin
        expect_pass(below[shard], writes[shard], $sformatf("READ of the page below fifteen held WRITEs in shard %0d", shard));
        expect_pass(above[shard], writes[shard], $sformatf("READ of the page above fifteen held WRITEs in shard %0d", shard));
      end
      wait_cycles(20);
      for (int shard = 0; shard < SHARDS; shard++) begin
        if (dispatched_at(between[shard]) >= 0) model.fail($sformatf("READ inside fifteen held WRITEs of shard %0d did not wait", shard));
      end
      release_all();
      drain(300);
    end

    // Chains of WRITEs d window entries apart in every shard, for d = 1 to 15. Each WRITE overlaps only
    // the one before it in its chain, so its dependency row holds one bit. The chain heads are held
    // at their workers, and nothing behind them may leave until they complete.
    for (int distance = 1; distance < WINDOW_DEPTH; distance++) begin
      logic [15:0] behind [$];
      for (int shard = 0; shard < SHARDS; shard++) begin
        for (int i = 0; i < WINDOW_DEPTH; i++) begin
          logic [35:0] page = 36'h100 * 36'(i % distance + 1) + 36'(i / distance);
          logic [15:0] tag = send(shard % PORTS, OPCODE_WRITE, shard_nodes[shard][5], {page, 12'h0}, 24'h2000);
          if (i < distance) hold(tag);
          else behind.push_back(tag);
        end
      end
      wait_held(SHARDS * distance, 200);
      wait_cycles(20);
      foreach (behind[i]) begin
        if (dispatched_at(behind[i]) >= 0) model.fail($sformatf("WRITE in a chain %0d entries apart dispatched while its head is held", distance));
      end
      release_all();
      drain(400);
    end

    // Ingress lookahead: shard 6 takes no request while its node CAM is full and a new node waits at
    // its FIFO head, so port 0's second request passes its first when it goes to another shard, and
    // never when both go to shard 6
    begin
      logic [15:0] stalled [$];
      logic [15:0] passing;
      set_control(6, 0);
      for (int i = 0; i < WINDOW_DEPTH + CAM_ENTRIES + 5; i++) void'(send(1, OPCODE_READ, shard_nodes[6][10 + i], 48'h0, 24'd8));
      wait_offers(200, "shard 6 fill");
      wait_cycles(30);
      stalled.push_back(send(0, OPCODE_READ, shard_nodes[6][40], 48'h0, 24'd8));
      wait_cycles(10);
      check_read(12'h008, 32'h0000_0001);
      passing = send(0, OPCODE_READ, shard_nodes[1][10], 48'h0, 24'd8);
      wait_dispatch(passing, 40, "second request of port 0 beside a stalled shard");
      stalled.push_back(send(0, OPCODE_WRITE, shard_nodes[6][40], 48'h1000, 24'd8));
      stalled.push_back(send(0, OPCODE_READ, shard_nodes[6][41], 48'h0, 24'd8));
      wait_cycles(20);
      check_read(12'h008, 32'h0000_0001);
      set_control(6, 1);
      drain(300);
      for (int i = 1; i < stalled.size(); i++) begin
        if (dispatched_at(stalled[i]) <= dispatched_at(stalled[i - 1])) model.fail("port 0 requests to shard 6 dispatched out of order");
      end
    end
    lock_sequence();
    held_node_sweep();
    audit(1);
  endtask

  // Lock, blocked lock and unlock on one node of shard 2, beside READs of other nodes. The worker
  // completes the SETLKW 4 cycles after its dispatch, as soon as it has recorded the wait. Round 0
  // sends all three from port 0 at once. Rounds 1 and 2 send the SETLKW from port 1 once the lock
  // has completed, then the unlock from port 1 in the next cycle or from port 0 once the SETLKW is
  // dispatched.
  task automatic lock_sequence();
    logic [63:0] node = shard_nodes[2][30];
    logic [15:0] lock;
    logic [15:0] blocked;
    logic [15:0] unlock;
    logic [15:0] others [$];
    bit blocked_sent;
    bit unlock_sent;
    set_workers(100, 100, 16, 24);
    for (int round = 0; round < 3; round++) begin
      blocked_sent = 0;
      unlock_sent = 0;
      others.delete();
      for (int step = 0; step < 160; step++) begin
        if (step % 3 == 0) begin
          int shard = (step % 2) ? 2 : step % SHARDS;
          others.push_back(send(2 + step % 2, OPCODE_READ, shard_nodes[shard][31 + step % 4], 48'(step) << 12, 24'd64));
        end
        if (step == 0) lock = send(0, 8'd32, node, 48'h0, 24'd0);
        if (!blocked_sent && (round == 0 || completed_at(lock) >= 0)) begin
          blocked = send(round ? 1 : 0, 8'd33, node, 48'h0, 24'd0);
          fixed_latency[blocked] = 4;
          blocked_sent = 1;
        end
        else if (blocked_sent && !unlock_sent && (round < 2 || dispatched_at(blocked) >= 0)) begin
          unlock = send((round == 1) ? 1 : 0, 8'd32, node, 48'h0, 24'd0);
          unlock_sent = 1;
        end
        @(cycle_done);
      end
      drain(200);
      if (!unlock_sent) model.fail("lock sequence: the unlock was never sent");
      else begin
        if (!(dispatched_at(lock) < dispatched_at(blocked) && dispatched_at(blocked) < dispatched_at(unlock)))
          model.fail($sformatf("lock sequence %0d dispatched at %0d, %0d and %0d", round, dispatched_at(lock), dispatched_at(blocked), dispatched_at(unlock)));
        if (completed_at(blocked) != dispatched_at(blocked) + 4) model.fail("lock sequence: SETLKW not completed 4 cycles after its dispatch");
        if (dispatched_at(unlock) <= completed_at(blocked)) model.fail("lock sequence: unlock dispatched before the SETLKW completed");
      end

      // A stall behind the lock would hold these for the SETLK's worker latency of 16 cycles or more,
      // while the SRAM turns of requests arriving together add only a few cycles
      foreach (others[i]) begin
        if (latency_of(others[i]) > 20) model.fail($sformatf("lock sequence: READ %h of another node took %0d cycles", others[i], latency_of(others[i])));
      end
    end
  endtask

  // Directed collisions of the design review
  task automatic fill_window(int shard, int count, int first_node, ref logic [15:0] tags [$]);
    for (int i = 0; i < count; i++) begin
      logic [15:0] tag = send(i % PORTS, OPCODE_WRITE, shard_nodes[shard][first_node + i], 48'h0, 24'd64);
      hold(tag);
      tags.push_back(tag);
    end
  endtask

  task automatic test_collisions();
    logic [15:0] tags [$];
    logic [15:0] first;
    logic [15:0] second;
    logic [15:0] third;
    set_workers(100, 100, 16, 24);

    // Three back-to-back requests to one node on an idle block (O2)
    for (int port = 0; port < PORTS; port++) begin
      logic [63:0] node = shard_nodes[2 * port][0];
      first = send(port, OPCODE_READ, node, 48'h0, 24'd100);
      second = send(port, OPCODE_WRITE, node, 48'h8000, 24'd100);
      third = send(port, OPCODE_READ, node, 48'h10000, 24'd100);
      wait_dispatch(third, 40, "third back-to-back request");
      for (int i = 0; i < 3; i++) begin
        logic [15:0] tag = (i == 0) ? first : (i == 1) ? second : third;
        longint latency = dispatched_at(tag) - model.requests[id_of(tag)].accepted;
        int bound = (i == 2) ? 15 : 14;
        if (model.requests[id_of(tag)].accepted != model.requests[id_of(first)].accepted + i)
          model.fail($sformatf("back-to-back request %0d not accepted in the cycle after the one before it", i));
        if (latency > bound) model.fail($sformatf("back-to-back request %0d took %0d cycles, more than %0d", i, latency, bound));
      end
      drain(100);
    end

    // One-element queue popped as the next request of its node is appended, with a full window (O2)
    make_nodes(128);
    set_workers(100, 100, 3, 4);
    tags.delete();
    fill_window(1, WINDOW_DEPTH, 0, tags);
    wait_held(WINDOW_DEPTH, 100);
    for (int offset = -3; offset <= 6; offset++) begin
      logic [63:0] node = shard_nodes[1][100];
      first = send(0, OPCODE_READ, node, 48'h0, 24'd64);
      wait_cycles(20);
      for (int step = 0; step <= 9; step++) begin
        if (step == 3 + offset) second = send(0, OPCODE_READ, node, 48'h8000, 24'd64);
        if (step == 3) release_request(tags.pop_front());
        @(cycle_done);
      end
      wait_dispatch(first, 40, "queued request given a freed entry");
      wait_cycles(10);
      release_request(tags.pop_front());
      wait_dispatch(second, 60, "request appended as its queue emptied");
      wait_cycles(10);
      fill_window(1, 2, 20 + 2 * (offset + 3), tags);
      wait_held(WINDOW_DEPTH, 100);
    end
    release_all();
    drain(200);

    // Two-element queue popped as a third request of its node is appended, with a full window (O2).
    // At one of these timings the pop reads the second slot's link while the third request's link
    // write still waits, so the third request's class comes through the bypass. It is a READ of
    // other pages, so it must enter the window while the two READs before it are at their workers.
    tags.delete();
    fill_window(1, WINDOW_DEPTH, 0, tags);
    wait_held(WINDOW_DEPTH, 100);
    for (int offset = -4; offset <= 6; offset++) begin
      logic [63:0] node = shard_nodes[1][101];
      first = send(0, OPCODE_READ, node, 48'h0, 24'd64);
      second = send(0, OPCODE_READ, node, 48'h8000, 24'd64);
      hold(first);
      hold(second);
      wait_cycles(20);
      for (int step = 0; step <= 10; step++) begin
        if (step == 4 + offset) third = send(0, OPCODE_READ, node, 48'h10000, 24'd64);
        if (step == 4) release_request(tags.pop_front());
        @(cycle_done);
      end
      wait_dispatch(first, 40, "head of a two-element queue given a freed entry");
      release_request(tags.pop_front());
      wait_dispatch(second, 40, "second of a two-element queue given the next freed entry");
      wait_cycles(10);
      release_request(tags.pop_front());
      expect_pass(third, first, "READ appended as its two-element queue popped");
      release_request(first);
      release_request(second);
      wait_cycles(10);
      fill_window(1, 3, 40 + 3 * (offset + 4), tags);
      wait_held(WINDOW_DEPTH, 100);
    end
    release_all();
    drain(200);

    // Completion and admission on one edge, then traffic that deadlocks on a stale bit (O3, L1)
    set_workers(100, 100, 16, 24);
    for (int offset = 0; offset < 12; offset++) begin
      logic [63:0] node = shard_nodes[5][0];
      first = send(0, OPCODE_WRITE, node, 48'h0, 24'd64);
      hold(first);
      wait_held(1, 60);
      for (int step = 0; step <= 12; step++) begin
        if (step == 0) second = send(0, OPCODE_READ, node, 48'h0, 24'd64);
        if (step == 1) third = send(0, OPCODE_WRITE, node, 48'h0, 24'd64);
        if (step == 2) void'(send(0, OPCODE_READ, shard_nodes[5][1], 48'h0, 24'd64));
        if (step == 3) void'(send(0, OPCODE_WRITE, shard_nodes[5][2], 48'h0, 24'd64));
        if (step == offset) release_request(first);
        @(cycle_done);
      end
      drain(200);
    end

    // Two ready operations of one node on consecutive cycles (O4)
    begin
      logic [63:0] node = shard_nodes[6][0];
      third = send(1, OPCODE_WRITE, node, 48'h0, 24'h2000);
      hold(third);
      first = send(1, OPCODE_READ, node, 48'h0, 24'd64);
      second = send(1, OPCODE_READ, node, 48'h1000, 24'd64);
      wait_held(1, 60);
      wait_cycles(20);
      release_request(third);
      drain(100);
      if (dispatched_at(second) != dispatched_at(first) + 1)
        model.fail($sformatf("READs released together dispatched at %0d and %0d", dispatched_at(first), dispatched_at(second)));
    end

    // A full window with a held node passes it over (O5)
    begin
      logic [63:0] node = shard_nodes[6][1];
      logic [15:0] write_node;
      logic [15:0] flush;
      logic [15:0] later;
      logic [15:0] others [2];
      tags.delete();
      fill_window(6, WINDOW_DEPTH - 2, 10, tags);
      write_node = send(0, OPCODE_WRITE, node, 48'h0, 24'd64);
      hold(write_node);
      wait_held(WINDOW_DEPTH - 1, 100);
      flush = send(0, 8'd25, node, 48'h0, 24'd0);
      wait_cycles(20);
      later = send(0, OPCODE_READ, node, 48'h3000, 24'd64);
      others[0] = send(0, OPCODE_READ, shard_nodes[6][40], 48'h0, 24'd64);
      others[1] = send(0, OPCODE_READ, shard_nodes[6][41], 48'h0, 24'd64);
      hold(others[0]);
      hold(others[1]);
      wait_cycles(20);
      release_request(tags.pop_front());
      wait_dispatch(others[0], 40, "request behind a held node in a full window");
      release_request(tags.pop_front());
      wait_dispatch(others[1], 40, "second request behind a held node in a full window");
      if (dispatched_at(flush) >= 0 || dispatched_at(later) >= 0) model.fail("held node dispatched before its WRITE completed");
      release_all();
      drain(300);
    end

    // Oldest ready first with a full window (O5)
    begin
      logic [15:0] readers [8];
      tags.delete();
      fill_window(7, WINDOW_DEPTH, 0, tags);
      wait_held(WINDOW_DEPTH, 100);
      foreach (readers[i]) readers[i] = send(0, OPCODE_READ, shard_nodes[7][i], 48'h10, 24'd8);
      wait_cycles(20);
      for (int i = 8; i < WINDOW_DEPTH; i++) begin
        release_request(tags[i]);
        if (i % 4 == 3) @(cycle_done);
      end
      wait_cycles(40);
      for (int i = 4; i < 8; i++) release_request(tags[i]);
      @(cycle_done);
      for (int i = 0; i < 4; i++) release_request(tags[i]);
      drain(300);
      for (int i = 1; i < 4; i++) begin
        if (dispatched_at(readers[i]) <= dispatched_at(readers[i - 1])) model.fail("full window: older ready READ not first");
      end
      for (int i = 5; i < 8; i++) begin
        if (dispatched_at(readers[i]) <= dispatched_at(readers[3])) model.fail("full window: younger READ issued before older ready READs");
      end
    end
    pending_write_admission();
    held_nodes();
    latency_sweep();
    column_contention();
    audit(1);
  endtask

  function automatic void expect_slot(logic [15:0] tag, int slot, string what);
    int id = id_of(tag);
    if (id >= 0 && model.requests[id].dispatched >= 0 && model.requests[id].slot != slot)
      model.fail($sformatf("%s: tag %h in slot %0d, the only free entry was %0d", what, tag, model.requests[id].slot, slot));
  endfunction

  // Admission read against a pending descriptor write: node A has a WRITE held in the window, and
  // M for node A and B for an idle node of the same shard arrive back to back at port 0, or two
  // and three cycles apart. M is a GETATTR or an overlapping READ.
  task automatic pending_write_admission();
    logic [63:0] node = shard_nodes[4][50];
    logic [15:0] first;
    logic [15:0] queued;
    logic [15:0] idle;
    longint start;
    set_workers(100, 100, 16, 24);
    for (int kind = 0; kind < 2; kind++) begin
      for (int gap = 1; gap <= 3; gap++) begin
        first = send(1, OPCODE_WRITE, node, 48'h0, 24'd4096);
        hold(first);
        wait_held(1, 60);
        wait_cycles(20);
        start = cycle + 2;
        wait_edge(start, "pending write case");
        queued = send(0, kind ? OPCODE_READ : 8'd3, node, 48'h0, 24'd4096);
        wait_edge(start + gap, "pending write case");
        idle = send(0, OPCODE_READ, shard_nodes[4][51 + 3 * kind + gap], 48'h0, 24'd4096);
        wait_dispatch(idle, 40, "request of an idle node behind a pending write");
        if (model.requests[id_of(queued)].accepted != start || model.requests[id_of(idle)].accepted != start + gap)
          model.fail("pending write case: requests not accepted on the planned edges");
        if (latency_of(idle) > 14)
          model.fail($sformatf("pending write case %0d, gap %0d: request of an idle node took %0d cycles", kind, gap, latency_of(idle)));
        wait_cycles(10);
        if (dispatched_at(queued) >= 0) model.fail("pending write case: request of the held node dispatched before its WRITE completed");
        release_request(first);
        drain(100);
        if (dispatched_at(queued) <= completed_at(first)) model.fail("pending write case: request of the held node dispatched before its WRITE completed");
      end
    end
  endtask

  // The latency bound holds for a request when, for every n, at most n requests entered its shard in
  // the 2n cycles before it
  function automatic bit within_latency_rule(longint accepted [$], int index);
    for (int half = 1; half < index; half++) begin
      int count = 0;
      for (int i = 0; i < index; i++) if (accepted[i] >= accepted[index] - 2 * half) count++;
      if (count > half) return 0;
    end
    return 1;
  endfunction

  // Latency sweep: a READ X on an idle node of shard 3, behind every pattern of READs of other idle
  // nodes of the shard in the 8 cycles before it, each pattern from an idle block. Layout 0 sends a
  // whole pattern from one port, layout 1 sends the request k cycles before X from port k mod 4.
  // Every request of a pattern, X and the ones before it, is held to 14 cycles where the rule admits it.
  task automatic latency_sweep();
    int shard = 3;
    set_workers(100, 100, 1, 2);
    for (int layout = 0; layout < 2; layout++) begin
      int latency_of_x [256];
      int admitted = 0;
      int worst = 0;
      for (int pattern = 0; pattern < 256; pattern++) begin
        logic [15:0] tags [$];
        longint planned [$];
        longint start = cycle + 2;

        // Pattern, then X
        for (int ahead = 8; ahead >= 0; ahead--) begin
          if (ahead == 0 || pattern[ahead - 1]) begin
            int port = layout ? ahead % PORTS : pattern % PORTS;
            wait_edge(start + 8 - ahead, "latency sweep");
            tags.push_back(send(port, OPCODE_READ, shard_nodes[shard][90 + ahead], 48'h0, 24'd64));
            planned.push_back(start + 8 - ahead);
          end
        end
        drain(100);

        // Bound for every request that the rule admits
        foreach (tags[i]) begin
          int id = id_of(tags[i]);
          longint latency = latency_of(tags[i]);
          if (id < 0 || model.requests[id].accepted != planned[i]) begin
            model.fail($sformatf("latency sweep %0d, pattern %b: request %0d not accepted on its planned edge", layout, 8'(pattern), i));
          end
          else if (within_latency_rule(planned, i) && latency > 14) begin
            model.fail($sformatf("latency sweep %0d, pattern %b: request %0d took %0d cycles, more than 14", layout, 8'(pattern), i, latency));
          end
        end
        latency_of_x[pattern] = int'(latency_of(tags[tags.size() - 1]));
        if (within_latency_rule(planned, planned.size() - 1)) admitted++;
        if (latency_of_x[pattern] > worst) worst = latency_of_x[pattern];
      end

      // Latency of X by pattern, 8 to 5 cycles ahead of it by row and 4 to 1 by column
      for (int row = 0; row < 16; row++) begin
        string line = $sformatf("- latency sweep %0d, %b:", layout, 4'(row));
        for (int column = 0; column < 16; column++) line = {line, $sformatf(" %0d", latency_of_x[16 * row + column])};
        $display("%s", line);
      end
      $display("- latency sweep %0d: %0d of 256 patterns admitted by the rule, worst latency %0d", layout, admitted, worst);
    end
    set_workers(100, 100, 16, 24);
  endtask

  // Column contention: a READ A of an idle node in one shard of a column and a READ Y in the other
  // shard reach the column arbiter together, so either may wait a cycle there, and a READ B of
  // another idle node follows A into its shard one cycle later. A and Y are held to 15 cycles. B meets
  // no other request at the arbiter and is held to 14, so it must not lose the cycle that A waited.
  // A sits in the upper shard for two trials and in the lower one for two, so in some trial of each
  // column the arbiter makes A wait.
  task automatic column_contention();
    set_workers(100, 100, 1, 2);
    for (int column = 0; column < PORTS; column++) begin
      string line = $sformatf("- column contention %0d, latencies of A, Y and B:", column);
      for (int trial = 0; trial < 4; trial++) begin
        int own = (trial < 2) ? column : column + PORTS;
        int other = (trial < 2) ? column + PORTS : column;
        longint start = cycle + 2;
        logic [15:0] first;
        logic [15:0] facing;
        logic [15:0] behind;
        wait_edge(start, "column contention");
        first = send(0, OPCODE_READ, shard_nodes[own][110], 48'h0, 24'd64);
        facing = send(1, OPCODE_READ, shard_nodes[other][110], 48'h0, 24'd64);
        wait_edge(start + 1, "column contention");
        behind = send(0, OPCODE_READ, shard_nodes[own][111], 48'h0, 24'd64);
        drain(100);
        if (accepted_at(first) != start || accepted_at(facing) != start || accepted_at(behind) != start + 1)
          model.fail($sformatf("column contention %0d, trial %0d: requests not accepted on the planned edges", column, trial));
        if (latency_of(first) > 15 || latency_of(facing) > 15)
          model.fail($sformatf("column contention %0d, trial %0d: A took %0d and Y %0d cycles, more than 15", column, trial, latency_of(first), latency_of(facing)));
        if (latency_of(behind) > 14)
          model.fail($sformatf("column contention %0d, trial %0d: B took %0d cycles, more than 14", column, trial, latency_of(behind)));
        line = {line, $sformatf(" %0d %0d %0d,", latency_of(first), latency_of(facing), latency_of(behind))};
      end
      $display("%s", line.substr(0, line.len() - 2));
    end
    set_workers(100, 100, 16, 24);
  endtask

  // Held nodes in every shard (O5)
  task automatic held_nodes();
    logic [15:0] queued [$];
    logic [15:0] first [SHARDS];
    logic [15:0] later [SHARDS];
    logic [15:0] others [SHARDS][$];

    // Nodes each with a WRITE at its worker and a GETATTR queued behind it, so only the WRITEs are in
    // the window. The first round has eight nodes with two READs behind each GETATTR. The later ones
    // put the held nodes' WRITEs in middle and high window entries, behind WRITEs of one other node.
    for (int round = 0; round < 3; round++) begin
      int fillers = (round == 0) ? 0 : (round == 1) ? 4 : 9;
      int count = (round == 0) ? CAM_ENTRIES : WINDOW_DEPTH - 1 - fillers;
      int depth = (round == 0) ? 3 : 1;
      if (count > CAM_ENTRIES - 1 && round > 0) count = CAM_ENTRIES - 1;
      queued.delete();
      for (int shard = 0; shard < SHARDS; shard++) begin
        for (int i = 0; i < fillers; i++) hold(send(shard % PORTS, OPCODE_WRITE, shard_nodes[shard][59], 48'(i) << 12, 24'd64));
        for (int i = 0; i < count; i++) hold(send(shard % PORTS, OPCODE_WRITE, shard_nodes[shard][60 + i], 48'h0, 24'd64));
      end
      wait_held(SHARDS * (fillers + count), 200);
      for (int step = 0; step < depth; step++) begin
        for (int shard = 0; shard < SHARDS; shard++) begin
          for (int i = 0; i < count; i++) begin
            logic [7:0] opcode = (step == 0) ? 8'd3 : OPCODE_READ;
            queued.push_back(send(shard % PORTS, opcode, shard_nodes[shard][60 + i], 48'(step) << 16, 24'd64));
          end
        end
      end
      wait_offers(200, "queues behind held nodes");
      wait_cycles(40);
      for (int shard = 0; shard < SHARDS; shard++) begin
        check_read(shard_register(shard, 1), 32'((depth * count) << 16 | count << 8 | (fillers + count)));
      end
      foreach (queued[i]) begin
        if (dispatched_at(queued[i]) >= 0) model.fail("operation queued behind a held node dispatched before its WRITE completed");
      end
      release_all();
      drain(300);
    end

    // A ninth node takes the CAM entry of the first node, whose eight WRITEs in the window still name
    // it, and its GETATTR must not be held by them
    for (int shard = 0; shard < SHARDS; shard++) begin
      for (int i = 0; i < 2 * CAM_ENTRIES - 1; i++) begin
        int node = (i < CAM_ENTRIES) ? 0 : i - CAM_ENTRIES + 1;
        first[shard] = send(shard % PORTS, OPCODE_WRITE, shard_nodes[shard][70 + node], 48'(i) << 12, 24'd64);
        hold(first[shard]);
      end
    end
    wait_held(SHARDS * (2 * CAM_ENTRIES - 1), 200);
    for (int shard = 0; shard < SHARDS; shard++) later[shard] = send(shard % PORTS, 8'd3, shard_nodes[shard][70 + CAM_ENTRIES], 48'h0, 24'd0);
    for (int shard = 0; shard < SHARDS; shard++) expect_pass(later[shard], first[shard], $sformatf("GETATTR of a ninth node in shard %0d", shard));
    release_all();
    drain(300);

    // An FSYNC at its worker holds a GETATTR of its node out of the window, so every other entry
    // takes a later operation of another node
    for (int shard = 0; shard < SHARDS; shard++) begin
      first[shard] = send(shard % PORTS, 8'd20, shard_nodes[shard][80], 48'h0, 24'd0);
      hold(first[shard]);
    end
    wait_held(SHARDS, 100);
    for (int shard = 0; shard < SHARDS; shard++) later[shard] = send(shard % PORTS, 8'd3, shard_nodes[shard][80], 48'h0, 24'd0);
    for (int shard = 0; shard < SHARDS; shard++) begin
      for (int i = 1; i < WINDOW_DEPTH; i++) begin
        logic [15:0] tag = send(shard % PORTS, OPCODE_READ, shard_nodes[shard][80 + i], 48'h0, 24'd64);
        hold(tag);
        others[shard].push_back(tag);
      end
    end
    for (int shard = 0; shard < SHARDS; shard++) begin
      foreach (others[shard][i]) begin
        expect_pass(others[shard][i], first[shard], $sformatf("READ %0d of another node beside a held node in shard %0d", i, shard));
      end
      if (dispatched_at(later[shard]) >= 0) model.fail($sformatf("GETATTR in shard %0d dispatched while its node's FSYNC is held", shard));
    end
    release_all();
    drain(300);
  endtask

  // Held check and CAM entry reuse over every window entry, in every shard. In each round sixteen
  // held WRITEs of a new node fill the window, and eight new nodes T0 to T7 each queue a held WRITE and
  // a GETATTR behind it. The fillers then complete one at a time, so the WRITE of Ti takes the one
  // free entry, (round + i) mod 16, while each GETATTR stays held. Then each T node in turn has its
  // WRITE completed and its GETATTR admitted, and a new node takes over its CAM entry, the only one
  // without a queue, with a GETATTR that must leave while the old GETATTR is still at its worker. A
  // second GETATTR of the new node stays queued. With free CAM entries taken lowest first, Ti holds
  // CAM entry i + 1 and T7 entry 0, so the sixteen rounds meet every pair of window and CAM entry.
  task automatic held_node_sweep();
    for (int round = 0; round < WINDOW_DEPTH; round++) begin
      logic [15:0] filler [SHARDS][WINDOW_DEPTH];
      logic [15:0] writes [SHARDS][CAM_ENTRIES];
      logic [15:0] getattrs [SHARDS][CAM_ENTRIES];
      int spare_entries [$];

      // Window full
      for (int shard = 0; shard < SHARDS; shard++) begin
        logic [63:0] node = new_node(shard);
        for (int i = 0; i < WINDOW_DEPTH; i++) hold(send(shard % PORTS, OPCODE_WRITE, node, 48'(i) << 12, 24'd64));
      end
      wait_held(SHARDS * WINDOW_DEPTH, 300);
      foreach (held[k]) begin
        request_t r = model.requests[held[k]];
        if (r.slot >= 0 && r.slot < WINDOW_DEPTH) filler[r.shard][r.slot] = desc_tag(r.desc);
      end

      // T nodes queued
      for (int i = 0; i < CAM_ENTRIES; i++) begin
        for (int shard = 0; shard < SHARDS; shard++) begin
          logic [63:0] node = new_node(shard);
          writes[shard][i] = send(shard % PORTS, OPCODE_WRITE, node, 48'h0, 24'd64);
          getattrs[shard][i] = send(shard % PORTS, 8'd3, node, 48'h0, 24'd0);
          hold(writes[shard][i]);
          hold(getattrs[shard][i]);
        end
      end
      wait_offers(300, "held node sweep");
      wait_cycles(20);

      // Each WRITE into the one free entry
      for (int i = 0; i < CAM_ENTRIES; i++) begin
        int entry = (round + i) % WINDOW_DEPTH;
        for (int shard = 0; shard < SHARDS; shard++) release_request(filler[shard][entry]);
        for (int shard = 0; shard < SHARDS; shard++) begin
          string what = $sformatf("held node sweep %0d: WRITE of T%0d in shard %0d", round, i, shard);
          wait_dispatch(writes[shard][i], 40, what);
          expect_slot(writes[shard][i], entry, what);
        end
      end
      wait_held(SHARDS * WINDOW_DEPTH, 40);
      for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
        if ((entry - round + WINDOW_DEPTH) % WINDOW_DEPTH >= CAM_ENTRIES) spare_entries.push_back(entry);
      end

      // Each CAM entry taken over while its old node is still in the window, T7 first
      for (int step = 0; step < CAM_ENTRIES; step++) begin
        int i = (step + CAM_ENTRIES - 1) % CAM_ENTRIES;
        int entry = (round + i) % WINDOW_DEPTH;
        logic [15:0] newcomers [SHARDS];
        for (int shard = 0; shard < SHARDS; shard++) release_request(writes[shard][i]);
        for (int shard = 0; shard < SHARDS; shard++) begin
          string what = $sformatf("held node sweep %0d: GETATTR of T%0d in shard %0d after its WRITE", round, i, shard);
          wait_dispatch(getattrs[shard][i], 40, what);
          expect_slot(getattrs[shard][i], entry, what);
        end
        for (int shard = 0; shard < SHARDS; shard++) begin
          logic [63:0] node = new_node(shard);
          release_request(filler[shard][spare_entries[step]]);
          newcomers[shard] = send(shard % PORTS, 8'd3, node, 48'h0, 24'd0);
          hold(newcomers[shard]);
          void'(send(shard % PORTS, 8'd3, node, 48'h0, 24'd0));
        end
        for (int shard = 0; shard < SHARDS; shard++) begin
          string what = $sformatf("held node sweep %0d: GETATTR of a new node in the CAM entry of T%0d in shard %0d", round, i, shard);
          expect_pass(newcomers[shard], getattrs[shard][i], what);
          expect_slot(newcomers[shard], spare_entries[step], what);
        end
      end
      wait_cycles(20);
      check_read(shard_register(round % SHARDS, 1), 32'(CAM_ENTRIES << 16 | CAM_ENTRIES << 8 | WINDOW_DEPTH));
      release_all();
      drain(300);
    end
  endtask

  // Random traffic on a small node pool
  task automatic test_contention();
    source_pool.delete();
    for (int i = 0; i < 9; i++) source_pool.push_back(shard_nodes[5][i]);
    for (int shard = 0; shard < SHARDS; shard++) if (shard != 5) source_pool.push_back(shard_nodes[shard][0]);
    metadata_percent = 20;
    length_limit = 12288;
    wide_fields = 1;

    // Three low pages, the last page, and two adjacent pairs anywhere in the offset space that differ
    // from each other in one high page bit, so that ranges nearly collide there
    begin
      logic [35:0] high = 36'(random64());
      logic [35:0] flipped = high ^ (36'd1 << random_range(16, 35));
      page_set = '{36'h0, 36'h1, 36'h2, 36'hF_FFFF_FFFF, high, high + 36'd1, flipped, flipped - 36'd1};
    end
    source_limit = -1;
    valid_percent = 70;
    random_completion_ports = 1;
    set_workers(60, 70, 1, 40);
    set_sources(1);
    wait_cycles(1500);
    set_workers(90, 90, 10, 60);
    valid_percent = 100;
    wait_cycles(1500);
    drain(1500);
    page_set.delete();
    wide_fields = 0;
    audit(1);
  endtask

  // Completion errors and excess credits
  task automatic test_errors();
    logic [63:0] node = shard_nodes[1][0];
    logic [15:0] tag;
    logic [15:0] other;
    logic [COMPLETION_BITS-1:0] data;
    set_workers(100, 100, 16, 24);

    // Slot out of range and entry not valid
    inject(2, {3'd1, 5'd20, 16'h1234}, -1, 0);
    inject(0, {3'd1, 5'd31, 16'h1234}, -1, 1);
    inject(3, {3'd1, 5'd3, 16'h1234}, -1, 2);
    model.slot_errors[1] += 3;
    wait_cycles(10);

    // Entry valid but not issued
    set_control(1, 0);
    tag = send(0, OPCODE_READ, node, 48'h0, 24'd8);
    wait_cycles(30);
    check_read(shard_register(1, 1), 32'h1);
    for (int slot = 0; slot < WINDOW_DEPTH; slot++) inject(slot % PORTS, {3'd1, 5'(slot), tag}, -1, slot / PORTS);
    model.slot_errors[1] += WINDOW_DEPTH;
    wait_cycles(10);
    if (dispatched_at(tag) >= 0) model.fail("request dispatched while issue is disabled");
    set_control(1, 1);
    wait_dispatch(tag, 40, "request after issue is enabled again");
    drain(100);

    // Wrong tag, then the right one
    tag = send(0, OPCODE_WRITE, node, 48'h0, 24'd8);
    hold(tag);
    wait_held(1, 60);
    other = send(1, OPCODE_READ, node, 48'h0, 24'd8);
    inject(1, completion_of(tag) ^ 24'h00_8000, -1, 0);
    model.tag_errors[1]++;
    expect_wait(other, 30, "READ behind a WRITE whose completion had a wrong tag");
    release_all();
    drain(100);

    // Equal completions in one cycle, with and without a failing lower port
    for (int round = 0; round < 3; round++) begin
      tag = send(round, OPCODE_WRITE, node, 48'h0, 24'd8);
      hold(tag);
      wait_held(1, 60);
      data = completion_of(tag);
      void'(held.pop_front());
      if (round == 0) begin
        inject(1, data, id_of(tag), 0);
        inject(3, data, -1, 0);
        model.duplicate_errors[1] += 1;
      end
      else if (round == 1) begin
        inject(0, data ^ 24'h00_0001, -1, 0);
        inject(2, data, id_of(tag), 0);
        model.tag_errors[1] += 1;
      end
      else begin
        inject(0, data, id_of(tag), 0);
        for (int port = 1; port < PORTS; port++) inject(port, data, -1, 0);
        model.duplicate_errors[1] += 3;
      end
      wait_cycles(5);

      // The same completion again in a later cycle
      inject(round, data, -1, 0);
      model.slot_errors[1]++;
      wait_cycles(5);
    end
    inject(1, {3'd1, 5'd25, 16'h0}, -1, 0);
    inject(2, {3'd1, 5'd25, 16'h0}, -1, 0);
    model.slot_errors[1] += 2;

    // A completion naming an idle shard
    inject(0, {3'd4, 5'd0, 16'h0}, -1, 2);
    model.slot_errors[4]++;
    wait_cycles(10);
    audit(1);

    // Each write clears its own counter and leaves the others
    if (model.slot_errors[1] == 0 || model.tag_errors[1] == 0 || model.duplicate_errors[1] == 0)
      model.fail("bench: an error counter of shard 1 is 0 before the clear test");
    set_control(1, 1);
    check_error_counters(1);
    check_write(shard_register(1, 2), 32'hDEAD_BEEF);
    model.slot_errors[1] = 0;
    check_error_counters(1);
    check_write(shard_register(1, 3), 32'hDEAD_BEEF);
    model.tag_errors[1] = 0;
    check_error_counters(1);
    check_write(shard_register(1, 4), 32'hDEAD_BEEF);
    model.duplicate_errors[1] = 0;
    check_error_counters(1);
    for (int index = 2; index <= 4; index++) check_write(shard_register(4, index), 32'h0);
    model.slot_errors[4] = 0;
    audit(1);
    burst(60);

    // Excess credits, with and without a dispatch in the same cycle
    for (int port = 0; port < PORTS; port++) owed_credits[port] += 7;
    wait_cycles(12);
    audit(0);
    for (int port = 0; port < PORTS; port++) owed_credits[port] += 10;
    for (int i = 0; i < 4; i++) void'(send(i, OPCODE_READ, shard_nodes[i][0], 48'h0, 24'd8));
    wait_cycles(12);
    drain(100);
    audit(0);
    for (int port = 0; port < PORTS; port++) begin
      check_write(12'h020 + 12'(4 * port), 32'h1);
      model.credit_errors[port] = 0;
    end
    audit(0);

    // A credit counter clears at a write with a strobe set to its own address alone: not at a
    // write with no strobe set to it or to another counter, nor at a write to another top or
    // shard register or to an unmapped address. It counts again from the cycles after its
    // clear, with no other access between.
    for (int port = 0; port < PORTS; port++) owed_credits[port] += 3 + port;
    wait_cycles(12);
    for (int port = 0; port < PORTS; port++) begin
      if (owed_credits[port] != 0 || model.credit_errors[port] == 0)
        model.fail($sformatf("bench: credit error counter %0d not raised before the clear test", port));
    end
    audit(0);
    check_write(12'h020, 32'hFFFF_FFFF, 2'd0, 4'h0);
    check_write(12'h02C, 32'h0, 2'd0, 4'h0);
    check_write(12'h000, 32'hFFFF_FFFF);
    check_write(12'h030, 32'hFFFF_FFFF);
    check_write(12'h038, 32'hFFFF_FFFF, 2'd2);
    set_control(2, 1);
    audit(0);
    for (int port = 0; port < PORTS; port++) begin
      check_write(12'h020 + 12'(4 * port), 32'h0, 2'd0, 4'h8);
      model.credit_errors[port] = 0;
      owed_credits[port] += 2;
      wait_cycles(12);
      if (owed_credits[port] != 0 || model.credit_errors[port] != 2)
        model.fail($sformatf("bench: credit error counter %0d not raised to 2 after its clear", port));
      audit(0);
    end
    burst(60);
    audit(1);
  endtask

  // Register map, access rules and issue_enable
  task automatic test_registers();
    logic [11:0] unmapped [10] = '{12'h004, 12'h00C, 12'h038, 12'h03C, 12'h040, 12'h0FC,
                                   12'h200, 12'h204, 12'h7FC, 12'hFFC};
    logic [11:0] read_only [9] = '{12'h000, 12'h008, 12'h010, 12'h01C, 12'h030, 12'h034,
                                   12'h164, 12'h174, 12'h1FC};
    logic [15:0] tags [$];
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;

    // Reset values and address decode
    check_read(12'h001, 32'h4652_4401);
    check_read(12'h003, 32'h4652_4401);
    audit(1);
    for (int shard = 0; shard < SHARDS; shard++) begin
      check_read(shard_register(shard, 6), 32'h0);
      check_read(shard_register(shard, 7), 32'h0);
    end
    foreach (unmapped[i]) begin
      check_read(unmapped[i], 32'h0, 2'd2);
      check_write(unmapped[i], 32'hFFFF_FFFF, 2'd2);
    end

    // Each shard's control register alone, reserved bits zero, strobes
    for (int shard = 0; shard < SHARDS; shard++) set_control(shard, shard[0] ? 32'hFFFF_FFFE : 32'hFFFF_FFFF);
    for (int shard = 0; shard < SHARDS; shard++) check_read(shard_register(shard, 0), shard[0] ? 32'h0 : 32'h1);
    check_write(shard_register(2, 0), 32'h0, 2'd0, 4'h0);
    check_read(shard_register(2, 0), 32'h1);
    check_write(shard_register(3, 0), 32'h1, 2'd0, 4'h0);
    check_read(shard_register(3, 0), 32'h0);
    check_write(shard_register(3, 0), 32'h1, 2'd0, 4'h1);
    for (int shard = 0; shard < SHARDS; shard++) set_control(shard, 32'h1);

    // Read-only registers keep their values
    burst(40);
    foreach (read_only[i]) check_write(read_only[i], 32'hFFFF_FFFF);
    audit(1);

    // issue_enable stops and restarts one shard, and the window, CAM and queue fill in order
    set_control(0, 0);
    for (int i = 0; i < WINDOW_DEPTH + CAM_ENTRIES + 5; i++) tags.push_back(send(3, OPCODE_READ, shard_nodes[0][i], 48'h0, 24'd8));
    tags.push_back(send(3, OPCODE_READ, shard_nodes[0][0], 48'h1000, 24'd8));
    tags.push_back(send(2, OPCODE_WRITE, shard_nodes[1][0], 48'h0, 24'd8));
    wait_dispatch(tags[tags.size() - 1], 80, "request to an enabled shard");
    wait_cycles(60);
    check_read(12'h008, 32'h0000_0008);
    check_read(shard_register(0, 1), 32'(CAM_ENTRIES << 16 | CAM_ENTRIES << 8 | WINDOW_DEPTH));
    set_control(0, 1);
    drain(400);
    for (int i = 1; i < tags.size() - 1; i++) begin
      if (dispatched_at(tags[i]) <= dispatched_at(tags[i - 1])) model.fail($sformatf("shard 0 dispatched request %0d out of order after issue was enabled", i));
    end

    // A column FIFO that holds requests once every dispatch credit is used
    tags.delete();
    begin
      int busy [6] = '{1, 2, 3, 5, 6, 7};
      set_workers(0, 100, 16, 24);
      for (int i = 0; i < 4 * 8; i++) tags.push_back(send(i % PORTS, OPCODE_READ, shard_nodes[busy[i % 6]][i / 6], 48'h0, 24'd8));
      wait_dispatch(tags[tags.size() - 1], 80, "request using the last dispatch credit");
      for (int i = 0; i < 3; i++) void'(send(i, OPCODE_READ, shard_nodes[0][i], 48'h0, 24'd8));
      wait_cycles(40);
    end
    check_read(12'h008, 32'h0000_0010);

    // Every column FIFO holds requests, and none once the workers take them
    for (int column = 1; column < 4; column++) void'(send(column, OPCODE_READ, shard_nodes[column + 4 * (column % 2)][10], 48'h0, 24'd8));
    wait_cycles(40);
    check_read(12'h008, 32'h0000_00F0);
    set_workers(100, 100, 16, 24);
    drain(300);
    check_read(12'h008, 32'h0);
    audit(1);

    // A read and a write offered together, split write channels and slow response ready
    start_read(12'h000);
    start_write(shard_register(5, 2), 32'h0, 4'hF);
    finish_read(data, response, aborted);
    if (data != 32'h4652_4401 || response != 0) model.fail("read offered with a write gave a wrong answer");
    finish_write(response, aborted);
    if (response != 0) model.fail("write offered with a read failed");
    address_delay = 3;
    check_write(shard_register(5, 0), 32'h0);
    address_delay = 0;
    data_delay = 3;
    check_write(shard_register(6, 0), 32'h0);
    data_delay = 0;
    read_ready_delay = 5;
    write_ready_delay = 4;
    check_read(shard_register(5, 0), 32'h0);
    check_write(shard_register(5, 0), 32'h1);
    check_write(shard_register(6, 0), 32'h1);
    check_read(shard_register(6, 0), 32'h1);
    read_ready_delay = 0;
    write_ready_delay = 0;
    model.control[5] = 1;
    model.control[6] = 1;
    audit(1);
  endtask

  // An AXI transfer with a reset arriving a given number of clk cycles after it starts
  task automatic transfer_with_reset(bit write, bit core, bit axi, int delay, logic [11:0] address,
                                     logic [31:0] earlier, logic [31:0] later);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    if (write) start_write(address, later, 4'hF);
    else start_read(address);
    wait_cycles(delay);
    pulse_resets(core, axi, 16);
    if (write) finish_write(response, aborted);
    else finish_read(data, response, aborted);
    if (axi) begin
      if (!aborted && !(response == 0 && (write || data == earlier))) model.fail($sformatf("transfer before an AXI reset ended with %0d, %h", response, data));
    end
    else if (aborted) model.fail("transfer aborted by a core reset");
    else if (response == 2 && !write && data != 0) model.fail("SLVERR read after a core reset returned data");
    else if (response == 0 && !write && data != earlier && data != later) model.fail($sformatf("read across a core reset gave %h", data));
    else if (response != 0 && response != 2) model.fail($sformatf("transfer across a core reset gave response %0d", response));
    wait_out_of_reset();
    if (axi) check_read(12'h000, 32'h4652_4401);
  endtask

  // CE6: a core reset in one cycle of an access to shard 3 CTRL, at a delay from the access offered,
  // or the access offered that many cycles into the reset when the delay is negative. An access
  // whose answer would come 8 cycles after its handshake keeps it up to R+3, may get either at R+4
  // and must end with SLVERR from R+5.
  task automatic access_across_core_reset(bit write, int delay);
    real offset = 0.001 * random_below(250);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    longint taken;
    longint answer;
    string what = $sformatf("%s of shard 3 CTRL with a core reset at delay %0d", write ? "write" : "read", delay);
    if (!write) set_control(3, 0);
    transfer_edge = -1;
    if (delay < 0) begin
      change_resets(1, 0, 0, offset);
      wait_cycles(-delay - 1);
    end
    if (write) start_write(12'h160, 32'h0, 4'hF);
    else start_read(12'h160);
    if (delay < 0) begin
      wait_cycles(16 + delay);
      change_resets(1, 0, 1, offset);
    end
    else begin
      wait_cycles(delay);
      pulse_resets(1, 0, 16);
    end
    if (write) finish_write(response, aborted);
    else finish_read(data, response, aborted);
    if (write) data = 32'h0;
    taken = transfer_edge;
    answer = taken + 8;

    // SLVERR inside the reset, OKAY with the old value before it and the reset value after it
    if (aborted || taken < 0) model.fail($sformatf("%s not answered", what));
    else if (taken > core_release_edge) begin
      if (response != 0 || data != (write ? 32'h0 : 32'h1))
        model.fail($sformatf("%s taken after the reset gave %h response %0d", what, data, response));
    end
    else if (answer >= core_fall_edge + 5) begin
      if (response != 2 || data != 0)
        model.fail($sformatf("%s taken %0d cycles from the edge sampling rst_n low gave %h response %0d, not SLVERR", what, taken - core_fall_edge, data, response));
    end
    else if (answer <= core_fall_edge + 3) begin
      if (response != 0 || data != 0)
        model.fail($sformatf("%s answered at %s gave %h response %0d, not its answer", what, edge_from("R", answer - core_fall_edge), data, response));
    end
    else if (data != 0 || (response != 0 && response != 2))
      model.fail($sformatf("%s gave %h response %0d", what, data, response));

    // A write served after the reset would leave CTRL at 0
    wait_out_of_reset();
    check_read(12'h160, (write && taken > core_release_edge) ? 32'h0 : 32'h1);
    set_control(3, 1);
  endtask

  task automatic test_core_reset();
    logic [15:0] tag;
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;

    // In mid-traffic with credits outstanding, with inputs driven during the reset
    make_nodes(128);
    for (int round = 0; round < 2; round++) begin
      use_pool_of_shards(0, SHARDS - 1, 128);
      metadata_percent = 10;
      page_count = 262144;
      length_limit = 16384;
      source_limit = -1;
      set_sources(1);
      wait_cycles(150 + random_below(100));
      reset_probe = 1;
      pulse_resets(1, 0, 16);
      reset_probe = 0;
      wait_cycles(150);
      drain(500);
      audit(1);
    end

    // In each cycle of an AXI read and write of a shard register
    for (int delay = 0; delay < 24; delay++) begin
      aclk_skew_ns = 0.06 * (delay % 3);
      set_control(5, 0);
      transfer_with_reset(0, 1, 0, delay, shard_register(5, 0), 32'h0, 32'h1);
      set_control(5, 0);
      transfer_with_reset(1, 1, 0, delay, shard_register(5, 0), 32'h0, 32'h1);
      model.control[5] = 1;
      check_read(shard_register(5, 0), 32'h1);
    end
    aclk_skew_ns = 0.06;

    // CE6: in each cycle of an access, and with the access offered during the reset
    for (int delay = -12; delay < 14; delay++) begin
      aclk_skew_ns = 0.06 * ((delay + 12) % 3);
      access_across_core_reset(0, delay);
      access_across_core_reset(1, delay);
    end
    aclk_skew_ns = 0.06;

    // A request, a credit and AXI accesses in the first cycle after the reset ends
    set_control(3, 0);
    start_read(shard_register(3, 0));
    change_resets(1, 0, 0, 0.05);
    wait_cycles(16);
    tag = send(1, OPCODE_WRITE, shard_nodes[3][0], 48'h0, 24'd8);
    change_resets(1, 0, 1, 0.05);
    finish_read(data, response, aborted);
    if (response == 0 && data != 0 && data != 1) model.fail("read across a core reset gave a wrong value");
    while (cycle < core_release_edge + 1) @(cycle_done);
    start_read(shard_register(3, 0));
    finish_read(data, response, aborted);
    if (data != 1 || response != 0) model.fail($sformatf("first read after a core reset gave %h response %0d", data, response));
    wait_dispatch(tag, 40, "request offered in the first cycle after a core reset");
    drain(100);
    audit(1);

    // Reset credits at the boundary: on port 1 a lone credit at edge A+1 is ignored and one at
    // A+2 is counted, each after a core reset of the minimum length
    for (int early = 1; early >= 0; early--) begin
      pulse_resets(1, 0, 16);
      owed_credits[1] = 0;
      credit_edges[1].push_back(core_release_edge + (early ? 1 : 2));
      wait_out_of_reset();
      wait_cycles(8);
      check_read(12'h014, early ? 32'd0 : 32'd1);
      check_read(12'h024, 32'd0);
    end
    owed_credits[1] = 7;
    wait_cycles(12);
    check_read(12'h014, 32'd8);
    burst(40);
    audit(1);
  endtask

  task automatic test_axi_reset();
    logic [15:0] held_back;
    longint dispatched_before;

    // In mid-traffic, the core keeps dispatching and keeps its configuration
    make_nodes(128);
    set_control(6, 0);
    held_back = send(0, OPCODE_READ, shard_nodes[6][0], 48'h0, 24'd8);
    use_pool_of_shards(0, 5, 128);
    metadata_percent = 10;
    page_count = 262144;
    length_limit = 16384;
    source_limit = -1;
    set_sources(1);
    wait_cycles(200);
    dispatched_before = model.dispatched_count;
    pulse_resets(0, 1, 16);
    if (model.dispatched_count - dispatched_before < 16) model.fail("dispatch slowed during an AXI reset");
    wait_out_of_reset();
    check_read(shard_register(6, 0), 32'h0);
    set_control(6, 1);
    wait_dispatch(held_back, 40, "request of a shard enabled after an AXI reset");
    drain(500);
    audit(1);

    // In each cycle of an AXI read and write, then an access in the first cycle after it
    for (int delay = 0; delay < 24; delay++) begin
      aclk_skew_ns = 0.06 * ((delay + 1) % 3);
      transfer_with_reset(0, 0, 1, delay, shard_register(3, 5), model.issued[3], 32'h0);
      transfer_with_reset(1, 0, 1, delay, shard_register(3, 0), 32'h1, 32'h1);
    end
    aclk_skew_ns = 0.06;
    audit(1);

    // CE5: an AXI reset in each cycle of an access to shard 3 CTRL (1), then a read of ID at edge
    // A+2 that must not take the old access's answer. A write of 0 is done when it was taken and
    // dropped when it was not.
    for (int delay = 0; delay < 24; delay++) begin
      longint taken_before;
      aclk_skew_ns = 0.06 * ((delay + 2) % 3);
      transfer_with_reset(0, 0, 1, delay, 12'h160, 32'h1, 32'h1);
      taken_before = write_taken;
      transfer_with_reset(1, 0, 1, delay, 12'h160, 32'h1, 32'h0);
      check_read(12'h160, (write_taken != taken_before) ? 32'h0 : 32'h1);
      set_control(3, 1);
    end
    aclk_skew_ns = 0.06;
    audit(1);

    // test_mode: the reset pins reach the registers without the synchronizers
    test_mode = 1;
    read_ready_delay = 30;
    start_read(12'h000);
    wait (read_waiting);
    pulse_resets(0, 1, 16);
    wait_out_of_reset();
    read_ready_delay = 0;
    check_read(12'h000, 32'h4652_4401);
    pulse_resets(1, 0, 16);
    wait_out_of_reset();
    test_mode = 0;
    burst(40);
    audit(1);
  endtask

  // Registers across a core reset, each written with its reset value
  function automatic logic [11:0] reset_address(bit write, bit shard);
    return shard ? shard_register(3, 0) : (write ? 12'h020 : 12'h000);
  endfunction

  function automatic logic [31:0] reset_value(bit write, bit shard);
    return shard ? 32'h1 : (write ? 32'h0 : 32'h4652_4401);
  endfunction

  // A transfer whose valid the slave first samples at edge R + offset. One taken before R+2 returns
  // its outcome and the edge, counted from R, at which its response was due.
  task automatic offer_across_core_reset(bit write, bit shard, int offset, int latency, output bit measured,
                                         output int due, output bit kept);
    logic [11:0] address = reset_address(write, shard);
    logic [31:0] expected = reset_value(write, shard);
    real phase = 0.001 * random_below(250);
    string what = $sformatf("%s of %h offered at %s with skew %0d ps", transfer_kind(write), address,
                            edge_from("R", offset), int'(aclk_skew_ns * 1000.0));
    longint offered;
    longint fall;
    longint taken;
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;

    // The offer edge is an aclk edge, so the parity of R follows the offset
    wait_cycles(4);
    offered = cycle + 8 + ((offset > 0) ? offset : 0);
    if (!offered[0]) offered++;
    fall = offered - offset;
    transfer_edge = -1;
    fork
      begin
        while (cycle < offered - 2) @(cycle_done);
        if (write) start_write(address, expected, 4'hF);
        else start_read(address);
      end
      begin
        while (cycle < fall - 2) @(cycle_done);
        change_resets(1, 0, 0, phase);
        wait_cycles(15);
        change_resets(1, 0, 1, phase);
      end
    join
    if (write) finish_write(response, aborted);
    else finish_read(data, response, aborted);
    if (write) data = 32'h0;
    taken = transfer_edge;
    measured = 0;
    due = 0;
    kept = 0;

    // Outcome by handshake edge
    if (aborted || taken < 0) model.fail($sformatf("%s not answered", what));
    else if (taken >= third_aclk_edge_after(core_release_edge)) begin
      if (response != 0 || (!write && data != expected))
        model.fail($sformatf("%s taken at A+%0d gave %h response %0d", what, taken - core_release_edge, data, response));
    end
    else if (taken == core_fall_edge + 2) begin
      if (response != 2 || data != 0)
        model.fail($sformatf("%s taken at R+2 gave %h response %0d, not SLVERR", what, data, response));
    end
    else if (taken < core_fall_edge + 2) begin
      measured = 1;
      due = int'(taken + latency - core_fall_edge);
      kept = response == 0;
      if (response == 0 && !write && data != expected)
        model.fail($sformatf("%s taken at %s gave %h with OKAY", what, edge_from("R", taken - core_fall_edge), data));
      else if (response != 0 && (response != 2 || data != 0))
        model.fail($sformatf("%s taken at %s gave %h response %0d", what, edge_from("R", taken - core_fall_edge), data, response));
    end

    wait_out_of_reset();
    check_read(reset_address(0, shard), reset_value(0, shard));
  endtask

  // Every response due up to R + kept_to kept its answer, and every one from R + slverr_from got SLVERR
  function automatic void response_window(int kept_count [int], int error_count [int], output int kept_to,
                                          output int slverr_from);
    int first_error = 100;
    int last_kept = -100;
    for (int due = -16; due <= 32; due++) begin
      if (!kept_count.exists(due)) continue;
      if (error_count[due] != 0 && first_error == 100) first_error = due;
      if (kept_count[due] != 0) last_kept = due;
    end
    kept_to = first_error - 1;
    slverr_from = last_kept + 1;
  endfunction

  // Slave in a core reset, with transfers offered from 8 cycles before R to 8 after it
  task automatic test_slave_core_reset();
    real skews [3] = '{0.0, 0.06, 0.12};
    int kept_count [int];
    int error_count [int];
    int kept_to;
    int slverr_from;
    foreach (skews[index]) begin
      int skew_kept [int];
      int skew_error [int];
      int latency [4];
      aclk_skew_ns = skews[index];

      // Latencies without a reset. Above 0 ps a top register answers two cycles early, because aclk
      // then takes what clk launched at the edge just before it.
      for (int kind = 0; kind < 4; kind++) begin
        if (kind[0]) check_write(reset_address(1, kind[1]), reset_value(1, kind[1]));
        else check_read(reset_address(0, kind[1]), reset_value(0, kind[1]));
        latency[kind] = int'(answer_edge - transfer_edge);
      end
      $display("core reset, skew %0d ps: latency %0d (top read), %0d (top write), %0d (shard read), %0d (shard write)",
               int'(skews[index] * 1000.0), latency[0], latency[1], latency[2], latency[3]);

      for (int offset = -8; offset <= 8; offset++) begin
        for (int kind = 0; kind < 4; kind++) begin
          bit measured;
          int due;
          bit kept;
          offer_across_core_reset(kind[0], kind[1], offset, latency[kind], measured, due, kept);
          if (measured) begin
            if (!skew_kept.exists(due)) skew_kept[due] = 0;
            if (!skew_error.exists(due)) skew_error[due] = 0;
            if (kept) skew_kept[due]++;
            else skew_error[due]++;
          end
        end
      end
      for (int due = -16; due <= 32; due++) begin
        if (!skew_kept.exists(due)) continue;
        $display("core reset, skew %0d ps: response due at %s, %0d OKAY, %0d SLVERR",
                 int'(skews[index] * 1000.0), edge_from("R", due), skew_kept[due], skew_error[due]);
        if (!kept_count.exists(due)) kept_count[due] = 0;
        if (!error_count.exists(due)) error_count[due] = 0;
        kept_count[due] += skew_kept[due];
        error_count[due] += skew_error[due];
      end
      response_window(skew_kept, skew_error, kept_to, slverr_from);
      $display("core reset, skew %0d ps: answer kept when due up to %s, SLVERR when due from %s",
               int'(skews[index] * 1000.0), edge_from("R", kept_to), edge_from("R", slverr_from));
    end
    aclk_skew_ns = 0.06;

    response_window(kept_count, error_count, kept_to, slverr_from);
    $display("FIGURE core_reset_response_kept_to %0d", kept_to);
    $display("FIGURE core_reset_response_slverr_from %0d", slverr_from);
    audit(1);
  endtask

  // AXI reset before_ns ahead of an aclk edge while a response waits for its ready
  task automatic response_across_axi_reset(bit write, real before_ns);
    string place = (before_ns < 0.0) ? $sformatf("%0d ps after", int'(-before_ns * 1000.0))
                                     : $sformatf("%0d ps before", int'(before_ns * 1000.0));
    string what = $sformatf("%s response held across an AXI reset %s an aclk edge, skew %0d ps", transfer_kind(write),
                            place, int'(aclk_skew_ns * 1000.0));
    longint released;
    if (write) begin
      write_ready_delay = 1000;
      start_write(shard_register(3, 0), 32'h1, 4'hF);
      wait (write_waiting);
    end
    else begin
      read_ready_delay = 1000;
      start_read(12'h000);
      wait (read_waiting);
    end
    wait_cycles(2);

    // Fall and release at one phase
    do @(cycle_done);
    while (!cycle[0]);
    #((2.0 * period_ns + 0.02 + aclk_skew_ns - before_ns) * 1ns);
    aresetn = 0;
    axi_reset_active = 1;
    axi_fall_edge = aclk_cycle + 1;
    axi_release_edge = NEVER;
    abort_axi();
    #(0.005 * 1ns);
    if (s_axi_rvalid || s_axi_bvalid) model.fail($sformatf("%s: valid high 5 ps after the fall", what));
    #((16.0 * period_ns - 0.005) * 1ns);
    aresetn = 1;
    axi_release_edge = aclk_cycle + 1;
    released = axi_release_edge;
    read_ready_delay = 0;
    write_ready_delay = 0;

    // Nothing answered until a new transfer
    while (aclk_cycle < released + 10) begin
      @(cycle_done);
      if (cycle[0] && (s_axi_rvalid || s_axi_bvalid))
        model.fail($sformatf("%s: valid high at aclk edge %0d after the release", what, aclk_cycle - released + 1));
    end
    check_read(12'h000, 32'h4652_4401);
    check_read(shard_register(3, 0), 32'h1);
  endtask

  // Held responses across an AXI reset
  task automatic test_axi_reset_responses();
    real skews [3] = '{0.06, 0.0, 0.12};
    real ahead [4] = '{0.1, 0.5, 0.9, -0.005};
    foreach (skews[index]) begin
      aclk_skew_ns = skews[index];
      foreach (ahead[point]) begin
        response_across_axi_reset(0, ahead[point] * 2.0 * period_ns);
        response_across_axi_reset(1, ahead[point] * 2.0 * period_ns);
      end
    end
    aclk_skew_ns = 0.06;
    audit(1);
  endtask

  task automatic test_both_resets();
    real skews [3] = '{0.0, 0.12, 0.06};
    make_nodes(128);

    // From a random state, at random cycles and clock skews
    foreach (skews[i]) begin
      aclk_skew_ns = skews[i];
      use_pool_of_shards(0, SHARDS - 1, 16 << i);
      metadata_percent = 10 + 10 * i;
      page_count = 4 << (4 * i);
      length_limit = 16384;
      source_limit = -1;
      valid_percent = 60 + 20 * i;
      set_workers(70 + 15 * i, 80, 2, 30);
      set_sources(1);
      if (i == 1) begin
        set_control(4, 0);
        start_read(shard_register(2, 5));
      end
      wait_cycles(100 + random_below(200));
      reset_probe = i[0];
      pulse_resets(1, 1, 16);
      reset_probe = 0;
      valid_percent = 100;
      set_workers(100, 100, 16, 24);
      wait_cycles(100);
      drain(500);
      audit(1);
    end

    // In each cycle of a transfer between the clocks, on both clk phases
    aclk_skew_ns = 0.06;
    for (int delay = 0; delay < 24; delay++) begin
      transfer_with_reset(delay[0], 1, 1, delay, shard_register(7, 0), 32'h1, 32'h1);
    end
    burst(100);
    audit(1);
  endtask

  // Handshakes around a core reset
  bit watch_reset_ports;

  // Ports at the edge just sampled, through a core reset
  function automatic void check_ports_in_core_reset();
    string at = (cycle > core_release_edge) ? edge_from("A", cycle - core_release_edge) : edge_from("R", cycle - core_fall_edge);
    longint reopen = core_release_edge + reset_lag(INGRESS_CLOSED_UNTIL) + 1;
    for (int port = 0; port < PORTS; port++) begin
      if (ingress_closed(cycle) && ing_valid[port] && ing_ready[port])
        model.fail($sformatf("ing%0d took a request at edge %s of a core reset", port, at));
      if (cycle == reopen && !ing_ready[port])
        model.fail($sformatf("ing%0d_ready low at edge %s of a core reset", port, at));
    end
    if (cycle[0] && cycle >= core_fall_edge + CORE_RESET_LAG && cycle < third_aclk_edge_after(core_release_edge)) begin
      if (s_axi_arready || s_axi_awready || s_axi_wready)
        model.fail($sformatf("AXI ready high at the aclk edge after %s of a core reset", at));
      if ((s_axi_arvalid && s_axi_arready) || (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready))
        model.fail($sformatf("AXI transfer taken at the aclk edge after %s of a core reset", at));
    end
  endfunction

  // Every ingress port offers a request at every edge from before the fall of rst_n until the ports
  // open again
  task automatic ingress_across_core_reset(bit fall_phase);
    real phase = 0.001 * random_below(250);
    use_pool_of_shards(0, SHARDS - 1, 8);
    metadata_percent = 10;
    page_count = 64;
    length_limit = 16384;
    source_limit = -1;
    set_sources(1);
    wait_cycles(6 + random_below(20));
    while (cycle[0] != fall_phase) @(cycle_done);
    reset_probe = 1;
    fork
      begin
        change_resets(1, 0, 0, phase);
        wait_cycles(15);
        change_resets(1, 0, 1, phase);
      end
      do begin
        @(cycle_done);
        for (int port = 0; port < PORTS; port++) begin
          if (!ing_valid[port]) model.fail($sformatf("bench: ing%0d_valid low at edge %0d of an ingress round", port, cycle));
        end
      end while (cycle <= core_release_edge + INGRESS_CLOSED_UNTIL);
    join
    reset_probe = 0;
    drain(500);
  endtask

  // An AXI transfer whose valid the slave first samples at edge R + offset. R is an aclk edge when
  // the offset is even. Returns the handshake edge and the edge at which the response was due,
  // both counted from R.
  task automatic axi_across_core_reset(bit write, bit shard, int offset, int latency, output int taken_from_fall,
                                       output int due_from_fall, output bit kept);
    logic [11:0] address = shard ? shard_register(3, 0) : (write ? 12'h020 : 12'h000);
    logic [31:0] expected = shard ? 32'h1 : 32'h4652_4401;
    real phase = 0.001 * random_below(250);
    string what = $sformatf("%s of %h offered at %s with skew %0d ps", transfer_kind(write), address,
                            edge_from("R", offset), int'(aclk_skew_ns * 1000.0));
    longint offered;
    longint fall;
    longint taken;
    longint due;
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;

    wait_cycles(4);
    offered = cycle + 8 + ((offset > 0) ? offset : 0);
    if (!offered[0]) offered++;
    fall = offered - offset;
    transfer_edge = -1;
    fork
      begin
        while (cycle < offered - 2) @(cycle_done);
        if (write) start_write(address, 32'h0, 4'hF);
        else start_read(address);
      end
      begin
        while (cycle < fall - 2) @(cycle_done);
        change_resets(1, 0, 0, phase);
        wait_cycles(15);
        change_resets(1, 0, 1, phase);
      end
    join
    if (write) finish_write(response, aborted);
    else finish_read(data, response, aborted);
    if (write) data = 32'h0;
    taken = transfer_edge;
    due = taken + latency;
    taken_from_fall = int'(taken - core_fall_edge);
    due_from_fall = int'(due - core_fall_edge);
    kept = response == 0;
    if (write) expected = 32'h0;

    // Outcome by the edge at which the response was due
    if (aborted || taken < 0) model.fail($sformatf("%s not answered", what));
    else if (taken >= third_aclk_edge_after(core_release_edge)) begin
      if (taken != third_aclk_edge_after(core_release_edge))
        model.fail($sformatf("%s taken at %s, not at the third aclk edge after A", what, edge_from("A", taken - core_release_edge)));
      if (response != 0 || data != expected)
        model.fail($sformatf("%s taken at %s gave %h response %0d", what, edge_from("A", taken - core_release_edge), data, response));
    end
    else if (taken >= core_fall_edge + CORE_RESET_LAG) begin
      model.fail($sformatf("%s taken at %s", what, edge_from("R", taken_from_fall)));
    end
    else if (due <= core_fall_edge + 3) begin
      if (response != 0 || data != expected)
        model.fail($sformatf("%s taken at %s, due at %s, gave %h response %0d, not its answer", what,
                             edge_from("R", taken_from_fall), edge_from("R", due_from_fall), data, response));
    end
    else if (due >= core_fall_edge + 5) begin
      if (response != 2 || data != 0)
        model.fail($sformatf("%s taken at %s, due at %s, gave %h response %0d, not SLVERR", what,
                             edge_from("R", taken_from_fall), edge_from("R", due_from_fall), data, response));
    end
    else if (!(response == 0 && data == expected) && !(response == 2 && data == 0))
      model.fail($sformatf("%s taken at %s, due at R+4, gave %h response %0d", what, edge_from("R", taken_from_fall), data, response));

    // A write of 0 to shard 3 CTRL must not outlive the reset
    wait_out_of_reset();
    if (shard) begin
      check_read(address, (write && taken > core_release_edge) ? 32'h0 : 32'h1);
      set_control(3, 1);
    end
  endtask

  task automatic test_reset_handshakes();
    real skews [3] = '{0.0, 0.06, 0.12};
    string target [2] = '{"top", "shard"};
    int ingress_falls [2] = '{0, 0};
    make_nodes(128);
    watch_reset_ports = 1;
    fork
      while (watch_reset_ports) begin
        @(cycle_done);
        check_ports_in_core_reset();
      end
    join_none

    // Ingress, with R on both aclk phases
    for (int round = 0; round < 8; round++) begin
      aclk_skew_ns = skews[round % 3];
      ingress_across_core_reset(round[0]);
      ingress_falls[core_fall_edge[0]]++;
    end
    if (ingress_falls[0] == 0 || ingress_falls[1] == 0) model.fail("bench: ingress rounds not on both aclk phases");
    audit(1);

    // AXI read and write of a top and a shard register, offered at every edge from R-8 to R+8
    foreach (skews[index]) begin
      int latency [4];
      string line [4];
      aclk_skew_ns = skews[index];
      for (int kind = 0; kind < 4; kind++) begin
        if (kind[0]) check_write(kind[1] ? shard_register(3, 0) : 12'h020, kind[1] ? 32'h1 : 32'h0);
        else check_read(kind[1] ? shard_register(3, 0) : 12'h000, kind[1] ? 32'h1 : 32'h4652_4401);
        latency[kind] = int'(answer_edge - transfer_edge);
        line[kind] = $sformatf("- skew %0d ps, %s %s, latency %0d, taken/due/response from R-8:", int'(skews[index] * 1000.0),
                               target[kind[1]], transfer_kind(kind[0]), latency[kind]);
      end
      for (int offset = -8; offset <= 8; offset++) begin
        for (int kind = 0; kind < 4; kind++) begin
          int taken;
          int due;
          bit kept;
          axi_across_core_reset(kind[0], kind[1], offset, latency[kind], taken, due, kept);
          line[kind] = {line[kind], $sformatf(" %0d/%0d/%s", taken, due, kept ? "ok" : "err")};
        end
      end
      foreach (line[kind]) $display("%s", line[kind]);
    end
    aclk_skew_ns = 0.06;
    watch_reset_ports = 0;
    burst(60);
    audit(1);
  endtask

  // One worker keeps a WRITE past 1,024 arrivals at its shard
  task automatic test_stamp_wrap();
    logic [63:0] node;
    logic [15:0] write_tag;
    logic [15:0] read_tag;
    logic [15:0] flush_tag;
    longint start_dispatches;
    int start_issued;
    make_nodes(128);
    node = shard_nodes[2][127];
    write_tag = send(0, OPCODE_WRITE, node, 48'h0, 24'd4096);
    hold(write_tag);
    read_tag = send(0, OPCODE_READ, node, 48'h800, 24'd8);
    wait_held(1, 60);
    start_issued = model.issued[2];
    use_pool_of_shards(2, 2, 120);
    metadata_percent = 10;
    page_count = 262144;
    length_limit = 16384;
    source_limit = 1100;
    set_sources(1);
    while (source_limit != 0) @(cycle_done);
    wait_cycles(60);
    if (dispatched_at(read_tag) >= 0) model.fail("READ passed the held WRITE it overlaps");
    if (model.issued[2] - start_issued < 1024) model.fail($sformatf("only %0d requests of the shard issued while one WRITE was held", model.issued[2] - start_issued));
    release_request(write_tag);
    wait_dispatch(read_tag, 40, "READ after the long WRITE");
    drain(500);

    // The same with the node held at its queue head, which stalls arrivals at 512
    write_tag = send(1, OPCODE_WRITE, node, 48'h0, 24'd4096);
    hold(write_tag);
    wait_held(1, 60);
    flush_tag = send(1, 8'd25, node, 48'h0, 24'd0);
    wait_cycles(20);
    read_tag = send(1, OPCODE_READ, node, 48'h800, 24'd8);
    source_limit = 600;
    set_sources(1);
    wait_cycles(900);
    release_request(write_tag);
    wait_dispatch(flush_tag, 60, "FLUSH after the long WRITE");
    while (source_limit != 0) @(cycle_done);
    drain(800);
    if (dispatched_at(read_tag) <= completed_at(flush_tag)) model.fail("READ did not wait for the FLUSH");
    audit(1);
    queue_order();
    audit(1);
  endtask

  // Node of the i-th request of a shard in queue_order: the first 16 fill the window and the other
  // 256 every queue slot. Node 7 sends the last request into the window and the last of all, so
  // the last arrival starts a queue whose CAM entry names a slot that a deep queue now holds.
  function automatic int queue_order_node(int i);
    int weights [7] = '{3, 1, 2, 4, 6, 8, 12};
    int pick;
    if (i < 7) return i;
    if (i < WINDOW_DEPTH - 1) return random_below(7);
    if (i == WINDOW_DEPTH - 1 || i == WINDOW_DEPTH + QUEUE_SLOTS - 1) return 7;
    if (i < WINDOW_DEPTH + 6) return 0;
    pick = random_below(36);
    foreach (weights[k]) begin
      if (pick < weights[k]) return k;
      pick -= weights[k];
    end
    return 6;
  endfunction

  // Every shard with its window and all 256 slots full while issue is disabled, seven nodes
  // interleaved in deep queues, then released with prompt workers: the operations are all ready
  // and of one port, so each shard dispatches them in arrival order
  task automatic queue_order();
    logic [63:0] nodes [SHARDS][8];
    int pages [SHARDS][8];
    logic [15:0] order [SHARDS][$];
    for (int shard = 0; shard < SHARDS; shard++) begin
      set_control(shard, 0);
      for (int k = 0; k < 8; k++) begin
        nodes[shard][k] = new_node(shard);
        pages[shard][k] = 0;
      end
    end
    for (int i = 0; i < WINDOW_DEPTH + QUEUE_SLOTS; i++) begin
      for (int half = 0; half < 2; half++) begin
        for (int port = 0; port < PORTS; port++) begin
          int shard = port + PORTS * half;
          int k = queue_order_node(i);
          logic [7:0] opcode = random_below(2) ? OPCODE_READ : OPCODE_WRITE;
          order[shard].push_back(send(port, opcode, nodes[shard][k], {36'(pages[shard][k]), 12'h0}, 24'(random_range(1, 4096))));
          pages[shard][k]++;
        end
      end
    end
    wait_offers(2000, "queue fill");
    wait_cycles(40);
    for (int shard = 0; shard < SHARDS; shard++) begin
      check_read(shard_register(shard, 1), 32'(QUEUE_SLOTS << 16 | CAM_ENTRIES << 8 | WINDOW_DEPTH));
    end
    set_workers(100, 100, 1, 4);
    for (int shard = 0; shard < SHARDS; shard++) set_control(shard, 1);
    drain(2000);
    for (int shard = 0; shard < SHARDS; shard++) begin
      for (int i = 1; i < order[shard].size(); i++) begin
        if (dispatched_at(order[shard][i]) <= dispatched_at(order[shard][i - 1])) begin
          model.fail($sformatf("shard %0d dispatched its request %0d of arrival order at %0d, not after request %0d at %0d",
                               shard, i, dispatched_at(order[shard][i]), i - 1, dispatched_at(order[shard][i - 1])));
          break;
        end
      end
    end
    set_workers(100, 100, 16, 24);
  endtask

  // Traces of the message model
  typedef enum int {
    TRACE_SEND, TRACE_HOLD, TRACE_WORKERS, TRACE_CREDIT, TRACE_RESET, TRACE_RELEASE,
    TRACE_STALE, TRACE_TWICE, TRACE_EXPECT, TRACE_CLEAR, TRACE_DRAIN, TRACE_END
  } trace_action_t;

  typedef struct packed {
    int trace;
    int delay;
    trace_action_t action;
    int port;
    int a;
    int b;
    int c;
  } trace_row_t;

  `include "tests/cases/model_traces.svh"

  // Counterexamples of the Murphi models as directed scenarios. Each starts with a core reset of the
  // minimum length, and its cycle 0 is edge A+3, the first that can take a request at ing0.
  // Nodes 0x9, 0x12 and 0x24 all hash to shard 0.
  longint trace_zero;

  task automatic start_trace();
    set_sources(0);
    pulse_resets(1, 0, 16);
    trace_zero = core_release_edge + 3;
  endtask

  task automatic trace_at(int at);
    wait_edge(trace_zero + at, $sformatf("trace cycle %0d", at));
  endtask

  function automatic void expect_cycles(logic [15:0] tag, int accepted, int dispatched, string what);
    int id = id_of(tag);
    longint taken;
    longint left;
    if (id < 0) begin
      model.fail($sformatf("%s: tag %h not accepted", what, tag));
      return;
    end
    taken = model.requests[id].accepted - trace_zero;
    left = model.requests[id].dispatched - trace_zero;
    if (taken != accepted) model.fail($sformatf("%s: tag %h accepted at cycle %0d, not %0d", what, tag, taken, accepted));
    if (dispatched >= 0 && left != dispatched)
      model.fail($sformatf("%s: tag %h dispatched at cycle %0d, not %0d", what, tag, left, dispatched));
  endfunction

  // CE1: admission must pass over a head whose descriptor write is still pending
  task automatic trace_unwritten_head();
    start_trace();
    trace_at(0);
    void'(send_tagged(0, OPCODE_READ, 64'h9, 48'h0, 24'd4096, 16'h0101));
    wait_dispatch(16'h0101, 40, "CE1 READ on an idle block");
    expect_cycles(16'h0101, 0, 13, "CE1 idle block");
    drain(100);
    audit(1);

    // Heads of new queues while node 0x9 is held behind its GETATTR
    start_trace();
    trace_at(0);
    void'(send_tagged(0, OPCODE_WRITE, 64'h9, 48'h0, 24'd4096, 16'h0201));
    complete_at[16'h0201] = trace_zero + 200;
    trace_at(1);
    void'(send_tagged(0, 8'd3, 64'h9, 48'h0, 24'd4096, 16'h0202));
    trace_at(2);
    void'(send_tagged(0, OPCODE_READ, 64'h12, 48'h1000, 24'd4096, 16'h0203));
    trace_at(3);
    void'(send_tagged(0, OPCODE_READ, 64'h24, 48'h2000, 24'd4096, 16'h0204));
    wait_dispatch(16'h0204, 40, "CE1 READ of a new queue beside a held node");
    for (int c = 0; c < 4; c++) expect_cycles(16'h0201 + 16'(c), c, -1, "CE1 beside a held node");
    // 0x0203 is the third of three back-to-back requests at the shard, and 0x0204, the fourth, has no bound
    if (latency_of(16'h0203) > 15) model.fail($sformatf("CE1: tag 0203 took %0d cycles", latency_of(16'h0203)));
    $display("- CE1: tag 0204, three requests ahead at its shard, took %0d cycles", latency_of(16'h0204));
    drain(400);
    if (completed_at(16'h0201) != trace_zero + 200) model.fail("CE1: held WRITE not completed at cycle 200");
    if (dispatched_at(16'h0202) <= trace_zero + 200) model.fail("CE1: GETATTR dispatched before the WRITE completed");
    audit(1);
  endtask

  // CE2: with every slot queued behind a held node, the next arrival waits at the FIFO head
  task automatic trace_slots_full();
    logic [31:0] value;
    logic [1:0] response;
    int most = 0;
    start_trace();
    trace_at(0);
    void'(send_tagged(0, OPCODE_WRITE, 64'h9, 48'h0, 24'd4096, 16'd0));
    complete_at[0] = trace_zero + 800;
    trace_at(1);
    void'(send_tagged(0, 8'd3, 64'h9, 48'h0, 24'd4096, 16'd1));
    trace_at(2);
    for (int c = 2; c <= QUEUE_SLOTS + 1; c++) void'(send_tagged(0, OPCODE_READ, 64'h9, 48'(c - 1) << 12, 24'd4096, 16'(c)));

    // Queued slots while they fill, then the full shard
    while (offers[0].size() > 0 && cycle < trace_zero + 700) begin
      axi_read(shard_register(0, 1), value, response);
      if (int'(value[24:16]) > most) most = int'(value[24:16]);
    end
    wait_cycles(40);
    if (most > QUEUE_SLOTS) model.fail($sformatf("CE2: %0d queued slots in shard 0", most));
    check_read(shard_register(0, 1), 32'(QUEUE_SLOTS << 16 | 1 << 8 | 1));
    check_read(12'h008, 32'h0);
    if (id_of(16'(QUEUE_SLOTS + 1)) < 0 || dispatched_at(16'(QUEUE_SLOTS + 1)) >= 0)
      model.fail("CE2: last READ not waiting in the shard after its acceptance");
    drain(1500);
    if (completed_at(16'd0) != trace_zero + 800) model.fail("CE2: held WRITE not completed at cycle 800");
    if (dispatched_at(16'd1) <= trace_zero + 800) model.fail("CE2: GETATTR dispatched before the WRITE completed");
    for (int c = 2; c <= QUEUE_SLOTS + 1; c++) begin
      if (dispatched_at(16'(c)) <= dispatched_at(16'd1)) model.fail($sformatf("CE2: READ %0d dispatched before the GETATTR", c));
    end
    audit(1);
  endtask

  // CE3: admissions in flight count against the window
  task automatic trace_window_reserve();
    logic [31:0] value;
    logic [1:0] response;
    int early = 0;
    start_trace();
    for (int c = 0; c < WINDOW_DEPTH + 3; c++) begin
      trace_at(c);
      void'(send_tagged(0, OPCODE_READ, 64'h9, 48'(c) << 12, 24'd4096, 16'(c)));
      complete_at[c] = trace_zero + 300;
    end
    while (cycle < trace_zero + 150) @(cycle_done);
    axi_read(shard_register(0, 1), value, response);
    if (int'(value[4:0]) > WINDOW_DEPTH) model.fail($sformatf("CE3: %0d window entries in use", value[4:0]));
    if (value != 32'(3 << 16 | 1 << 8 | WINDOW_DEPTH)) model.fail($sformatf("CE3: shard 0 STATUS %h", value));
    while (cycle < trace_zero + 299) @(cycle_done);
    for (int c = 0; c < WINDOW_DEPTH + 3; c++) if (dispatched_at(16'(c)) >= 0) early++;
    if (early != WINDOW_DEPTH) model.fail($sformatf("CE3: %0d requests dispatched before the completions, not %0d", early, WINDOW_DEPTH));
    drain(400);
    for (int c = 0; c < WINDOW_DEPTH + 3; c++) begin
      if (completed_at(16'(c)) < trace_zero + 300) model.fail($sformatf("CE3: tag %0d completed before cycle 300", c));
    end
    audit(1);
  endtask

  // CE4: the workers' reset credits from edge A+2 on, and a first credit at A+1 that is lost
  task automatic trace_reset_credits(bit early);
    start_trace();
    make_nodes(128);
    use_pool_of_shards(0, SHARDS - 1, 128);
    metadata_percent = 10;
    page_count = 262144;
    length_limit = 16384;
    source_limit = -1;
    set_sources(1);
    trace_at(200);
    set_sources(0);
    pulse_resets(1, 0, 16);
    if (early) begin
      for (int port = 0; port < PORTS; port++) begin
        owed_credits[port] = 7;
        credit_edges[port].push_back(core_release_edge + 1);
      end
    end
    wait_out_of_reset();
    wait_cycles(16);
    for (int port = 0; port < PORTS; port++) begin
      check_read(12'h010 + 12'(4 * port), early ? 32'd7 : 32'd8);
      check_read(12'h020 + 12'(4 * port), 32'd0);
    end
    set_sources(1);
    wait_cycles(200);
    drain(500);
    audit(1);
  endtask

  // CE7: pop and append of one node on one edge
  task automatic trace_pop_and_append();
    logic [15:0] tags [3] = '{16'h0701, 16'h0702, 16'h0703};
    for (int round = 0; round < 2; round++) begin
      start_trace();
      for (int i = 0; i < 3; i++) begin
        trace_at(i);
        void'(send_tagged(0, OPCODE_READ, 64'h9, (round == 0) ? 48'(i) << 12 : 48'h0, 24'd4096, tags[i]));
      end
      drain(200);
      for (int i = 0; i < 3; i++) begin
        expect_cycles(tags[i], i, (round == 0 && i == 0) ? 13 : -1, "CE7");
        if (round == 0 && latency_of(tags[i]) > ((i == 2) ? 15 : 14)) model.fail($sformatf("CE7: tag %h took %0d cycles", tags[i], latency_of(tags[i])));
        if (round == 0 && i > 0 && dispatched_at(tags[i]) <= dispatched_at(tags[i - 1]))
          model.fail($sformatf("CE7: READ %h dispatched before the one before it", tags[i]));
        if (round == 1 && i > 0 && dispatched_at(tags[i]) <= completed_at(tags[i - 1]))
          model.fail($sformatf("CE7: overlapping READ %h dispatched before the one before it completed", tags[i]));
      end
      audit(1);
    end
  endtask

  // CE8: a completion and an admission of one node on one edge
  task automatic trace_completion_and_admission();
    for (int shift = -2; shift <= 2; shift++) begin
      start_trace();
      trace_at(0);
      void'(send_tagged(0, OPCODE_READ, 64'h9, 48'h0, 24'd4096, 16'h0801));
      trace_at(23 + shift);
      void'(send_tagged(0, OPCODE_READ, 64'h9, 48'h0, 24'd4096, 16'h0802));
      trace_at(40);
      void'(send_tagged(0, OPCODE_WRITE, 64'h9, 48'h0, 24'd4096, 16'h0803));
      drain(200);
      expect_cycles(16'h0801, 0, 13, "CE8");
      if (completed_at(16'h0801) != trace_zero + 29) model.fail($sformatf("CE8: first READ completed at cycle %0d", completed_at(16'h0801) - trace_zero));
      expect_cycles(16'h0802, 23 + shift, (shift > 0) ? 36 + shift : 36, $sformatf("CE8 d=%0d", shift));
      if (dispatched_at(16'h0803) <= completed_at(16'h0802)) model.fail("CE8: WRITE dispatched before the READ completed");
      audit(1);
    end
  endtask

  // CE9: a held metadata head stops arrivals 512 stamps ahead of it
  task automatic trace_stamp_distance();
    int passed = 0;
    start_trace();
    trace_at(0);
    void'(send_tagged(0, OPCODE_WRITE, 64'h9, 48'h0, 24'd4096, 16'd0));
    complete_at[0] = trace_zero + 2000;
    trace_at(1);
    void'(send_tagged(0, 8'd3, 64'h9, 48'h0, 24'd4096, 16'd1));
    trace_at(2);
    for (int c = 2; c <= 700; c++) void'(send_tagged(0, OPCODE_READ, c[0] ? 64'h24 : 64'h12, 48'(c) << 12, 24'd4096, 16'(c)));
    for (int at = 1500; at < 2000; at += 100) begin
      while (cycle < trace_zero + at) @(cycle_done);
      if (ing_ready[0] || offers[0].size() == 0) model.fail($sformatf("CE9: ing0 ready or empty at cycle %0d", at));
    end
    for (int c = 2; c <= 700; c++) if (dispatched_at(16'(c)) >= 0) passed++;
    if (passed != 511) model.fail($sformatf("CE9: %0d READs dispatched while the GETATTR was held, not 511", passed));
    drain(1500);
    if (completed_at(16'd0) != trace_zero + 2000) model.fail("CE9: held WRITE not completed at cycle 2000");
    for (int c = 2; c <= 700; c++) begin
      if (dispatched_at(16'(c)) > trace_zero + 2000 && dispatched_at(16'(c)) <= dispatched_at(16'd1))
        model.fail($sformatf("CE9: READ %0d, waiting at the completion, dispatched before the GETATTR", c));
    end
    audit(1);
  endtask

  task automatic test_model_traces();
    logic [15:0] sent [TRACE_ROWS];
    logic [7:0] kinds [3] = '{OPCODE_READ, OPCODE_WRITE, 8'd25};
    bit hold_next = 0;
    foreach (TRACES[row]) begin
      trace_row_t step = TRACES[row];
      wait_cycles(step.delay);
      case (step.action)
        TRACE_SEND: begin
          sent[row] = send(step.port, kinds[step.a], shard_nodes[2][step.b], 48'(step.c) << 12, 24'd64);
          if (hold_next) hold(sent[row]);
          hold_next = 0;
        end
        TRACE_HOLD: hold_next = 1;
        TRACE_WORKERS: take_percent = step.a ? 100 : 0;
        TRACE_CREDIT: owed_credits[step.port] += step.a;
        TRACE_RESET: begin
          reset_probe = step.a[0];
          change_resets(1, 0, 0, 0.02);
        end
        TRACE_RELEASE: begin
          change_resets(1, 0, 1, 0.02);
          reset_probe = 0;
        end
        TRACE_STALE: inject(step.port, completion_of(sent[step.a]), -1, 0);
        TRACE_TWICE: begin
          logic [COMPLETION_BITS-1:0] data = completion_of(sent[step.a]);
          void'(held.pop_front());
          inject(step.port, data, id_of(sent[step.a]), 0);
          inject(step.port + 1, data, -1, 0);
        end
        TRACE_EXPECT: check_read(12'(step.a), 32'(step.b));
        TRACE_CLEAR: begin
          check_write(12'(step.a), 32'h0);
          if (step.a >= 12'h020 && step.a < 12'h030) model.credit_errors[(step.a - 12'h020) / 4] = 0;
        end
        TRACE_DRAIN: drain(200);
        default: ;
      endcase
    end
    model.slot_errors[2] = 1;
    model.duplicate_errors[2] = 1;
    burst(60);
    audit(1);

    // Murphi counterexamples CE1 to CE4 and CE7 to CE9
    set_workers(100, 100, 16, 16);
    trace_unwritten_head();
    trace_slots_full();
    trace_window_reserve();
    trace_reset_credits(0);
    trace_reset_credits(1);
    trace_pop_and_append();
    trace_completion_and_admission();
    trace_stamp_distance();
    set_workers(100, 100, 16, 24);
    burst(60);
    audit(1);
  endtask

  // Run, one test after the other where +test gives a list
  initial begin
    int seed = 1;
    string test_list;
    string tests [$];
    if (!$value$plusargs("test=%s", test_list)) test_list = "workload";
    test_name = "";
    for (int i = 0; i < test_list.len(); i++) begin
      if (test_list[i] == ",") begin
        tests.push_back(test_name);
        test_name = "";
      end
      else test_name = {test_name, test_list.substr(i, i)};
    end
    tests.push_back(test_name);
    test_name = test_list;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    max_cycles = 40000;
    checks_on = 0;
    reset_probe = 0;
    next_tag = 0;
    foreach (tag_busy[i]) tag_busy[i] = 0;
    cycle = 0;
    aclk_cycle = 0;
    last_response_edge = -1;
    transfer_edge = -1;
    answer_edge = NEVER;
    valid_percent = 100;
    source_limit = -1;
    random_completion_ports = 0;
    completion_rotation = 0;
    set_workers(100, 100, 16, 24);
    read_go = 0;
    write_go = 0;
    read_state = 0;
    write_state = 0;
    read_ready_delay = 0;
    write_ready_delay = 0;
    address_delay = 0;
    data_delay = 0;
    read_waiting = 0;
    write_waiting = 0;
    test_mode = 0;
    for (int port = 0; port < PORTS; port++) begin
      source_random[port] = 0;
      ing_valid[port] = 0;
      ing_desc[port] = '0;
      dsp_credit[port] = 0;
      cpl_valid[port] = 0;
      cpl_data[port] = '0;
      completion_id[port] = -1;
      ready_at_drive[port] = 0;
    end
    s_axi_arvalid = 0;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_rready = 0;
    s_axi_bready = 0;
    s_axi_araddr = '0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    make_nodes(48);
    model = new();
    power_on();

    // Each test runs in a fork of its own, so that Verilator compiles it as a separate function.
    // With every test inlined into this block, gcc took over ten minutes on the one function.
    foreach (tests[i]) case (tests[i])
      "workload": fork test_workload(); join
      "idle_latency": fork test_idle_latency(); join
      "ordering": fork test_ordering(); join
      "collisions": fork test_collisions(); join
      "contention": fork test_contention(); join
      "errors": fork test_errors(); join
      "registers": fork test_registers(); join
      "core_reset": fork test_core_reset(); join
      "slave_core_reset": fork test_slave_core_reset(); join
      "axi_reset": fork test_axi_reset(); join
      "axi_reset_responses": fork test_axi_reset_responses(); join
      "reset_handshakes": fork test_reset_handshakes(); join
      "both_resets": fork test_both_resets(); join
      "stamp_wrap": fork test_stamp_wrap(); join
      "model_traces": fork test_model_traces(); join
      default: model.fail($sformatf("unknown test %s", tests[i]));
    endcase

    $display("cycles %0d, accepted %0d, dispatched %0d", cycle, model.accepted_count, model.dispatched_count);
    if (model.mismatches == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d mismatches", test_name, model.mismatches);
    $finish;
  end

endmodule
