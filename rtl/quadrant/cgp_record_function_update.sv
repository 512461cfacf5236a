module cgp_record_function_update (
  input  logic [191:0] record,
  input  logic         count_zero,
  input  logic [47:0]  duration,
  input  logic [47:0]  exclusive,
  output logic [191:0] updated
);

  logic [31:0] count;
  logic [47:0] inclusive_cycles;
  logic [47:0] exclusive_cycles;
  logic [31:0] minimum;
  logic [31:0] maximum;

  logic [32:0] count_sum;
  logic [48:0] inclusive_sum;
  logic [48:0] exclusive_sum;
  logic [31:0] duration_clamped;
  logic        shorter;
  logic        longer;

  logic [31:0] new_count;
  logic [47:0] new_inclusive;
  logic [47:0] new_exclusive;
  logic [31:0] new_minimum;
  logic [31:0] new_maximum;

  assign {maximum, minimum, exclusive_cycles, inclusive_cycles, count} = record;

  // saturating sums
  assign count_sum = {1'b0, count} + 33'd1;
  assign inclusive_sum = {1'b0, inclusive_cycles} + {1'b0, duration};
  assign exclusive_sum = {1'b0, exclusive_cycles} + {1'b0, exclusive};

  assign new_count = count_sum[32] ? count : count_sum[31:0];
  assign new_inclusive = inclusive_sum[48] ? {48{1'b1}} : inclusive_sum[47:0];
  assign new_exclusive = exclusive_sum[48] ? {48{1'b1}} : exclusive_sum[47:0];

  // minimum and maximum duration
  assign duration_clamped = (duration[47:32] != 16'd0) ? {32{1'b1}} : duration[31:0];
  assign shorter = duration < {16'd0, minimum};
  assign longer = duration > {16'd0, maximum};

  assign new_minimum = (count_zero || shorter) ? duration_clamped : minimum;
  assign new_maximum = (count_zero || longer) ? duration_clamped : maximum;

  assign updated = {new_maximum, new_minimum, new_exclusive, new_inclusive, new_count};

endmodule
