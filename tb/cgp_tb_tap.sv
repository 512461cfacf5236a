module cgp_tb_tap
  import cgp_tb_pkg::*;
(
  input  logic trst_n,
  output logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo,
  input  logic tdo_en
);

  timeunit 1ns;
  timeprecision 1ps;

  int half_period_ps = 10000;
  int stretch_ps = 0;
  int exit_count = 0;
  int update_count = 0;
  int protocol_errors = 0;
  logic abort = 1'b0;
  logic at_reset = 1'b1;
  logic parked = 1'b0;

  always @(negedge trst_n)
    at_reset = 1'b1;

  // free running at 20 ns with an odd phase against clk
  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    #7.377;
    forever begin
      tck = 1'b1;
      #(half_period_ps * 1ps);
      tck = 1'b0;
      #(half_period_ps * 1ps);
      if (stretch_ps > 0) begin
        #(stretch_ps * 1ps);
        stretch_ps = 0;
      end
      if (parked) begin
        wait (!parked);
        #(half_period_ps * 1ps);
      end
    end
  end

  // a new period takes effect after the next edge of tck
  task automatic set_period(input int period_ps);
    half_period_ps = period_ps / 2;
  endtask

  // after park tck rises no more until resume, and then rises half a period
  // after the release
  task automatic park();
    parked = 1'b1;
    if (tck)
      @(negedge tck);
  endtask

  task automatic resume();
    parked = 1'b0;
  endtask

  int edges = 0;

  always @(posedge tck)
    edges <= edges + 1;

  always @(negedge trst_n) begin
    #0.001;
    if (edges > 0 && tdo_en !== 1'b0) begin
      $display("ERROR tdo_en did not fall with trst_n");
      protocol_errors++;
    end
  end

  assert property (@(posedge tck) edges > 0 && !trst_n |-> !tdo_en)
    else begin
      $display("ERROR tdo_en high in trst_n");
      protocol_errors++;
    end

  // an abort lets a scan cut by trst_n run out at once
  task automatic serve_step(input logic mode, input logic data);
    if (abort)
      return;
    @(negedge tck);
    tms <= mode;
    tdi <= data;
    @(posedge tck);
    if (!mode)
      at_reset = 1'b0;
  endtask

  // first step after trst_n, driven at once
  task automatic serve_step_now(input logic mode, input logic data);
    tms <= mode;
    tdi <= data;
    @(posedge tck);
    if (!mode)
      at_reset = 1'b0;
  endtask

  // test-logic-reset by tms, then run-test/idle
  task automatic serve_reset_by_tms();
    repeat (5)
      serve_step(1'b1, 1'b0);
    at_reset = 1'b1;
    serve_step(1'b0, 1'b0);
  endtask

  task automatic serve_idle(input int count);
    repeat (count) begin
      serve_step(1'b0, 1'b0);
      if (tdo_en !== 1'b0) begin
        $display("ERROR tdo_en high in run-test/idle");
        protocol_errors++;
      end
    end
  endtask

  // from run-test/idle through the shift state and back; the extra low time
  // before update lets a test place the update edge against clk
  // a pause after bit pause_at goes through Exit1, Pause and Exit2 and comes
  // back to the shift state, or goes on to Update after the last bit; a
  // length of zero leaves Capture for Exit1 at once
  task automatic serve_shift(input logic instruction, input int length, input logic [63:0] data_in,
                             output logic [63:0] data_out, input int update_delay_ps, input int pause_at);
    data_out = 64'd0;
    if (at_reset)
      serve_step(1'b0, 1'b0);
    serve_step(1'b1, 1'b0);
    if (instruction)
      serve_step(1'b1, 1'b0);
    serve_step(1'b0, 1'b0);
    serve_step(length == 0, 1'b0);
    for (int i = 0; i < length && !abort; i++) begin
      serve_step(i == length - 1 || i == pause_at, data_in[i]);
      data_out[i] = tdo;
      if (tdo_en !== 1'b1 && !abort && trst_n) begin
        $display("ERROR tdo_en low in shift at bit %0d", i);
        protocol_errors++;
      end
      if (i == pause_at) begin
        serve_step(1'b0, 1'b0);
        serve_step(1'b0, 1'b0);
        serve_step(1'b1, 1'b0);
        if (i != length - 1)
          serve_step(1'b0, 1'b0);
      end
    end
    if (abort)
      return;
    exit_count++;
    @(negedge tck);
    tms <= 1'b1;
    stretch_ps = update_delay_ps;
    @(posedge tck);
    update_count++;
    serve_step(1'b0, 1'b0);
    if (tdo_en !== 1'b0) begin
      $display("ERROR tdo_en high after shift");
      protocol_errors++;
    end
  endtask

  // two data scans from run-test/idle, the second entered straight from
  // Update-DR, so the two updates are five tck cycles apart
  task automatic serve_shift_twice(input int length, input logic [63:0] first_in, input logic [63:0] second_in,
                                   output logic [63:0] first_out, output logic [63:0] second_out);
    logic [63:0] data_in;
    logic [63:0] data_out;
    first_out = 64'd0;
    second_out = 64'd0;
    if (at_reset)
      serve_step(1'b0, 1'b0);
    for (int scan = 0; scan < 2 && !abort; scan++) begin
      data_in = (scan == 0) ? first_in : second_in;
      data_out = 64'd0;
      serve_step(1'b1, 1'b0);
      serve_step(1'b0, 1'b0);
      serve_step(length == 0, 1'b0);
      for (int i = 0; i < length && !abort; i++) begin
        serve_step(i == length - 1, data_in[i]);
        data_out[i] = tdo;
        if (tdo_en !== 1'b1 && !abort && trst_n) begin
          $display("ERROR tdo_en low in shift at bit %0d", i);
          protocol_errors++;
        end
      end
      if (abort)
        return;
      exit_count++;
      serve_step(1'b1, 1'b0);
      update_count++;
      if (scan == 0)
        first_out = data_out;
      else
        second_out = data_out;
    end
    if (abort)
      return;
    serve_step(1'b0, 1'b0);
    if (tdo_en !== 1'b0) begin
      $display("ERROR tdo_en high after shift");
      protocol_errors++;
    end
  endtask

  // requests are served one at a time by a single process
  localparam int OP_STEP = 0;
  localparam int OP_STEP_NOW = 1;
  localparam int OP_RESET = 2;
  localparam int OP_IDLE = 3;
  localparam int OP_SHIFT = 4;
  localparam int OP_SHIFT_TWICE = 5;

  int          request_op = 0;
  logic        request_mode = 1'b0;
  logic        request_data = 1'b0;
  logic        request_instruction = 1'b0;
  int          request_length = 0;
  logic [63:0] request_in = 64'd0;
  logic [63:0] request_second_in = 64'd0;
  int          request_delay_ps = 0;
  int          request_pause_at = -1;
  logic [63:0] result_out = 64'd0;
  logic [63:0] result_second_out = 64'd0;
  int          requests = 0;
  int          served = 0;

  initial begin
    forever begin
      wait (requests != served);
      case (request_op)
        OP_STEP: serve_step(request_mode, request_data);
        OP_STEP_NOW: serve_step_now(request_mode, request_data);
        OP_RESET: serve_reset_by_tms();
        OP_IDLE: serve_idle(request_length);
        OP_SHIFT_TWICE: serve_shift_twice(request_length, request_in, request_second_in, result_out,
                                          result_second_out);
        default: serve_shift(request_instruction, request_length, request_in, result_out, request_delay_ps,
                             request_pause_at);
      endcase
      served++;
    end
  end

  task automatic request(input int op);
    request_op = op;
    requests++;
    wait (requests == served);
  endtask

  task automatic step(input logic mode, input logic data);
    wait (requests == served);
    request_mode = mode;
    request_data = data;
    request(OP_STEP);
  endtask

  task automatic step_now(input logic mode, input logic data);
    wait (requests == served);
    request_mode = mode;
    request_data = data;
    request(OP_STEP_NOW);
  endtask

  task automatic reset_by_tms();
    wait (requests == served);
    request(OP_RESET);
  endtask

  task automatic idle(input int count);
    wait (requests == served);
    request_length = count;
    request(OP_IDLE);
  endtask

  task automatic shift(input logic instruction, input int length, input logic [63:0] data_in,
                       output logic [63:0] data_out, input int update_delay_ps);
    shift_paused(instruction, length, data_in, data_out, update_delay_ps, -1);
  endtask

  task automatic shift_paused(input logic instruction, input int length, input logic [63:0] data_in,
                              output logic [63:0] data_out, input int update_delay_ps, input int pause_at);
    wait (requests == served);
    request_instruction = instruction;
    request_length = length;
    request_in = data_in;
    request_delay_ps = update_delay_ps;
    request_pause_at = pause_at;
    request(OP_SHIFT);
    data_out = result_out;
  endtask

  task automatic shift_dr_twice(input int length, input logic [63:0] first_in, input logic [63:0] second_in,
                                output logic [63:0] first_out, output logic [63:0] second_out);
    wait (requests == served);
    request_length = length;
    request_in = first_in;
    request_second_in = second_in;
    request(OP_SHIFT_TWICE);
    first_out = result_out;
    second_out = result_second_out;
  endtask

  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] data_out;
    shift(1'b1, 4, 64'(instruction), data_out, 0);
    captured = data_out[3:0];
  endtask

  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    shift(1'b0, length, data_in, data_out, 0);
  endtask

endmodule
