module stack_unit_formal #(
  parameter int CACHED_FRAMES = 4
) (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        event_valid,
  input logic [1:0]  event_kind,
  input logic [3:0]  event_core,
  input logic [47:0] event_stamp,
  input logic [8:0]  event_function,
  input logic [8:0]  event_site,
  input logic        stack_clear,
  input logic        bist_select,
  input logic        bist_read,
  input logic        bist_write,
  input logic [7:0]  bist_address,
  input logic        bist_data,
  input logic        bist_clear,
  input logic [7:0]  kept_address
);

  localparam logic [2:0] FULL = 3'(CACHED_FRAMES);

  logic        event_ready;
  logic        update_valid;
  logic [8:0]  update_function;
  logic [8:0]  update_site;
  logic [47:0] update_duration;
  logic [47:0] update_exclusive;
  logic        underflow_pulse;
  logic        overflow_pulse;
  logic        mismatch_pulse;
  logic        stack_idle;
  logic [7:0]  bist_fail;

  cgp_stack_unit #(
    .CACHED_FRAMES (CACHED_FRAMES)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .event_valid      (event_valid),
    .event_ready      (event_ready),
    .event_kind       (event_kind),
    .event_core       (event_core),
    .event_stamp      (event_stamp),
    .event_function   (event_function),
    .event_site       (event_site),
    .update_valid     (update_valid),
    .update_function  (update_function),
    .update_site      (update_site),
    .update_duration  (update_duration),
    .update_exclusive (update_exclusive),
    .underflow_pulse  (underflow_pulse),
    .overflow_pulse   (overflow_pulse),
    .mismatch_pulse   (mismatch_pulse),
    .stack_clear      (stack_clear),
    .stack_idle       (stack_idle),
    .bist_select      (bist_select),
    .bist_read        (bist_read),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail)
  );

  // environment
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  // the unit's state is defined only from its reset on
`ifndef FREE_START
  always_comb
    if (!started)
      assume (!rst_n);
`endif

  // a stack clear is accepted only while frozen, so the unit is idle and no event is at its port
  always_comb
    if (stack_clear)
      assume (stack_idle && !event_valid);

  // the march runs only while frozen, and its end empties every stack
  logic select_before = 1'b0;
  logic reset_before = 1'b1;

  always_ff @(posedge clk) begin
    select_before <= bist_select;
    reset_before <= !rst_n;
  end

  always_comb begin
    if (bist_select)
      assume (stack_idle && !event_valid);
