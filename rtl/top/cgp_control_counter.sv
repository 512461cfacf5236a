module cgp_control_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        increment,
  output logic [31:0] count
);

  logic count_clk;

  cgp_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (!rst_n || clear || (increment && count != '1)),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n || clear)
      count <= '0;
    else
      count <= count + 1'b1;
  end

endmodule
