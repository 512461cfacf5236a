module cgp_tb_axi
  import cgp_tb_pkg::*;
(
  input  logic        aclk,
  input  logic        aresetn,
  input  longint      cycle,
  input  logic        clk_in_reset,
  output logic [19:0] awaddr,
  output logic [2:0]  awprot,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [19:0] araddr,
  output logic [2:0]  arprot,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [15:0] noise = 16'hace1;
  longint address_cycle = 0;
  longint read_address_cycle = 0;
  longint response_cycle = 0;
  int     protocol_errors = 0;
  int     handshakes = 0;
  longint writes = 0;
  longint reads = 0;

  initial begin
    awaddr = 20'd0;
    awprot = 3'd0;
    awvalid = 1'b0;
    wdata = 32'd0;
    wstrb = 4'hf;
    wvalid = 1'b0;
    bready = 1'b1;
    araddr = 20'd0;
    arprot = 3'd0;
    arvalid = 1'b0;
    rready = 1'b1;
  end

  // every response must belong to an accepted request; the address
  // handshakes are counted where the master sees them
  longint address_writes = 0;
  longint address_reads = 0;
  longint data_writes = 0;
  longint write_responses = 0;
  longint read_responses = 0;

  always @(posedge aclk) begin
    if (!aresetn) begin
      write_responses = address_writes;
      read_responses = address_reads;
    end else begin
      if (bvalid && bready)
        write_responses++;
      if (rvalid && rready)
        read_responses++;
      if (write_responses > address_writes) begin
        $display("ERROR cycle %0d write response without a request", cycle);
        protocol_errors++;
        write_responses = address_writes;
      end
      if (read_responses > address_reads) begin
        $display("ERROR cycle %0d read response without a request", cycle);
        protocol_errors++;
        read_responses = address_reads;
      end
    end
  end

  task automatic check_clk_reset();
    if (clk_in_reset) begin
      $display("ERROR cycle %0d address accepted while clk is in reset", cycle);
      protocol_errors++;
    end
  endtask

  // inputs of the design change a little after the edge that sampled the
  // last handshake, never in the time step of a clock edge
  localparam realtime SKEW = 0.1;

  // bready and rready stay low for up to three cycles of a waiting response,
  // or for the cycles that a test sets for the next one (-1 for the noise)
  int bready_hold = -1;
  int rready_hold = -1;

  // a response still missing this many aclk cycles past its hold is reported
  // as lost, and the access ends with RESP_NONE so that the test goes on
  localparam int RESPONSE_LIMIT = 256;

  task automatic serve_write(input logic [19:0] address, input logic [31:0] data, output int response);
    logic address_done;
    logic data_done;
    int hold;
    int limit;
    response = RESP_NONE;
    #(SKEW);
    noise = {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
    awaddr = address;
    awprot = noise[2:0];
    awvalid = 1'b1;
    wdata = data;
    wstrb = noise[7:4];
    wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done)) begin
      @(posedge aclk);
      if (!aresetn) begin
        #(SKEW);
        awvalid = 1'b0;
        wvalid = 1'b0;
        return;
      end
      if (awvalid && awready) begin
        address_done = 1'b1;
        address_cycle = cycle;
        handshakes++;
        address_writes++;
        check_clk_reset();
      end
      if (wvalid && wready) begin
        data_done = 1'b1;
        data_writes++;
      end
      #(SKEW);
      if (address_done)
        awvalid = 1'b0;
      if (data_done)
        wvalid = 1'b0;
    end
    hold = (bready_hold >= 0) ? bready_hold : int'(noise[9:8]);
    bready_hold = -1;
    bready = (hold == 0);
    limit = hold + RESPONSE_LIMIT;
    do begin
      @(posedge aclk);
      if (!aresetn) begin
        #(SKEW);
        bready = 1'b1;
        return;
      end
      if (bvalid && !bready) begin
        hold--;
        if (hold == 0) begin
          #(SKEW);
          bready = 1'b1;
        end
      end
      limit--;
      if (!bvalid && limit <= 0) begin
        $display("ERROR cycle %0d write %05h got no response", cycle, address);
        protocol_errors++;
        #(SKEW);
        bready = 1'b1;
        return;
      end
    end while (!(bvalid && bready));
    response = int'(bresp);
    response_cycle = cycle;
    writes++;
  endtask

  task automatic serve_read(input logic [19:0] address, output logic [31:0] data, output int response);
    int hold;
    int limit;
    response = RESP_NONE;
    data = 32'd0;
    #(SKEW);
    noise = {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
    araddr = address;
    arprot = noise[2:0];
    arvalid = 1'b1;
    do begin
      @(posedge aclk);
      if (!aresetn) begin
        #(SKEW);
        arvalid = 1'b0;
        return;
      end
    end while (!(arvalid && arready));
    read_address_cycle = cycle;
    handshakes++;
    address_reads++;
    check_clk_reset();
    #(SKEW);
    arvalid = 1'b0;
    hold = (rready_hold >= 0) ? rready_hold : int'(noise[9:8]);
    rready_hold = -1;
    rready = (hold == 0);
    limit = hold + RESPONSE_LIMIT;
    do begin
      @(posedge aclk);
      if (!aresetn) begin
        #(SKEW);
        rready = 1'b1;
        return;
      end
      if (rvalid && !rready) begin
        hold--;
        if (hold == 0) begin
          #(SKEW);
          rready = 1'b1;
        end
      end
      limit--;
      if (!rvalid && limit <= 0) begin
        $display("ERROR cycle %0d read %05h got no response", cycle, address);
        protocol_errors++;
        #(SKEW);
        rready = 1'b1;
        return;
      end
    end while (!(rvalid && rready));
    data = rdata;
    response = int'(rresp);
    response_cycle = cycle;
    reads++;

    // error responses carry zero data
    if ((response == RESP_SLVERR || response == RESP_DECERR) && data !== 32'd0) begin
      $display("ERROR cycle %0d read %05h answered %0d with data %08h", cycle, address, response, data);
      protocol_errors++;
    end
  endtask

  // one transaction at a time from a single process, which keeps the
  // protocol code out of every caller
  logic        request_write = 1'b0;
  logic [19:0] request_address = 20'd0;
  logic [31:0] request_data = 32'd0;
  logic [31:0] result_data = 32'd0;
  int          result_response = 0;
  int          requests = 0;
  int          served = 0;

  initial begin
    forever begin
      wait (requests != served);
      if (request_write)
        serve_write(request_address, request_data, result_response);
      else
        serve_read(request_address, result_data, result_response);
      served++;
    end
  end

  task automatic write(input logic [19:0] address, input logic [31:0] data, output int response);
    wait (requests == served);
    request_write = 1'b1;
    request_address = address;
    request_data = data;
    requests++;
    wait (requests == served);
    response = result_response;
  endtask

  task automatic read(input logic [19:0] address, output logic [31:0] data, output int response);
    wait (requests == served);
    request_write = 1'b0;
    request_address = address;
    requests++;
    wait (requests == served);
    data = result_data;
    response = result_response;
  endtask

  // a second process serves reads only, so that a test can keep the read
  // channel busy while the first one holds a write
  logic [19:0] side_address = 20'd0;
  logic [31:0] side_data = 32'd0;
  int          side_response = 0;
  int          side_requests = 0;
  int          side_served = 0;

  initial begin
    forever begin
      wait (side_requests != side_served);
      if (requests != served && !request_write) begin
        $display("ERROR cycle %0d read beside another read", cycle);
        protocol_errors++;
        side_response = RESP_NONE;
      end else
        serve_read(side_address, side_data, side_response);
      side_served++;
    end
  end

  task automatic read_beside(input logic [19:0] address, output logic [31:0] data, output int response);
    wait (side_requests == side_served);
    side_address = address;
    side_requests++;
    wait (side_requests == side_served);
    data = side_data;
    response = side_response;
  endtask

  // handshake rules of the slave
  property response_held(logic valid, logic ready, logic [33:0] payload);
    @(posedge aclk) disable iff (!aresetn) valid && !ready |=> valid && $stable(payload);
  endproperty

  assert property (response_held(bvalid, bready, {32'd0, bresp}))
    else begin
      $display("ERROR cycle %0d write response dropped or changed before bready", cycle);
      protocol_errors++;
    end
  assert property (response_held(rvalid, rready, {rresp, rdata}))
    else begin
      $display("ERROR cycle %0d read response dropped or changed before rready", cycle);
      protocol_errors++;
    end

  assert property (@(posedge aclk) cycle > 4 && !aresetn && $past(!aresetn) |-> !(awready || wready || arready || bvalid || rvalid))
    else begin
      $display("ERROR cycle %0d slave handshake output high in aresetn", cycle);
      protocol_errors++;
    end

endmodule
