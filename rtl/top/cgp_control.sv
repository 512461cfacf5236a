module cgp_control (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           request_valid,
  input  logic           request_write,
  input  logic [19:0]    request_address,
  input  logic [31:0]    request_write_data,
  output logic           response_valid,
  output logic [1:0]     response_status,
  output logic [31:0]    response_read_data,

  input  logic           bist_start_request,
  output logic [15:0]    bist_status,

  output logic           link_enable,
  input  logic [3:0]     link_empty,
  input  logic [3:0]     reserved_pulse,

  output logic           table_access_valid,
  output logic           table_access_group,
  output logic           table_access_write,
  output logic [10:0]    table_access_index,
  output logic [63:0]    table_access_write_data,
  input  logic           table_access_done,
  input  logic [63:0]    table_access_read_data,
  input  logic           table_init_busy,

  output logic           lookup_bist_select,
  output logic           lookup_bist_read,
  output logic           lookup_bist_write,
  output logic [7:0]     lookup_bist_address,
  output logic           lookup_bist_data,
  output logic           lookup_bist_clear,
  input  logic [7:0]     lookup_bist_fail,

  input  logic [3:0]     partition_idle,
  output logic           record_clear,
  output logic           stack_clear,
  input  logic [3:0]     clear_busy,
  output logic           bist_start,
  input  logic [3:0]     bist_busy,
  input  logic [4*24-1:0] bist_fail_map,
  output logic [3:0]     access_valid,
  output logic           access_site,
  output logic [8:0]     access_id,
  output logic [2:0]     access_word,
  input  logic [3:0]     access_done,
  input  logic [4*32-1:0] access_data,
  input  logic [3:0]     underflow_pulse,
  input  logic [3:0]     overflow_pulse,
  input  logic [3:0]     mismatch_pulse
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  logic        freeze_requested;
  logic        frozen;
  logic        clear_running;
  logic        bist_running;
  logic        bist_done;
  logic        busy;
  logic        operable;
  logic        access_busy;

  assign busy = table_init_busy | clear_running | bist_running;
  assign operable = frozen & !busy;

  // address decode
  logic [4:0]  register_index;
  logic        base_space;
  logic        base_mapped;
  logic        group_space;
  logic        entry_space;
  logic        function_space;
  logic        site_space;
  logic        command_write;
  logic [1:0]  partition;

  assign register_index = request_address[6:2];
  assign base_space = request_address[19:7] == '0;
  assign base_mapped = register_index <= 5'd9 || register_index >= 5'd16;
  assign group_space = request_address[19:9] == 11'd8;
  assign entry_space = request_address[19:14] == 6'd1;
  assign function_space = request_address[19] && !request_address[16] && request_address[15:14] == 2'd0
                        && request_address[4:2] <= 3'd5;
  assign site_space = request_address[19] && request_address[16] && request_address[15:12] == 4'd0;
  assign command_write = base_space && register_index == 5'd2 && request_write;
  assign partition = request_address[18:17];

  // commands
  logic freeze_command;
  logic unfreeze_command;
  logic record_clear_command;
  logic stack_clear_command;
  logic bist_command;

  assign freeze_command = command_write && request_write_data == 32'd1;
  assign unfreeze_command = command_write && request_write_data == 32'd2;
  assign record_clear_command = command_write && request_write_data == 32'd3;
  assign stack_clear_command = command_write && request_write_data == 32'd4;
  assign bist_command = command_write && request_write_data == 32'd5;

  // arbiter, the register request first, then a waiting TAP start
  logic table_request;
  logic record_request;
  logic tap_pending;
  logic tap_decide;
  logic freeze_grant;
  logic unfreeze_grant;
  logic record_clear_grant;
  logic stack_clear_grant;
  logic bist_grant;
  logic axi_refused;
  logic axi_decerr;
  logic table_start;
  logic staging_write;
  logic record_start;
  logic immediate_response;

  assign table_request = group_space | entry_space;
  assign record_request = function_space | site_space;
  assign tap_decide = tap_pending & !request_valid & !access_busy;

  assign freeze_grant = request_valid & freeze_command;
  assign unfreeze_grant = request_valid & unfreeze_command & !busy;
  assign record_clear_grant = request_valid & record_clear_command & operable;
  assign stack_clear_grant = request_valid & stack_clear_command & operable;
  assign bist_grant = (request_valid & bist_command | tap_decide) & operable;

  assign axi_decerr = !(base_space && base_mapped) && !table_request && !record_request;
  assign axi_refused = (unfreeze_command & busy)
                     | ((record_clear_command | stack_clear_command | bist_command) & !operable)
                     | ((table_request | record_request) & !operable);

  assign staging_write = request_valid & entry_space & !request_address[2] & request_write & operable;
  assign table_start = request_valid & table_request & operable & !staging_write;
  assign record_start = request_valid & record_request & operable & !request_write;
  assign immediate_response = request_valid & !table_start & !record_start;

  // freeze and drain
  logic       drained;
  logic [1:0] drain_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      drained <= 1'b0;
    else
      drained <= &link_empty & &partition_idle;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freeze_requested <= 1'b1;
      frozen <= 1'b1;
      drain_count <= '0;
    end else begin
      if (freeze_grant)
        freeze_requested <= 1'b1;
      else if (unfreeze_grant)
        freeze_requested <= 1'b0;

      if (!freeze_requested || frozen || !drained)
        drain_count <= '0;
      else
        drain_count <= drain_count + 1'b1;

      if (unfreeze_grant)
        frozen <= 1'b0;
      else if (freeze_requested && drained && drain_count == 2'd3)
        frozen <= 1'b1;
    end
  end

  assign link_enable = !freeze_requested;

  // clears and BIST
  // the guard holds busy for 8 cycles, which covers the delay before a partition raises its own busy output
  logic [2:0]  guard;
  logic        top_bist_busy;
  logic [15:0] bist_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_running <= 1'b0;
      bist_running <= 1'b0;
      bist_done <= 1'b0;
      guard <= '0;
    end else begin
      if (record_clear_grant || stack_clear_grant || bist_grant)
        guard <= 3'd7;
      else if (guard != '0)
        guard <= guard - 1'b1;

      if (record_clear_grant || stack_clear_grant)
        clear_running <= 1'b1;
      else if (guard == '0 && clear_busy == '0)
        clear_running <= 1'b0;

      if (bist_grant) begin
        bist_running <= 1'b1;
        bist_done <= 1'b0;
      end else if (bist_running && guard == '0 && bist_busy == '0 && !top_bist_busy) begin
        bist_running <= 1'b0;
        bist_done <= 1'b1;
      end
    end
  end

  logic cycles_clk;

  cgp_clock_gate u_cycles_gate (
    .clk         (clk),
    .enable      (!rst_n || bist_grant || (bist_running && bist_cycles != '1)),
    .test_enable (scan_en),
    .gated_clk   (cycles_clk)
  );

  always_ff @(posedge cycles_clk) begin
    if (!rst_n || bist_grant)
      bist_cycles <= '0;
    else
      bist_cycles <= bist_cycles + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_clear <= 1'b0;
      stack_clear <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      record_clear <= record_clear_grant;
      stack_clear <= stack_clear_grant;
      bist_start <= bist_grant;
    end
  end

  cgp_march_engine u_march_engine (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (bist_start),
    .busy         (top_bist_busy),
    .done         (),
    .bist_select  (lookup_bist_select),
    .bist_read    (lookup_bist_read),
    .bist_write   (lookup_bist_write),
    .bist_address (lookup_bist_address),
    .bist_data    (lookup_bist_data),
    .bist_clear   (lookup_bist_clear)
  );

  // BIST result
  logic [4:0] bist_result;
  logic       bist_fail;

  always_comb begin
    for (int n = 0; n < 4; n++)
      bist_result[n] = |bist_fail_map[n*24 +: 24];
    bist_result[4] = |lookup_bist_fail;
  end

  assign bist_fail = bist_done & |bist_result;

  // TAP start and status
  logic tap_refused;
  logic tap_granted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_pending <= 1'b0;
      tap_refused <= 1'b0;
      tap_granted <= 1'b0;
    end else begin
      if (bist_start_request)
        tap_pending <= 1'b1;
      else if (tap_decide)
        tap_pending <= 1'b0;

      if (tap_decide) begin
        tap_granted <= operable;
        tap_refused <= !operable;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      bist_status <= '0;
    else
      bist_status <= {6'd0, bist_result, tap_granted, tap_refused, bist_running, bist_fail, bist_done};
  end

  // counters
  logic [31:0] reserved_count [4];
  logic [31:0] underflow_count [4];
  logic [31:0] overflow_count [4];
  logic [31:0] mismatch_count [4];

  for (genvar n = 0; n < 4; n++) begin : g_counter
    cgp_control_counter u_reserved (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .clear     (record_clear_grant),
      .increment (reserved_pulse[n]),
      .count     (reserved_count[n])
    );

    cgp_control_counter u_underflow (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .clear     (record_clear_grant),
      .increment (underflow_pulse[n]),
      .count     (underflow_count[n])
    );

    cgp_control_counter u_overflow (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .clear     (record_clear_grant),
      .increment (overflow_pulse[n]),
      .count     (overflow_count[n])
    );

    cgp_control_counter u_mismatch (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .clear     (record_clear_grant),
      .increment (mismatch_pulse[n]),
      .count     (mismatch_count[n])
    );
  end

  // register read
  logic [31:0] register_data;

  always_comb begin
    case (register_index)
      5'd0:    register_data = 32'h43475031;
      5'd1:    register_data = {26'd0, bist_fail, bist_done, table_init_busy, freeze_requested, busy, frozen};
      5'd3:    register_data = {16'd0, bist_cycles};
      5'd4:    register_data = {27'd0, bist_result};
      5'd5:    register_data = {8'd0, bist_fail_map[0 +: 24]};
      5'd6:    register_data = {8'd0, bist_fail_map[24 +: 24]};
      5'd7:    register_data = {8'd0, bist_fail_map[48 +: 24]};
      5'd8:    register_data = {8'd0, bist_fail_map[72 +: 24]};
      5'd9:    register_data = {24'd0, lookup_bist_fail};
      5'd16, 5'd17, 5'd18, 5'd19: register_data = reserved_count[register_index[1:0]];
      5'd20, 5'd21, 5'd22, 5'd23: register_data = underflow_count[register_index[1:0]];
      5'd24, 5'd25, 5'd26, 5'd27: register_data = overflow_count[register_index[1:0]];
      5'd28, 5'd29, 5'd30, 5'd31: register_data = mismatch_count[register_index[1:0]];
      default: register_data = 32'd0;
    endcase
  end

  // table and record accesses
  logic [31:0] staged_low;
  logic        access_high;
  logic        access_record;

  logic staged_clk;

  cgp_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (!rst_n || staging_write),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_low <= rst_n ? request_write_data : 32'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_busy <= 1'b0;
      table_access_valid <= 1'b0;
      access_valid <= '0;
    end else begin
      if (table_start || record_start)
        access_busy <= 1'b1;
      else if (table_access_done || access_done != '0)
        access_busy <= 1'b0;
      table_access_valid <= table_start;
      for (int n = 0; n < 4; n++)
        access_valid[n] <= record_start && partition == 2'(n);
    end
  end

  logic table_clk;
  logic record_clk;

  cgp_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_start),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  // bits 63:59 of a table entry are always written as zero
  always_ff @(posedge table_clk) begin
    table_access_group <= group_space;
    table_access_write <= request_write;
    table_access_index <= group_space ? {4'd0, request_address[8:2]} : request_address[13:3];
    table_access_write_data <= group_space ? {51'd0, request_write_data[12:0]}
                                           : {5'd0, request_write_data[26:0], staged_low};
    access_high <= request_address[2] & !group_space;
  end

  cgp_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_start),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    access_site <= site_space;
    access_id <= site_space ? request_address[11:3] : request_address[13:5];
    access_word <= site_space ? {2'd0, request_address[2]} : request_address[4:2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      access_record <= 1'b0;
    else if (table_start || record_start)
      access_record <= record_start;
  end

  // responses
  // an immediate answer leaves one cycle after its request, so that the
  // register read multiplexer and the refusal decode have a cycle of their own
  logic        immediate_pending;
  logic [1:0]  immediate_status;
  logic [31:0] immediate_data;
  logic [31:0] record_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      immediate_pending <= 1'b0;
    else
      immediate_pending <= immediate_response;
  end

  logic immediate_clk;

  cgp_clock_gate u_immediate_gate (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .gated_clk   (immediate_clk)
  );

  always_ff @(posedge immediate_clk) begin
    if (axi_decerr)
      immediate_status <= DECERR;
    else if (axi_refused)
      immediate_status <= SLVERR;
    else
      immediate_status <= OKAY;
    immediate_data <= (base_space && !request_write) ? register_data : 32'd0;
  end

  always_comb begin
    record_data = '0;
    for (int n = 0; n < 4; n++)
      record_data = record_data | (access_done[n] ? access_data[n*32 +: 32] : 32'd0);
  end

  logic response_ready;
  logic response_clk;

  assign response_ready = immediate_pending
                        | (access_busy & !access_record & table_access_done)
                        | (access_busy & access_record & access_done != '0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      response_valid <= 1'b0;
    else
      response_valid <= response_ready;
  end

  cgp_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (!rst_n || response_ready),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      response_status <= OKAY;
      response_read_data <= '0;
    end else if (immediate_pending) begin
      response_status <= immediate_status;
      response_read_data <= immediate_data;
    end else if (access_record) begin
      response_status <= OKAY;
      response_read_data <= record_data;
    end else begin
      response_status <= OKAY;
      response_read_data <= access_high ? table_access_read_data[63:32] : table_access_read_data[31:0];
    end
  end

endmodule
