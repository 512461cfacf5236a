module march_fakeram_256x128;

  localparam int DEPTH = 256;
  localparam int WIDTH = 128;

  logic             clk;
  logic             ce_in = 1'b0;
  logic             we_in = 1'b0;
  logic [7:0]       addr_in = '0;
  logic [WIDTH-1:0] wd_in = '0;
  logic [WIDTH-1:0] rd_out;
  int               errors = 0;
  int               reads = 0;

  fakeram_256x128 dut (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // inputs change on the falling edge, read data is checked after the rising one
  task automatic write_row(input logic [7:0] row, input logic value);
    @(negedge clk);
    ce_in = 1'b1;
    we_in = 1'b1;
    addr_in = row;
    wd_in = {WIDTH{value}};
  endtask

  task automatic read_row(input logic [7:0] row, input logic value);
    @(negedge clk);
    ce_in = 1'b1;
    we_in = 1'b0;
    addr_in = row;
    @(posedge clk);
    #1;
    reads++;
    if (rd_out !== {WIDTH{value}}) begin
      errors++;
      if (errors <= 8)
        $display("row %0d read %h, expected all %b", row, rd_out, value);
    end
  endtask

  task automatic idle();
    @(negedge clk);
    ce_in = 1'b0;
    we_in = 1'b0;
  endtask

  task automatic element(input bit down, input logic read_value, input logic write_value);
    for (int step = 0; step < DEPTH; step++) begin
      logic [7:0] row;
      row = down ? 8'(DEPTH - 1 - step) : 8'(step);
      read_row(row, read_value);
      write_row(row, write_value);
    end
    idle();
  endtask

  initial begin
    // (w0)
    for (int step = 0; step < DEPTH; step++)
      write_row(8'(step), 1'b0);
    idle();

    // up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0)
    element(1'b0, 1'b0, 1'b1);
    element(1'b0, 1'b1, 1'b0);
    element(1'b1, 1'b0, 1'b1);
    element(1'b1, 1'b1, 1'b0);

    // (r0)
    for (int step = 0; step < DEPTH; step++)
      read_row(8'(step), 1'b0);
    idle();

    if (errors != 0)
      $fatal(1, "march c- FAIL: %0d of %0d reads wrong", errors, reads);
    $display("march c- PASS: %0d reads over %0d rows of %0d bits", reads, DEPTH, WIDTH);
    $finish;
  end

endmodule
