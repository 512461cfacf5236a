module cgp_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        scan_en,
  output logic        bist_start_request,
  input  logic [15:0] bist_status
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_START  = 4'b1000;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE     = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE   = 32'h1C6F0001;

  // tck reset
  logic tck_rst_n;

  // the tap flops are not scanned, so test_mode is tied low
  cgp_reset_sync u_tck_reset_sync (
    .clk         (tck),
    .async_rst_n (trst_n),
    .test_mode   (1'b0),
    .rst_n       (tck_rst_n)
  );

  // controller
  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck) begin
    if (!tck_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // the instruction is loaded on the rising edge that leaves Update-IR,
  // half a cycle after the falling edge of IEEE 1149.1. No state in
  // between uses it.
  always_ff @(posedge tck) begin
    if (!tck_rst_n || state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // instruction decode
  logic select_idcode;
  logic select_bist_start;
  logic select_bist_status;

  assign select_idcode = instruction == IR_IDCODE;
  assign select_bist_start = instruction == IR_BIST_START;
  assign select_bist_status = instruction == IR_BIST_STATUS;

  // data registers
  // one shift register serves every data register, with tdi entering at
  // the top bit of the selected one
  logic [31:0] dr_shift;
  logic [15:0] status_tck;
  logic [15:0] status_hold;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift <= IDCODE_VALUE;
      end else if (select_bist_status) begin
        dr_shift <= {16'h0000, status_tck};
      end else begin
        dr_shift <= 32'h0000_0000;
      end
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        dr_shift <= {tdi, dr_shift[31:1]};
      end else if (select_bist_status) begin
        dr_shift[15:0] <= {tdi, dr_shift[15:1]};
      end else begin
        dr_shift[0] <= tdi;
      end
    end
  end

  // test data out
  logic tdo_enable;

  always_ff @(negedge tck) begin
    if (!tck_rst_n) begin
      tdo <= 1'b0;
      tdo_enable <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
      tdo_enable <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

  // tck_rst_n falls with trst_n, so tdo_en is low for the whole reset
  assign tdo_en = tdo_enable & tck_rst_n;

  // bist start, tck side
  // a start raises a level request at the edge that leaves Update-DR, since
  // tck may stop after it, on the first free of two channels: an exchange
  // takes six tck cycles and Update-DR can repeat every five. While clk is in
  // reset a request waits, and a start that comes meanwhile joins it.
  // The request flops clear asynchronously, because clk may read them before
  // tck has run.
  logic       start_update;
  logic [1:0] start_waiting;
  logic [1:0] start_free;
  logic [1:0] start_request;
  logic [1:0] start_acknowledge_tck;
  logic [1:0] start_raise;

  assign start_update = (state == UPDATE_DR) && select_bist_start && dr_shift[0];
  assign start_waiting = start_request & ~start_acknowledge_tck;
  assign start_free = ~start_request & ~start_acknowledge_tck;
  assign start_raise[0] = start_update & !(|start_waiting) & start_free[0];
  assign start_raise[1] = start_update & !(|start_waiting) & !start_free[0] & start_free[1];

  // bist start, clk side
  // the request synchronizers run through the clk reset, where an
  // acknowledge can only fall. A request raised in reset therefore reaches
  // the arbiter as the domain leaves reset, and the table initialization
  // refuses it, while one acknowledged before the reset gives no second start.
  logic [1:0] start_request_clk;
  logic [1:0] start_acknowledge;
  logic [1:0] start_new;

  for (genvar channel = 0; channel < 2; channel++) begin : g_start_channel
    always_ff @(posedge tck or negedge tck_rst_n) begin
      if (!tck_rst_n) begin
        start_request[channel] <= 1'b0;
      end else if (start_raise[channel]) begin
        start_request[channel] <= 1'b1;
      end else if (start_acknowledge_tck[channel]) begin
        start_request[channel] <= 1'b0;
      end
    end

    cgp_sync u_request_sync (
      .clk      (clk),
      .rst_n    (1'b1),
      .async_in (start_request[channel]),
      .sync_out (start_request_clk[channel])
    );

    cgp_sync #(
      .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
      .clk      (tck),
      .rst_n    (tck_rst_n),
      .async_in (start_acknowledge[channel]),
      .sync_out (start_acknowledge_tck[channel])
    );
  end

  assign start_new = start_request_clk & ~start_acknowledge;

  // start pulse, channel 0 first
  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      start_acknowledge <= start_acknowledge & start_request_clk;
      bist_start_request <= 1'b0;
    end else begin
      start_acknowledge[0] <= start_request_clk[0];
      if (!start_new[0]) begin
        start_acknowledge[1] <= start_request_clk[1];
      end
      bist_start_request <= |start_new;
    end
  end

  // bist status, tck side
  // status crosses as a 16-bit word under a request and acknowledge
  // handshake, so a capture never mixes bits of two clk cycles. tck asks
  // for a new word as soon as the previous exchange has ended.
  logic status_request;
  logic status_acknowledge_tck;

  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      status_request <= 1'b0;
    end else if (!status_request && !status_acknowledge_tck) begin
      status_request <= 1'b1;
    end else if (status_request && status_acknowledge_tck) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge tck) begin
    if (!tck_rst_n) begin
      status_tck <= 16'h0000;
    end else if (status_request && status_acknowledge_tck) begin
      status_tck <= status_hold;
    end
  end

  // bist status, clk side
  // status_hold has no reset and loads only on a new request, so rst_n
  // never changes it while tck may be copying it
  logic status_request_clk;
  logic status_acknowledge;

  cgp_sync #(
    .RESET_VALUE (1'b1)
  ) u_status_request_sync (
    .clk      (clk),
    .rst_n    (clk_rst_n),
    .async_in (status_request),
    .sync_out (status_request_clk)
  );

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      status_acknowledge <= 1'b1;
    end else begin
      status_acknowledge <= status_request_clk;
    end
  end

  logic hold_clk;

  cgp_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (status_request_clk && !status_acknowledge),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    status_hold <= bist_status;
  end

  cgp_sync #(
    .RESET_VALUE (1'b1)
  ) u_status_acknowledge_sync (
    .clk      (tck),
    .rst_n    (tck_rst_n),
    .async_in (status_acknowledge),
    .sync_out (status_acknowledge_tck)
  );

endmodule