`ifndef NO_MARCH_CLEAR
    if (select_before && !bist_select && !reset_before)
      assume (stack_clear);
`endif
  end

  // properties
  logic       buffer_drain;
  logic       spill_wait;
  logic       buffer_write;
  logic       drain_frame;
  logic       buffer_name;
  logic       buffer_row;
  logic       named_fill_spill;
  logic       named_fill_frame;
  logic       named_fill_reach;
  logic       overflow_count;
  logic       count_limit;

  logic [7:0] buffer_valid;
  logic [7:0] spill;
  logic [7:0] write_hit;
  logic [7:0] fill_row [8];
  logic [7:0] named_fill;
  logic [2:0] count_after [16];

  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign buffer_valid[b] = dut.buffer_valid[b];
    assign spill[b] = dut.g_bank[b].spill;
    assign write_hit[b] = dut.g_bank[b].write_hit;
    assign fill_row[b] = {dut.g_bank[b].issue_core, dut.g_bank[b].issue_index};
    assign named_fill[b] = dut.g_bank[b].issue && fill_row[b] == {dut.buffer_core[b], dut.buffer_index[b]};
  end

  for (genvar c = 0; c < 16; c++) begin : g_core
    assign count_after[c] = dut.g_core[c].count_after;
  end

  // the frame that the last spill into each bank took from its core
  logic [7:0][114:0] spilled_frame;

  for (genvar b = 0; b < 8; b++) begin : g_spilled
    always_ff @(posedge clk)
      if (spill[b])
        spilled_frame[b] <= dut.bottom_frame[dut.event_core];
  end

  // one row of every bank, at the same free address throughout, kept as the bank port writes it
  logic [7:0]   kept_address_before;
  logic [127:0] kept_data [8];

  always_ff @(posedge clk)
    kept_address_before <= kept_address;

  always_comb
    if (started)
      assume (kept_address == kept_address_before);

  for (genvar b = 0; b < 8; b++) begin : g_kept
    always_ff @(posedge clk)
      if (dut.g_bank[b].u_ram.ram_enable && dut.g_bank[b].u_ram.ram_write && dut.g_bank[b].u_ram.ram_address == kept_address)
        kept_data[b] <= dut.g_bank[b].u_ram.ram_write_data;
  end

  always_comb begin
    buffer_drain = 1'b1;
    buffer_write = 1'b1;
    drain_frame = 1'b1;
    buffer_name = 1'b1;
    buffer_row = 1'b1;
    named_fill_spill = 1'b1;
    named_fill_frame = 1'b1;
    for (int b = 0; b < 8; b++) begin
      logic [3:0] core;
      core = {3'(b), dut.buffer_core[b]};

      // a spill buffer entry drains in the cycle after its spill
      if (buffer_valid[b] && !dut.drain[b])
        buffer_drain = 1'b0;

      // no child total is written into a spill buffer
      if (write_hit[b])
        buffer_write = 1'b0;

      // a drain writes the frame that its spill took, apart from the child total, which is left out because
      // buffer_write covers the writes into it
      if (dut.drain[b] && {dut.buffer_view[b][114], dut.buffer_view[b][65:0]}
          != {spilled_frame[b][114], spilled_frame[b][65:0]})
        drain_frame = 1'b0;

      // the top frame below the cache of the core that a buffer names is no higher than the buffer's row
      if ({1'b0, dut.depth[core]} - {6'd0, dut.count[core]} > {2'd0, dut.buffer_index[b]} + 9'd1)
        buffer_name = 1'b0;

      // outside a march, an empty buffer whose core has frames in the bank finds its own frame in the row it names
      if (!buffer_valid[b] && !select_before && dut.depth[core] > {5'd0, dut.count[core]}
          && kept_address == {dut.buffer_core[b], dut.buffer_index[b]} && kept_data[b][114:0] != dut.buffer_frame[b])
        buffer_row = 1'b0;

      // a fill of the row that its bank's buffer names, while another buffer holds a frame, meets no frame
      // in its own buffer and no spill into its bank
      if (named_fill[b] && (buffer_valid & ~(8'd1 << b)) != 8'd0 && (buffer_valid[b] || spill[b]))
        named_fill_spill = 1'b0;

      // a fill of the row that its bank's empty buffer names finds the buffer's frame in that row
      if (named_fill[b] && !buffer_valid[b] && kept_address == fill_row[b]
          && kept_data[b][114:0] != dut.buffer_frame[b])
        named_fill_frame = 1'b0;
    end
  end

  assign spill_wait = !dut.spill_wait;

  // bank 2 fills the row that its buffer names while bank 3's buffer holds a frame, which is reached, so its run
  // must fail
  assign named_fill_reach = !(named_fill[2] && buffer_valid[3]);

  always_comb begin
    overflow_count = 1'b1;
    count_limit = 1'b1;
    for (int c = 0; c < 16; c++) begin
      // an overflowing core holds at least two cached frames
      if (dut.overflow[c] != 16'd0 && dut.count[c] < 3'd2)
        overflow_count = 1'b0;

      // no cached count exceeds CACHED_FRAMES, nor any count after the cycle's event, and no count exceeds
      // its depth
      if (dut.count[c] > FULL || count_after[c] > FULL || {5'd0, dut.count[c]} > dut.depth[c])
        count_limit = 1'b0;
    end
  end

  always_comb
    if (started) begin
`ifdef CHECK_BUFFER_DRAIN
      assert (buffer_drain);
`endif
`ifdef CHECK_SPILL_WAIT
      assert (spill_wait);
`endif
`ifdef CHECK_BUFFER_WRITE
      assert (buffer_write);
`endif
`ifdef CHECK_DRAIN_FRAME
      assert (drain_frame);
`endif
`ifdef CHECK_BUFFER_NAME
      assert (buffer_name);
`endif
`ifdef CHECK_BUFFER_ROW
      assert (buffer_row);
`endif
`ifdef CHECK_NAMED_FILL_SPILL
      assert (named_fill_spill);
`endif
`ifdef CHECK_NAMED_FILL_FRAME
      assert (named_fill_frame);
`endif
`ifdef CHECK_NAMED_FILL_REACH
      assert (named_fill_reach);
`endif
`ifdef CHECK_OVERFLOW_COUNT
      assert (overflow_count);
`endif
`ifdef CHECK_COUNT_LIMIT
      assert (count_limit);
`endif
      // properties proven in runs of their own, taken as assumptions by the runs that build on them
`ifdef ASSUME_COUNT_LIMIT
      assume (count_limit);
`endif
`ifdef ASSUME_BUFFER_LEMMAS
      assume (buffer_drain && buffer_write && buffer_name && count_limit);
`endif
`ifdef ASSUME_BUFFER_ROW
      assume (buffer_row);
`endif
    end

endmodule
