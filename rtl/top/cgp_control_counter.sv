module cgp_control_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        increment,
  output logic [31:0] count
);

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      count <= '0;
    else if (increment && count != '1)
      count <= count + 1'b1;
  end

endmodule
