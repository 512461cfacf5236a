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

  int stretch_ps = 0;
  int exit_count = 0;
  int update_count = 0;
  int protocol_errors = 0;
  logic abort = 1'b0;
  logic at_reset = 1'b1;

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
      #10;
      tck = 1'b0;
      #10;
      if (stretch_ps > 0) begin
        #(stretch_ps * 1ps);
        stretch_ps = 0;
      end
    end
  end

  int edges = 0;

  always @(posedge tck)
    edges <= edges + 1;

  assert property (@(posedge tck) edges > 1 && !trst_n && $past(!trst_n) |-> !tdo_en)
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
  task automatic serve_shift(input logic instruction, input int length, input logic [63:0] data_in,
                             output logic [63:0] data_out, input int update_delay_ps);
    data_out = 64'd0;
    if (at_reset)
      serve_step(1'b0, 1'b0);
    serve_step(1'b1, 1'b0);
    if (instruction)
      serve_step(1'b1, 1'b0);
    serve_step(1'b0, 1'b0);
    serve_step(1'b0, 1'b0);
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

  // requests are served one at a time by a single process
  localparam int OP_STEP = 0;
  localparam int OP_STEP_NOW = 1;
  localparam int OP_RESET = 2;
  localparam int OP_IDLE = 3;
  localparam int OP_SHIFT = 4;

  int          request_op = 0;
  logic        request_mode = 1'b0;
  logic        request_data = 1'b0;
  logic        request_instruction = 1'b0;
  int          request_length = 0;
  logic [63:0] request_in = 64'd0;
  int          request_delay_ps = 0;
  logic [63:0] result_out = 64'd0;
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
        default: serve_shift(request_instruction, request_length, request_in, result_out, request_delay_ps);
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
    wait (requests == served);
    request_instruction = instruction;
    request_length = length;
    request_in = data_in;
    request_delay_ps = update_delay_ps;
    request(OP_SHIFT);
    data_out = result_out;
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
