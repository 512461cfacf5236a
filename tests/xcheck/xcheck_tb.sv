module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CLK_LOW_PS = 416;
  localparam int CLK_HIGH_PS = 417;
  localparam realtime SKEW = 0.1;
  localparam int RST_N_CYCLES = 16;
  localparam int ARESETN_CYCLES = 8;
  localparam int TRST_N_CYCLES = 2;
  localparam int IDLE_CYCLES = 400;
  localparam int TAIL_CYCLES = 100;
  localparam realtime TCK_START = 300.5;

  // clocks
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic tck = 1'b0;
  longint cycle = 0;

  initial begin
    forever begin
      #(CLK_LOW_PS * 1ps);
      clk = 1'b1;
      aclk = !aclk;
      #(CLK_HIGH_PS * 1ps);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // tck has no fixed phase against clk
  logic tck_running = 1'b1;

  initial begin
    #7.377;
    wait (tck_running);
    forever begin
      tck = 1'b1;
      #10;
      tck = 1'b0;
      #10;
    end
  end

  // inputs: every payload is unknown while its valid is low
  logic         rst_n = 1'bx;
  logic         aresetn = 1'bx;
  logic         trst_n = 1'bx;
  logic         trace_valid = 1'b0;
  logic [159:0] trace_data = 'x;
  logic [19:0]  awaddr = 'x;
  logic         awvalid = 1'b0;
  logic [31:0]  wdata = 'x;
  logic         wvalid = 1'b0;
  logic         bready = 1'b1;
  logic [19:0]  araddr = 'x;
  logic         arvalid = 1'b0;
  logic         rready = 1'b1;
  logic         tms = 1'b1;
  logic         tdi = 1'bx;

  // control outputs
  logic [3:0]   trace_ready;
  logic         awready;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         arready;
  logic [1:0]   rresp;
  logic         rvalid;
  logic         tdo_en;

  // data outputs, shown but not checked
  logic [31:0]  rdata;
  logic         tdo;

  cgp_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .trace0_valid   (trace_valid),
    .trace0_data    (trace_data),
    .trace0_ready   (trace_ready[0]),
    .trace1_valid   (trace_valid),
    .trace1_data    (trace_data),
    .trace1_ready   (trace_ready[1]),
    .trace2_valid   (trace_valid),
    .trace2_data    (trace_data),
    .trace2_ready   (trace_ready[2]),
    .trace3_valid   (trace_valid),
    .trace3_data    (trace_data),
    .trace3_ready   (trace_ready[3]),
    .aclk           (aclk),
    .aresetn        (aresetn),
    .s_axil_awaddr  (awaddr),
    .s_axil_awprot  (3'bxxx),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (4'bxxxx),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_bresp   (bresp),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_araddr  (araddr),
    .s_axil_arprot  (3'bxxx),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ({64{1'bx}}),
    .scan_out       ()
  );

  // checked outputs by domain, each from the release of its reset
  localparam int CHECKED = 12;
  localparam string NAMES [CHECKED] = '{"trace0_ready", "trace1_ready", "trace2_ready", "trace3_ready",
                                       "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp",
                                       "s_axil_arready", "s_axil_rvalid", "s_axil_rresp", "tdo_en"};

  logic [CHECKED-1:0] unknown;
  logic [CHECKED-1:0] armed = '0;
  int   unknown_samples [CHECKED];
  longint first_unknown [CHECKED];
  int   samples = 0;

  always_comb begin
    for (int q = 0; q < 4; q++)
      unknown[q] = $isunknown(trace_ready[q]);
    unknown[4] = $isunknown(awready);
    unknown[5] = $isunknown(wready);
    unknown[6] = $isunknown(bvalid);
    unknown[7] = $isunknown(bresp);
    unknown[8] = $isunknown(arready);
    unknown[9] = $isunknown(rvalid);
    unknown[10] = $isunknown(rresp);
    unknown[11] = $isunknown(tdo_en);
  end

  initial begin
    foreach (unknown_samples[i]) begin
      unknown_samples[i] = 0;
      first_unknown[i] = -1;
    end
  end

  // sampled on both clk edges, so every tck edge is followed by a sample
  // within half a clk period
  task automatic sample();
    samples++;
    for (int i = 0; i < CHECKED; i++)
      if (armed[i] && unknown[i]) begin
        if (unknown_samples[i] == 0) begin
          first_unknown[i] = cycle;
          $display("xcheck: %s unknown at cycle %0d (%0t)", NAMES[i], cycle, $realtime);
        end
        unknown_samples[i]++;
      end
  endtask

  always @(posedge clk)
    sample();

  always @(negedge clk)
    sample();

  // resets start unknown and are then held low for their minimum length with
  // the clocks running. +skip_reset=NAME leaves one of them high throughout.
  // With +order=tck_late tck stays low until TCK_START after rst_n rises,
  // so trst_n is released only after the clk domain has left reset.
  string skip_reset = "";
  string order = "default";

  initial begin
    void'($value$plusargs("skip_reset=%s", skip_reset));
    void'($value$plusargs("order=%s", order));
    if (skip_reset != "")
      $display("xcheck: %s is never asserted", skip_reset);
    if (order == "tck_late") begin
      tck_running = 1'b0;
      $display("xcheck: tck starts %.1f ns after rst_n rises", TCK_START);
    end else if (order != "default") begin
      $display("xcheck: unknown reset order %s", order);
      $display("XCHECK FAIL");
      $finish;
    end
    if (skip_reset == "rst_n")
      rst_n = 1'b1;
    if (skip_reset == "aresetn")
      aresetn = 1'b1;
    if (skip_reset == "trst_n")
      trst_n = 1'b1;
    #2;
    fork
      begin
        if (skip_reset != "rst_n")
          rst_n = 1'b0;
        repeat (RST_N_CYCLES)
          @(posedge clk);
        #(SKEW);
        rst_n = 1'b1;
        armed[3:0] = '1;
        if (!tck_running) begin
          #(TCK_START);
          tck_running = 1'b1;
        end
      end
      begin
        if (skip_reset != "aresetn")
          aresetn = 1'b0;
        repeat (ARESETN_CYCLES)
          @(posedge aclk);
        #(SKEW);
        aresetn = 1'b1;
        armed[10:4] = '1;
      end
      begin
        if (skip_reset != "trst_n")
          trst_n = 1'b0;
        repeat (TRST_N_CYCLES)
          @(posedge tck);
        @(negedge tck);
        trst_n = 1'b1;
        armed[11] = 1'b1;
      end
    join
  end

  // one read and one write over AXI4-Lite
  task automatic axi_read(input logic [19:0] address);
    @(posedge aclk);
    #(SKEW);
    araddr = address;
    arvalid = 1'b1;
    do
      @(posedge aclk);
    while (!arready);
    #(SKEW);
    arvalid = 1'b0;
    araddr = 'x;
    do
      @(posedge aclk);
    while (!rvalid);
    $display("xcheck: read %05h = %08h, response %0d", address, rdata, rresp);
  endtask

  task automatic axi_write(input logic [19:0] address, input logic [31:0] data);
    logic address_done;
    logic data_done;
    @(posedge aclk);
    #(SKEW);
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!address_done || !data_done) begin
      @(posedge aclk);
      if (awready)
        address_done = 1'b1;
      if (wready)
        data_done = 1'b1;
      #(SKEW);
      if (address_done) begin
        awvalid = 1'b0;
        awaddr = 'x;
      end
      if (data_done) begin
        wvalid = 1'b0;
        wdata = 'x;
      end
    end
    do
      @(posedge aclk);
    while (!bvalid);
    $display("xcheck: write %05h, response %0d", address, bresp);
  endtask

  // tap steps change tms and tdi on the falling edge of tck
  logic tdo_seen;

  task automatic tap_step(input logic mode, input logic data);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    tdo_seen = tdo;
  endtask

  task automatic tap_scan(input logic instruction, input int length, input logic [31:0] data_in,
                          output logic [31:0] data_out);
    tap_step(1'b1, 1'bx);
    if (instruction)
      tap_step(1'b1, 1'bx);
    tap_step(1'b0, 1'bx);
    tap_step(1'b0, 1'bx);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i]);
      data_out[i] = tdo_seen;
    end
    tap_step(1'b1, 1'bx);
    tap_step(1'b0, 1'bx);
  endtask

  initial begin
    logic [31:0] idcode;
    wait (&armed);
    repeat (IDLE_CYCLES)
      @(posedge clk);
    axi_read(20'h00000);
    axi_write(20'h00000, 32'h0000_0000);
    // an unknown BIST start left by the late tck shows only in busy, so
    // this order adds an unfreeze, whose response and ready depend on busy
    if (order == "tck_late")
      axi_write(20'h00008, 32'h0000_0002);
    tap_step(1'b0, 1'bx);
    tap_scan(1'b1, 4, 32'h1, idcode);
    tap_scan(1'b0, 32, 32'h0, idcode);
    $display("xcheck: IDCODE %08h", idcode);
    tap_step(1'b0, 1'bx);
    repeat (TAIL_CYCLES)
      @(posedge clk);
    report();
    $finish;
  end

  function automatic void report();
    int failed;
    failed = 0;
    for (int i = 0; i < CHECKED; i++)
      if (unknown_samples[i] > 0) begin
        $display("xcheck: %s unknown in %0d samples from cycle %0d", NAMES[i], unknown_samples[i], first_unknown[i]);
        failed++;
      end
    $display("xcheck: %0d outputs checked on %0d samples to cycle %0d, %0d unknown", CHECKED, samples, cycle, failed);
    if (failed == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
  endfunction

endmodule
