module stack_unit_tb;
  parameter int CACHED_FRAMES = 4;
  int EVENTS = 100000;
  int SEED = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #1 clk = ~clk;

  logic        event_valid;
  logic        event_ready;
  logic [1:0]  event_kind;
  logic [3:0]  event_core;
  logic [47:0] event_stamp;
  logic [8:0]  event_function;
  logic [8:0]  event_site;
  logic        update_valid;
  logic [8:0]  update_function;
  logic [8:0]  update_site;
  logic [47:0] update_duration;
  logic [47:0] update_exclusive;
  logic        underflow_pulse;
  logic        overflow_pulse;
  logic        mismatch_pulse;
  logic        stack_clear;
  logic        stack_idle;
  logic [7:0]  bist_fail;

  cgp_stack_unit #(.CACHED_FRAMES(CACHED_FRAMES)) dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .event_valid(event_valid), .event_ready(event_ready), .event_kind(event_kind), .event_core(event_core),
    .event_stamp(event_stamp), .event_function(event_function), .event_site(event_site),
    .update_valid(update_valid), .update_function(update_function), .update_site(update_site),
    .update_duration(update_duration), .update_exclusive(update_exclusive),
    .underflow_pulse(underflow_pulse), .overflow_pulse(overflow_pulse), .mismatch_pulse(mismatch_pulse),
    .stack_clear(stack_clear), .stack_idle(stack_idle),
    .bist_select(1'b0), .bist_read(1'b0), .bist_write(1'b0), .bist_address(8'd0), .bist_data(1'b0), .bist_clear(1'b0),
    .bist_fail(bist_fail)
  );

  // reference stacks
  typedef struct packed {
    logic [8:0]  function_id;
    logic [8:0]  site;
    logic [47:0] stamp;
    logic [47:0] total;
    logic        flag;
  } frame_t;

  frame_t      ref_stack [16][128];
  int          ref_depth [16];
  int          ref_overflow [16];

  typedef struct {
    longint      cycle;
    logic [8:0]  function_id;
    logic [8:0]  site;
    logic [47:0] duration;
    logic [47:0] exclusive;
  } update_t;

  update_t expected [$];
  update_t last_update;
  logic    check_data;
  logic    expect_underflow;
  logic    expect_overflow;
  logic    expect_mismatch;
  longint  cycle;
  int      errors;
  int      accepted;
  int      updates;
  int      stalls;
  int      underflows;
  int      overflows;
  int      mismatches;

  // stream control
  int          mode;
  int          mode_left;
  int          walk_core;
  int          walk_phase;
  logic        generating;
  logic [47:0] stamp_now;

  // coverage of the hazards the models found
  int cover_spill;
  int cover_parent_wait;
  int cover_spill_wait;
  int cover_bypass;
  int cover_hold;
  int cover_drop;
  int cover_forward_q3;
  int cover_forward_q2;
  int cover_forward_parent;
  int cover_drain_write;
  int cover_collide;
  int cover_same_core_back;
  int cover_return_return;
  logic [1:0] last_kind;
  logic [3:0] last_core;
  logic       last_accepted;

  function automatic logic [47:0] saturated_add(logic [47:0] a, logic [47:0] b);
    logic [48:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[48] ? {48{1'b1}} : sum[47:0];
  endfunction

  task automatic reference_event(input logic [1:0] kind, input int core, input logic [47:0] stamp,
                                 input logic [8:0] function_id, input logic [8:0] site);
    frame_t  top;
    update_t u;
    logic [47:0] duration;
    expect_underflow = 1'b0;
    expect_overflow = 1'b0;
    expect_mismatch = 1'b0;
    if (!kind[0]) begin
      if (ref_overflow[core] != 0 || ref_depth[core] == 128) begin
        if (ref_overflow[core] != 65535)
          ref_overflow[core]++;
        expect_overflow = 1'b1;
        overflows++;
      end else begin
        ref_stack[core][ref_depth[core]] = '{function_id, site, stamp, 48'd0, kind[1]};
        ref_depth[core]++;
      end
    end else begin
      if (ref_overflow[core] != 0) begin
        ref_overflow[core]--;
      end else if (ref_depth[core] == 0) begin
        expect_underflow = 1'b1;
        underflows++;
      end else begin
        ref_depth[core]--;
        top = ref_stack[core][ref_depth[core]];
        duration = stamp - top.stamp;
        expect_mismatch = top.flag != kind[1];
        if (expect_mismatch)
          mismatches++;
        u.cycle = cycle + 2;
        u.function_id = top.function_id;
        u.site = top.site;
        u.duration = duration;
        u.exclusive = (top.total > duration) ? 48'd0 : duration - top.total;
        expected.push_back(u);
        if (ref_depth[core] > 0)
          ref_stack[core][ref_depth[core]-1].total = saturated_add(ref_stack[core][ref_depth[core]-1].total, duration);
      end
    end
  endtask

  function automatic int pick_core();
    case (mode)
      0: return $urandom_range(3, 0);
      1: return 4 + $urandom_range(1, 0);
      2: return walk_core;
      3: return walk_core;
      default: return $urandom_range(15, 0);
    endcase
  endfunction

  function automatic logic pick_push(int core);
    case (mode)
      2: return $urandom_range(99, 0) < 55;
      3: return walk_phase == 0;
      4: return $urandom_range(99, 0) < 30;
      default: return $urandom_range(99, 0) < 50;
    endcase
  endfunction

  // event source, holds the head until it is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      mode <= 0;
      mode_left <= 200;
      walk_core <= 6;
      walk_phase <= 0;
      stamp_now <= 48'd1000;
    end else if (!event_valid || event_ready) begin
      if (generating && accepted + (event_valid ? 1 : 0) < EVENTS) begin
        int core;
        logic push;
        logic [47:0] stamp;
        if (mode_left <= 1) begin
          mode <= $urandom_range(5, 0);
          mode_left <= 100 + $urandom_range(300, 0);
          walk_core <= $urandom_range(15, 0);
          walk_phase <= 0;
        end else begin
          mode_left <= mode_left - 1;
        end
        if (mode == 3 && walk_phase == 0 && ref_depth[walk_core] + ref_overflow[walk_core] > 135)
          walk_phase <= 1;
        core = pick_core();
        push = pick_push(core);
        if ($urandom_range(49, 0) == 0)
          stamp = {$urandom, $urandom} & 48'hffff_ffff_ffff;
        else
          stamp = stamp_now + 48'($urandom_range(200, 0));
        stamp_now <= stamp;
        event_valid <= (mode == 1 || mode == 2) ? 1'b1 : ($urandom_range(9, 0) != 0);
        event_kind <= {$urandom_range(9, 0) == 0, ~push};
        event_core <= 4'(core);
        event_stamp <= stamp;
        event_function <= 9'($urandom);
        event_site <= 9'($urandom);
      end else begin
        event_valid <= 1'b0;
      end
    end
  end

  // reference model and checks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
      check_data <= 1'b0;
    end else begin
      cycle <= cycle + 1;

      if (underflow_pulse !== expect_underflow || overflow_pulse !== expect_overflow || mismatch_pulse !== expect_mismatch) begin
        $display("error: cycle %0d pulses %b%b%b expected %b%b%b", cycle, underflow_pulse, overflow_pulse, mismatch_pulse,
                 expect_underflow, expect_overflow, expect_mismatch);
        errors++;
      end

      if (check_data) begin
        if (update_duration !== last_update.duration || update_exclusive !== last_update.exclusive) begin
          $display("error: cycle %0d duration %h exclusive %h expected %h %h", cycle, update_duration, update_exclusive,
                   last_update.duration, last_update.exclusive);
          errors++;
        end
      end
      check_data <= 1'b0;

      if (update_valid) begin
        if (expected.size() == 0) begin
          $display("error: cycle %0d unexpected update", cycle);
          errors++;
        end else begin
          last_update = expected.pop_front();
          if (last_update.cycle != cycle || update_function !== last_update.function_id || update_site !== last_update.site) begin
            $display("error: cycle %0d update %0d/%0d expected %0d/%0d at cycle %0d", cycle, update_function, update_site,
                     last_update.function_id, last_update.site, last_update.cycle);
            errors++;
          end
          check_data <= 1'b1;
          updates++;
        end
      end

      expect_underflow = 1'b0;
      expect_overflow = 1'b0;
      expect_mismatch = 1'b0;
      if (event_valid && event_ready) begin
        reference_event(event_kind, int'(event_core), event_stamp, event_function, event_site);
        accepted++;
        if (last_accepted && last_core == event_core && last_kind[0] != event_kind[0])
          cover_same_core_back++;
        if (last_accepted && last_core == event_core && last_kind[0] && event_kind[0])
          cover_return_return++;
      end
      if (event_valid && !event_ready)
        stalls++;
      last_accepted <= event_valid & event_ready;
      last_kind <= event_kind;
      last_core <= event_core;
      if (stack_clear) begin
        for (int c = 0; c < 16; c++) begin
          ref_depth[c] = 0;
          ref_overflow[c] = 0;
        end
      end
    end
  end

  // hazard coverage
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 8; b++) begin
        cover_spill <= cover_spill + int'(dut.push_go & dut.push_spill & (dut.head_bank == 3'(b)));
      end
      cover_parent_wait <= cover_parent_wait + int'(dut.parent_wait);
      cover_spill_wait <= cover_spill_wait + int'(dut.spill_wait);
      cover_forward_q3 <= cover_forward_q3 + int'(dut.q3_valid & dut.q3_frame_forward);
      cover_forward_q2 <= cover_forward_q2 + int'(dut.q2_valid & dut.q2_frame_source == 2'd2);
      cover_forward_parent <= cover_forward_parent + int'(dut.q2_valid & dut.q2_parent_forward);
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_cover
    always_ff @(posedge clk) begin
      if (rst_n) begin
        if (dut.g_bank[b].issue && dut.g_bank[b].bypass)
          cover_bypass <= cover_bypass + 1;
        if (dut.g_bank[b].hold && dut.buffer_valid[b])
          cover_hold <= cover_hold + 1;
        if (dut.fill_valid[b] && !dut.landing_accepted[{3'(b), dut.fill_core[b]}])
          cover_drop <= cover_drop + 1;
        if (dut.g_bank[b].write_hit && dut.drain[b])
          cover_drain_write <= cover_drain_write + 1;
        if (dut.buffer_valid[b] && dut.g_bank[b].issue && !dut.g_bank[b].bypass)
          cover_collide <= cover_collide + 1;
      end
    end
  end

  initial begin
    errors = 0;
    accepted = 0;
    updates = 0;
    stalls = 0;
    underflows = 0;
    overflows = 0;
    mismatches = 0;
    cover_spill = 0; cover_parent_wait = 0; cover_spill_wait = 0; cover_bypass = 0; cover_hold = 0; cover_drop = 0;
    cover_forward_q3 = 0; cover_forward_q2 = 0; cover_forward_parent = 0; cover_drain_write = 0; cover_collide = 0;
    cover_same_core_back = 0; cover_return_return = 0;
    for (int c = 0; c < 16; c++) begin
      ref_depth[c] = 0;
      ref_overflow[c] = 0;
    end
    void'($value$plusargs("seed=%d", SEED));
    void'($value$plusargs("events=%d", EVENTS));
    void'($urandom(SEED));
    generating = 1'b1;
    stack_clear = 1'b0;
    expect_underflow = 1'b0;
    expect_overflow = 1'b0;
    expect_mismatch = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    wait (accepted >= EVENTS);
    generating = 1'b0;
    repeat (20) @(posedge clk);
    if (!stack_idle) begin
      $display("error: stack not idle after the stream");
      errors++;
    end
    for (int c = 0; c < 16; c++) begin
      if (int'(dut.depth[c]) != ref_depth[c] || int'(dut.overflow[c]) != ref_overflow[c]) begin
        $display("error: core %0d depth %0d/%0d overflow %0d/%0d", c, dut.depth[c], ref_depth[c], dut.overflow[c], ref_overflow[c]);
        errors++;
      end
    end

    // stack clear, then every pop underflows
    @(negedge clk);
    stack_clear = 1'b1;
    @(negedge clk);
    stack_clear = 1'b0;
    repeat (2) @(posedge clk);
    for (int c = 0; c < 16; c++) begin
      if (dut.depth[c] != 8'd0 || dut.overflow[c] != 16'd0 || dut.count[c] != 3'd0) begin
        $display("error: core %0d not empty after stack clear", c);
        errors++;
      end
    end
    if (expected.size() != 0) begin
      $display("error: %0d updates never came", expected.size());
      errors++;
    end

    $display("cached frames %0d seed %0d: %0d events, %0d updates, %0d stall cycles, %0d underflows, %0d overflows, %0d mismatches",
             CACHED_FRAMES, SEED, accepted, updates, stalls, underflows, overflows, mismatches);
    $display("cover: spill %0d, parent wait %0d, spill wait %0d, bypass %0d, hold %0d, dropped landing %0d, drain with write-back %0d, fill beside buffered spill %0d",
             cover_spill, cover_parent_wait, cover_spill_wait, cover_bypass, cover_hold, cover_drop, cover_drain_write, cover_collide);
    $display("cover: frame forward q3 %0d, frame forward q2 %0d, parent forward %0d, same-core call/return back to back %0d, return after return %0d",
             cover_forward_q3, cover_forward_q2, cover_forward_parent, cover_same_core_back, cover_return_return);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
