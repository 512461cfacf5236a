// read data is a free value in every cycle, which covers whatever the bank holds
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  (* anyseq *) logic [127:0] free_data;

  assign rd_out = free_data;

endmodule
