module cgp_stack_unit #(
  parameter int CACHED_FRAMES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        event_valid,
  output logic        event_ready,
  input  logic [1:0]  event_kind,
  input  logic [3:0]  event_core,
  input  logic [47:0] event_stamp,
  input  logic [8:0]  event_function,
  input  logic [8:0]  event_site,
  output logic        update_valid,
  output logic [8:0]  update_function,
  output logic [8:0]  update_site,
  output logic [47:0] update_duration,
  output logic [47:0] update_exclusive,
  output logic        underflow_pulse,
  output logic        overflow_pulse,
  output logic        mismatch_pulse,
  input  logic        stack_clear,
  output logic        stack_idle,
  input  logic        bist_select,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic [7:0]  bist_fail
);

  // frame fields
  localparam int FRAME_BITS = 115;
  localparam int SITE_LSB = 9;
  localparam int STAMP_LSB = 18;
  localparam int TOTAL_LSB = 66;
  localparam int FLAG_BIT = 114;
  localparam logic [2:0] FULL = 3'(CACHED_FRAMES);

  // per-core state as seen by q1
  logic [7:0]            depth [16];
  logic [15:0]           overflow [16];
  logic [2:0]            count [16];
  logic [FRAME_BITS-1:0] top_frame [16];
  logic [FRAME_BITS-1:0] second_frame [16];
  logic [FRAME_BITS-1:0] bottom_frame [16];
  logic [15:0]           refill_needed;
  logic [15:0]           landing_accepted;

  // per-bank state
  logic                  buffer_valid [8];
  logic                  buffer_core [8];
  logic [6:0]            buffer_index [8];
  logic [FRAME_BITS-1:0] buffer_frame [8];
  logic [FRAME_BITS-1:0] buffer_view [8];
  logic                  fill_valid [8];
  logic                  fill_core [8];
  logic                  fill_bypass [8];
  logic [FRAME_BITS-1:0] landing_frame [8];
  logic                  drain [8];
  logic                  buffer_returning [8];

  // pipeline registers
  logic                  q2_valid;
  logic [3:0]            q2_core;
  logic [8:0]            q2_function;
  logic [8:0]            q2_site;
  logic [47:0]           q2_entry_stamp;
  logic [47:0]           q2_frame_total;
  logic [47:0]           q2_stamp;
  logic [1:0]            q2_frame_source;
  logic                  q2_has_parent;
  logic [47:0]           q2_parent_total;
  logic                  q2_parent_forward;
  logic                  q2_target_live;
  logic [1:0]            q2_target_position;

  logic                  q3_valid;
  logic [3:0]            q3_core;
  logic [8:0]            q3_function;
  logic [8:0]            q3_site;
  logic [47:0]           q3_duration;
  logic [47:0]           q3_frame_total;
  logic                  q3_frame_forward;
  logic                  q3_has_parent;
  logic [47:0]           q3_parent_total;
  logic                  q3_target_live;
  logic [1:0]            q3_target_position;

  logic                  write_valid;
  logic [3:0]            write_core;
  logic [47:0]           write_value;
  logic                  write_live;
  logic [1:0]            write_position;

  // q1 decode
  logic [2:0]            head_bank;
  logic [7:0]            head_depth;
  logic [15:0]           head_overflow;
  logic [2:0]            head_count;
  logic                  head_push;
  logic                  head_pop;
  logic                  head_landing;
  logic                  head_overflowing;
  logic                  push_dropped;
  logic                  push_spill;
  logic                  pop_has_parent;
  logic                  parent_cached;
  logic                  parent_wait;
  logic                  spill_wait;
  logic                  push_go;
  logic                  pop_go;
  logic [FRAME_BITS-1:0] head_top;
  logic [47:0]           head_parent_total;
  logic [FRAME_BITS-1:0] new_frame;

  assign head_bank = event_core[3:1];
  assign head_depth = depth[event_core];
  assign head_overflow = overflow[event_core];
  assign head_count = count[event_core];
  assign head_push = event_valid & ~event_kind[0];
  assign head_pop = event_valid & event_kind[0];
  assign head_landing = fill_valid[head_bank] & (fill_core[head_bank] == event_core[0]);
  assign head_overflowing = head_overflow != 16'd0;
  assign push_dropped = head_overflowing | head_depth[7];
  assign push_spill = head_count == FULL;
  assign pop_has_parent = ~head_overflowing & (head_depth[7:1] != 7'd0);
  assign parent_cached = (CACHED_FRAMES > 1) && (head_count >= 3'd2);

  // a return whose parent is not cached waits one cycle for the fill
  assign parent_wait = head_pop & pop_has_parent & ~parent_cached & ~head_landing;
  assign spill_wait = head_push & ~push_dropped & push_spill & buffer_valid[head_bank] & ~drain[head_bank] & ~buffer_returning[head_bank];
  assign event_ready = event_valid & ~parent_wait & ~spill_wait;
  assign push_go = event_ready & head_push & ~push_dropped;
  assign pop_go = event_ready & head_pop & ~head_overflowing & (head_depth != 8'd0);

  assign head_top = top_frame[event_core];
  assign head_parent_total = parent_cached ? second_frame[event_core][TOTAL_LSB +: 48] : landing_frame[head_bank][TOTAL_LSB +: 48];

  always_comb begin
    new_frame = '0;
    new_frame[8:0] = event_function;
    new_frame[SITE_LSB +: 9] = event_site;
    new_frame[STAMP_LSB +: 48] = event_stamp;
    new_frame[FLAG_BIT] = event_kind[1];
  end

  // accumulate targets moved by this cycle's push or pop
  logic                  q2_target_hit;
  logic                  q3_target_hit;
  logic                  q2_owes_top;
  logic                  q3_owes_top;
  logic                  q3_owes_parent;
  logic                  q3_next_live;
  logic [1:0]            q3_next_position;
  logic                  write_next_live;
  logic [1:0]            write_next_position;

  assign q2_target_hit = q2_valid & q2_has_parent & q2_target_live & (q2_core == event_core);
  assign q3_target_hit = q3_valid & q3_has_parent & q3_target_live & (q3_core == event_core);
  assign q2_owes_top = pop_go & q2_target_hit & (q2_target_position == 2'd0);
  assign q3_owes_top = pop_go & q3_target_hit & (q3_target_position == 2'd0);
  assign q3_owes_parent = pop_go & q3_target_hit & (q3_target_position == 2'd1);

  always_comb begin
    q3_next_live = q2_target_live & ~q2_owes_top;
    q3_next_position = q2_target_position;
    if (q2_target_hit && push_go)
      q3_next_position = q2_target_position + 2'd1;
    else if (q2_target_hit && pop_go)
      q3_next_position = q2_target_position - 2'd1;
  end

  always_comb begin
    write_next_live = q3_target_live & ~q3_owes_top;
    write_next_position = q3_target_position;
    if (q3_target_hit && push_go)
      write_next_position = q3_target_position + 2'd1;
    else if (q3_target_hit && pop_go)
      write_next_position = q3_target_position - 2'd1;
  end

  // stack banks and spill buffers
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic                  demand;
    logic                  need_even;
    logic                  need_odd;
    logic                  issue;
    logic                  issue_core;
    logic [6:0]            issue_depth;
    logic [2:0]            issue_count;
    logic [6:0]            issue_index;
    logic                  bypass;
    logic                  hold;
    logic                  write_hit;
    logic                  spill;
    logic                  ram_enable;
    logic [7:0]            ram_address;
    logic [127:0]          ram_read_data;
    logic [6:0]            spill_index;

    // bank port order: the fill of a waiting return, the drain, background refill
    assign demand = parent_wait & (head_bank == 3'(b));
    assign need_even = refill_needed[2*b] & ~(fill_valid[b] & ~fill_core[b]);
    assign need_odd = refill_needed[2*b+1] & ~(fill_valid[b] & fill_core[b]);
    assign issue = demand | ((need_even | need_odd) & ~drain[b]);
    assign issue_core = demand ? event_core[0] : ~need_even;
    assign issue_depth = issue_core ? depth[2*b+1][6:0] : depth[2*b][6:0];
    assign issue_count = issue_core ? count[2*b+1] : count[2*b];
    // depth 128 wraps to 0 here, which still gives frame 127 minus the cached count
    assign issue_index = issue_depth - {4'd0, issue_count} - 7'd1;
    assign bypass = buffer_valid[b] & (buffer_core[b] == issue_core) & (buffer_index[b] == issue_index);

    // an accumulate computed this cycle for the buffered frame keeps it out of the bank
    assign hold = q3_valid & q3_has_parent & q3_target_live & (q3_core[3:1] == 3'(b)) & ({1'b0, q3_target_position} >= count[q3_core]);
    assign drain[b] = buffer_valid[b] & ~demand & ~hold & ~(fill_valid[b] & fill_bypass[b]);

    // the other core's landing takes the buffered frame back, so a spill can enter behind it
    assign buffer_returning[b] = fill_valid[b] & fill_bypass[b] & (fill_core[b] != event_core[0]) & (count[{3'(b), fill_core[b]}] != FULL);

    assign write_hit = write_valid & write_live & (write_core[3:1] == 3'(b)) & ({1'b0, write_position} >= count[write_core]);

    always_comb begin
      buffer_view[b] = buffer_frame[b];
      if (write_hit)
        buffer_view[b][TOTAL_LSB +: 48] = write_value;
    end

    assign ram_enable = (issue & ~bypass) | drain[b];
    assign ram_address = drain[b] ? {buffer_core[b], buffer_index[b]} : {issue_core, issue_index};

    cgp_stack_ram u_ram (
      .clk          (clk),
      .rst_n        (rst_n),
      .enable       (ram_enable),
      .write        (drain[b]),
      .address      (ram_address),
      .write_data   ({13'd0, buffer_view[b]}),
      .read_data    (ram_read_data),
      .bist_select  (bist_select),
      .bist_read    (bist_read),
      .bist_write   (bist_write),
      .bist_address (bist_address),
      .bist_data    (bist_data),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[b])
    );

    assign landing_frame[b] = fill_bypass[b] ? buffer_view[b] : ram_read_data[FRAME_BITS-1:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_valid[b] <= 1'b0;
      end else begin
        fill_valid[b] <= issue;
      end
    end

    always_ff @(posedge clk) begin
      fill_core[b] <= issue_core;
      fill_bypass[b] <= bypass;
    end

    // spill buffer
    assign spill = push_go & push_spill & (head_bank == 3'(b));
    assign spill_index = head_depth[6:0] - 7'(CACHED_FRAMES);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_valid[b] <= 1'b0;
      end else if (spill) begin
        buffer_valid[b] <= 1'b1;
      end else if (drain[b] || (fill_valid[b] && fill_bypass[b] && landing_accepted[{3'(b), fill_core[b]}])) begin
        buffer_valid[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (spill) begin
        buffer_core[b] <= event_core[0];
        buffer_index[b] <= spill_index;
        buffer_frame[b] <= bottom_frame[event_core];
      end else begin
        buffer_frame[b] <= buffer_view[b];
      end
    end
  end

  // frame cache, depth and overflow depth of every core
  for (genvar c = 0; c < 16; c++) begin : g_core
    logic                  push_here;
    logic                  pop_here;
    logic                  landing_here;
    logic [2:0]            count_after;
    logic                  write_here;
    logic                  frame_enable;
    logic                  frame_clk;
    logic [FRAME_BITS-1:0] slot [CACHED_FRAMES];
    logic [FRAME_BITS-1:0] view [CACHED_FRAMES];
    logic [FRAME_BITS-1:0] slot_next [CACHED_FRAMES];

    assign push_here = push_go & (event_core == 4'(c));
    assign pop_here = pop_go & (event_core == 4'(c));
    assign landing_here = fill_valid[c/2] & (fill_core[c/2] == 1'(c % 2));
    assign write_here = write_valid & write_live & (write_core == 4'(c));

    always_comb begin
      count_after = count[c];
      if (push_here && count[c] != FULL)
        count_after = count[c] + 3'd1;
      else if (pop_here)
        count_after = count[c] - 3'd1;
    end

    assign landing_accepted[c] = landing_here & (count_after != FULL);
    assign refill_needed[c] = (count[c] != FULL) & ({5'd0, count[c]} != depth[c]);

    always_ff @(posedge clk) begin
      if (!rst_n || stack_clear) begin
        depth[c] <= 8'd0;
        count[c] <= 3'd0;
      end else begin
        count[c] <= count_after + 3'(landing_accepted[c]);
        if (push_here)
          depth[c] <= depth[c] + 8'd1;
        else if (pop_here)
          depth[c] <= depth[c] - 8'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || stack_clear) begin
        overflow[c] <= 16'd0;
      end else if (event_ready && event_core == 4'(c)) begin
        if (head_push && push_dropped && overflow[c] != 16'hffff)
          overflow[c] <= overflow[c] + 16'd1;
        else if (head_pop && head_overflowing)
          overflow[c] <= overflow[c] - 16'd1;
      end
    end

    // the write-back of the last accumulate lands before the shift
    for (genvar k = 0; k < CACHED_FRAMES; k++) begin : g_slot
      always_comb begin
        view[k] = slot[k];
        if (write_here && {1'b0, write_position} == 3'(k))
          view[k][TOTAL_LSB +: 48] = write_value;
      end

      always_comb begin
        slot_next[k] = view[k];
        if (push_here) begin
          if (k == 0)
            slot_next[k] = new_frame;
          else
            slot_next[k] = view[(k > 0) ? k-1 : 0];
        end else if (pop_here && k < CACHED_FRAMES-1) begin
          slot_next[k] = view[(k < CACHED_FRAMES-1) ? k+1 : k];
        end
        if (landing_accepted[c] && count_after == 3'(k))
          slot_next[k] = landing_frame[c/2];
      end
    end

    assign frame_enable = push_here | pop_here | landing_accepted[c] | write_here;

    cgp_clock_gate u_frame_gate (
      .clk         (clk),
      .enable      (frame_enable),
      .test_enable (scan_en),
      .gated_clk   (frame_clk)
    );

    always_ff @(posedge frame_clk) begin
      slot <= slot_next;
    end

    assign top_frame[c] = view[0];
    assign second_frame[c] = view[(CACHED_FRAMES > 1) ? 1 : 0];
    assign bottom_frame[c] = view[CACHED_FRAMES-1];
  end

  // q1 to q2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q2_valid <= 1'b0;
      underflow_pulse <= 1'b0;
      overflow_pulse <= 1'b0;
      mismatch_pulse <= 1'b0;
    end else begin
      q2_valid <= pop_go;
      underflow_pulse <= event_ready & head_pop & ~head_overflowing & (head_depth == 8'd0);
      overflow_pulse <= event_ready & head_push & push_dropped;
      mismatch_pulse <= pop_go & (head_top[FLAG_BIT] != event_kind[1]);
    end
  end

  always_ff @(posedge clk) begin
    q2_core <= event_core;
    q2_function <= head_top[8:0];
    q2_site <= head_top[SITE_LSB +: 9];
    q2_entry_stamp <= head_top[STAMP_LSB +: 48];
    q2_frame_total <= head_top[TOTAL_LSB +: 48];
    q2_stamp <= event_stamp;
    q2_has_parent <= pop_has_parent;
    q2_parent_total <= head_parent_total;
    q2_parent_forward <= q3_owes_parent;
    q2_target_live <= pop_has_parent;
    q2_target_position <= 2'd0;
    if (q2_owes_top)
      q2_frame_source <= 2'd1;
    else if (q3_owes_top)
      q2_frame_source <= 2'd2;
    else
      q2_frame_source <= 2'd0;
  end

  // q2: duration
  always_ff @(posedge clk) begin
    if (!rst_n)
      q3_valid <= 1'b0;
    else
      q3_valid <= q2_valid;
  end

  always_ff @(posedge clk) begin
    q3_core <= q2_core;
    q3_function <= q2_function;
    q3_site <= q2_site;
    q3_duration <= q2_stamp - q2_entry_stamp;
    q3_frame_total <= (q2_frame_source == 2'd2) ? write_value : q2_frame_total;
    q3_frame_forward <= q2_frame_source == 2'd1;
    q3_has_parent <= q2_has_parent;
    q3_parent_total <= q2_parent_forward ? write_value : q2_parent_total;
    q3_target_live <= q3_next_live;
    q3_target_position <= q3_next_position;
  end

  // q3: child total accumulate and exclusive time
  logic [47:0] frame_total;
  logic [48:0] accumulate;
  logic [48:0] exclusive;

  assign frame_total = q3_frame_forward ? write_value : q3_frame_total;
  assign accumulate = {1'b0, q3_parent_total} + {1'b0, q3_duration};
  assign exclusive = {1'b0, q3_duration} - {1'b0, frame_total};

  assign update_valid = q3_valid;
  assign update_function = q3_function;
  assign update_site = q3_site;

  always_ff @(posedge clk) begin
    update_duration <= q3_duration;
    update_exclusive <= exclusive[48] ? 48'd0 : exclusive[47:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= q3_valid & q3_has_parent;
  end

  always_ff @(posedge clk) begin
    write_core <= q3_core;
    write_value <= accumulate[48] ? {48{1'b1}} : accumulate[47:0];
    write_live <= write_next_live;
    write_position <= write_next_position;
  end

  // idle from registers only
  logic busy_banks;
  logic busy_refill;

  always_comb begin
    busy_banks = 1'b0;
    for (int b = 0; b < 8; b++)
      busy_banks = busy_banks | buffer_valid[b] | fill_valid[b];
  end

  assign busy_refill = |refill_needed;
  assign stack_idle = ~q2_valid & ~q3_valid & ~write_valid & ~busy_banks & ~busy_refill;

endmodule
