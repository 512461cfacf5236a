module march_fakeregfile_128x64;

  localparam int DEPTH = 128;
  localparam int WIDTH = 64;

  logic             clk;
  logic             ren_in = 1'b0;
  logic [6:0]       raddr_in = '0;
  logic             wen_in = 1'b0;
  logic [6:0]       waddr_in = '0;
  logic [WIDTH-1:0] wdata_in = '0;
  logic [WIDTH-1:0] rdata_out;
  int               errors = 0;
  int               reads = 0;

  fakeregfile_128x64 dut (
    .rdata_out (rdata_out),
    .raddr_in  (raddr_in),
    .ren_in    (ren_in),
    .rclk      (clk),
    .waddr_in  (waddr_in),
    .wen_in    (wen_in),
    .wclk      (clk),
    .wdata_in  (wdata_in),
    .wmask_in  ({WIDTH{1'b1}})
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // inputs change on the falling edge, read data is checked after the rising one
  task automatic write_row(input logic [6:0] row, input logic value);
    @(negedge clk);
    ren_in = 1'b0;
    wen_in = 1'b1;
    waddr_in = row;
    wdata_in = {WIDTH{value}};
  endtask

  task automatic read_row(input logic [6:0] row, input logic value);
    @(negedge clk);
    wen_in = 1'b0;
    ren_in = 1'b1;
    raddr_in = row;
    @(posedge clk);
    #1;
    reads++;
    if (rdata_out !== {WIDTH{value}}) begin
      errors++;
      if (errors <= 8)
        $display("row %0d read %h, expected all %b", row, rdata_out, value);
    end
  endtask

  task automatic idle();
    @(negedge clk);
    ren_in = 1'b0;
    wen_in = 1'b0;
  endtask

  task automatic element(input bit down, input logic read_value, input logic write_value);
    for (int step = 0; step < DEPTH; step++) begin
      logic [6:0] row;
      row = down ? 7'(DEPTH - 1 - step) : 7'(step);
      read_row(row, read_value);
      write_row(row, write_value);
    end
    idle();
  endtask

  initial begin
    // (w0)
    for (int step = 0; step < DEPTH; step++)
      write_row(7'(step), 1'b0);
    idle();

    // up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0)
    element(1'b0, 1'b0, 1'b1);
    element(1'b0, 1'b1, 1'b0);
    element(1'b1, 1'b0, 1'b1);
    element(1'b1, 1'b1, 1'b0);

    // (r0)
    for (int step = 0; step < DEPTH; step++)
      read_row(7'(step), 1'b0);
    idle();

    if (errors != 0)
      $fatal(1, "march c- FAIL: %0d of %0d reads wrong", errors, reads);
    $display("march c- PASS: %0d reads over %0d rows of %0d bits", reads, DEPTH, WIDTH);
    $finish;
  end

endmodule
