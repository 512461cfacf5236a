module cgp_record_site_update (
  input  logic [63:0] record,
  input  logic [47:0] duration,
  output logic [63:0] updated
);

  logic [23:0] count;
  logic [39:0] cycles;

  logic [24:0] count_sum;
  logic [40:0] cycles_sum;
  logic        duration_large;

  logic [23:0] new_count;
  logic [39:0] new_cycles;

  assign {cycles, count} = record;

  // saturating sums
  assign count_sum = {1'b0, count} + 25'd1;
  assign cycles_sum = {1'b0, cycles} + {1'b0, duration[39:0]};
  assign duration_large = (duration[47:40] != 8'd0);

  assign new_count = count_sum[24] ? count : count_sum[23:0];
  assign new_cycles = (cycles_sum[40] || duration_large) ? {40{1'b1}} : cycles_sum[39:0];

  assign updated = {new_cycles, new_count};

endmodule
