module cgp_quadrant #(
  parameter int CACHED_FRAMES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,
  input  logic        event_valid,
  input  logic [1:0]  event_kind,
  input  logic [3:0]  event_core,
  input  logic [47:0] event_stamp,
  input  logic [8:0]  event_function,
  input  logic [8:0]  event_site,
  output logic        event_credit,
  output logic        idle,
  input  logic        record_clear,
  input  logic        stack_clear,
  output logic        clear_busy,
  input  logic        access_valid,
  input  logic        access_site,
  input  logic [8:0]  access_id,
  input  logic [2:0]  access_word,
  output logic        access_done,
  output logic [31:0] access_data,
  input  logic        bist_start,
  output logic        bist_busy,
  output logic [23:0] bist_fail_map,
  output logic        underflow_pulse,
  output logic        overflow_pulse,
  output logic        mismatch_pulse
);

  // input buffer to stack unit
  logic        head_valid;
  logic        head_ready;
  logic [1:0]  head_kind;
  logic [3:0]  head_core;
  logic [47:0] head_stamp;
  logic [8:0]  head_function;
  logic [8:0]  head_site;
  logic        input_empty;

  // stack unit to record unit
  logic        update_valid;
  logic [8:0]  update_function;
  logic [8:0]  update_site;
  logic [47:0] update_duration;
  logic [47:0] update_exclusive;
  logic        stack_underflow;
  logic        stack_overflow;
  logic        stack_mismatch;
  logic        stack_idle;
  logic        record_idle;
  logic        record_clear_busy;

  // stack clear, from the command or after a march
  logic       stack_clear_request;
  logic       stack_clearing;
  logic [2:0] stack_clear_cycle;
  logic       bist_stack_clearing;

  // memory BIST
  logic        march_busy;
  logic        march_done;
  logic        bist_select;
  logic        bist_read;
  logic        bist_write;
  logic [7:0]  bist_address;
  logic        bist_data;
  logic        bist_clear;
  logic [7:0]  stack_bist_fail;
  logic [15:0] record_bist_fail;

  cgp_event_input u_event_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .event_valid    (event_valid),
    .event_kind     (event_kind),
    .event_core     (event_core),
    .event_stamp    (event_stamp),
    .event_function (event_function),
    .event_site     (event_site),
    .head_valid     (head_valid),
    .head_ready     (head_ready),
    .head_kind      (head_kind),
    .head_core      (head_core),
    .head_stamp     (head_stamp),
    .head_function  (head_function),
    .head_site      (head_site),
    .event_credit   (event_credit),
    .empty          (input_empty)
  );

  cgp_stack_unit #(
    .CACHED_FRAMES (CACHED_FRAMES)
  ) u_stack_unit (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .event_valid      (head_valid),
    .event_ready      (head_ready),
    .event_kind       (head_kind),
    .event_core       (head_core),
    .event_stamp      (head_stamp),
    .event_function   (head_function),
    .event_site       (head_site),
    .update_valid     (update_valid),
    .update_function  (update_function),
    .update_site      (update_site),
    .update_duration  (update_duration),
    .update_exclusive (update_exclusive),
    .underflow_pulse  (stack_underflow),
    .overflow_pulse   (stack_overflow),
    .mismatch_pulse   (stack_mismatch),
    .stack_clear      (stack_clear_request),
    .stack_idle       (stack_idle),
    .bist_select      (bist_select),
    .bist_read        (bist_read),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_clear       (bist_clear),
    .bist_fail        (stack_bist_fail)
  );

  cgp_record_unit u_record_unit (
    .clk              (clk),
    .rst_n            (rst_n),
    .update_valid     (update_valid),
    .update_function  (update_function),
    .update_site      (update_site),
    .update_duration  (update_duration),
    .update_exclusive (update_exclusive),
    .record_clear     (record_clear),
    .clear_busy       (record_clear_busy),
    .access_valid     (access_valid),
    .access_site      (access_site),
    .access_id        (access_id),
    .access_word      (access_word),
    .access_done      (access_done),
    .access_data      (access_data),
    .record_idle      (record_idle),
    .bist_select      (bist_select),
    .bist_read        (bist_read),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_clear       (bist_clear),
    .bist_fail        (record_bist_fail)
  );

  cgp_march_engine u_march_engine (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (bist_start),
    .busy         (march_busy),
    .done         (march_done),
    .bist_select  (bist_select),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear)
  );

  // stack clear
  // every stack is emptied once the march ends, since the macros no longer hold its frames
  assign stack_clear_request = stack_clear || march_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stack_clearing <= 1'b0;
      stack_clear_cycle <= 3'd0;
      bist_stack_clearing <= 1'b0;
    end else if (stack_clear_request) begin
      stack_clearing <= 1'b1;
      stack_clear_cycle <= 3'd0;
      bist_stack_clearing <= march_done;
    end else if (stack_clearing) begin
      stack_clear_cycle <= stack_clear_cycle + 3'd1;
      if (stack_clear_cycle == 3'd7) begin
        stack_clearing <= 1'b0;
        bist_stack_clearing <= 1'b0;
      end
    end
  end

  // status outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
      clear_busy <= 1'b0;
      bist_busy <= 1'b0;
      bist_fail_map <= 24'd0;
      underflow_pulse <= 1'b0;
      overflow_pulse <= 1'b0;
      mismatch_pulse <= 1'b0;
    end else begin
      idle <= !event_valid && input_empty && stack_idle && record_idle && !record_clear && !stack_clear && !stack_clearing;
      clear_busy <= record_clear || record_clear_busy || stack_clear || (stack_clearing && !bist_stack_clearing);
      bist_busy <= bist_start || march_busy || march_done || bist_stack_clearing;
      bist_fail_map <= {record_bist_fail, stack_bist_fail};
      underflow_pulse <= stack_underflow;
      overflow_pulse <= stack_overflow;
      mismatch_pulse <= stack_mismatch;
    end
  end

  // chains are stitched after placement
  assign scan_out = 16'd0;

endmodule
