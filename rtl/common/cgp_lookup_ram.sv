module cgp_lookup_ram (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             write,
  input  logic [7:0]       address,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data,
  input  logic             bist_select,
  input  logic             bist_read,
  input  logic             bist_write,
  input  logic [7:0]       bist_address,
  input  logic             bist_data,
  input  logic             bist_clear,
  output logic             bist_fail
);

  logic             ram_enable;
  logic             ram_write;
  logic [7:0]       ram_address;
  logic [63:0]  ram_write_data;
  logic             check_pending;
  logic             check_value;

  assign ram_enable = bist_select ? (bist_read | bist_write) : enable;
  assign ram_write = bist_select ? bist_write : write;
  assign ram_address = bist_select ? bist_address : address;
  assign ram_write_data = bist_select ? {64{bist_data}} : write_data;

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ram_enable),
    .we_in   (ram_write),
    .addr_in (ram_address),
    .wd_in   (ram_write_data),
    .rd_out  (read_data)
  );

  // march compare, one cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pending <= 1'b0;
      check_value <= 1'b0;
    end else begin
      check_pending <= bist_select & bist_read;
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
