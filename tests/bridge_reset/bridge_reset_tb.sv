module bridge_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CLK_LOW_PS = 416;
  localparam int CLK_HIGH_PS = 417;
  localparam realtime ACLK_PERIOD = 2 * (CLK_LOW_PS + CLK_HIGH_PS) * 1ps;
  localparam realtime SKEW = 0.1;
  localparam realtime EARLY = 0.005;
  localparam realtime LATE = 0.1;
  localparam int RST_N_CYCLES = 16;
  localparam int ARESETN_CYCLES = 8;
  localparam int SETTLE_CYCLES = 20;
  localparam int RESPONSE_DELAY = 6;
  localparam int ACCESS_LIMIT = 200;
  localparam int TAIL_CYCLES = 100;
  localparam realtime WATCHDOG = 2us;

  localparam logic [19:0] WRITE_ADDRESS = 20'h00008;
  localparam logic [31:0] WRITE_DATA = 32'h0000_0001;
  localparam logic [19:0] READ_ADDRESS = 20'h00004;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  // clocks
  logic clk = 1'b0;
  logic aclk = 1'b0;
  longint aclk_cycle = 0;

  initial begin
    forever begin
      #(CLK_LOW_PS * 1ps);
      if (!aclk)
        aclk_cycle++;
      clk = 1'b1;
      aclk = !aclk;
      #(CLK_HIGH_PS * 1ps);
      clk = 1'b0;
    end
  end

  // resets of the two copies: only rst_n differs
  logic rst_n_a = 1'b0;
  logic rst_n_b = 1'b0;
  logic aresetn = 1'b0;
  logic clk_reset_a;
  logic clk_reset_b;
  logic north_rst_n_a;
  logic north_rst_n_b;

  cgp_reset_sync u_clk_reset_a (
    .clk         (clk),
    .async_rst_n (rst_n_a),
    .test_mode   (1'b0),
    .rst_n       (clk_reset_a)
  );

  cgp_reset_sync u_clk_reset_b (
    .clk         (clk),
    .async_rst_n (rst_n_b),
    .test_mode   (1'b0),
    .rst_n       (clk_reset_b)
  );

  // registered again, as cgp_top does for the bridge
  always_ff @(posedge clk) begin
    north_rst_n_a <= clk_reset_a;
    north_rst_n_b <= clk_reset_b;
  end

  // master
  logic [19:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic [31:0] wdata = '0;
  logic        wvalid = 1'b0;
  logic        bready = 1'b1;
  logic [19:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        rready = 1'b1;

  // responder, shared by both copies
  logic        response_valid = 1'b0;
  logic [1:0]  response_status = RESP_OKAY;
  logic [31:0] response_read_data = '0;

  // copy A is observed, copy B only lends its flop values at E
  logic        awready;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        request_valid;
  logic        request_write;
  logic [19:0] request_address;
  logic [31:0] request_write_data;

  cgp_axil_bridge bridge_a (
    .aclk               (aclk),
    .aresetn            (aresetn),
    .clk                (clk),
    .rst_n              (rst_n_a),
    .clk_rst_n          (north_rst_n_a),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .s_axil_awaddr      (awaddr),
    .s_axil_awprot      (3'b000),
    .s_axil_awvalid     (awvalid),
    .s_axil_awready     (awready),
    .s_axil_wdata       (wdata),
    .s_axil_wstrb       (4'hF),
    .s_axil_wvalid      (wvalid),
    .s_axil_wready      (wready),
    .s_axil_bresp       (bresp),
    .s_axil_bvalid      (bvalid),
    .s_axil_bready      (bready),
    .s_axil_araddr      (araddr),
    .s_axil_arprot      (3'b000),
    .s_axil_arvalid     (arvalid),
    .s_axil_arready     (arready),
    .s_axil_rdata       (rdata),
    .s_axil_rresp       (rresp),
    .s_axil_rvalid      (rvalid),
    .s_axil_rready      (rready),
    .request_valid      (request_valid),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .response_valid     (response_valid),
    .response_status    (response_status),
    .response_read_data (response_read_data)
  );

  cgp_axil_bridge bridge_b (
    .aclk               (aclk),
    .aresetn            (aresetn),
    .clk                (clk),
    .rst_n              (rst_n_b),
    .clk_rst_n          (north_rst_n_b),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .s_axil_awaddr      (awaddr),
    .s_axil_awprot      (3'b000),
    .s_axil_awvalid     (awvalid),
    .s_axil_awready     (),
    .s_axil_wdata       (wdata),
    .s_axil_wstrb       (4'hF),
    .s_axil_wvalid      (wvalid),
    .s_axil_wready      (),
    .s_axil_bresp       (),
    .s_axil_bvalid      (),
    .s_axil_bready      (bready),
    .s_axil_araddr      (araddr),
    .s_axil_arprot      (3'b000),
    .s_axil_arvalid     (arvalid),
    .s_axil_arready     (),
    .s_axil_rdata       (),
    .s_axil_rresp       (),
    .s_axil_rvalid      (),
    .s_axil_rready      (rready),
    .request_valid      (),
    .request_write      (),
    .request_address    (),
    .request_write_data (),
    .response_valid     (response_valid),
    .response_status    (response_status),
    .response_read_data (response_read_data)
  );

  // verdict
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("bridge_reset: error at aclk cycle %0d: %s", aclk_cycle, message);
  endtask

  function automatic logic [31:0] read_data(input logic [19:0] address);
    return {12'hC6F, address} ^ 32'h0005_A5A5;
  endfunction

  // responder model of the clk side: OKAY after RESPONSE_DELAY cycles,
  // dropped by the clk domain's reset
  logic        released = 1'b0;
  logic        responder_busy = 1'b0;
  int          responder_wait = 0;
  logic [19:0] responder_address;
  int          requests = 0;
  int          late_reads = 0;

  always @(posedge clk) begin
    if (request_valid) begin
      string kind;
      string request;
      kind = request_write ? "write" : "read";
      request = $sformatf("request %s %05h", kind, request_address);
      requests++;
      if (!released) begin
        $display("bridge_reset: %s at aclk cycle %0d", request, aclk_cycle);
      end else begin
        $display("bridge_reset: %s at aclk cycle %0d, after rst_n rose", request, aclk_cycle);
        if (!request_write && request_address == READ_ADDRESS)
          late_reads++;
        else
          fail({request, " after rst_n rose, not from the second access"});
      end
    end

    if (!north_rst_n_a) begin
      responder_busy <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      response_valid <= 1'b0;
      if (responder_busy) begin
        if (responder_wait == 0) begin
          response_valid <= 1'b1;
          response_status <= RESP_OKAY;
          response_read_data <= read_data(responder_address);
          responder_busy <= 1'b0;
        end else begin
          responder_wait <= responder_wait - 1;
        end
      end else if (request_valid) begin
        responder_busy <= 1'b1;
        responder_wait <= RESPONSE_DELAY - 1;
        responder_address <= request_address;
      end
    end
  end

  // handshakes of copy A, counted per channel
  int writes_accepted = 0;
  int reads_accepted = 0;
  int write_responses = 0;
  int read_responses = 0;
  logic [1:0]  first_write_resp = 2'bxx;
  logic [1:0]  read_resp = 2'bxx;
  logic [31:0] read_value = 'x;

  always @(posedge aclk) begin
    if (awvalid && awready)
      writes_accepted++;
    if (arvalid && arready)
      reads_accepted++;
    if (bvalid && bready) begin
      write_responses++;
      $display("bridge_reset: write response %0d at aclk cycle %0d", bresp, aclk_cycle);
      if (write_responses > writes_accepted)
        fail("write response with no write outstanding");
      else if (write_responses == 1)
        first_write_resp = bresp;
    end
    if (rvalid && rready) begin
      read_responses++;
      $display("bridge_reset: read response %0d, data %08h at aclk cycle %0d", rresp, rdata, aclk_cycle);
      if (read_responses > reads_accepted)
        fail("read response with no read outstanding");
      else if (read_responses == 1) begin
        read_resp = rresp;
        read_value = rdata;
      end
    end
  end

  // flops that take the clk domain's reset state, one bit each in +split
  localparam int FLOPS = 9;
  localparam string FLOP_NAMES [FLOPS] = '{"axi_state", "arready", "awready", "wready", "command_valid",
                                          "response_resp", "response_rdata", "bvalid", "rvalid"};

  function automatic logic [FLOPS-1:0] differing();
    logic [FLOPS-1:0] mask;
    mask[0] = bridge_a.axi_state != bridge_b.axi_state;
    mask[1] = bridge_a.arready != bridge_b.arready;
    mask[2] = bridge_a.awready != bridge_b.awready;
    mask[3] = bridge_a.wready != bridge_b.wready;
    mask[4] = bridge_a.command_valid != bridge_b.command_valid;
    mask[5] = bridge_a.response_resp != bridge_b.response_resp;
    mask[6] = bridge_a.response_rdata != bridge_b.response_rdata;
    mask[7] = bridge_a.bvalid != bridge_b.bvalid;
    mask[8] = bridge_a.rvalid != bridge_b.rvalid;
    return mask;
  endfunction

  function automatic string flop_list(input logic [FLOPS-1:0] mask);
    string names = "";
    for (int i = 0; i < FLOPS; i++)
      if (mask[i])
        names = {names, " ", FLOP_NAMES[i]};
    return names == "" ? "none" : names.substr(1, names.len() - 1);
  endfunction

  // a forced variable keeps the forced value after release until its next
  // assignment, so force and release act as a deposit
  task automatic take_from_b(input logic [FLOPS-1:0] mask);
    if (mask[0]) begin
      force bridge_a.axi_state = bridge_b.axi_state;
      release bridge_a.axi_state;
    end
    if (mask[1]) begin
      force bridge_a.arready = bridge_b.arready;
      release bridge_a.arready;
    end
    if (mask[2]) begin
      force bridge_a.awready = bridge_b.awready;
      release bridge_a.awready;
    end
    if (mask[3]) begin
      force bridge_a.wready = bridge_b.wready;
      release bridge_a.wready;
    end
    if (mask[4]) begin
      force bridge_a.command_valid = bridge_b.command_valid;
      release bridge_a.command_valid;
    end
    if (mask[5]) begin
      force bridge_a.response_resp = bridge_b.response_resp;
      release bridge_a.response_resp;
    end
    if (mask[6]) begin
      force bridge_a.response_rdata = bridge_b.response_rdata;
      release bridge_a.response_rdata;
    end
    if (mask[7]) begin
      force bridge_a.bvalid = bridge_b.bvalid;
      release bridge_a.bvalid;
    end
    if (mask[8]) begin
      force bridge_a.rvalid = bridge_b.rvalid;
      release bridge_a.rvalid;
    end
  endtask

  // the copies must agree until A's rst_n falls
  logic diverged = 1'b0;

  always @(negedge clk)
    if (!diverged && differing() != '0)
      fail($sformatf("copies differ before E in %s", flop_list(differing())));

  // edge E: A's rst_n falls EARLY before it and B's LATE after it. Just
  // after E the flops in split_mask take B's value, which is the one they
  // would hold had they seen rst_n on the late side of E.
  logic [FLOPS-1:0] split_mask = '0;

  task automatic split_at(input int edges);
    logic [FLOPS-1:0] after_edge;
    #(edges * ACLK_PERIOD - SKEW - EARLY);
    if (differing() != '0)
      fail($sformatf("copies differ before E in %s", flop_list(differing())));
    diverged = 1'b1;
    rst_n_a = 1'b0;

    @(posedge aclk);
    #1ps;
    after_edge = differing();
    $display("bridge_reset: E at aclk cycle %0d, copies differ in %s, A takes B's %s", aclk_cycle,
             flop_list(after_edge), flop_list(split_mask));
    take_from_b(split_mask);

    #(LATE - 1ps);
    rst_n_b = 1'b0;

    repeat (RST_N_CYCLES - 1)
      @(posedge clk);
    #(SKEW);
    rst_n_a = 1'b1;
    rst_n_b = 1'b1;
    released = 1'b1;
    $display("bridge_reset: rst_n rises at aclk cycle %0d", aclk_cycle);
  endtask

  // stimulus
  string scenario = "address";

  initial begin
    int ahead;
    int waited;
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "address";
    if (!$value$plusargs("split=%h", split_mask))
      split_mask = '0;

    // E counted from the edge that accepts the write: the handshake edge,
    // which A meets in AXI_ADDRESS, or the second edge in AXI_REQUEST, when
    // the responder holds the command
    if (scenario == "address")
      ahead = 1;
    else if (scenario == "request")
      ahead = 3;
    else begin
      $display("FAIL unknown scenario %s", scenario);
      $finish;
    end
    $display("bridge_reset: scenario %s, split %03h (%s)", scenario, split_mask, flop_list(split_mask));

    // resets from time 0
    fork
      begin
        repeat (RST_N_CYCLES)
          @(posedge clk);
        #(SKEW);
        rst_n_a = 1'b1;
        rst_n_b = 1'b1;
      end
      begin
        repeat (ARESETN_CYCLES)
          @(posedge aclk);
        #(SKEW);
        aresetn = 1'b1;
      end
    join
    repeat (SETTLE_CYCLES)
      @(posedge aclk);

    // the write that rst_n cuts off
    #(SKEW);
    awaddr = WRITE_ADDRESS;
    awvalid = 1'b1;
    wdata = WRITE_DATA;
    wvalid = 1'b1;
    waited = 0;
    while (!awready) begin
      @(posedge aclk);
      #(SKEW);
      if (++waited > ACCESS_LIMIT) begin
        fail("first write not accepted");
        finish();
      end
    end

    // awready is up after the accepting edge, so the handshake edge is next
    fork
      split_at(ahead);
    join_none

    while (awvalid || wvalid) begin
      logic address_done;
      logic data_done;
      address_done = awvalid && awready;
      data_done = wvalid && wready;
      @(posedge aclk);
      #(SKEW);
      if (address_done)
        awvalid = 1'b0;
      if (data_done)
        wvalid = 1'b0;
    end

    // the second access, in the cycle after rst_n rises
    wait (released);
    @(posedge aclk);
    #(SKEW);
    araddr = READ_ADDRESS;
    arvalid = 1'b1;
    waited = 0;
    while (arvalid || read_responses == 0) begin
      logic address_done;
      address_done = arvalid && arready;
      @(posedge aclk);
      #(SKEW);
      if (address_done)
        arvalid = 1'b0;
      if (++waited > ACCESS_LIMIT) begin
        fail($sformatf("read %s within %0d aclk cycles after rst_n rose", arvalid ? "not accepted" : "not answered",
                       ACCESS_LIMIT));
        finish();
      end
    end

    repeat (TAIL_CYCLES)
      @(posedge aclk);
    finish();
  end

  initial begin
    #(WATCHDOG);
    fail("watchdog");
    finish();
  end

  task automatic finish();
    if (writes_accepted != 1 || write_responses != writes_accepted)
      fail($sformatf("%0d writes accepted, %0d write responses", writes_accepted, write_responses));
    if (reads_accepted != 1 || read_responses != reads_accepted)
      fail($sformatf("%0d reads accepted, %0d read responses", reads_accepted, read_responses));
    if (write_responses > 0 && first_write_resp != RESP_SLVERR)
      fail($sformatf("cut-off write answered %0d, not SLVERR", first_write_resp));
    if (read_responses > 0 && (read_resp != RESP_OKAY || read_value != read_data(READ_ADDRESS)))
      fail($sformatf("read answered %0d with %08h", read_resp, read_value));
    if (read_responses > 0 && late_reads != 1)
      fail($sformatf("second access carried out %0d times", late_reads));
    $display("bridge_reset: %0d requests, %0d writes and %0d reads accepted, %0d and %0d answered",
             requests, writes_accepted, reads_accepted, write_responses, read_responses);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL %0d errors", errors);
    $finish;
  endtask

endmodule
