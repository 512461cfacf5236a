module cgp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cgp_tb_pkg::*;
  import cgp_hash_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic trst_n = 1'b0;
  longint cycle = 0;
  real period_ns = 0.8333;
  int clk_period_ps = 833;
  int clk_high_ps = 417;
  int rst_low_cycles = 0;
  logic reset_seen = 1'b0;
  realtime rise_time = 0.0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      clk_period_ps = int'(period_ns * 1000.0);
    clk_high_ps = (clk_period_ps + 1) / 2;
    forever begin
      #((clk_period_ps - clk_high_ps) * 1ps);
      rise_time = $realtime;
      clk = 1'b1;
      aclk = !aclk;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n)
      rst_low_cycles <= rst_low_cycles + 1;
    else
      rst_low_cycles <= 0;
  end

  // design
  logic         trace_valid [LINKS];
  logic [159:0] trace_data [LINKS];
  logic         trace_ready [LINKS];
  logic [19:0]  awaddr;
  logic [2:0]   awprot;
  logic         awvalid;
  logic         awready;
  logic [31:0]  wdata;
  logic [3:0]   wstrb;
  logic         wvalid;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready;
  logic [19:0]  araddr;
  logic [2:0]   arprot;
  logic         arvalid;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;
  logic         rready;
  logic         tck;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         tdo_en;
  logic [63:0]  scan_out;

  cgp_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .trace0_valid   (trace_valid[0]),
    .trace0_data    (trace_data[0]),
    .trace0_ready   (trace_ready[0]),
    .trace1_valid   (trace_valid[1]),
    .trace1_data    (trace_data[1]),
    .trace1_ready   (trace_ready[1]),
    .trace2_valid   (trace_valid[2]),
    .trace2_data    (trace_data[2]),
    .trace2_ready   (trace_ready[2]),
    .trace3_valid   (trace_valid[3]),
    .trace3_data    (trace_data[3]),
    .trace3_ready   (trace_ready[3]),
    .aclk           (aclk),
    .aresetn        (aresetn),
    .s_axil_awaddr  (awaddr),
    .s_axil_awprot  (awprot),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_bresp   (bresp),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_araddr  (araddr),
    .s_axil_arprot  (arprot),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (64'd0),
    .scan_out       (scan_out)
  );

  cgp_tb_axi u_axi (
    .aclk    (aclk),
    .aresetn (aresetn),
    .cycle   (cycle),
    .clk_in_reset (rst_low_cycles >= 4),
    .awaddr  (awaddr),
    .awprot  (awprot),
    .awvalid (awvalid),
    .awready (awready),
    .wdata   (wdata),
    .wstrb   (wstrb),
    .wvalid  (wvalid),
    .wready  (wready),
    .bresp   (bresp),
    .bvalid  (bvalid),
    .bready  (bready),
    .araddr  (araddr),
    .arprot  (arprot),
    .arvalid (arvalid),
    .arready (arready),
    .rdata   (rdata),
    .rresp   (rresp),
    .rvalid  (rvalid),
    .rready  (rready)
  );

  cgp_tb_tap u_tap (
    .trst_n (trst_n),
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo),
    .tdo_en (tdo_en)
  );

  // bench state
  cgp_tb_model model;
  cgp_tb_random rng;
  cgp_tb_traffic traffic;
  int     errors = 0;
  string  test_name = "workload";
  int     seed = 1;
  logic   links_may_accept = 1'b0;
  logic   model_enable = 1'b1;
  logic   link_presented [LINKS];
  logic   link_pause [LINKS];
  longint accepted [LINKS];
  longint first_accept_cycle = -1;
  longint last_accept_cycle = -1;
  longint window_start = -1;
  longint window_length = 0;
  logic   window_armed = 1'b0;
  longint window_count [LINKS];
  longint ready_fall_cycle [LINKS];

  initial begin
    model = new();
    rng = new(1);
    traffic = new(rng);
    for (int q = 0; q < LINKS; q++) begin
      trace_valid[q] = 1'b0;
      trace_data[q] = 160'd0;
      link_presented[q] = 1'b0;
      link_pause[q] = 1'b0;
      accepted[q] = 0;
      window_count[q] = 0;
      ready_fall_cycle[q] = 0;
    end
  end


  task automatic fail(input string message);
    $display("ERROR cycle %0d %s", cycle, message);
    errors++;
  endtask

  // link drivers and the model behind them
  for (genvar q = 0; q < LINKS; q++) begin : g_link
    logic ready_before = 1'b0;

    always @(posedge clk) begin
      if (trace_valid[q] && trace_ready[q]) begin
        accepted[q]++;
        if (first_accept_cycle < 0)
          first_accept_cycle = cycle;
        last_accept_cycle = cycle;
        if (window_armed && window_start < 0)
          window_start = cycle;
        if (window_start >= 0 && cycle < window_start + window_length)
          window_count[q]++;
        if (watch_on)
          frame_event(q, trace_data[q]);
        if (model_enable)
          model.process(q, trace_data[q]);
        link_presented[q] = 1'b0;
      end
      if (cycle > 1 && trace_ready[q] === 1'b1 && !links_may_accept)
        fail($sformatf("link %0d ready while the engine must be frozen", q));
      if (ready_before && trace_ready[q] !== 1'b1)
        ready_fall_cycle[q] = cycle;
      ready_before = (trace_ready[q] === 1'b1);

      if (!link_presented[q] && traffic.queue[q].size() > 0 && !link_pause[q]) begin
        trace_data[q] <= traffic.queue[q].pop_front();
        trace_valid[q] <= 1'b1;
        link_presented[q] = 1'b1;
      end else if (!link_presented[q])
        trace_valid[q] <= 1'b0;
    end

    // ready must fall with rst_n itself, without a clock edge. The first edge
    // is skipped, since the flops hold no value before the first reset acts.
    always @(negedge rst_n) begin
      #0.001;
      if (cycle > 0 && trace_ready[q] !== 1'b0)
        fail($sformatf("link %0d ready did not fall with rst_n", q));
    end
    assert property (@(posedge clk) cycle > 0 && !rst_n |-> !trace_ready[q])
      else fail($sformatf("link %0d ready in rst_n", q));
    assert property (@(posedge clk) reset_seen && rst_n |-> !$isunknown(trace_ready[q]))
      else fail($sformatf("link %0d ready unknown", q));
  end

  // slave outputs after reset, and no new address while clk is in reset
  assert property (@(posedge aclk) reset_seen && aresetn |-> !$isunknown({awready, wready, arready, bvalid, rvalid}))
    else fail("handshake output of the slave unknown");

  // tdo and tdo_en change only on the falling edge of tck
  always @(tdo or tdo_en) begin
    if (reset_seen && trst_n && tck === 1'b1)
      fail("tdo changed while tck is high");
  end

  // macro activity, read from the models' own packages at the rising edge
  // after the one at which it happened
  longint  macro_writes [LINKS];
  realtime last_write_time [LINKS];
  logic [6:0] last_record_row [LINKS];
  int      last_record_bank [LINKS];

  initial begin
    foreach (macro_writes[n]) begin
      macro_writes[n] = 0;
      last_write_time[n] = 0.0;
      last_record_row[n] = '0;
      last_record_bank[n] = -1;
    end
  end

  // the runs that need the monitors switch them on, so the others stay fast
  logic    watch_on = 1'b0;
  realtime watched_time = 0.0;

  always @(posedge clk) begin
    if (watch_on && watched_time > 0.0)
      for (int n = 0; n < LINKS; n++) begin
        for (int b = 0; b < 8; b++)
          if (fakeram_256x128_watch::op_time[n][b] == watched_time) begin
            if (fakeram_256x128_watch::op_write[n][b]) begin
              macro_writes[n]++;
              last_write_time[n] = watched_time;
            end
            stack_port_operation(n, b, fakeram_256x128_watch::op_write[n][b],
                                 fakeram_256x128_watch::op_address[n][b], fakeram_256x128_watch::op_data[n][b]);
          end
        for (int b = 0; b < 16; b++)
          if (fakeregfile_128x64_watch::write_time[n][b] == watched_time) begin
            macro_writes[n]++;
            last_write_time[n] = watched_time;
            last_record_row[n] = fakeregfile_128x64_watch::write_row[n][b];
            last_record_bank[n] = b;
          end
      end
    watched_time = rise_time;
  end

  // stack bank states, told from the port of each bank
  longint stack_port_reads = 0;
  longint stack_port_writes = 0;
  longint spill_pairs = 0;
  longint repeated_fills = 0;
  realtime previous_write_time [LINKS][8];
  logic    previous_write_core [LINKS][8];
  logic    row_read_last [LINKS][8][256];

  initial begin
    for (int n = 0; n < LINKS; n++)
      for (int b = 0; b < 8; b++) begin
        previous_write_time[n][b] = -1.0;
        previous_write_core[n][b] = 1'b0;
        foreach (row_read_last[n][b][r])
          row_read_last[n][b][r] = 1'b0;
      end
  end

  function automatic int edges_since(input realtime earlier);
    return int'((watched_time - earlier) * 1000.0 / real'(clk_period_ps));
  endfunction

  // a drain of each core at consecutive edges means both cores spilled in
  // consecutive cycles, and a row read twice with no write between means
  // that a push dropped the landing of the first read
  function automatic void stack_port_operation(input int n, input int b, input logic write,
                                               input logic [7:0] address, input logic [127:0] data);
    if (write) begin
      stack_port_writes++;
      if (previous_write_time[n][b] >= 0.0 && previous_write_core[n][b] != address[7]
          && edges_since(previous_write_time[n][b]) == 1)
        spill_pairs++;

      previous_write_time[n][b] = watched_time;
      previous_write_core[n][b] = address[7];
      row_read_last[n][b][address] = 1'b0;
      frame_drained(n, 2 * b + int'(address[7]), data[65:18]);
    end else begin
      stack_port_reads++;
      if (row_read_last[n][b][address])
        repeated_fills++;
      row_read_last[n][b][address] = 1'b1;
    end
  endfunction

  // a frame five or more below the top has left the cache, so when it is
  // popped and was never drained into its bank it came back from the spill
  // buffer; frames are told apart by their entry stamps (bits 65:18 of a
  // stack bank row), which rise on every link
  typedef struct {
    logic deep;
    logic drained;
    logic popped;
  } frame_life_t;

  frame_life_t frame_life [logic [53:0]];
  logic [47:0] live_stamp [LINKS][CORES][DEPTH];
  int          popped_site_at_accept [LINKS];

  function automatic logic [53:0] frame_key(input int q, input int core, input logic [47:0] stamp);
    return {2'(q), 4'(core), stamp};
  endfunction

  function automatic void frame_drained(input int n, input int core, input logic [47:0] stamp);
    if (frame_life.exists(frame_key(n, core, stamp)))
      frame_life[frame_key(n, core, stamp)].drained = 1'b1;
  endfunction

  function automatic int buffer_fills();
    int count;
    count = 0;
    foreach (frame_life[key])
      if (frame_life[key].deep && frame_life[key].popped && !frame_life[key].drained)
        count++;
    return count;
  endfunction

  // called at acceptance, before the reference takes the event
  function automatic void frame_event(input int q, input logic [159:0] word);
    int core;
    int depth;
    popped_site_at_accept[q] = -1;
    core = int'(word[6:3]);
    depth = model.depth[q][core];
    if (word[2] || model.overflow_depth[q][core] != 0)
      return;
    if (!word[0]) begin
      if (depth == DEPTH)
        return;
      live_stamp[q][core][depth] = word[63:16];
      frame_life[frame_key(q, core, word[63:16])] = '{1'b0, 1'b0, 1'b0};
      if (depth >= 4)
        frame_life[frame_key(q, core, live_stamp[q][core][depth - 4])].deep = 1'b1;
    end else if (depth > 0) begin
      frame_life[frame_key(q, core, live_stamp[q][core][depth - 1])].popped = 1'b1;
      popped_site_at_accept[q] = int'(model.frame_site[q][core][depth - 1]);
    end
  endfunction

  function automatic int traffic_ahead(input int q);
    return traffic.queue[q].size() + int'(link_presented[q]);
  endfunction

  // watchdog
  initial begin
    longint limit_ns;
    limit_ns = 400000;
    void'($value$plusargs("timeout_ns=%d", limit_ns));
    #(limit_ns * 1ns);
    $display("ERROR watchdog after %0d ns at cycle %0d", limit_ns, cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // resets, each held for its minimum length; they change a little after a
  // clock edge, never in its time step
  localparam realtime SKEW = 0.1;
  longint release_cycle = 0;

  task automatic pulse_rst_n(input int length);
    @(posedge clk);
    #(SKEW);
    rst_n = 1'b0;
    links_may_accept = 1'b0;
    repeat (length)
      @(posedge clk);
    release_cycle = cycle;
    #(SKEW);
    rst_n = 1'b1;
    model.note_touched();
    model.engine_reset();
  endtask

  task automatic pulse_aresetn(input int length);
    @(posedge aclk);
    #(SKEW);
    aresetn = 1'b0;
    repeat (length)
      @(posedge aclk);
    #(SKEW);
    aresetn = 1'b1;
  endtask

  task automatic pulse_trst_n(input int length);
    @(negedge tck);
    trst_n = 1'b0;
    repeat (length)
      @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
  endtask

  initial begin
    fork
      begin
        repeat (16)
          @(posedge clk);
        #(SKEW);
        rst_n = 1'b1;
      end
      begin
        repeat (8)
          @(posedge aclk);
        #(SKEW);
        aresetn = 1'b1;
      end
      begin
        repeat (2)
          @(posedge tck);
        @(negedge tck);
        trst_n = 1'b1;
      end
    join
    reset_seen = 1'b1;
  end

  // register accesses are served by one process, so that their checks and
  // the reference's updates stand once in the compiled bench
  logic        access_write = 1'b0;
  logic [19:0] access_address = 20'd0;
  logic [31:0] access_data = 32'd0;
  logic [31:0] access_mask = 32'd0;
  int          access_expected = 0;
  logic [31:0] access_result = 32'd0;
  int          access_response = 0;
  int          access_requests = 0;
  int          access_served = 0;

  initial begin
    forever begin
      wait (access_requests != access_served);
      if (access_write) begin
        if (access_address == REG_COMMAND && access_data == CMD_UNFREEZE)
          links_may_accept = 1'b1;
        u_axi.write(access_address, access_data, access_response);
        if (access_response != access_expected)
          fail($sformatf("write %05h <= %08h response %0d, expected %0d", access_address, access_data,
                         access_response, access_expected));
        if (access_response == RESP_OKAY)
          model.write_register(access_address, access_data);
        if (access_address == REG_COMMAND)
          command_effect(access_data, access_response);
      end else begin
        u_axi.read(access_address, access_result, access_response);
        if (access_response != access_expected)
          fail($sformatf("read %05h response %0d, expected %0d", access_address, access_response, access_expected));
        else if ((access_result & access_mask) != (access_data & access_mask))
          fail($sformatf("read %05h = %08h, expected %08h under mask %08h", access_address, access_result,
                         access_data, access_mask));
      end
      access_served++;
    end
  end

  function automatic void command_effect(input logic [31:0] code, input int response);
    if (code == CMD_UNFREEZE && response != RESP_OKAY)
      links_may_accept = 1'b0;
    if (code == CMD_FREEZE && response == RESP_OKAY)
      links_may_accept = 1'b0;
    if (response != RESP_OKAY)
      return;
    if (code == CMD_RECORD_CLEAR)
      model.record_clear();
    if (code == CMD_STACK_CLEAR)
      model.stack_clear();
    if (code == CMD_BIST_START)
      model.bist();
  endfunction

  task automatic reg_access(input logic write, input logic [19:0] address, input logic [31:0] data,
                            input logic [31:0] mask, input int expected);
    access_write = write;
    access_address = address;
    access_data = data;
    access_mask = mask;
    access_expected = expected;
    access_requests++;
    wait (access_requests == access_served);
  endtask

  task automatic reg_write(input logic [19:0] address, input logic [31:0] data, input int expected);
    reg_access(1'b1, address, data, 32'd0, expected);
  endtask

  task automatic reg_read(input logic [19:0] address, output logic [31:0] data, input int expected);
    reg_access(1'b0, address, 32'd0, 32'd0, expected);
    data = access_result;
  endtask

  task automatic reg_expect(input logic [19:0] address, input logic [31:0] mask, input logic [31:0] value);
    reg_access(1'b0, address, value, mask, RESP_OKAY);
  endtask

  task automatic command(input logic [31:0] code, input int expected);
    reg_access(1'b1, REG_COMMAND, code, 32'd0, expected);
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status, RESP_OKAY);
  endtask

  task automatic wait_not_busy(output logic [31:0] status);
    int polls;
    polls = 0;
    read_status(status);
    while (status[STATUS_BUSY] && polls < 2000) begin
      read_status(status);
      polls++;
    end
    if (status[STATUS_BUSY])
      fail("busy did not fall");
  endtask

  task automatic wait_frozen(output logic [31:0] status);
    int polls;
    polls = 0;
    read_status(status);
    while ((!status[STATUS_FROZEN] || status[STATUS_BUSY]) && polls < 2000) begin
      read_status(status);
      polls++;
    end
    if (!status[STATUS_FROZEN] || status[STATUS_BUSY])
      fail("frozen did not rise");
  endtask

  // table loads write what differs from the design's content
  task automatic load_table(cgp_tb_table image, input logic full);
    for (int g = 0; g < GROUPS; g++)
      if (full || model.group_entry[g] != image.group_entry[g])
        reg_write(REG_GROUP + 20'(4 * g), 32'(image.group_entry[g]), RESP_OKAY);
    for (int e = 0; e < SLOTS; e++)
      if (full || model.slot_entry[e] != image.slot_entry[e]) begin
        reg_write(REG_ENTRY + 20'(8 * e), image.slot_entry[e][31:0], RESP_OKAY);
        reg_write(REG_ENTRY + 20'(8 * e + 4), image.slot_entry[e][63:32], RESP_OKAY);
      end
  endtask

  task automatic check_table(input int samples);
    logic [31:0] data;
    for (int g = 0; g < GROUPS; g++) begin
      reg_read(REG_GROUP + 20'(4 * g), data, RESP_OKAY);
      if (data[12:0] != model.group_entry[g])
        fail($sformatf("GROUP%0d = %04h, expected %04h", g, data[12:0], model.group_entry[g]));
    end
    for (int i = 0; i < samples; i++) begin
      int e;
      logic [63:0] entry;
      e = rng.below(SLOTS);
      reg_read(REG_ENTRY + 20'(8 * e), entry[31:0], RESP_OKAY);
      reg_read(REG_ENTRY + 20'(8 * e + 4), entry[63:32], RESP_OKAY);
      if (entry[58:0] != model.slot_entry[e][58:0])
        fail($sformatf("ENTRY%0d = %016h, expected %016h", e, entry, model.slot_entry[e]));
    end
  endtask

  // after rst_n the stacks must already be empty, so the stack clear can be left out
  task automatic bring_up(cgp_tb_table image, input logic clear_stacks = 1'b1);
    logic [31:0] status;
    wait_not_busy(status);
    if (!status[STATUS_FROZEN])
      fail("engine not frozen before the table load");
    expect_no_bist_result();
    load_table(image, 1'b0);
    command(CMD_RECORD_CLEAR, RESP_OKAY);
    wait_not_busy(status);
    if (clear_stacks) begin
      command(CMD_STACK_CLEAR, RESP_OKAY);
      wait_not_busy(status);
    end
    command(CMD_UNFREEZE, RESP_OKAY);
  endtask

  // scoreboard: counters and every record the traffic touched
  task automatic check_counters();
    for (int n = 0; n < LINKS; n++) begin
      reg_expect(REG_RESERVED_COUNT + 20'(4 * n), MAX32, model.reserved_count[n]);
      reg_expect(REG_UNDERFLOW_COUNT + 20'(4 * n), MAX32, model.underflow_count[n]);
      reg_expect(REG_OVERFLOW_COUNT + 20'(4 * n), MAX32, model.overflow_count[n]);
      reg_expect(REG_MISMATCH_COUNT + 20'(4 * n), MAX32, model.mismatch_count[n]);
    end
  endtask

  task automatic check_function(input int n, input int f, input logic count_only);
    logic [31:0] data;
    for (int w = 0; w < 6; w++) begin
      if (count_only && w > 0)
        break;
      reg_read(func_address(n, f, w), data, RESP_OKAY);
      if (data != model.func_word(n, f, w))
        fail($sformatf("FUNC<%0d,%0d> word %0d = %08h, expected %08h", n, f, w, data, model.func_word(n, f, w)));
    end
  endtask

  task automatic check_site(input int n, input int s, input logic count_only);
    logic [31:0] data;
    logic [31:0] expected;
    for (int w = 0; w < 2; w++) begin
      if (count_only && w > 0)
        break;
      reg_read(site_address(n, s, w), data, RESP_OKAY);
      expected = model.site_word(n, s, w);
      if (count_only) begin
        data[31:24] = 8'd0;
        expected[31:24] = 8'd0;
      end
      if (data != expected)
        fail($sformatf("SITE<%0d,%0d> word %0d = %08h, expected %08h", n, s, w, data, expected));
    end
  endtask

  task automatic check_engine(input logic count_only);
    if (!model.records_defined) begin
      fail("records checked before a record clear");
      return;
    end
    check_counters();
    model.note_touched();
    for (int n = 0; n < LINKS; n++) begin
      for (int i = 0; i < IDS; i++) begin
        if (i == 0 || model.func_seen[n][i])
          check_function(n, i, count_only && i != 0);
        if (i == 0 || model.site_seen[n][i])
          check_site(n, i, count_only && i != 0);
      end
      check_function(n, 1 + rng.below(IDS - 1), 1'b0);
      check_site(n, 1 + rng.below(IDS - 1), 1'b0);
    end
  endtask

  task automatic freeze_and_check(input logic count_only);
    logic [31:0] status;
    wait_links_drained();
    command(CMD_FREEZE, RESP_OKAY);
    wait_frozen(status);
    check_engine(count_only);
  endtask

  // traffic
  task automatic wait_links_drained();
    int idle;
    idle = 0;
    while (idle < 2) begin
      @(posedge clk);
      if (traffic.pending() == 0
          && !link_presented[0] && !link_presented[1] && !link_presented[2] && !link_presented[3])
        idle++;
      else
        idle = 0;
    end
  endtask

  function automatic void reset_counts();
    for (int q = 0; q < LINKS; q++) begin
      accepted[q] = 0;
      window_count[q] = 0;
    end
    first_accept_cycle = -1;
    last_accept_cycle = -1;
    window_start = -1;
    window_armed = 1'b0;
  endfunction

  // a key whose slot under selector 0 and displacement 0 falls in one bank
  logic slot_taken [SLOTS];

  initial begin
    foreach (slot_taken[i])
      slot_taken[i] = 1'b0;
  end

  function automatic logic [47:0] pick_address(input logic kind, input int bank);
    logic [47:0] address;
    logic [10:0] slot;
    forever begin
      address = {4'h4, 44'(rng.next())};
      address[1:0] = 2'b00;
      slot = base_slot(2'd0, make_key(kind, address));
      if (int'(slot[2:0]) == bank && !slot_taken[slot]) begin
        slot_taken[slot] = 1'b1;
        return address;
      end
    end
  endfunction

  function automatic logic [47:0] random_address();
    logic [47:0] address;
    address = {4'h4, 44'(rng.next())};
    address[1:0] = 2'b00;
    return address;
  endfunction

  `include "cgp_tb_tests.svh"

  // each test in its own process, which keeps the compiled processes small;
  // every process waits for test_started to fall again, so that +then can
  // start a second test
  logic test_started = 1'b0;
  logic test_finished = 1'b0;

  initial forever begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name == "random") begin
      test_random();
      test_finished = 1'b1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name == "stacks") begin
      test_stacks();
      test_finished = 1'b1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name == "tables") begin
      test_tables();
      test_finished = 1'b1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name == "freeze") begin
      test_freeze();
      test_finished = 1'b1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name == "interlock") begin
      test_interlock();
      test_finished = 1'b1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name == "axi_turns") begin
      test_axi_turns();
      test_finished = 1'b1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name == "resets") begin
      test_resets();
      test_finished = 1'b1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name == "resets_random") begin
      test_resets_random();
      test_finished = 1'b1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name == "bist_axi") begin
      test_bist_axi();
      test_finished = 1'b1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name == "bist_tap") begin
      test_bist_tap();
      test_finished = 1'b1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name == "bist_tap_parked") begin
      test_bist_tap_parked();
      test_finished = 1'b1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name == "bist_tap_reset") begin
      test_bist_tap_reset();
      test_finished = 1'b1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name == "bist_fault") begin
      test_bist_fault();
      test_finished = 1'b1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name == "latency") begin
      test_latency();
      test_finished = 1'b1;
    end
    wait (!test_started);
  end

  initial forever begin
    wait (test_started);
    if (test_name == "pipeline") begin
      test_pipeline();
      test_finished = 1'b1;
    end
    wait (!test_started);
  end

  string next_test = "";

  task automatic run_test();
    $display("test %s seed %0d clk period %0d ps", test_name, seed, clk_period_ps);
    test_finished = 1'b0;
    test_started = 1'b1;
    if (!(test_name inside {"workload", "random", "stacks", "tables", "freeze", "interlock", "axi_turns", "resets",
                            "resets_random", "bist_axi", "bist_tap", "bist_tap_parked", "bist_tap_reset",
                            "bist_fault", "pipeline", "latency"})) begin
      fail($sformatf("unknown test %s", test_name));
      test_finished = 1'b1;
    end
    wait (test_finished);
    repeat (20)
      @(posedge clk);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", next_test));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    traffic.random = rng;
    wait (reset_seen);
    run_test();

    // the second test starts from all three resets at their minimum length,
    // as a run does, and runs whether or not the first one passed
    if (next_test != "") begin
      $display("test %s ended at cycle %0d with %0d errors", test_name, cycle,
               errors + u_axi.protocol_errors + u_tap.protocol_errors);
      test_started = 1'b0;
      fork
        pulse_rst_n(16);
        pulse_aresetn(8);
        pulse_trst_n(2);
      join
      test_name = next_test;
      run_test();
    end
    errors += u_axi.protocol_errors + u_tap.protocol_errors;
    $display("cycles %0d, axi writes %0d reads %0d, events %0d %0d %0d %0d", cycle, u_axi.writes, u_axi.reads,
             model.events[0], model.events[1], model.events[2], model.events[3]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
