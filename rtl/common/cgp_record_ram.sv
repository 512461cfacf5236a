module cgp_record_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        bist_select,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        bist_in_range;
  logic        ram_read;
  logic [6:0]  ram_read_address;
  logic        ram_write;
  logic [6:0]  ram_write_address;
  logic [63:0] ram_write_data;
  logic        check_pending;
  logic        check_value;

  // the march runs over 256 rows; this macro takes part in the lower 128
  assign bist_in_range = !bist_address[7];

  assign ram_read = bist_select ? (bist_read & bist_in_range) : read_enable;
  assign ram_read_address = bist_select ? bist_address[6:0] : read_address;
  assign ram_write = bist_select ? (bist_write & bist_in_range) : write_enable;
  assign ram_write_address = bist_select ? bist_address[6:0] : write_address;
  assign ram_write_data = bist_select ? {64{bist_data}} : write_data;

  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .ren_in    (ram_read),
    .raddr_in  (ram_read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (ram_write),
    .waddr_in  (ram_write_address),
    .wdata_in  (ram_write_data),
    .wmask_in  ({64{1'b1}})
  );

  // march compare, one cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pending <= 1'b0;
      check_value <= 1'b0;
    end else begin
      check_pending <= bist_select & bist_read & bist_in_range;
      check_value <= bist_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear)
      bist_fail <= 1'b0;
    else if (check_pending && read_data != {64{check_value}})
      bist_fail <= 1'b1;
  end

endmodule
