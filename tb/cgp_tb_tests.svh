  logic [47:0] data_functions [$];
  logic [47:0] data_sites [$];

  // tap access
  task automatic tap_load_ir(input logic [3:0] instruction);
    logic [3:0] captured;
    u_tap.shift_ir(instruction, captured);
    if (captured != 4'b0001)
      fail($sformatf("instruction register captured %04b", captured));
  endtask

  task automatic tap_status(output logic [15:0] status);
    logic [63:0] data_out;
    tap_load_ir(IR_BIST_STATUS);
    u_tap.shift_dr(16, 64'd0, data_out);
    status = data_out[15:0];
  endtask

  task automatic tap_bist_start();
    logic [63:0] data_out;
    tap_load_ir(IR_BIST_START);
    u_tap.shift_dr(1, 64'd1, data_out);
  endtask

  task automatic tap_expect_idcode();
    logic [63:0] data_out;
    u_tap.shift_dr(32, 64'd0, data_out);
    if (data_out[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE %08h", data_out[31:0]));
  endtask

  task automatic expect_engine_reset_status();
    logic [31:0] status;
    read_status(status);
    if (!status[STATUS_FROZEN] || status[STATUS_BIST_DONE] || status[STATUS_BIST_FAIL])
      fail($sformatf("STATUS %08h after rst_n", status));
    expect_no_bist_result();
  endtask

  // small tables with every key in a chosen bank
  logic [47:0] bank_functions [LINKS][4];
  logic [47:0] bank_sites [LINKS][4];

  function automatic cgp_tb_table banked_table(input int function_bank_base, input int site_bank_base,
                                               input int bank_step);
    cgp_tb_table image;
    image = new();
    foreach (slot_taken[i])
      slot_taken[i] = 1'b0;
    for (int q = 0; q < LINKS; q++)
      for (int i = 0; i < 4; i++) begin
        bank_functions[q][i] = pick_address(1'b0, function_bank_base + bank_step * q);
        bank_sites[q][i] = pick_address(1'b1, site_bank_base + bank_step * q);
        image.add(1'b0, bank_functions[q][i], 9'(1 + 4 * q + i));
        image.add(1'b1, bank_sites[q][i], 9'(1 + 4 * q + i));
      end
    image.load();
    return image;
  endfunction

  // in each round every core nests 8, 10 or 12 frames deep, loops over leaf
  // calls one frame further down and unwinds, so each push beyond the fourth
  // frame spills and each pop above it refills; the cores take turns, one
  // event each, so that every refill lands before the next return of its core
  task automatic add_nested_rounds(input int q, input int events, input logic [47:0] functions [4],
                                   input logic [47:0] sites [4]);
    // events of one core a round
    localparam int STEPS = 30;
    logic exception [CORES][DEPTH];
    int count;
    int round;
    int nest;
    count = 0;
    round = 0;
    while (count < events) begin
      nest = 8 + 2 * (round % 3);

      // calls down to the nest depth
      for (int level = 0; level < nest; level++)
        for (int c = 0; c < CORES; c++) begin
          exception[c][level] = ((level + c + round) % 8 == 7);
          traffic.add(q, exception[c][level] ? KIND_EXC_ENTRY : KIND_CALL, c, functions[(round + level) % 4],
                      sites[(level + c) % 4], 6);
        end

      // leaf loop
      for (int i = 0; i < STEPS / 2 - nest; i++) begin
        for (int c = 0; c < CORES; c++) begin
          exception[c][nest] = ((i + c + round) % 8 == 3);
          traffic.add(q, exception[c][nest] ? KIND_EXC_ENTRY : KIND_CALL, c, functions[(round + nest + i) % 4],
                      sites[(i + c + 1) % 4], 6);
        end
        for (int c = 0; c < CORES; c++)
          traffic.add(q, exception[c][nest] ? KIND_EXC_RETURN : KIND_RETURN, c, 48'd0, 48'd0, 6);
      end

      // returns up to depth 0
      for (int level = nest - 1; level >= 0; level--)
        for (int c = 0; c < CORES; c++)
          traffic.add(q, exception[c][level] ? KIND_EXC_RETURN : KIND_RETURN, c, 48'd0, 48'd0, 6);

      count += STEPS * CORES;
      round++;
    end
  endtask

  task automatic test_workload();
    cgp_tb_table image;
    int events;
    longint total;
    longint rate;
    events = 2400;
    void'($value$plusargs("events=%d", events));
    image = banked_table(0, 1, 2);
    if (image.left_out != 0)
      fail("workload keys not placed");
    bring_up(image);

    reset_counts();
    window_length = longint'(events - 400);
    window_armed = 1'b1;
    for (int q = 0; q < LINKS; q++)
      add_nested_rounds(q, events, bank_functions[q], bank_sites[q]);
    wait_links_drained();

    total = 0;
    for (int q = 0; q < LINKS; q++) begin
      $display("link %0d accepted %0d in %0d cycles", q, window_count[q], window_length);
      total += window_count[q];
    end
    rate = total * 1000 / window_length;
    $display("FIGURE events_per_kcycle %0d", rate);
    if (rate < 3960)
      fail($sformatf("workload rate %0d events per 1000 cycles", rate));
    freeze_and_check(1'b0);
  endtask

  // random keys, kinds, cores and stamp gaps
  task automatic add_random_traffic(input int q, input int events, input logic [47:0] functions [$],
                                    input logic [47:0] sites [$]);
    for (int i = 0; i < events; i++) begin
      int choice;
      int core;
      choice = rng.below(100);
      core = rng.below(CORES);
      if (rng.below(100) == 0)
        traffic.stamp[q] = traffic.stamp[q] + 48'(rng.next());
      if (choice < 4)
        traffic.add(q, 3'(4 + rng.below(4)), core, 48'(rng.next()), 48'(rng.next()), 40);
      else if (choice < 50)
        traffic.add(q, rng.below(5) == 0 ? KIND_EXC_ENTRY : KIND_CALL, core,
                  functions[rng.below(functions.size())], sites[rng.below(sites.size())], 40);
      else
        traffic.add(q, rng.below(5) == 0 ? KIND_EXC_RETURN : KIND_RETURN, core, 48'd0, 48'd0, 40);
    end
  endtask

  task automatic random_key_table(output cgp_tb_table image, output logic [47:0] functions [$],
                                  output logic [47:0] sites [$], input int loaded, input int missing);
    image = new();
    functions.delete();
    sites.delete();
    for (int i = 0; i < loaded + missing; i++) begin
      functions.push_back(random_address());
      sites.push_back(random_address());
      if (i < loaded) begin
        image.add(1'b0, functions[i], 9'(1 + rng.below(IDS - 1)));
        image.add(1'b1, sites[i], 9'(1 + rng.below(IDS - 1)));
      end
    end
    image.load();
  endtask

  // another address of the same group and base slot under one selector;
  // the hashes are linear, so the difference is a random vector of the null
  // space of the group masks and the selector's base masks
  function automatic logic [47:0] colliding_address(input logic [47:0] address, input logic [1:0] selector);
    logic [SLOT_BITS*KEY_BITS-1:0] masks;
    logic [47:0] rows [GROUP_BITS + SLOT_BITS];
    int pivot [GROUP_BITS + SLOT_BITS];
    int count;
    logic [47:0] delta;
    case (selector)
      2'd0: masks = BASE0_MASKS;
      2'd1: masks = BASE1_MASKS;
      2'd2: masks = BASE2_MASKS;
      default: masks = BASE3_MASKS;
    endcase
    for (int j = 0; j < GROUP_BITS; j++)
      rows[j] = GROUP_MASKS[j*KEY_BITS +: 48];
    for (int j = 0; j < SLOT_BITS; j++)
      rows[GROUP_BITS + j] = masks[j*KEY_BITS +: 48];

    // reduced row echelon form over GF(2)
    count = 0;
    for (int column = 0; column < 48 && count < GROUP_BITS + SLOT_BITS; column++) begin
      int found;
      logic [47:0] row;
      found = -1;
      for (int r = count; r < GROUP_BITS + SLOT_BITS; r++)
        if (found < 0 && rows[r][column])
          found = r;
      if (found < 0)
        continue;
      row = rows[found];
      rows[found] = rows[count];
      rows[count] = row;
      for (int r = 0; r < GROUP_BITS + SLOT_BITS; r++)
        if (r != count && rows[r][column])
          rows[r] = rows[r] ^ rows[count];
      pivot[count] = column;
      count++;
    end

    // random free bits, and each pivot bit from its row
    do begin
      delta = 48'(rng.next());
      for (int r = 0; r < count; r++)
        delta[pivot[r]] = 1'b0;
      for (int r = 0; r < count; r++)
        delta[pivot[r]] = ^(rows[r] & delta);
    end while (delta == 48'd0);
    return address ^ delta;
  endfunction

  // a group of n + 1 keys whose first key shares its slot with another key
  // under each selector below n, so that only selector n can place it
  task automatic add_selector_group(cgp_tb_table image, input logic kind, input int selector,
                                    input logic [47:0] first, inout logic [47:0] addresses [$]);
    image.add(kind, first, 9'(1 + rng.below(IDS - 1)));
    addresses.push_back(first);
    for (int s = 0; s < selector; s++) begin
      logic [47:0] other;
      other = colliding_address(first, 2'(s));
      if (group_index(make_key(kind, other)) != group_index(make_key(kind, first))
          || base_slot(2'(s), make_key(kind, other)) != base_slot(2'(s), make_key(kind, first)))
        fail("colliding key not in the group and slot of its partner");
      image.add(kind, other, 9'(1 + rng.below(IDS - 1)));
      addresses.push_back(other);
    end
  endtask

  task automatic test_random();
    cgp_tb_table image;
    logic [47:0] functions [$];
    logic [47:0] sites [$];
    logic [47:0] leaders [$];
    int events;
    longint total;
    longint rate;
    events = 1200;
    void'($value$plusargs("events=%d", events));
    random_key_table(image, functions, sites, 24, 6);
    for (int selector = 1; selector < 4; selector++) begin
      leaders.push_back(random_address());
      add_selector_group(image, 1'b0, selector, leaders[$], functions);
    end
    for (int selector = 1; selector < 4; selector++) begin
      leaders.push_back(random_address());
      add_selector_group(image, 1'b1, selector, leaders[$], sites);
    end
    image.load();
    foreach (leaders[i])
      $display("group of %0d keys placed with selector %0d", i % 3 + 2,
               image.group_entry[group_index(make_key(1'(i / 3), leaders[i]))][12:11]);
    bring_up(image);

    reset_counts();
    for (int q = 0; q < LINKS; q++)
      add_random_traffic(q, events, functions, sites);
    wait_links_drained();
    total = accepted[0] + accepted[1] + accepted[2] + accepted[3];
    rate = total * 1000 / (last_accept_cycle - first_accept_cycle + 1);
    $display("FIGURE random_events_per_kcycle %0d", rate);
    freeze_and_check(1'b0);
  endtask

  task automatic test_stacks();
    cgp_tb_table image;
    logic [47:0] functions [$];
    logic [47:0] sites [$];
    logic [47:0] stamp;
    random_key_table(image, functions, sites, 6, 2);
    bring_up(image);

    // deep stack with overflow, matching dropped returns and underflow
    for (int i = 0; i < 140; i++)
      traffic.add(0, i % 5 == 4 ? KIND_EXC_ENTRY : KIND_CALL, 3, functions[i % 8], sites[(i / 3) % 8], 30);
    for (int i = 0; i < 145; i++)
      traffic.add(0, i % 7 == 6 ? KIND_EXC_RETURN : KIND_RETURN, 3, 48'd0, 48'd0, 30);
    for (int i = 0; i < 3; i++)
      traffic.add(0, KIND_RETURN, 4, 48'd0, 48'd0, 3);

    // child total beyond 48 bits, stamp wrap and exclusive clamped at zero
    traffic.add_at(1, KIND_CALL, 0, 48'd0, functions[0], sites[0]);
    traffic.add_at(1, KIND_CALL, 0, 48'd1, functions[1], sites[1]);
    traffic.add_at(1, KIND_RETURN, 0, 48'h8000_0000_0000, 48'd0, 48'd0);
    traffic.add_at(1, KIND_CALL, 0, 48'h8000_0000_0001, functions[1], sites[1]);
    traffic.add_at(1, KIND_RETURN, 0, 48'hffff_ffff_fffe, 48'd0, 48'd0);
    traffic.add_at(1, KIND_CALL, 0, 48'hffff_ffff_ffff, functions[1], sites[2]);
    traffic.add_at(1, KIND_RETURN, 0, 48'h7fff_ffff_fffe, 48'd0, 48'd0);
    traffic.add_at(1, KIND_RETURN, 0, 48'h8000_0000_0000, 48'd0, 48'd0);

    // durations of 2^48 - 1 saturate every sum, and min and max at 32 bits
    stamp = 48'h1234_5678_9abc;
    for (int i = 0; i < 3; i++) begin
      traffic.add_at(1, KIND_CALL, 1, stamp, functions[2], sites[3]);
      traffic.add_at(1, KIND_RETURN, 1, stamp - 48'd1, 48'd0, 48'd0);
      stamp = stamp + 48'd1000;
    end
    traffic.add_at(1, KIND_CALL, 2, 48'd100, functions[3], sites[4]);
    traffic.add_at(1, KIND_RETURN, 2, 48'd107, 48'd0, 48'd0);
    traffic.add_at(1, KIND_CALL, 2, 48'd200, functions[3], sites[4]);
    traffic.add_at(1, KIND_RETURN, 2, 48'h0001_0000_00c8, 48'd0, 48'd0);
    traffic.add_at(1, KIND_CALL, 2, 48'h0001_0000_0100, functions[3], sites[4]);
    traffic.add_at(1, KIND_RETURN, 2, 48'h0001_0000_0103, 48'd0, 48'd0);

    // exception frames, kind mismatches both ways and reserved kinds
    traffic.stamp[2] = 48'hffff_ffff_ff00;
    for (int i = 0; i < 40; i++) begin
      int core;
      core = i % 4;
      traffic.add(2, KIND_EXC_ENTRY, core, functions[i % 8], sites[i % 8], 50);
      traffic.add(2, 3'(4 + i % 4), core, 48'(rng.next()), 48'(rng.next()), 5);
      traffic.add(2, KIND_CALL, core, functions[(i + 1) % 8], sites[(i + 2) % 8], 50);
      traffic.add(2, i % 3 == 0 ? KIND_EXC_RETURN : KIND_RETURN, core, 48'd0, 48'd0, 50);
      traffic.add(2, i % 2 == 0 ? KIND_EXC_RETURN : KIND_RETURN, core, 48'd0, 48'd0, 50);
    end

    // two cores of one stack bank, interleaved past the frame cache
    for (int i = 0; i < 60; i++) begin
      traffic.add(3, KIND_CALL, 6, functions[i % 8], sites[(i + 1) % 8], 20);
      traffic.add(3, KIND_CALL, 7, functions[(i + 3) % 8], sites[i % 8], 20);
    end
    for (int i = 0; i < 200; i++) begin
      int core;
      core = 6 + rng.below(2);
      if (rng.below(2) == 0)
        traffic.add(3, KIND_CALL, core, functions[rng.below(8)], sites[rng.below(8)], 20);
      else
        traffic.add(3, KIND_RETURN, core, 48'd0, 48'd0, 20);
    end
    for (int i = 0; i < 70; i++) begin
      traffic.add(3, KIND_RETURN, 7, 48'd0, 48'd0, 20);
      traffic.add(3, KIND_RETURN, 6, 48'd0, 48'd0, 20);
    end
    freeze_and_check(1'b0);

    // a stack clear empties the stacks and the overflow depths
    command(CMD_UNFREEZE, RESP_OKAY);
    for (int i = 0; i < 133; i++)
      traffic.add(0, KIND_CALL, 9, functions[i % 8], sites[i % 8], 3);
    for (int i = 0; i < 6; i++)
      traffic.add(1, KIND_CALL, 9, functions[i % 8], sites[i % 8], 3);
    freeze_and_check(1'b0);
    command(CMD_STACK_CLEAR, RESP_OKAY);
    begin
      logic [31:0] status;
      wait_not_busy(status);
    end
    command(CMD_UNFREEZE, RESP_OKAY);
    for (int i = 0; i < 4; i++) begin
      traffic.add(0, KIND_RETURN, 9, 48'd0, 48'd0, 3);
      traffic.add(1, KIND_RETURN, 9, 48'd0, 48'd0, 3);
    end
    traffic.add(0, KIND_CALL, 9, functions[1], sites[1], 3);
    traffic.add(0, KIND_RETURN, 9, 48'd0, 48'd0, 3);
    freeze_and_check(1'b0);

    // every core of every link around the frame cache, then every counter
    // of every partition past 1,024
    command(CMD_UNFREEZE, RESP_OKAY);
    for (int q = 0; q < LINKS; q++)
      add_deep_cores(q, 1600, functions, sites);
    freeze_and_check(1'b0);
    command(CMD_UNFREEZE, RESP_OKAY);
    for (int q = 0; q < LINKS; q++) begin
      add_counter_traffic(q, 15, 1100, functions, sites);
      for (int c = 0; c < CORES - 1; c++) begin
        for (int i = 0; i < 130; i++)
          traffic.add(q, KIND_CALL, c, functions[i % 8], sites[(i + c) % 8], 1);
        for (int i = 0; i < 130; i++)
          traffic.add(q, KIND_RETURN, c, 48'd0, 48'd0, 1);
      end
    end
    freeze_and_check(1'b0);

    // the last event before each freeze spills a frame into one stack bank
    for (int bank = 0; bank < 8; bank++) begin
      logic [31:0] status;
      command(CMD_UNFREEZE, RESP_OKAY);
      for (int q = 0; q < LINKS; q++)
        for (int i = 0; i < 6; i++)
          traffic.add(q, KIND_CALL, 2 * bank + q % 2, functions[i], sites[i], 2);
      wait_links_drained();
      command(CMD_FREEZE, RESP_OKAY);
      wait_frozen(status);
      command(CMD_UNFREEZE, RESP_OKAY);
      for (int q = 0; q < LINKS; q++)
        for (int i = 0; i < 6; i++)
          traffic.add(q, KIND_RETURN, 2 * bank + q % 2, 48'd0, 48'd0, 2);
      freeze_and_check(1'b1);
    end
  endtask

  // random pushes and pops over all cores, each kept between depth 0 and 12
  task automatic add_deep_cores(input int q, input int events, input logic [47:0] functions [$],
                                input logic [47:0] sites [$]);
    int depths [CORES];
    foreach (depths[c])
      depths[c] = 0;
    for (int i = 0; i < events; i++) begin
      int core;
      core = rng.below(CORES);
      if (depths[core] == 0 || (depths[core] < 12 && rng.below(100) < 55)) begin
        traffic.add(q, rng.below(6) == 0 ? KIND_EXC_ENTRY : KIND_CALL, core, functions[rng.below(functions.size())],
                    sites[rng.below(sites.size())], 1 + rng.below(4));
        depths[core]++;
      end else begin
        traffic.add(q, rng.below(6) == 0 ? KIND_EXC_RETURN : KIND_RETURN, core, 48'd0, 48'd0, 1 + rng.below(4));
        depths[core]--;
      end
    end
    foreach (depths[c])
      repeat (depths[c])
        traffic.add(q, KIND_RETURN, c, 48'd0, 48'd0, 2);
  endtask

  // count mismatches, underflows, reserved kinds and dropped pushes with
  // their returns on one core
  task automatic add_counter_traffic(input int q, input int core, input int count, input logic [47:0] functions [$],
                                     input logic [47:0] sites [$]);
    for (int i = 0; i < count; i++) begin
      traffic.add(q, KIND_EXC_ENTRY, core, functions[i % functions.size()], sites[i % sites.size()], 2);
      traffic.add(q, KIND_RETURN, core, 48'd0, 48'd0, 2);
    end
    for (int i = 0; i < count; i++) begin
      traffic.add(q, KIND_RETURN, core, 48'd0, 48'd0, 1);
      traffic.add(q, 3'(4 + i % 4), core, 48'(rng.next()), 48'(rng.next()), 1);
    end
    for (int i = 0; i < 128 + count; i++)
      traffic.add(q, KIND_CALL, core, functions[i % functions.size()], sites[(i + 1) % sites.size()], 1);
    for (int i = 0; i < 128 + count; i++)
      traffic.add(q, KIND_RETURN, core, 48'd0, 48'd0, 1);
  endtask

  task automatic test_tables();
    cgp_tb_table image;
    cgp_tb_table reload;
    logic [47:0] functions [$];
    logic [47:0] sites [$];
    logic [47:0] missing [$];
    logic        known [logic [48:0]];
    logic [31:0] status;
    int omitted;
    int order [$];

    image = new();
    for (int kind = 0; kind < 2; kind++)
      for (int i = 0; i < 511 + 24; i++) begin
        logic [47:0] address;
        do
          address = random_address();
        while (known.exists(make_key(1'(kind), address)));
        known[make_key(1'(kind), address)] = 1'b1;
        if (i >= 511)
          missing.push_back(address);
        else if (kind == 0) begin
          functions.push_back(address);
          image.add(1'b0, address, 9'(i + 1));
        end else begin
          sites.push_back(address);
          image.add(1'b1, address, 9'(i + 1));
        end
      end
    image.load();
    $display("loader placed %0d of %0d keys", image.key_address.size() - image.left_out, image.key_address.size());
    if (image.left_out != 0)
      $display("note: %0d keys left out by the loader look up as misses", image.left_out);

    wait_not_busy(status);
    load_table(image, 1'b0);
    check_table(48);
    command(CMD_RECORD_CLEAR, RESP_OKAY);
    wait_not_busy(status);
    command(CMD_STACK_CLEAR, RESP_OKAY);
    wait_not_busy(status);
    command(CMD_UNFREEZE, RESP_OKAY);

    // link q calls every function key i from site key 5i + q mod 511, so
    // every key of both kinds is looked up on every link
    for (int q = 0; q < LINKS; q++)
      for (int i = 0; i < 511; i += CORES) begin
        for (int c = 0; c < CORES; c++)
          if (i + c < 511)
            traffic.add(q, KIND_CALL, c, functions[i + c], sites[(5 * (i + c) + q) % 511], 9);
        for (int c = 0; c < CORES; c++)
          if (i + c < 511)
            traffic.add(q, KIND_RETURN, c, 48'd0, 48'd0, 9);
      end
    for (int i = 0; i < 24; i++) begin
      traffic.add(i % 4, KIND_CALL, 0, i % 2 == 0 ? missing[i] : functions[i], i % 3 == 0 ? sites[i] : missing[24 + i], 9);
      traffic.add(i % 4, KIND_RETURN, 0, 48'd0, 48'd0, 9);
    end
    freeze_and_check(1'b1);

    // reload after rst_n without one key, whose group keeps its entry
    omitted = -1;
    for (int i = 0; i < image.key_address.size() && omitted < 0; i++)
      if (image.key_kind[i] == 1'b0 && image.key_placed[i]) begin
        int group;
        int members;
        group = group_index(make_key(1'b0, image.key_address[i]));
        members = 0;
        foreach (image.key_address[k])
          if (image.key_placed[k] && group_index(make_key(image.key_kind[k], image.key_address[k])) == group)
            members++;
        if (members >= 2)
          omitted = i;
      end
    if (omitted < 0) begin
      fail("no group with two keys");
      return;
    end

    reload = new();
    foreach (image.key_address[k]) begin
      int group;
      group = group_index(make_key(image.key_kind[k], image.key_address[k]));
      if (image.key_placed[k] && k != omitted
          && (group == group_index(make_key(1'b0, image.key_address[omitted])) || rng.below(40) == 0)) begin
        reload.add(image.key_kind[k], image.key_address[k], image.key_id[k]);
        reload.group_entry[group] = image.group_entry[group];
        reload.slot_entry[image.key_slot[k]] = image.slot_entry[image.key_slot[k]];
        order.push_back(k);
      end
    end
    $display("reload keeps %0d keys without function key %0d", order.size(), omitted);

    pulse_rst_n(16);
    expect_engine_reset_status();
    wait_not_busy(status);
    check_counters();
    reg_expect(REG_GROUP + 20'(4 * group_index(make_key(1'b0, image.key_address[omitted]))), 32'h1fff, 32'd0);
    reg_expect(REG_ENTRY + 20'(8 * image.key_slot[omitted] + 4), 32'h07ff_ffff, 32'd0);
    load_table(reload, 1'b0);
    command(CMD_RECORD_CLEAR, RESP_OKAY);
    wait_not_busy(status);
    command(CMD_STACK_CLEAR, RESP_OKAY);
    wait_not_busy(status);
    command(CMD_UNFREEZE, RESP_OKAY);
    for (int r = 0; r < 3; r++) begin
      traffic.add(r, KIND_CALL, 1, image.key_address[omitted], sites[r], 5);
      traffic.add(r, KIND_RETURN, 1, 48'd0, 48'd0, 5);
    end
    foreach (order[i]) begin
      int k;
      k = order[i];
      traffic.add(i % 4, KIND_CALL, 2, image.key_kind[k] ? functions[i] : image.key_address[k],
                image.key_kind[k] ? image.key_address[k] : sites[i], 5);
      traffic.add(i % 4, KIND_RETURN, 2, 48'd0, 48'd0, 5);
    end
    freeze_and_check(1'b1);
    if (model.lookup(1'b0, image.key_address[omitted]) != 9'd0)
      fail("omitted key still in the reference table");
  endtask

  // freeze with every link's calls on one bank
  task automatic add_conflict_burst(input int q);
    for (int round = 0; round < 2; round++) begin
      for (int c = 0; c < CORES; c++)
        traffic.add(q, KIND_CALL, c, bank_functions[q][c % 2 + 2 * round], bank_sites[q][(c + 1) % 2 + 2 * round], 4);
      for (int c = 0; c < CORES; c++)
        traffic.add(q, KIND_CALL, c, bank_functions[q][c % 2], bank_sites[q][c % 2], 4);
      for (int c = 0; c < 2 * CORES; c++)
        traffic.add(q, KIND_RETURN, c % CORES, 48'd0, 48'd0, 4);
    end
  endtask

  task automatic freeze_timed();
    logic [31:0] status;
    longint granted_by;
    longint requested;
    longint seen;
    int polls;
    command(CMD_FREEZE, RESP_OKAY);
    requested = u_axi.address_cycle;
    granted_by = u_axi.response_cycle;
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (!status[STATUS_FREEZE_REQUESTED])
        fail("freeze requested not set after freeze");
      if (!status[STATUS_FROZEN] && u_axi.read_address_cycle >= granted_by + 160)
        fail($sformatf("not frozen %0d cycles after the freeze response", u_axi.read_address_cycle - granted_by));
    end while (!status[STATUS_FROZEN] && polls < 200);
    seen = u_axi.response_cycle - requested;
    $display("frozen seen %0d cycles after the freeze request", seen);
  endtask

  task automatic test_freeze();
    cgp_tb_table image;
    logic [31:0] status;
    image = banked_table(0, 0, 0);
    if (image.left_out != 0)
      fail("freeze keys not placed");
    bring_up(image);

    // a clear right after frozen must leave every record at zero
    for (int q = 0; q < LINKS; q++)
      add_conflict_burst(q);
    repeat (40)
      @(posedge clk);
    freeze_timed();
    command(CMD_RECORD_CLEAR, RESP_OKAY);
    wait_not_busy(status);
    check_engine(1'b0);

    // a read right after frozen must see every update
    command(CMD_UNFREEZE, RESP_OKAY);
    read_status(status);
    if (status[STATUS_FROZEN] || status[STATUS_FREEZE_REQUESTED])
      fail($sformatf("STATUS %08h after unfreeze", status));
    for (int q = 0; q < LINKS; q++)
      add_conflict_burst(q);
    repeat (60)
      @(posedge clk);
    freeze_timed();
    check_engine(1'b0);

    command(CMD_UNFREEZE, RESP_OKAY);
    freeze_and_check(1'b0);
  endtask

  // refused accesses while not frozen, while busy and during bist
  task automatic expect_refused_accesses();
    logic [31:0] data;
    reg_write(REG_GROUP + 20'd8, 32'h0155, RESP_SLVERR);
    reg_write(REG_ENTRY + 20'd16, 32'h1234_5678, RESP_SLVERR);
    reg_read(REG_ENTRY + 20'd20, data, RESP_SLVERR);
    reg_read(REG_GROUP + 20'h100, data, RESP_SLVERR);
    reg_read(func_address(1, 5, 2), data, RESP_SLVERR);
    reg_read(site_address(2, 7, 1), data, RESP_SLVERR);
    command(CMD_RECORD_CLEAR, RESP_SLVERR);
    command(CMD_STACK_CLEAR, RESP_SLVERR);
    command(CMD_BIST_START, RESP_SLVERR);
    reg_read(REG_RESERVED_COUNT + 20'd4, data, RESP_OKAY);
  endtask

  task automatic expect_unmapped();
    logic [31:0] data;
    logic [19:0] addresses [$];
    addresses = '{20'h00028, 20'h0003c, 20'h00080, 20'h00ffc, 20'h01200, 20'h03ffc, 20'h10000, 20'h7fffc};

    // words 6 and 7 of function slots, and the gaps after the record windows
    addresses.push_back(func_address(0, 0, 6));
    addresses.push_back(func_address(1, 1 + rng.below(IDS - 1), 7));
    addresses.push_back(func_address(2, rng.below(IDS), 6));
    addresses.push_back(func_address(3, IDS - 1, 7));
    for (int n = 0; n < LINKS; n += 3) begin
      addresses.push_back(func_address(n, IDS, 0));
      addresses.push_back(site_address(n, 0, 0) - 20'd4);
      addresses.push_back(site_address(n, IDS, 0));
      addresses.push_back(site_address(n, 0, 0) + 20'h0fffc);
    end
    foreach (addresses[i]) begin
      reg_read(addresses[i], data, RESP_DECERR);
      reg_write(addresses[i], 32'hffff_ffff, RESP_DECERR);
    end
  endtask

  // one offset of an axi command against a tap bist start; positive offsets
  // put the axi command later, one clk cycle a step
  task automatic race_trial(input int offset, input logic [31:0] code, output logic axi_granted,
                            output logic engine_busy, output logic engine_frozen);
    int exits;
    int response;
    int steps;
    int delay;
    logic [63:0] data_out;
    logic [31:0] status;
    steps = (offset + 1) / 2;
    delay = (40 + 2 * steps - offset) * clk_period_ps;
    exits = u_tap.exit_count;
    response = RESP_NONE;
    fork
      u_tap.shift(1'b0, 1, 64'd1, data_out, delay);
      begin
        wait (u_tap.exit_count != exits);
        repeat (steps + 1)
          @(posedge aclk);
        if (code == CMD_UNFREEZE)
          links_may_accept = 1'b1;
        u_axi.write(REG_COMMAND, code, response);
      end
    join
    repeat (80)
      @(posedge clk);
    read_status(status);
    if (response != RESP_OKAY && response != RESP_SLVERR)
      fail($sformatf("command %0d response %0d in a race", code, response));
    axi_granted = (response == RESP_OKAY);
    engine_busy = status[STATUS_BUSY];
    engine_frozen = status[STATUS_FROZEN];
    if (!engine_frozen)
      links_may_accept = 1'b1;
  endtask

  task automatic race_restore(input logic engine_busy, input logic engine_frozen);
    logic [31:0] status;
    if (engine_busy) begin
      pulse_rst_n(16);
      expect_engine_reset_status();
      wait_not_busy(status);
    end else if (!engine_frozen) begin
      command(CMD_FREEZE, RESP_OKAY);
      wait_frozen(status);
    end
  endtask

  task automatic unfreeze_race(input int offset, output logic axi_granted);
    logic engine_busy;
    logic engine_frozen;
    race_trial(offset, CMD_UNFREEZE, axi_granted, engine_busy, engine_frozen);
    if (axi_granted == engine_busy)
      fail($sformatf("offset %0d: unfreeze %0s and tap bist %0s", offset, axi_granted ? "granted" : "refused",
                     engine_busy ? "running" : "not running"));
    if (axi_granted && engine_frozen)
      fail($sformatf("offset %0d: unfreeze granted and still frozen", offset));
    race_restore(engine_busy, engine_frozen);
    tap_load_ir(IR_BIST_START);
  endtask

  task automatic test_interlock();
    cgp_tb_table image;
    logic [31:0] data;
    logic [31:0] status;
    logic [15:0] tap;
    int low;
    int high;
    logic granted;
    random_key_table(image, data_functions, data_sites, 4, 0);
    bring_up(image);

    // running engine
    expect_refused_accesses();
    expect_unmapped();
    reg_write(REG_IDENT, 32'h0, RESP_OKAY);
    reg_expect(REG_IDENT, MAX32, IDENT_VALUE);
    reg_write(REG_STATUS, 32'hffff_ffff, RESP_OKAY);
    reg_expect(REG_COMMAND, MAX32, 32'd0);
    command(CMD_UNFREEZE, RESP_OKAY);
    tap_bist_start();
    repeat (100)
      @(posedge clk);
    tap_status(tap);
    if (!tap[3] || tap[4])
      fail($sformatf("tap start while running: status %04h", tap));
    read_status(status);
    if (status[STATUS_BUSY])
      fail("busy after a refused tap start");

    // record clear walk
    command(CMD_FREEZE, RESP_OKAY);
    wait_frozen(status);
    expect_unmapped();
    command(CMD_RECORD_CLEAR, RESP_OKAY);
    command(CMD_UNFREEZE, RESP_SLVERR);
    reg_read(func_address(3, 9, 0), data, RESP_SLVERR);
    read_status(status);
    if (!status[STATUS_FROZEN] || !status[STATUS_BUSY])
      fail($sformatf("STATUS %08h during a record clear", status));
    wait_not_busy(status);

    // bist from axi
    command(CMD_BIST_START, RESP_OKAY);
    command(CMD_UNFREEZE, RESP_SLVERR);
    expect_refused_accesses();
    command(CMD_FREEZE, RESP_OKAY);
    tap_bist_start();
    tap_status(tap);
    if (!tap[3] || tap[4] || !tap[2])
      fail($sformatf("tap start during bist: status %04h", tap));
    wait_not_busy(status);
    if (!status[STATUS_BIST_DONE] || status[STATUS_BIST_FAIL])
      fail($sformatf("STATUS %08h after bist", status));

    // axi unfreeze against a tap bist start: find where the winner changes
    tap_load_ir(IR_BIST_START);
    low = 0;
    high = 128;
    unfreeze_race(low, granted);
    if (!granted) begin
      fail("unfreeze lost at the earliest offset");
      return;
    end
    unfreeze_race(high, granted);
    if (granted) begin
      fail("unfreeze won at the latest offset");
      return;
    end
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      unfreeze_race(middle, granted);
      if (granted)
        low = middle;
      else
        high = middle;
    end
    $display("unfreeze and tap start meet at offset %0d", low);

    // both bist starts around the same cycle
    for (int offset = low - 1; offset <= low + 2; offset++) begin
      logic axi_granted;
      logic engine_busy;
      logic engine_frozen;
      race_trial(offset, CMD_BIST_START, axi_granted, engine_busy, engine_frozen);
      tap_status(tap);
      if (!engine_busy)
        fail($sformatf("offset %0d: no bist running", offset));
      if (axi_granted == tap[4] || tap[3] == tap[4])
        fail($sformatf("offset %0d: axi start %0s, tap status %04h", offset, axi_granted ? "granted" : "refused", tap));
      if (offset == low && !axi_granted)
        fail("tap start taken before the axi start in the same cycle");
      race_restore(engine_busy, engine_frozen);
      tap_load_ir(IR_BIST_START);
    end
  endtask

  // a write presented beside back-to-back reads, one read outstanding at a
  // time, each raised in the cycle after the last read's response
  task automatic write_beside_reads(input logic [19:0] address, input logic [31:0] value);
    logic [31:0] data;
    int write_response;
    int response;
    int reads;
    int reads_ahead;
    logic write_done;
    longint address_writes;
    longint data_writes;
    address_writes = u_axi.address_writes;
    data_writes = u_axi.data_writes;
    reads = 0;
    reads_ahead = 0;
    write_done = 1'b0;
    write_response = RESP_NONE;
    @(posedge aclk);
    fork
      begin
        u_axi.write(address, value, write_response);
        write_done = 1'b1;
      end

      // the first read waits for the write's valids, so both are raised in
      // the same aclk cycle and the master's noise steps keep one order
      begin
        wait (awvalid && wvalid);
        while (reads < 200 && !write_done) begin
          u_axi.read_beside(REG_IDENT, data, response);
          reads++;
          if (response != RESP_OKAY || data != IDENT_VALUE)
            fail($sformatf("IDENT read %0d beside a write answered %0d with %08h", reads, response, data));
          if (u_axi.address_writes == address_writes || u_axi.data_writes == data_writes)
            reads_ahead = reads;
        end
      end
    join

    $display("write of %05h taken after %0d of %0d reads", address, reads_ahead, reads);
    if (reads_ahead > 2)
      fail($sformatf("write of %05h waited for %0d reads, but a waiting read and write must be taken in turn", address,
                     reads_ahead));
    if (write_response != RESP_OKAY)
      fail($sformatf("write of %05h beside reads answered %0d", address, write_response));
    else
      model.write_register(address, value);
    reg_expect(address, 32'h1fff, value);
  endtask

  // a write and an IDENT read, one of whose responses is held for many round
  // trips while the other access is presented. The other access waits until
  // the held response shows, so that the slave has it outstanding.
  localparam int RESPONSE_HOLD = 16;
  localparam int HELD_CASE_CYCLES = 600;

  task automatic access_beside_held(input logic hold_write, input logic [19:0] address, input logic [31:0] value,
                                    output logic answered);
    logic [31:0] data;
    int write_response;
    int read_response;
    logic write_done;
    logic read_done;
    longint write_cycle;
    longint read_cycle;
    int waited;
    string held;
    held = hold_write ? "write" : "read";
    write_response = RESP_NONE;
    read_response = RESP_NONE;
    write_done = 1'b0;
    read_done = 1'b0;
    if (hold_write)
      u_axi.bready_hold = RESPONSE_HOLD;
    else
      u_axi.rready_hold = RESPONSE_HOLD;
    @(posedge aclk);
    fork
      begin
        if (!hold_write)
          do @(posedge aclk); while (!(rvalid && !rready) && !read_done);
        u_axi.write(address, value, write_response);
        write_cycle = cycle;
        write_done = 1'b1;
      end
      begin
        if (hold_write)
          do @(posedge aclk); while (!(bvalid && !bready) && !write_done);
        u_axi.read_beside(REG_IDENT, data, read_response);
        read_cycle = cycle;
        read_done = 1'b1;
      end
    join_none

    // the master gives up on a lost response, but not on an address that
    // is never taken
    waited = 0;
    while (!(write_done && read_done) && waited < HELD_CASE_CYCLES) begin
      @(posedge aclk);
      waited++;
    end
    answered = write_done && read_done;
    if (!write_done)
      fail($sformatf("write of %05h with the %0s held not ended after %0d aclk cycles", address, held,
                     HELD_CASE_CYCLES));
    if (!read_done)
      fail($sformatf("IDENT read with the %0s held not ended after %0d aclk cycles", held, HELD_CASE_CYCLES));
    if (!answered)
      return;

    $display("%0s held %0d cycles: write of %05h ended at cycle %0d, IDENT read at cycle %0d", held, RESPONSE_HOLD,
             address, write_cycle, read_cycle);
    if (read_response != RESP_OKAY || data != IDENT_VALUE)
      fail($sformatf("IDENT read with the %0s held answered %0d with %08h", held, read_response, data));
    if (write_response != RESP_OKAY)
      fail($sformatf("write of %05h with the %0s held answered %0d", address, held, write_response));
    else
      model.write_register(address, value);
    reg_expect(address, 32'h1fff, value);
  endtask

  // once after a read and once after a write, so that both turns are seen,
  // then each response held with the other access presented
  task automatic test_axi_turns();
    logic [31:0] status;
    logic answered;
    command(CMD_FREEZE, RESP_OKAY);
    wait_frozen(status);
    write_beside_reads(REG_GROUP, 32'(rng.below(1 << 13)));
    reg_write(REG_GROUP + 20'd4, 32'(rng.below(1 << 13)), RESP_OKAY);
    write_beside_reads(REG_GROUP, 32'(rng.below(1 << 13)));

    access_beside_held(1'b1, REG_GROUP, 32'(rng.below(1 << 13)), answered);
    if (answered)
      access_beside_held(1'b0, REG_GROUP + 20'd8, 32'(rng.below(1 << 13)), answered);
  endtask

  // rst_n rises just after clk edge release_cycle, and STATUS is read with
  // its address handshake at a chosen number of clk edges after it
  task automatic release_probe(input logic shifted, input int delay, output longint offset,
                               output logic initializing);
    logic [31:0] data;
    int response;
    @(posedge aclk);
    if (shifted)
      @(posedge clk);
    pulse_rst_n(16);
    repeat (delay)
      @(posedge clk);
    u_axi.read(REG_STATUS, data, response);
    offset = u_axi.read_address_cycle - release_cycle;
    initializing = data[STATUS_TABLE_INIT];
    if (response != RESP_OKAY)
      fail($sformatf("STATUS read %0d edges after rst_n rose answered %0d", offset, response));
  endtask

  task automatic test_resets();
    cgp_tb_table image;
    logic [31:0] data;
    logic [31:0] status;
    logic [63:0] data_out;
    int response;
    logic reset_done;
    reset_done = 1'b0;
    random_key_table(image, data_functions, data_sites, 8, 2);
    bring_up(image);

    // rst_n alone in traffic, with the tap and the slave busy around it
    for (int q = 0; q < LINKS; q++)
      add_random_traffic(q, 400, data_functions, data_sites);
    tap_load_ir(IR_BYPASS);
    fork
      begin
        repeat (150)
          @(posedge clk);
        pulse_rst_n(16);
        reset_done = 1'b1;
      end
      begin
        while (!reset_done) begin
          u_axi.read(REG_RESERVED_COUNT, data, response);
          if (response != RESP_OKAY && response != RESP_SLVERR)
            fail($sformatf("response %0d around rst_n", response));
        end
        read_status(status);
        if (!status[STATUS_FROZEN] || !status[STATUS_BUSY] || !status[STATUS_TABLE_INIT])
          fail($sformatf("STATUS %08h after rst_n", status));
      end
      begin
        logic [63:0] pattern;
        pattern = rng.next();
        u_tap.shift_dr(33, pattern, data_out);
        if (data_out[32:1] != pattern[31:0] || data_out[0])
          fail($sformatf("bypass across rst_n %h", data_out));
      end
    join
    wait_not_busy(status);
    check_counters();
    bring_up(image, 1'b0);
    for (int q = 0; q < LINKS; q++)
      for (int c = 0; c < CORES; c++)
        traffic.add(q, KIND_RETURN, c, 48'd0, 48'd0, 2);
    freeze_and_check(1'b0);

    // aresetn alone with a read outstanding
    command(CMD_UNFREEZE, RESP_OKAY);
    for (int q = 0; q < LINKS; q++)
      add_random_traffic(q, 400, data_functions, data_sites);
    fork
      begin
        u_axi.read(REG_UNDERFLOW_COUNT, data, response);
        while (response != RESP_NONE)
          u_axi.read(REG_UNDERFLOW_COUNT, data, response);
      end
      begin
        int reads;
        reads = u_axi.handshakes;
        repeat (100)
          @(posedge clk);
        wait (u_axi.address_reads > u_axi.read_responses);
        pulse_aresetn(8);
      end
    join
    reg_expect(REG_IDENT, MAX32, IDENT_VALUE);
    freeze_and_check(1'b0);

    // trst_n alone in the middle of a scan
    command(CMD_UNFREEZE, RESP_OKAY);
    for (int q = 0; q < LINKS; q++)
      add_random_traffic(q, 300, data_functions, data_sites);
    tap_load_ir(IR_BYPASS);
    fork
      u_tap.shift_dr(40, 64'hffff_ffff_ffff, data_out);
      begin
        repeat (12)
          @(posedge tck);
        u_tap.abort = 1'b1;
        pulse_trst_n(2);
        u_tap.abort = 1'b0;
        tap_release_steps(1'b0, 1'b1);
        u_tap.step(1'b0, 1'b0);
      end
    join
    tap_expect_idcode();

    // a second trst_n whose ignored edges would reach run-test/idle, so a
    // controller that followed tms before the third edge leaves it there
    pulse_trst_n(2);
    tap_release_steps(1'b0, 1'b0);
    u_tap.step(1'b1, 1'b0);
    u_tap.step(1'b0, 1'b0);
    tap_expect_idcode();
    freeze_and_check(1'b0);

    // rst_n falling in each clk cycle of a transfer from the slave
    for (int offset = 0; offset < 8; offset++) begin
      int handshakes;
      handshakes = u_axi.handshakes;
      fork
        begin
          if (offset % 2 == 0)
            u_axi.read(REG_IDENT, data, response);
          else
            u_axi.write(REG_COMMAND, CMD_FREEZE, response);
          if (response != RESP_OKAY && response != RESP_SLVERR)
            fail($sformatf("offset %0d: response %0d with rst_n in flight", offset, response));
          if (offset % 2 == 0 && response == RESP_OKAY && data != IDENT_VALUE)
            fail($sformatf("offset %0d: IDENT %08h", offset, data));
        end
        begin
          wait (u_axi.handshakes != handshakes);
          repeat (offset)
            @(posedge clk);
          pulse_rst_n(16);
        end
      join
    end

    // rst_n falling in each clk cycle between the request and its address handshake
    for (int offset = 0; offset < 6; offset++)
      fork
        begin
          if (offset % 2 == 0)
            u_axi.read(REG_IDENT, data, response);
          else
            u_axi.write(REG_COMMAND, CMD_FREEZE, response);
          if (response != RESP_OKAY && response != RESP_SLVERR)
            fail($sformatf("offset %0d: response %0d with rst_n before the handshake", offset, response));
          if (offset % 2 == 0 && response == RESP_OKAY && data != IDENT_VALUE)
            fail($sformatf("offset %0d: IDENT %08h", offset, data));
        end
        begin
          repeat (offset)
            @(posedge clk);
          pulse_rst_n(16);
        end
      join

    // rst_n rising in each clk cycle of a waiting access
    for (int offset = 0; offset < 4; offset++)
      fork
        pulse_rst_n(16 + offset);
        begin
          repeat (6)
            @(posedge clk);
          reg_expect(REG_IDENT, MAX32, IDENT_VALUE);
        end
      join
    // open frames and overflow depths on every core, gone after rst_n
    wait_not_busy(status);
    bring_up(image);
    for (int q = 0; q < LINKS; q++)
      for (int c = 0; c < CORES; c++)
        repeat (128 + c)
          traffic.add(q, KIND_CALL, c, data_functions[c % 8], data_sites[c % 8], 1);
    wait_links_drained();
    pulse_rst_n(16);
    expect_engine_reset_status();
    wait_not_busy(status);
    bring_up(image, 1'b0);
    for (int q = 0; q < LINKS; q++) begin
      for (int c = 0; c < CORES; c++)
        traffic.add(q, KIND_RETURN, c, 48'd0, 48'd0, 1);
      add_random_traffic(q, 100, data_functions, data_sites);
    end
    freeze_and_check(1'b0);

    // the clk domain leaves rst_n at a fixed edge: STATUS reads show the
    // table initialization up to a handshake 257 edges after the last edge
    // with rst_n low, at either aclk phase
    begin
      logic seen [2];
      seen = '{1'b0, 1'b0};
      for (int delay = 253; delay < 257; delay++) begin
        longint offset;
        logic initializing;
        string state;
        release_probe(delay % 2, delay, offset, initializing);
        state = "ended";
        if (initializing)
          state = "running";
        $display("STATUS read %0d edges after rst_n rose: table initialization %s", offset, state);
        if (initializing != (offset <= INIT_LAST_RUNNING_READ))
          fail($sformatf("STATUS read %0d edges after rst_n rose shows the table initialization %s", offset, state));
        if (offset == INIT_LAST_RUNNING_READ)
          seen[0] = 1'b1;
        if (offset == INIT_LAST_RUNNING_READ + 1)
          seen[1] = 1'b1;
      end
      if (!seen[0] || !seen[1])
        fail("the reads did not fall on both sides of the end of the table initialization");
    end
    wait_not_busy(status);

    // a TAP BIST start updated while rst_n is low is held in the TAP and
    // refused after the reset; the first start after trst_n takes request
    // channel 0 and the next one channel 1
    pulse_trst_n(2);
    tap_release_steps(1'b1, 1'b1);
    for (int channel = 0; channel < 2; channel++) begin
      logic [15:0] tap;
      @(posedge clk);
      #(SKEW);
      rst_n = 1'b0;
      links_may_accept = 1'b0;
      repeat (3)
        @(posedge tck);
      tap_bist_start();
      repeat (3)
        @(posedge tck);
      @(posedge clk);
      release_cycle = cycle;
      #(SKEW);
      rst_n = 1'b1;
      model.note_touched();
      model.engine_reset();
      wait_not_busy(status);
      tap_status(tap);
      $display("TAP start on channel %0d held across rst_n: tap status %04h", channel, tap);
      if (!tap[3] || tap[4] || tap[2] || tap[0])
        fail($sformatf("TAP start on channel %0d held across rst_n: status %04h, expected refused", channel, tap));
      expect_engine_reset_status();
    end
  endtask

  task automatic test_resets_random();
    cgp_tb_table image;
    logic [31:0] data;
    logic [31:0] status;
    expect_engine_reset_status();
    tap_expect_idcode_from_reset();
    random_key_table(image, data_functions, data_sites, 8, 2);
    bring_up(image, 1'b0);
    for (int q = 0; q < LINKS; q++)
      add_random_traffic(q, 200, data_functions, data_sites);
    freeze_and_check(1'b0);

    // all three together, in traffic
    command(CMD_UNFREEZE, RESP_OKAY);
    for (int q = 0; q < LINKS; q++)
      add_random_traffic(q, 200, data_functions, data_sites);
    repeat (100)
      @(posedge clk);
    fork
      pulse_rst_n(16);
      pulse_aresetn(8);
      pulse_trst_n(2);
    join
    reg_expect(REG_IDENT, MAX32, IDENT_VALUE);
    tap_expect_idcode_from_reset();
    expect_engine_reset_status();
    bring_up(image, 1'b0);
    for (int q = 0; q < LINKS; q++)
      add_random_traffic(q, 200, data_functions, data_sites);
    freeze_and_check(1'b0);
  endtask

  // tms at the first two rising tck edges after trst_n, which the
  // controller must ignore
  task automatic tap_release_steps(input logic first, input logic second);
    u_tap.step_now(first, 1'b0);
    u_tap.step(second, 1'b0);
  endtask

  // from test-logic-reset straight to the idcode register; unlike the resets
  // test, which enters run-test/idle at the third edge, this holds
  // test-logic-reset until the fourth
  task automatic tap_expect_idcode_from_reset();
    u_tap.step(1'b1, 1'b0);
    u_tap.step(1'b1, 1'b0);
    u_tap.step(1'b0, 1'b0);
    tap_expect_idcode();
  endtask

  // no BIST since rst_n; compared with !== so that a flag that rst_n leaves
  // unknown fails in a four-state simulator
  task automatic expect_no_bist_result();
    logic [31:0] data;
    reg_read(REG_STATUS, data, RESP_OKAY);
    if (data[STATUS_BIST_FAIL:STATUS_BIST_DONE] !== 2'b00)
      fail($sformatf("STATUS %08h after rst_n, before any BIST", data));
    reg_read(REG_BIST_RESULT, data, RESP_OKAY);
    if (data[4:0] !== 5'd0)
      fail($sformatf("BIST_RESULT %02h after rst_n, before any BIST", data[4:0]));
    for (int n = 0; n < LINKS; n++) begin
      reg_read(REG_BIST_MAP + 20'(4 * n), data, RESP_OKAY);
      if (data[23:0] !== 24'd0)
        fail($sformatf("BIST_MAP%0d %06h after rst_n, before any BIST", n, data[23:0]));
    end
    reg_read(REG_BIST_MAP_TOP, data, RESP_OKAY);
    if (data[7:0] !== 8'd0)
      fail($sformatf("BIST_MAP_TOP %02h after rst_n, before any BIST", data[7:0]));
  endtask

  task automatic bist_check_result();
    logic [31:0] data;
    logic [15:0] tap;
    reg_expect(REG_BIST_RESULT, 32'h1f, 32'd0);
    for (int n = 0; n < LINKS; n++)
      reg_expect(REG_BIST_MAP + 20'(4 * n), 32'h00ff_ffff, 32'd0);
    reg_expect(REG_BIST_MAP_TOP, 32'hff, 32'd0);
    tap_status(tap);
    if (!tap[0] || tap[1] || tap[2] || tap[9:5] != 5'd0)
      fail($sformatf("tap bist status %04h after bist", tap));
  endtask

  // every macro holds zeros after the march
  task automatic bist_check_zeros(cgp_tb_table image);
    logic [31:0] data;
    foreach (image.key_slot[k])
      if (image.key_placed[k]) begin
        reg_expect(REG_ENTRY + 20'(8 * image.key_slot[k]), MAX32, 32'd0);
        reg_expect(REG_ENTRY + 20'(8 * image.key_slot[k] + 4), 32'h07ff_ffff, 32'd0);
      end
    model.note_touched();
    for (int n = 0; n < LINKS; n++)
      for (int i = 0; i < IDS; i++) begin
        if (i == 0 || model.func_seen[n][i])
          check_function(n, i, 1'b0);
        if (i == 0 || model.site_seen[n][i])
          check_site(n, i, 1'b0);
      end
  endtask

  // open frames before the march are gone after it
  task automatic bist_check_stacks(cgp_tb_table image);
    logic [31:0] status;
    load_table(image, 1'b0);
    command(CMD_RECORD_CLEAR, RESP_OKAY);
    wait_not_busy(status);
    command(CMD_UNFREEZE, RESP_OKAY);
    for (int q = 0; q < LINKS; q++)
      for (int c = 0; c < 4; c++)
        traffic.add(q, KIND_RETURN, c, 48'd0, 48'd0, 3);
    freeze_and_check(1'b0);
  endtask

  task automatic test_bist_axi();
    cgp_tb_table image;
    logic [31:0] status;
    logic [31:0] count;
    longint started;
    random_key_table(image, data_functions, data_sites, 8, 0);
    bring_up(image);
    for (int q = 0; q < LINKS; q++) begin
      add_random_traffic(q, 100, data_functions, data_sites);
      for (int c = 0; c < 4; c++)
        traffic.add(q, KIND_CALL, c, data_functions[c], data_sites[c], 5);
    end
    freeze_and_check(1'b0);

    command(CMD_BIST_START, RESP_OKAY);
    started = u_axi.address_cycle;
    read_status(status);
    if (!status[STATUS_BUSY] || status[STATUS_BIST_DONE])
      fail($sformatf("STATUS %08h after bist start", status));
    wait_not_busy(status);
    if (!status[STATUS_BIST_DONE] || status[STATUS_BIST_FAIL] || !status[STATUS_FROZEN])
      fail($sformatf("STATUS %08h after bist", status));
    reg_read(REG_BIST_CYCLES, count, RESP_OKAY);
    $display("FIGURE bist_cycles %0d", count);
    if (count != BIST_RUN_CYCLES || longint'(count) > u_axi.response_cycle - started)
      fail($sformatf("BIST_CYCLES %0d against %0d cycles seen, expected %0d", count, u_axi.response_cycle - started,
                     BIST_RUN_CYCLES));
    bist_check_result();
    bist_check_zeros(image);
    bist_check_stacks(image);

    // a second run clears done at its start
    command(CMD_BIST_START, RESP_OKAY);
    read_status(status);
    if (status[STATUS_BIST_DONE])
      fail("done still set after a new start");
    wait_not_busy(status);
    bist_check_result();
  endtask

  task automatic test_bist_tap();
    cgp_tb_table image;
    logic [31:0] status;
    logic [31:0] count;
    logic [63:0] data_out;
    logic [63:0] pattern;
    logic [3:0] captured;
    logic [15:0] tap;
    int polls;

    // identification, bypass and reset by tms
    tap_expect_idcode_from_reset();
    tap_load_ir(IR_BYPASS);
    pattern = rng.next();
    u_tap.shift_dr(24, pattern, data_out);
    if (data_out[23:0] != {pattern[22:0], 1'b0})
      fail($sformatf("BYPASS shifted %06h for %06h", data_out[23:0], pattern[23:0]));
    tap_load_ir(4'b0101);
    u_tap.shift_dr(8, 64'h5a, data_out);
    if (data_out[7:0] != 8'hb4)
      fail($sformatf("unused instruction shifted %02h", data_out[7:0]));
    u_tap.reset_by_tms();
    tap_expect_idcode();
    u_tap.idle(3);

    // pauses in both shift states, before the last bit and after it
    u_tap.shift_paused(1'b1, 4, 64'(IR_IDCODE), data_out, 0, 1);
    if (data_out[3:0] != 4'b0001)
      fail($sformatf("instruction register captured %04b around a pause", data_out[3:0]));
    u_tap.shift_paused(1'b0, 32, 64'd0, data_out, 0, 13);
    if (data_out[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE %08h around a pause", data_out[31:0]));
    u_tap.shift_paused(1'b1, 4, 64'(IR_BYPASS), data_out, 0, 3);
    pattern = rng.next();
    u_tap.shift_paused(1'b0, 12, pattern, data_out, 0, 11);
    if (data_out[11:0] != {pattern[10:0], 1'b0})
      fail($sformatf("BYPASS shifted %03h for %03h after paused updates", data_out[11:0], pattern[11:0]));
    u_tap.shift(1'b0, 0, 64'd0, data_out, 0);
    u_tap.shift_dr(12, pattern, data_out);
    if (data_out[11:0] != {pattern[10:0], 1'b0})
      fail($sformatf("BYPASS shifted %03h for %03h after an empty scan", data_out[11:0], pattern[11:0]));

    // an empty instruction scan updates with the captured 0b0001
    u_tap.shift(1'b1, 0, 64'd0, data_out, 0);
    tap_expect_idcode();

    // a start while the engine runs is refused
    random_key_table(image, data_functions, data_sites, 8, 0);
    bring_up(image);
    for (int q = 0; q < LINKS; q++)
      add_random_traffic(q, 100, data_functions, data_sites);
    tap_bist_start();
    tap_status(tap);
    if (!tap[3] || tap[4])
      fail($sformatf("tap start while running: status %04h", tap));
    freeze_and_check(1'b0);

    tap_bist_start();
    model.note_touched();
    model.bist();
    repeat (60)
      @(posedge clk);
    tap_status(tap);
    if (!tap[4] || tap[3] || !tap[2])
      fail($sformatf("tap start while frozen: status %04h", tap));
    command(CMD_UNFREEZE, RESP_SLVERR);
    reg_write(REG_GROUP, 32'd1, RESP_SLVERR);
    polls = 0;
    while (tap[2] && polls < 40) begin
      tap_status(tap);
      polls++;
    end
    if (tap[2] || !tap[0] || tap[1] || tap[9:5] != 5'd0)
      fail($sformatf("tap status %04h at the end of bist", tap));
    read_status(status);
    if (!status[STATUS_BIST_DONE] || status[STATUS_BIST_FAIL] || status[STATUS_BUSY])
      fail($sformatf("STATUS %08h after tap bist", status));
    reg_read(REG_BIST_CYCLES, count, RESP_OKAY);
    $display("bist from the tap took %0d cycles", count);
    if (count != BIST_RUN_CYCLES)
      fail($sformatf("BIST_CYCLES %0d, expected %0d", count, BIST_RUN_CYCLES));
    bist_check_result();
    bist_check_zeros(image);
    bist_check_stacks(image);
  endtask

  // a tap bist start followed by exactly one rising edge of tck, which
  // leaves Update-DR, with tck stopped low from then on
  task automatic test_bist_tap_parked();
    logic [31:0] status;
    logic [31:0] count;
    logic [63:0] data_out;
    logic [15:0] tap;
    longint parked_cycle;
    longint seen;
    command(CMD_FREEZE, RESP_OKAY);
    wait_frozen(status);
    expect_no_bist_result();

    tap_load_ir(IR_BIST_START);
    u_tap.shift_dr(1, 64'd1, data_out);
    parked_cycle = cycle;
    u_tap.park();
    model.note_touched();
    model.bist();

    // running within 50 cycles of the parking edge
    do begin
      read_status(status);
      seen = u_axi.read_address_cycle - parked_cycle;
    end while (!status[STATUS_BUSY] && seen <= 50);
    if (!status[STATUS_BUSY] || seen > 50)
      fail($sformatf("no BIST running %0d cycles after a tap start with tck stopped in run-test/idle: STATUS %08h",
                     seen, status));
    else
      $display("BIST running in a STATUS read %0d cycles after the last tck edge", seen);

    // done within the run length and a margin
    do begin
      read_status(status);
      seen = u_axi.read_address_cycle - parked_cycle;
    end while (status[STATUS_BUSY] && seen <= BIST_RUN_CYCLES + 100);
    if (status[STATUS_BUSY] || seen > BIST_RUN_CYCLES + 100 || !status[STATUS_BIST_DONE]
        || status[STATUS_BIST_FAIL])
      fail($sformatf("BIST not done %0d cycles after a tap start with tck stopped in run-test/idle: STATUS %08h",
                     seen, status));
    else begin
      $display("BIST done in a STATUS read %0d cycles after the last tck edge", seen);
      reg_read(REG_BIST_CYCLES, count, RESP_OKAY);
      if (count != BIST_RUN_CYCLES)
        fail($sformatf("BIST_CYCLES %0d after a tap start with tck stopped, expected %0d", count, BIST_RUN_CYCLES));
    end

    // the tap reports the start granted and done once tck runs again
    u_tap.resume();
    tap_status(tap);
    if (!tap[0] || tap[1] || tap[2] || tap[3] || !tap[4])
      fail($sformatf("tap bist status %04h after the start with tck stopped", tap));
    wait_not_busy(status);
    bist_check_result();
  endtask

  // a TAP BIST start updated while rst_n is low must be refused, and must
  // not run later whatever tck does after it
  logic held_start_bist_seen = 1'b0;

  // a BIST shows in STATUS as done or fail, or as busy outside the table
  // initialization and a record clear; only the first sighting is reported
  task automatic held_start_status(input string label, input logic clearing, output logic [31:0] status,
                                   output logic bist);
    read_status(status);
    bist = status[STATUS_BIST_DONE] || status[STATUS_BIST_FAIL]
           || (status[STATUS_BUSY] && !status[STATUS_TABLE_INIT] && !clearing);
    if (bist && !held_start_bist_seen) begin
      held_start_bist_seen = 1'b1;
      fail($sformatf("%s: STATUS %08h shows a BIST, %0d cycles after rst_n rose", label, status,
                     u_axi.read_address_cycle - release_cycle));
    end
  endtask

  task automatic held_start_idle(input string label, input logic clearing, output logic [31:0] status);
    logic bist;
    int polls;
    polls = 0;
    do begin
      held_start_status(label, clearing, status, bist);
      polls++;
    end while (status[STATUS_BUSY] && polls < 400);
    if (status[STATUS_BUSY])
      fail($sformatf("%s: busy did not fall, STATUS %08h", label, status));
  endtask

  task automatic held_start_case(input string label, input logic parked);
    cgp_tb_table image;
    logic [31:0] status;
    logic [31:0] count;
    logic [63:0] data_out;
    logic [63:0] entry;
    logic [63:0] first_read;
    logic [15:0] tap;
    logic bist;
    logic tap_done;
    longint offset;
    longint mark;
    int running_reads;
    int loaded;
    int differing;
    int first_slot;
    held_start_bist_seen = 1'b0;

    // frozen and idle after the table initialization and both clears
    command(CMD_FREEZE, RESP_OKAY);
    wait_frozen(status);
    command(CMD_RECORD_CLEAR, RESP_OKAY);
    wait_not_busy(status);
    command(CMD_STACK_CLEAR, RESP_OKAY);
    wait_not_busy(status);
    tap_load_ir(IR_BIST_START);

    // the start is updated with rst_n low, and rst_n rises 16 cycles after
    // the edge that leaves Update-DR
    @(posedge clk);
    #(SKEW);
    rst_n = 1'b0;
    links_may_accept = 1'b0;
    repeat (3)
      @(posedge tck);
    u_tap.shift_dr(1, 64'd1, data_out);
    fork
      if (parked)
        u_tap.park();
      repeat (16)
        @(posedge clk);
    join
    release_cycle = cycle;
    #(SKEW);
    rst_n = 1'b1;
    model.note_touched();
    model.engine_reset();

    // table initialization up to the edge that the specification gives
    running_reads = 0;
    do begin
      logic [5:0] expected;
      held_start_status(label, 1'b0, status, bist);
      offset = u_axi.read_address_cycle - release_cycle;
      expected = (offset <= INIT_LAST_RUNNING_READ) ? 6'h0f : 6'h05;
      if (status[5:0] == 6'h0f)
        running_reads++;
      if (!bist && status[5:0] != expected)
        fail($sformatf("%s: STATUS %08h in a read %0d edges after rst_n rose, expected %02h", label, status, offset,
                       expected));
    end while (offset <= INIT_LAST_RUNNING_READ);
    if (running_reads == 0)
      fail($sformatf("%s: no STATUS read showed the table initialization", label));

    // 40 entries and a record clear; a write refused by a BIST is reported
    // by the access itself, and the load goes on once busy has fallen
    random_key_table(image, data_functions, data_sites, 20, 0);
    loaded = 0;
    foreach (image.key_slot[k])
      if (image.key_placed[k]) begin
        logic [10:0] slot;
        slot = image.key_slot[k];
        reg_write(REG_ENTRY + 20'(8 * slot), image.slot_entry[slot][31:0], RESP_OKAY);
        if (access_response == RESP_OKAY)
          reg_write(REG_ENTRY + 20'(8 * slot + 4), image.slot_entry[slot][63:32], RESP_OKAY);
        if (access_response == RESP_OKAY)
          loaded++;
        else
          held_start_idle(label, 1'b0, status);
      end
    command(CMD_RECORD_CLEAR, RESP_OKAY);
    held_start_idle(label, 1'b1, status);
    if (!held_start_bist_seen && status[5:0] != 6'h05)
      fail($sformatf("%s: STATUS %08h after the record clear, expected 05", label, status));

    // tck runs in Run-Test/Idle some 2,000 cycles later, then the TAP status
    // is read, with STATUS sampled all along
    mark = cycle;
    while (cycle < mark + 2000)
      held_start_status(label, 1'b0, status, bist);
    tap_done = 1'b0;
    fork
      begin
        if (parked)
          u_tap.resume();
        u_tap.idle(20);
        tap_status(tap);
        tap_done = 1'b1;
      end
      while (!tap_done)
        held_start_status(label, 1'b0, status, bist);
    join
    held_start_idle(label, 1'b0, status);

    reg_read(REG_BIST_CYCLES, count, RESP_OKAY);
    if (count[15:0] != 16'd0)
      fail($sformatf("%s: BIST_CYCLES %0d, expected 0", label, count[15:0]));

    // every loaded entry as the reference holds it, which a BIST would zero
    differing = 0;
    first_slot = -1;
    foreach (image.key_slot[k])
      if (image.key_placed[k]) begin
        logic [10:0] slot;
        slot = image.key_slot[k];
        reg_read(REG_ENTRY + 20'(8 * slot), entry[31:0], RESP_OKAY);
        reg_read(REG_ENTRY + 20'(8 * slot + 4), entry[63:32], RESP_OKAY);
        if (entry[58:0] != model.slot_entry[slot][58:0]) begin
          if (first_slot < 0) begin
            first_slot = slot;
            first_read = entry;
          end
          differing++;
        end
      end
    if (differing > 0)
      fail($sformatf("%s: %0d of %0d loaded entries differ, first ENTRY%0d = %016h, expected %016h", label,
                     differing, loaded, first_slot, first_read, model.slot_entry[first_slot]));

    $display("%s: tap status %04h", label, tap);
    if (!tap[3] || tap[4] || tap[2] || tap[0])
      fail($sformatf("%s: tap bist status %04h, expected refused", label, tap));
    held_start_status(label, 1'b0, status, bist);
  endtask

  // two TAP starts whose Update-DR states are five tck cycles apart, the
  // least that the TAP allows; the second reaches the engine during the BIST
  // of the first and must be refused
  task automatic close_starts_case(input string label);
    logic [31:0] status;
    logic [31:0] count;
    logic [63:0] first_out;
    logic [63:0] second_out;
    logic [15:0] tap;

    command(CMD_FREEZE, RESP_OKAY);
    wait_frozen(status);
    command(CMD_RECORD_CLEAR, RESP_OKAY);
    wait_not_busy(status);
    command(CMD_STACK_CLEAR, RESP_OKAY);
    wait_not_busy(status);
    tap_load_ir(IR_BIST_START);

    u_tap.shift_dr_twice(1, 64'd1, 64'd1, first_out, second_out);
    model.note_touched();
    model.bist();
    wait_not_busy(status);

    // the captured status can lag by 8 tck cycles, so tck runs 20 first
    u_tap.idle(20);
    tap_status(tap);
    $display("%s: tap status %04h", label, tap);

    reg_read(REG_BIST_CYCLES, count, RESP_OKAY);
    if (count != BIST_RUN_CYCLES)
      fail($sformatf("%s: BIST_CYCLES %0d, expected %0d from one BIST", label, count, BIST_RUN_CYCLES));
    read_status(status);
    if (!status[STATUS_BIST_DONE] || status[STATUS_BIST_FAIL] || status[STATUS_BUSY] || !status[STATUS_FROZEN])
      fail($sformatf("%s: STATUS %08h after the BIST, expected frozen and done without fail", label, status));
    if (!tap[0] || tap[2] || !tap[3] || tap[4])
      fail($sformatf("%s: tap bist status %04h, expected done with the second start refused", label, tap));
  endtask

  task automatic test_bist_tap_reset();
    held_start_case("TAP start in rst_n, tck stopped", 1'b1);
    u_tap.set_period(100000);
    held_start_case("TAP start in rst_n, tck at 100 ns", 1'b0);
    u_tap.set_period(20000);
    close_starts_case("TAP starts 5 tck cycles apart");
  endtask

  // the number that follows key in a plusarg's path text, or -1
  function automatic int path_number(input string text, input string key);
    int value;
    value = -1;
    for (int i = 0; i + key.len() <= text.len(); i++)
      if (text.substr(i, i + key.len() - 1) == key) begin
        for (int j = i + key.len(); j < text.len() && text[j] >= "0" && text[j] <= "9"; j++)
          value = (value < 0 ? 0 : 10 * value) + int'(text[j]) - int'("0");
        return value;
      end
    return -1;
  endfunction

  // the maps that the stuck bits named by +stuck_stack, +stuck_record and
  // +stuck_lookup must give, each a comma-separated list of instance paths
  task automatic planted_faults(output logic [23:0] maps [LINKS], output logic [7:0] top_map, output int planted);
    string list;
    string names [$];
    int start;
    planted = 0;
    foreach (maps[n])
      maps[n] = 24'd0;
    top_map = 8'd0;
    for (int kind = 0; kind < 3; kind++) begin
      if (!$value$plusargs(kind == 0 ? "stuck_stack=%s" : kind == 1 ? "stuck_record=%s" : "stuck_lookup=%s", list))
        continue;
      names.delete();
      start = 0;
      for (int i = 0; i <= list.len(); i++)
        if (i == list.len() || list[i] == ",") begin
          if (i > start)
            names.push_back(list.substr(start, i - 1));
          start = i + 1;
        end
      foreach (names[i]) begin
        int partition;
        int bank;
        partition = path_number(names[i], "u_quadrant");
        if (kind == 0)
          bank = path_number(names[i], "g_bank_");
        else if (kind == 1 && path_number(names[i], "g_site_bank_") >= 0)
          bank = 20 + path_number(names[i], "g_site_bank_");
        else if (kind == 1)
          bank = 8 + 3 * path_number(names[i], "g_function_group_") + path_number(names[i], "g_bank_");
        else
          bank = path_number(names[i], "g_bank_");
        if (kind == 2 && partition < 0 && bank >= 0 && bank < 8)
          top_map[bank] = 1'b1;
        else if (kind == 0 && partition >= 0 && partition < LINKS && bank >= 0 && bank < 8)
          maps[partition][bank] = 1'b1;
        else if (kind == 1 && partition >= 0 && partition < LINKS && bank >= 8 && bank < 24)
          maps[partition][bank] = 1'b1;
        else begin
          fail($sformatf("no macro of the kind found in %s", names[i]));
          continue;
        end
        planted++;
      end
    end
  endtask

  task automatic bist_check_fault_map(input logic [23:0] maps [LINKS], input logic [7:0] top_map,
                                      input string start);
    logic [31:0] data;
    logic [4:0] result;
    for (int n = 0; n < LINKS; n++)
      result[n] = |maps[n];
    result[4] = |top_map;
    reg_read(REG_BIST_RESULT, data, RESP_OKAY);
    $display("BIST_RESULT %02h after the %s start, expected %02h", data[4:0], start, result);
    if (data[4:0] != result)
      fail($sformatf("BIST_RESULT %02h after the %s start, expected %02h", data[4:0], start, result));
    for (int n = 0; n < LINKS; n++) begin
      reg_read(REG_BIST_MAP + 20'(4 * n), data, RESP_OKAY);
      $display("BIST_MAP%0d %06h after the %s start, expected %06h", n, data[23:0], start, maps[n]);
      if (data[23:0] != maps[n])
        fail($sformatf("BIST_MAP%0d %06h after the %s start, expected %06h", n, data[23:0], start, maps[n]));
    end
    reg_read(REG_BIST_MAP_TOP, data, RESP_OKAY);
    $display("BIST_MAP_TOP %02h after the %s start, expected %02h", data[7:0], start, top_map);
    if (data[7:0] != top_map)
      fail($sformatf("BIST_MAP_TOP %02h after the %s start, expected %02h", data[7:0], start, top_map));
  endtask

  task automatic bist_check_cycles(input string start);
    logic [31:0] count;
    reg_read(REG_BIST_CYCLES, count, RESP_OKAY);
    if (count != BIST_RUN_CYCLES)
      fail($sformatf("BIST_CYCLES %0d after the %s start, expected %0d", count, start, BIST_RUN_CYCLES));
  endtask

  task automatic test_bist_fault();
    logic [23:0] maps [LINKS];
    logic [7:0] top_map;
    logic [31:0] status;
    logic [15:0] tap;
    logic running_seen;
    int polls;
    int planted;
    planted_faults(maps, top_map, planted);
    if (planted == 0) begin
      fail("no stuck bit named by +stuck_stack, +stuck_record or +stuck_lookup");
      return;
    end
    tap_expect_idcode_from_reset();
    wait_not_busy(status);
    expect_no_bist_result();

    // started over AXI4-Lite
    command(CMD_BIST_START, RESP_OKAY);
    wait_not_busy(status);
    if (!status[STATUS_BIST_DONE] || !status[STATUS_BIST_FAIL])
      fail($sformatf("STATUS %08h after a BIST with stuck bits", status));
    bist_check_fault_map(maps, top_map, "AXI4-Lite");
    bist_check_cycles("AXI4-Lite");
    tap_status(tap);
    if (!tap[0] || !tap[1] || tap[2] || tap[9:5] != {|top_map, |maps[3], |maps[2], |maps[1], |maps[0]})
      fail($sformatf("tap bist status %04h after the AXI4-Lite start", tap));

    // started from the TAP
    tap_bist_start();
    model.note_touched();
    model.bist();
    running_seen = 1'b0;
    polls = 0;
    do begin
      tap_status(tap);
      running_seen |= tap[2];
      polls++;
    end while ((tap[2] || !running_seen) && polls < 60);
    if (!running_seen || !tap[4] || tap[3])
      fail($sformatf("tap start not granted: status %04h", tap));
    if (tap[2] || !tap[0] || !tap[1] || tap[9:5] != {|top_map, |maps[3], |maps[2], |maps[1], |maps[0]})
      fail($sformatf("tap bist status %04h after the TAP start", tap));
    read_status(status);
    if (!status[STATUS_BIST_DONE] || !status[STATUS_BIST_FAIL] || status[STATUS_BUSY])
      fail($sformatf("STATUS %08h after the TAP start", status));
    bist_check_fault_map(maps, top_map, "TAP");
    bist_check_cycles("TAP");

    // rst_n clears the failed result
    pulse_rst_n(16);
    expect_engine_reset_status();
  endtask

  // one event alone on its link, and the last write that it makes in a stack
  // or record bank of its partition; expected is -1 for an event that must
  // write no bank
  int latency_bound = 12;
  int latency_max = -1;

  task automatic latency_event(input int q, input logic [2:0] kind, input int core, input logic [47:0] target,
                               input logic [47:0] site, input string label, input int expected);
    longint writes_before;
    realtime accepted_time;
    int latency;
    int popped_site;
    longint accept_target;
    writes_before = macro_writes[q];
    accept_target = accepted[q] + longint'(traffic_ahead(q)) + 1;
    traffic.add(q, kind, core, target, site, 3);
    wait (accepted[q] >= accept_target);
    accepted_time = rise_time;
    popped_site = popped_site_at_accept[q];
    repeat (40)
      @(posedge clk);
    @(negedge clk);
    if (expected < 0) begin
      $display("latency link %0d core %0d %s: no bank write", q, core, label);
      if (macro_writes[q] != writes_before)
        fail($sformatf("link %0d %s wrote a bank %0d edges after its acceptance", q, label,
                       int'((last_write_time[q] - accepted_time) * 1000.0 / real'(clk_period_ps))));
      return;
    end
    if (macro_writes[q] == writes_before) begin
      fail($sformatf("link %0d %s: no bank write seen", q, label));
      return;
    end
    latency = int'((last_write_time[q] - accepted_time) * 1000.0 / real'(clk_period_ps));
    $display("latency link %0d core %0d %s: last write %0d edges after acceptance", q, core, label, latency);
    if (latency > latency_max)
      latency_max = latency;
    if (latency != expected)
      $display("latency link %0d %s: %0d edges where the plan gives %0d", q, label, latency, expected);
    if (expected == 12 && latency < 12)
      fail($sformatf("link %0d %s: no wait for the parent's fill, so the case was not reached", q, label));
    if (latency > latency_bound)
      fail($sformatf("link %0d %s: last write %0d edges after acceptance, over %0d", q, label, latency,
                     latency_bound));
    if (popped_site >= 0 && (last_record_bank[q] != 12 + popped_site % 4 || last_record_row[q] != 7'(popped_site / 4)))
      fail($sformatf("link %0d %s: last write in record bank %0d row %0d, not in the popped call site's", q, label,
                     last_record_bank[q], last_record_row[q]));
  endtask

  // settles the link without measuring
  task automatic latency_setup(input int q, input logic [2:0] kind, input int core, input int count);
    for (int i = 0; i < count; i++)
      traffic.add(q, kind, core, bank_functions[q][i % 4], bank_sites[q][(i + 1) % 4], 2);
    wait_links_drained();
    repeat (40)
      @(posedge clk);
  endtask

  task automatic test_latency();
    cgp_tb_table image;
    image = banked_table(0, 1, 2);
    bring_up(image);
    latency_events();
    freeze_and_check(1'b0);
  endtask

  // every kind of event on every link, each alone, on the table of banked_table(0, 1, 2)
  task automatic latency_events();
    watch_on = 1'b1;
    void'($value$plusargs("latency_bound=%d", latency_bound));
    repeat (40)
      @(posedge clk);

    for (int q = 0; q < LINKS; q++) begin
      int core;
      core = (5 * q + 3) % CORES;
      latency_event(q, KIND_CALL, core, bank_functions[q][0], bank_sites[q][0], "call, no spill", -1);
      latency_setup(q, KIND_CALL, core, 3);
      latency_event(q, KIND_CALL, core, bank_functions[q][1], bank_sites[q][1], "call that spills", 8);
      latency_event(q, KIND_EXC_ENTRY, core, bank_functions[q][2], bank_sites[q][2], "exception entry that spills", 8);
      latency_event(q, KIND_EXC_RETURN, core, 48'd0, 48'd0, "exception return, parent cached", 11);
      latency_event(q, KIND_RETURN, core, 48'd0, 48'd0, "return, parent cached", 11);

      // five returns in consecutive cycles leave the cache one frame deep
      // with the refill still under way, so the sixth waits for its parent
      latency_setup(q, KIND_CALL, core, 12);
      for (int i = 0; i < 5; i++)
        traffic.add(q, KIND_RETURN, core, 48'd0, 48'd0, 2);
      latency_event(q, KIND_RETURN, core, 48'd0, 48'd0, "return, parent filled", 12);
      latency_setup(q, KIND_RETURN, core, model.depth[q][core] - 1);
      latency_event(q, KIND_RETURN, core, 48'd0, 48'd0, "return, no parent", 11);

      latency_event(q, 3'd4 + 3'(q), core, 48'd0, 48'd0, "reserved kind, dropped", -1);
      latency_event(q, KIND_RETURN, core, 48'd0, 48'd0, "return on an empty stack, dropped", -1);
      latency_setup(q, KIND_CALL, core, DEPTH);
      latency_event(q, KIND_CALL, core, bank_functions[q][3], bank_sites[q][3], "call beyond 128 frames, dropped", -1);
      latency_event(q, KIND_RETURN, core, 48'd0, 48'd0, "return of a dropped call, dropped", -1);
      latency_setup(q, KIND_RETURN, core, DEPTH);
    end

    $display("FIGURE max_latency_cycles %0d", latency_max);
    if (latency_max < 0)
      fail("no latency measured");
  endtask

  // the stack bank states that the port of each bank shows, counted over the
  // run; a fill from the spill buffer cannot happen with four cached frames,
  // so that count is only printed
  task automatic report_stack_states();
    $display("stack banks: %0d reads, %0d writes", stack_port_reads, stack_port_writes);
    $display("stack states: %0d spills of both cores of a bank in consecutive cycles", spill_pairs);
    $display("stack states: %0d landings dropped by a push", repeated_fills);
    $display("stack states: %0d fills served from the spill buffer", buffer_fills());
    if (spill_pairs == 0 || repeated_fills == 0)
      fail("a stack bank state was not reached");
  endtask

  task automatic test_pipeline();
    cgp_tb_table image;
    logic [47:0] shared_function;
    logic [47:0] shared_site;
    logic [2:0] pattern [16];
    image = banked_table(0, 1, 2);
    shared_function = bank_functions[0][0];
    shared_site = bank_sites[0][0];
    bring_up(image);

    // latency of each kind of event, each alone on its link
    latency_events();

    // one core at full rate: call then return, return after return, push after pop
    pattern = '{KIND_CALL, KIND_RETURN, KIND_CALL, KIND_CALL, KIND_RETURN, KIND_RETURN, KIND_CALL, KIND_RETURN,
                KIND_CALL, KIND_CALL, KIND_CALL, KIND_RETURN, KIND_CALL, KIND_RETURN, KIND_RETURN, KIND_RETURN};
    for (int q = 0; q < LINKS; q++)
      for (int r = 0; r < 6; r++)
        foreach (pattern[i])
          traffic.add(q, pattern[i], 5, bank_functions[q][(i + r) % 4], bank_sites[q][i % 4], 3);
    wait_links_drained();

    // the two cores of each stack bank, interleaved across spills and fills
    for (int q = 0; q < LINKS; q++)
      for (int pair = 0; pair < 8; pair++) begin
        int bank;
        int depths [2];
        bank = (q + pair) % 8;
        depths = '{0, 0};
        for (int i = 0; i < 300; i++) begin
          int side;
          side = i % 2;
          if (depths[side] < 2 || (depths[side] < 14 && rng.below(100) < 55)) begin
            traffic.add(q, KIND_CALL, 2 * bank + side, bank_functions[q][rng.below(4)], bank_sites[q][rng.below(4)], 7);
            depths[side]++;
          end else begin
            traffic.add(q, KIND_RETURN, 2 * bank + side, 48'd0, 48'd0, 7);
            depths[side]--;
          end
        end
        foreach (depths[side])
          repeat (depths[side])
            traffic.add(q, KIND_RETURN, 2 * bank + side, 48'd0, 48'd0, 7);
      end
    wait_links_drained();

    // the same with a random core of the pair and depths across the cache size
    for (int q = 0; q < LINKS; q++)
      for (int pair = 0; pair < 8; pair++) begin
        int bank;
        int depths [2];
        bank = (q + pair) % 8;
        depths = '{0, 0};
        for (int i = 0; i < 400; i++) begin
          int side;
          side = rng.below(2);
          if (depths[side] == 0 || (depths[side] < 7 && rng.below(100) < 50)) begin
            traffic.add(q, KIND_CALL, 2 * bank + side, bank_functions[q][rng.below(4)], bank_sites[q][rng.below(4)], 3);
            depths[side]++;
          end else begin
            traffic.add(q, KIND_RETURN, 2 * bank + side, 48'd0, 48'd0, 3);
            depths[side]--;
          end
        end
        foreach (depths[side])
          repeat (depths[side])
            traffic.add(q, KIND_RETURN, 2 * bank + side, 48'd0, 48'd0, 3);
      end
    wait_links_drained();

    // the returns above wait for fills, so the design's own queues are left
    // to empty before a rate is measured
    repeat (100)
      @(posedge clk);

    // calls that spill, one a cycle, into each stack bank in turn
    reset_counts();
    window_length = 96;
    window_armed = 1'b1;
    for (int q = 0; q < LINKS; q++)
      for (int bank = 0; bank < 8; bank++)
        for (int i = 0; i < 12; i++)
          traffic.add(q, KIND_CALL, 2 * bank + i % 2, bank_functions[q][i % 4], bank_sites[q][i % 4], 1);
    wait_links_drained();
    for (int q = 0; q < LINKS; q++) begin
      $display("link %0d accepted %0d spilling calls in %0d cycles", q, window_count[q], window_length);
      if (window_count[q] < window_length - 2)
        fail($sformatf("link %0d below one event a cycle with spills", q));
    end
    for (int q = 0; q < LINKS; q++)
      for (int c = 0; c < CORES; c++)
        repeat (6)
          traffic.add(q, KIND_RETURN, c, 48'd0, 48'd0, 1);
    wait_links_drained();
    repeat (100)
      @(posedge clk);

    // spills in consecutive cycles right after the other core of the bank
    // has returned to depth 0
    reset_counts();
    window_length = 8 * (8 + 10 * 12) - 16;
    window_armed = 1'b1;
    for (int q = 0; q < LINKS; q++)
      for (int bank = 0; bank < 8; bank++) begin
        int spiller;
        spiller = 2 * bank + (bank + q) % 2;
        for (int i = 0; i < 4; i++)
          traffic.add(q, KIND_CALL, spiller, bank_functions[q][i], bank_sites[q][i], 2);
        for (int r = 0; r < 12; r++) begin
          for (int i = 0; i < 3; i++) begin
            traffic.add(q, KIND_CALL, spiller ^ 1, bank_functions[q][(r + i) % 4], bank_sites[q][i], 2);
            traffic.add(q, KIND_RETURN, spiller ^ 1, 48'd0, 48'd0, 2);
          end
          for (int i = 0; i < 2; i++)
            traffic.add(q, KIND_CALL, spiller, bank_functions[q][(r + i) % 4], bank_sites[q][(bank + i) % 4], 2);
          for (int i = 0; i < 2; i++)
            traffic.add(q, KIND_RETURN, spiller, 48'd0, 48'd0, 2);
        end
        for (int i = 0; i < 4; i++)
          traffic.add(q, KIND_RETURN, spiller, 48'd0, 48'd0, 2);
      end
    wait_links_drained();
    for (int q = 0; q < LINKS; q++) begin
      $display("link %0d accepted %0d in %0d cycles with spills behind returns to depth 0", q, window_count[q],
               window_length);
      if (window_count[q] < window_length - 2)
        fail($sformatf("link %0d below one event a cycle with spills behind returns to depth 0", q));
    end
    repeat (100)
      @(posedge clk);

    // spills of one core in turn with returns of the other, whose fills land
    // meanwhile, and returns right behind a spill
    for (int q = 0; q < LINKS; q++)
      for (int pair = 0; pair < 8; pair++) begin
        int bank;
        int spiller;
        bank = (q + 3 * pair) % 8;
        spiller = pair % 2;
        for (int i = 0; i < 4; i++)
          traffic.add(q, KIND_CALL, 2 * bank + spiller, bank_functions[q][i], bank_sites[q][i], 2);
        for (int i = 0; i < 9; i++)
          traffic.add(q, KIND_CALL, 2 * bank + 1 - spiller, bank_functions[q][i % 4], bank_sites[q][(i + 1) % 4], 2);
        for (int i = 0; i < 5; i++) begin
          traffic.add(q, KIND_CALL, 2 * bank + spiller, bank_functions[q][i % 4], bank_sites[q][(i + 2) % 4], 2);
          traffic.add(q, KIND_RETURN, 2 * bank + 1 - spiller, 48'd0, 48'd0, 2);
        end
        for (int i = 0; i < 6; i++) begin
          traffic.add(q, KIND_CALL, 2 * bank + spiller, bank_functions[q][(i + 1) % 4], bank_sites[q][i % 4], 2);
          traffic.add(q, KIND_RETURN, 2 * bank + spiller, 48'd0, 48'd0, 2);
          traffic.add(q, KIND_CALL, 2 * bank + spiller, bank_functions[q][(i + 3) % 4], bank_sites[q][(i + 1) % 4], 2);
          traffic.add(q, KIND_CALL, 2 * bank + 1 - spiller, bank_functions[q][i % 4], bank_sites[q][(i + 2) % 4], 2);
          traffic.add(q, KIND_RETURN, 2 * bank + 1 - spiller, 48'd0, 48'd0, 2);
          traffic.add(q, KIND_RETURN, 2 * bank + spiller, 48'd0, 48'd0, 2);
        end
        repeat (9)
          traffic.add(q, KIND_RETURN, 2 * bank + spiller, 48'd0, 48'd0, 2);
        repeat (4)
          traffic.add(q, KIND_RETURN, 2 * bank + 1 - spiller, 48'd0, 48'd0, 2);
      end
    wait_links_drained();
    repeat (100)
      @(posedge clk);

    // four links calling one function from one site
    reset_counts();
    window_length = 400;
    window_armed = 1'b1;
    for (int q = 0; q < LINKS; q++)
      for (int r = 0; r < 15; r++) begin
        for (int c = 0; c < CORES; c++)
          traffic.add(q, KIND_CALL, c, shared_function, shared_site, 2);
        for (int c = 0; c < CORES; c++)
          traffic.add(q, KIND_RETURN, c, 48'd0, 48'd0, 2);
      end
    wait_links_drained();
    for (int q = 0; q < LINKS; q++) begin
      $display("link %0d accepted %0d in %0d cycles with one shared key pair", q, window_count[q], window_length);
      if (window_count[q] < window_length - 2)
        fail($sformatf("link %0d below one event a cycle on a shared key", q));
    end
    freeze_and_check(1'b0);
    report_stack_states();
  endtask
