module cgp_link_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        head_valid,
  output logic        head_take,
  input  logic [1:0]  head_kind,
  input  logic [3:0]  head_core,
  input  logic [47:0] head_stamp,
  input  logic [8:0]  head_function,
  input  logic [8:0]  head_site,

  output logic        event_valid,
  output logic [1:0]  event_kind,
  output logic [3:0]  event_core,
  output logic [47:0] event_stamp,
  output logic [8:0]  event_function,
  output logic [8:0]  event_site,
  input  logic        event_credit,

  output logic        empty
);

  // one credit for each entry of the partition's input buffer
  logic [3:0] credits;

  assign head_take = head_valid && credits != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= 4'd8;
    else
      credits <= credits - 4'(head_take) + 4'(event_credit);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      event_valid <= 1'b0;
    else
      event_valid <= head_take;
  end

  logic event_clk;

  cgp_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (head_take),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_kind <= head_kind;
    event_core <= head_core;
    event_stamp <= head_stamp;
    event_function <= head_function;
    event_site <= head_site;
  end

  assign empty = !event_valid;

endmodule
