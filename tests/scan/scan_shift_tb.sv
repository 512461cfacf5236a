`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 64;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD = 5.0;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [31:0] lengths [CHAINS];
  logic [0:0]  inverting [CHAINS];
  logic [CHAINS-1:0] history [2 * MAX_LENGTH + 16];

  // shift: both clocks at 5 ns and in phase
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) aclk = ~aclk;

  cgp_top dut (
    .clk            (clk),
    .aclk           (aclk),
    .rst_n          (1'b1),
    .aresetn        (1'b1),
    .tck            (1'b0),
    .trst_n         (1'b0),
    .tms            (1'b0),
    .tdi            (1'b0),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axil_awaddr  ('0),
    .s_axil_awprot  ('0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  ('0),
    .s_axil_arprot  ('0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .tdo            (),
    .tdo_en         (),
    .trace0_valid   (1'b0),
    .trace0_ready   (),
    .trace0_data    ('0),
    .trace1_valid   (1'b0),
    .trace1_ready   (),
    .trace1_data    ('0),
    .trace2_valid   (1'b0),
    .trace2_ready   (),
    .trace2_data    ('0),
    .trace3_valid   (1'b0),
    .trace3_ready   (),
    .trace3_data    ('0)
  );

  initial begin
    string lengths_file;
    string inverting_file;
    int longest;
    int cycles;
    int checked;
    int mismatches;
    int chain_checked [CHAINS];
    logic expected;

    if (!$value$plusargs("lengths=%s", lengths_file) || !$value$plusargs("inverting=%s", inverting_file)) begin
      $fatal(1, "scan shift: +lengths= and +inverting= are required");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = 32'd0;
      inverting[chain] = 1'bx;
    end
    $readmemh(lengths_file, lengths);
    $readmemh(inverting_file, inverting);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] == 0 || lengths[chain] > MAX_LENGTH || $isunknown(inverting[chain])) begin
        $fatal(1, "scan shift: no usable length or polarity for chain %0d", chain);
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
      chain_checked[chain] = 0;
    end
    cycles = 2 * longest + 16;

    // the bit driven before rising edge k is history[k]; after edge k, scan_out shows the bit
    // that entered length - 1 edges earlier, complemented on an inverting chain
    history[1] = {$urandom, $urandom};
    scan_in = history[1];
    checked = 0;
    mismatches = 0;
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= lengths[chain]) begin
          expected = history[edge_count - lengths[chain] + 1][chain] ^ inverting[chain][0];
          checked++;
          chain_checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches < 10) begin
              $display("scan shift: chain %0d after edge %0d reads %b, expected %b", chain, edge_count,
                       scan_out[chain], expected);
            end
            mismatches++;
          end
        end
      end
      history[edge_count + 1] = {$urandom, $urandom};
      scan_in = history[edge_count + 1];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_checked[chain] < lengths[chain]) begin
        $fatal(1, "scan shift: chain %0d checked on %0d edges only", chain, chain_checked[chain]);
      end
    end
    $display("scan shift: %0d chains, longest %0d, %0d edges, %0d bits checked, %0d mismatches",
             CHAINS, longest, cycles, checked, mismatches);
    if (mismatches != 0 || checked == 0) begin
      $fatal(1, "scan shift: FAIL");
    end
    $display("scan shift: PASS");
    $finish;
  end

endmodule
