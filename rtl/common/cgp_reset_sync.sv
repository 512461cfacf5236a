module cgp_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // scan and capture take the reset straight from the pin. The two products
  // are kept wires, so that synthesis adds no product of the pin and stage2
  // (a cover against a pulse while test_mode moves), which test_mode at 0
  // would not cut in the netlist. test_mode moves only while the reset pins
  // are low (doc/interface.rst, Scan), where neither product can pulse.
  (* keep *) logic from_pin;
  (* keep *) logic from_sync;
  assign from_pin = test_mode & async_rst_n;
  assign from_sync = ~test_mode & stage2;
  assign rst_n = from_pin | from_sync;

endmodule
