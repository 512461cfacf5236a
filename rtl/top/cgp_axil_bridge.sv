module cgp_axil_bridge (
  input  logic        aclk,
  input  logic        aresetn,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [19:0] s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        request_valid,
  output logic        request_write,
  output logic [19:0] request_address,
  output logic [31:0] request_write_data,
  input  logic        response_valid,
  input  logic [1:0]  response_status,
  input  logic [31:0] response_read_data
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    AXI_IDLE,
    AXI_ADDRESS,
    AXI_REQUEST,
    AXI_RESPONSE
  } axi_state_t;

  typedef enum logic [1:0] {
    BRIDGE_IDLE,
    BRIDGE_WAIT,
    BRIDGE_DONE
  } bridge_state_t;

  // aclk reset
  logic aclk_rst_n;

  cgp_reset_sync u_aclk_reset_sync (
    .clk         (aclk),
    .async_rst_n (aresetn),
    .test_mode   (test_mode),
    .rst_n       (aclk_rst_n)
  );

  // clk domain's reset state
  // rst_n is taken into clk at edges only and without an asynchronous clear,
  // so every aclk flop that reads clk_running sees one value of it at each edge
  logic clk_running;

  cgp_sync #(
    .RESET_VALUE (1'b0)
  ) u_clk_running_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (rst_n),
    .sync_out (clk_running)
  );

  // slave state
  axi_state_t    axi_state;
  bridge_state_t bridge_state;
  logic          bridge_idle;
  logic          bridge_done;
  logic          slave_free;
  logic          write_waiting;
  logic          write_turn;
  logic          accept_read;
  logic          accept_write;
  logic          cut_off;
  logic          answered;
  logic          command_valid;
  logic          awready;
  logic          wready;
  logic          arready;
  logic          bvalid;
  logic          rvalid;
  logic [1:0]    response_resp;
  logic [31:0]   response_rdata;
  logic [1:0]    held_status;
  logic [31:0]   held_read_data;

  // bridge_state is a clk register sampled by aclk flops. The two clocks
  // come from one source and are timed together.
  assign bridge_idle = bridge_state == BRIDGE_IDLE;
  assign bridge_done = bridge_state == BRIDGE_DONE;

  // a read and a write that both wait are taken in turn
  assign slave_free = (axi_state == AXI_IDLE) && clk_running && bridge_idle;
  assign write_waiting = s_axil_awvalid && s_axil_wvalid;
  assign accept_read = slave_free && s_axil_arvalid && !(write_turn && write_waiting);
  assign accept_write = slave_free && write_waiting && !(s_axil_arvalid && !write_turn);

  always_ff @(posedge aclk) begin
    if (!aclk_rst_n) begin
      write_turn <= 1'b0;
    end else if (accept_read) begin
      write_turn <= 1'b1;
    end else if (accept_write) begin
      write_turn <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (!aclk_rst_n) begin
      axi_state <= AXI_IDLE;
    end else begin
      unique case (axi_state)
        AXI_IDLE: begin
          if (accept_read || accept_write) begin
            axi_state <= AXI_ADDRESS;
          end
        end
        AXI_ADDRESS: begin
          if (cut_off) begin
            axi_state <= AXI_RESPONSE;
          end else begin
            axi_state <= AXI_REQUEST;
          end
        end
        AXI_REQUEST: begin
          if (cut_off || answered) begin
            axi_state <= AXI_RESPONSE;
          end
        end
        AXI_RESPONSE: begin
          if ((bvalid && s_axil_bready) || (rvalid && s_axil_rready)) begin
            axi_state <= AXI_IDLE;
          end
        end
        default: begin
          axi_state <= AXI_IDLE;
        end
      endcase
    end
  end

  // address and data channels
  // ready follows valid by one cycle, and valid must still be high then,
  // so every handshake completes in AXI_ADDRESS
  always_ff @(posedge aclk) begin
    if (!aclk_rst_n) begin
      arready <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
    end else begin
      arready <= accept_read;
      awready <= accept_write;
      wready <= accept_write;
    end
  end

  // the command fields stay unchanged until the clk side is idle again
  always_ff @(posedge aclk) begin
    if (accept_read || accept_write) begin
      request_write <= accept_write;
    end
  end

  logic address_clk;

  cgp_clock_gate u_address_gate (
    .clk         (aclk),
    .enable      (axi_state == AXI_ADDRESS),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    request_address <= request_write ? s_axil_awaddr : s_axil_araddr;
    request_write_data <= s_axil_wdata;
  end

  // command to clk
  assign cut_off = ((axi_state == AXI_ADDRESS) || (axi_state == AXI_REQUEST)) && !clk_running;
  assign answered = (axi_state == AXI_REQUEST) && clk_running && bridge_done;

  always_ff @(posedge aclk) begin
    if (!aclk_rst_n) begin
      command_valid <= 1'b0;
    end else if (axi_state == AXI_ADDRESS) begin
      command_valid <= clk_running;
    end else if (cut_off || answered) begin
      command_valid <= 1'b0;
    end
  end

  // response channels
  // a command cut off by rst_n is answered with SLVERR here
  always_ff @(posedge aclk) begin
    if (!aclk_rst_n) begin
      response_resp <= RESP_OKAY;
    end else if (cut_off) begin
      response_resp <= RESP_SLVERR;
    end else if (answered) begin
      response_resp <= held_status;
    end
  end

  logic rdata_clk;

  cgp_clock_gate u_rdata_gate (
    .clk         (aclk),
    .enable      (cut_off | answered),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    response_rdata <= cut_off ? 32'h0000_0000 : held_read_data;
  end

  always_ff @(posedge aclk) begin
    if (!aclk_rst_n) begin
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end else if (cut_off || answered) begin
      bvalid <= request_write;
      rvalid <= !request_write;
    end else begin
      if (s_axil_bready) begin
        bvalid <= 1'b0;
      end
      if (s_axil_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  // aclk_rst_n falls with aresetn, so every ready and valid is low for
  // the whole reset
  assign s_axil_awready = awready & aclk_rst_n;
  assign s_axil_wready = wready & aclk_rst_n;
  assign s_axil_arready = arready & aclk_rst_n;
  assign s_axil_bvalid = bvalid & aclk_rst_n;
  assign s_axil_rvalid = rvalid & aclk_rst_n;
  assign s_axil_bresp = response_resp;
  assign s_axil_rresp = response_resp;
  assign s_axil_rdata = response_rdata;

  // clk side
  // the response is held until the slave has dropped its command. A late
  // response after aresetn is then discarded and never pairs with a new
  // command.
  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      bridge_state <= BRIDGE_IDLE;
      request_valid <= 1'b0;
    end else begin
      request_valid <= 1'b0;
      unique case (bridge_state)
        BRIDGE_IDLE: begin
          if (command_valid) begin
            bridge_state <= BRIDGE_WAIT;
            request_valid <= 1'b1;
          end
        end
        BRIDGE_WAIT: begin
          if (response_valid) begin
            bridge_state <= BRIDGE_DONE;
          end
        end
        BRIDGE_DONE: begin
          if (!command_valid) begin
            bridge_state <= BRIDGE_IDLE;
          end
        end
        default: begin
          bridge_state <= BRIDGE_IDLE;
        end
      endcase
    end
  end

  logic held_clk;

  cgp_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (response_valid),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_status <= response_status;
    held_read_data <= response_read_data;
  end

endmodule
