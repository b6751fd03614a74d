// AXI4-Lite slave in the aclk domain
//
// The slave takes one transfer at a time and hands it to the configuration block
// in the core domain as a request level, then waits for the response level.
// It raises a new request only while the response is low, so a response left
// from before an AXI reset is never taken. A transfer that is outstanding when
// the slave sees the core reset ends with SLVERR and zero read data, and no
// ready is raised while it sees that reset.
module frd_axi_slave (
  input  logic        aclk,
  input  logic        arst,
  input  logic        aresetn,
  input  logic        test_mode,
  input  logic        core_in_reset,
  input  logic        scan_en,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:2] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:2] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        request,
  output logic        request_write,
  output logic [11:2] request_addr,
  output logic [31:0] request_wdata,
  output logic        request_strobe,
  input  logic        response,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  // One flop per state, so that every ready and valid comes straight from a register
  logic        take_write_q;
  logic        take_read_q;
  logic        wait_q;
  logic        write_done_q;
  logic        read_done_q;
  logic        idle;
  logic        read_turn;
  logic        open;
  logic        start_write;
  logic        start_read;
  logic        taking;
  logic        finishing;
  logic        request_q;
  logic        capture_clk;
  logic        result_clk;
  logic        write_q;
  logic [11:2] addr_q;
  logic [31:0] wdata_q;
  logic        strobe_q;
  logic [31:0] rdata_q;
  logic        error_q;
  logic        axi_out_of_reset;

  // Transfer sequence
  assign idle = !(take_write_q | take_read_q | wait_q | write_done_q | read_done_q);
  assign open = idle & !core_in_reset & !response;
  assign start_write = open & s_axi_awvalid & s_axi_wvalid & (!s_axi_arvalid | !read_turn);
  assign start_read = open & s_axi_arvalid & !start_write;
  // A ready with its valid gone is no handshake: the master lowers its valids at aresetn, two
  // aclk edges before our synchronized reset clears the ready, and must not leave a phantom access
  assign taking = ((take_write_q & s_axi_awvalid & s_axi_wvalid) | (take_read_q & s_axi_arvalid)) & !core_in_reset;
  assign finishing = wait_q & (core_in_reset | response);

  always_ff @(posedge aclk) begin
    if (arst) begin
      take_write_q <= 1'b0;
      take_read_q <= 1'b0;
      wait_q <= 1'b0;
      write_done_q <= 1'b0;
      read_done_q <= 1'b0;
      read_turn <= 1'b0;
      request_q <= 1'b0;
    end else begin
      take_write_q <= start_write;
      take_read_q <= start_read;
      wait_q <= taking | (wait_q & !finishing);
      write_done_q <= (finishing & write_q) | (write_done_q & !s_axi_bready);
      read_done_q <= (finishing & !write_q) | (read_done_q & !s_axi_rready);
      if (take_write_q) begin
        read_turn <= 1'b1;
      end else if (take_read_q) begin
        read_turn <= 1'b0;
      end
      request_q <= taking | (request_q & !finishing);
    end
  end

  // Request fields
  frd_clock_gate u_capture_gate (
    .clk      (aclk),
    .enable   (taking),
    .rst      (arst),
    .scan_en  (scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    write_q <= take_write_q;
    addr_q <= take_write_q ? s_axi_awaddr : s_axi_araddr;
    wdata_q <= s_axi_wdata;
    strobe_q <= (s_axi_wstrb != 4'd0);
  end

  // Response fields
  frd_clock_gate u_result_gate (
    .clk      (aclk),
    .enable   (finishing),
    .rst      (arst),
    .scan_en  (scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    rdata_q <= core_in_reset ? 32'd0 : response_rdata;
    error_q <= core_in_reset | response_error;
  end

  assign request = request_q;
  assign request_write = write_q;
  assign request_addr = addr_q;
  assign request_wdata = wdata_q;
  assign request_strobe = strobe_q;

  // A ready raised before the core reset was seen is withdrawn with it
  assign s_axi_awready = take_write_q & !core_in_reset;
  assign s_axi_wready = take_write_q & !core_in_reset;
  assign s_axi_arready = take_read_q & !core_in_reset;

  // The response valids fall with the aresetn pin, since AXI asks for them low during the
  // reset and the synchronized reset clears their registers only two aclk edges later.
  // In test mode aresetn drives arst directly and the registers follow it.
  assign axi_out_of_reset = aresetn | test_mode;
  assign s_axi_bvalid = write_done_q & axi_out_of_reset;
  assign s_axi_bresp = {error_q, 1'b0};
  assign s_axi_rvalid = read_done_q & axi_out_of_reset;
  assign s_axi_rdata = rdata_q;
  assign s_axi_rresp = {error_q, 1'b0};

  // The checks start after four cycles of reset. The state before it is arbitrary, and a reset
  // synchronizer that starts in a random state can pass a pulse of a cycle or two before the real reset.
  bit checks_armed = 1'b0;
  int unsigned reset_cycles = 0;
  always_ff @(posedge aclk) begin
    reset_cycles <= arst ? reset_cycles + 1 : 0;
    if (reset_cycles >= 4) checks_armed <= 1'b1;
  end

  // Checks
  always_ff @(posedge aclk) begin
    if (!arst && checks_armed) begin
      assert (32'(take_write_q) + 32'(take_read_q) + 32'(wait_q) + 32'(write_done_q) + 32'(read_done_q) <= 32'd1);
    end
  end

endmodule
