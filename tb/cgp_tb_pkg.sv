package cgp_tb_pkg;

  import cgp_hash_pkg::*;

  localparam int LINKS = 4;
  localparam int CORES = 16;
  localparam int DEPTH = 128;
  localparam int IDS = 512;
  localparam int SLOTS = 2048;
  localparam int GROUPS = 128;

  localparam logic [47:0] MAX48 = 48'hffff_ffff_ffff;
  localparam logic [39:0] MAX40 = 40'hff_ffff_ffff;
  localparam logic [31:0] MAX32 = 32'hffff_ffff;
  localparam logic [23:0] MAX24 = 24'hff_ffff;

  // event kinds
  localparam logic [2:0] KIND_CALL = 3'd0;
  localparam logic [2:0] KIND_RETURN = 3'd1;
  localparam logic [2:0] KIND_EXC_ENTRY = 3'd2;
  localparam logic [2:0] KIND_EXC_RETURN = 3'd3;

  // register map
  localparam logic [19:0] REG_IDENT = 20'h00000;
  localparam logic [19:0] REG_STATUS = 20'h00004;
  localparam logic [19:0] REG_COMMAND = 20'h00008;
  localparam logic [19:0] REG_BIST_CYCLES = 20'h0000c;
  localparam logic [19:0] REG_BIST_RESULT = 20'h00010;
  localparam logic [19:0] REG_BIST_MAP = 20'h00014;
  localparam logic [19:0] REG_BIST_MAP_TOP = 20'h00024;
  localparam logic [19:0] REG_RESERVED_COUNT = 20'h00040;
  localparam logic [19:0] REG_UNDERFLOW_COUNT = 20'h00050;
  localparam logic [19:0] REG_OVERFLOW_COUNT = 20'h00060;
  localparam logic [19:0] REG_MISMATCH_COUNT = 20'h00070;
  localparam logic [19:0] REG_GROUP = 20'h01000;
  localparam logic [19:0] REG_ENTRY = 20'h04000;
  localparam logic [19:0] REG_FUNC = 20'h80000;
  localparam logic [19:0] REG_SITE = 20'h90000;

  localparam logic [31:0] IDENT_VALUE = 32'h4347_5031;
  localparam logic [31:0] IDCODE_VALUE = 32'h1c6f_0001;

  // a STATUS read shows the table initialization running up to an address
  // handshake this many clk edges after the last edge with rst_n low
  localparam int INIT_LAST_RUNNING_READ = 257;

  // clk cycles of every complete BIST run, from its grant
  localparam int BIST_RUN_CYCLES = 2573;

  // status bits
  localparam int STATUS_FROZEN = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_FREEZE_REQUESTED = 2;
  localparam int STATUS_TABLE_INIT = 3;
  localparam int STATUS_BIST_DONE = 4;
  localparam int STATUS_BIST_FAIL = 5;

  // commands
  localparam logic [31:0] CMD_FREEZE = 32'd1;
  localparam logic [31:0] CMD_UNFREEZE = 32'd2;
  localparam logic [31:0] CMD_RECORD_CLEAR = 32'd3;
  localparam logic [31:0] CMD_STACK_CLEAR = 32'd4;
  localparam logic [31:0] CMD_BIST_START = 32'd5;

  // responses; a transaction cut off by aresetn is given RESP_NONE
  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_DECERR = 3;
  localparam int RESP_NONE = -1;

  // tap instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_START = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // bench random source, the same sequence in every simulator
  class cgp_tb_random;
    logic [63:0] state;

    function new(input int seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ {32'h5bd1_e995, seed};
      if (state == 64'd0)
        state = 64'd1;
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(input int limit);
      logic [63:0] value;
      value = next();
      return int'(value[62:0] % 63'(limit));
    endfunction
  endclass

  function automatic logic [159:0] make_event(input logic [2:0] kind,
                                              input logic [3:0] core,
                                              input logic [47:0] stamp,
                                              input logic [47:0] target,
                                              input logic [47:0] return_address);
    return {return_address, target, stamp, 9'd0, core, kind};
  endfunction

  function automatic logic [48:0] make_key(input logic kind, input logic [47:0] address);
    return {kind, address};
  endfunction

  function automatic logic [10:0] base_slot(input logic [1:0] selector, input logic [48:0] key);
    case (selector)
      2'd0: return base_hash(key, BASE0_MASKS);
      2'd1: return base_hash(key, BASE1_MASKS);
      2'd2: return base_hash(key, BASE2_MASKS);
      default: return base_hash(key, BASE3_MASKS);
    endcase
  endfunction

  function automatic int group_index(input logic [48:0] key);
    return 64 * int'(key[48]) + int'(group_hash(key));
  endfunction

  function automatic logic [63:0] make_entry(input logic kind, input logic [8:0] id, input logic [47:0] address);
    return {5'd0, 1'b1, kind, id, address};
  endfunction

  function automatic logic [19:0] func_address(input int partition, input int id, input int word);
    return REG_FUNC + 20'(32'h20000 * partition + 32 * id + 4 * word);
  endfunction

  function automatic logic [19:0] site_address(input int partition, input int id, input int word);
    return REG_SITE + 20'(32'h20000 * partition + 8 * id + 4 * word);
  endfunction

  // table image and greedy loader
  class cgp_tb_table;
    logic [47:0] key_address [$];
    logic        key_kind [$];
    logic [8:0]  key_id [$];
    logic        key_placed [$];
    logic [10:0] key_slot [$];
    logic [12:0] group_entry [GROUPS];
    logic [63:0] slot_entry [SLOTS];
    logic        slot_used [SLOTS];
    int          left_out;

    function new();
      clear();
    endfunction

    function void clear();
      key_address.delete();
      key_kind.delete();
      key_id.delete();
      key_placed.delete();
      key_slot.delete();
      left_out = 0;
      foreach (group_entry[i])
        group_entry[i] = 13'd0;
      foreach (slot_entry[i]) begin
        slot_entry[i] = 64'd0;
        slot_used[i] = 1'b0;
      end
    endfunction

    function void add(input logic kind, input logic [47:0] address, input logic [8:0] id);
      key_address.push_back(address);
      key_kind.push_back(kind);
      key_id.push_back(id);
      key_placed.push_back(1'b0);
      key_slot.push_back(11'd0);
    endfunction

    function int find(input logic kind, input logic [47:0] address);
      foreach (key_address[i])
        if (key_kind[i] == kind && key_address[i] == address)
          return i;
      return -1;
    endfunction

    // groups by decreasing size, then the first selector and the first
    // displacement that give every key of the group its own free slot
    function void load();
      int members [GROUPS][$];
      int order [$];
      logic [3:0][10:0] bases [$];
      logic taken [SLOTS];
      int count;
      foreach (slot_entry[i]) begin
        slot_entry[i] = 64'd0;
        slot_used[i] = 1'b0;
        taken[i] = 1'b0;
      end
      foreach (group_entry[i])
        group_entry[i] = 13'd0;
      left_out = 0;
      foreach (key_address[i]) begin
        logic [48:0] key;
        logic [3:0][10:0] row;
        key = make_key(key_kind[i], key_address[i]);
        members[group_index(key)].push_back(i);
        for (int s = 0; s < 4; s++)
          row[s] = base_slot(2'(s), key);
        bases.push_back(row);
        key_placed[i] = 1'b0;
      end

      for (int g = 0; g < GROUPS; g++)
        if (members[g].size() > 0)
          order.push_back(g);
      for (int i = 0; i < order.size(); i++)
        for (int j = i + 1; j < order.size(); j++)
          if (members[order[j]].size() > members[order[i]].size()) begin
            int swap;
            swap = order[i];
            order[i] = order[j];
            order[j] = swap;
          end

      foreach (order[i]) begin
        int g;
        logic found;
        g = order[i];
        found = 1'b0;
        while (!found && members[g].size() > 0) begin
          for (int s = 0; s < 4 && !found; s++)
            for (int d = 0; d < SLOTS && !found; d++) begin
              logic fits;
              fits = 1'b1;
              count = 0;
              for (int m = 0; m < members[g].size(); m++) begin
                logic [10:0] slot;
                slot = bases[members[g][m]][s] ^ 11'(d);
                if (taken[slot])
                  fits = 1'b0;
                for (int n = 0; n < m; n++)
                  if ((bases[members[g][n]][s] ^ 11'(d)) == slot)
                    fits = 1'b0;
                if (!fits)
                  break;
              end
              if (fits) begin
                found = 1'b1;
                group_entry[g] = {2'(s), 11'(d)};
                for (int m = 0; m < members[g].size(); m++) begin
                  int k;
                  logic [10:0] slot;
                  k = members[g][m];
                  slot = bases[k][s] ^ 11'(d);
                  taken[slot] = 1'b1;
                  slot_used[slot] = 1'b1;
                  slot_entry[slot] = make_entry(key_kind[k], key_id[k], key_address[k]);
                  key_placed[k] = 1'b1;
                  key_slot[k] = slot;
                end
              end
            end
          if (!found) begin
            void'(members[g].pop_back());
            left_out++;
          end
        end
      end
    endfunction

    // drop one key from a loaded image and keep every other placement
    function void omit(input int index);
      slot_entry[key_slot[index]] = 64'd0;
      slot_used[key_slot[index]] = 1'b0;
      key_placed[index] = 1'b0;
    endfunction
  endclass

  // reference of the event rules, one engine with four partitions
  class cgp_tb_model;
    logic [12:0] group_entry [GROUPS];
    logic [63:0] slot_entry [SLOTS];
    logic [31:0] staged_low;

    logic [8:0]  frame_function [LINKS][CORES][DEPTH];
    logic [8:0]  frame_site [LINKS][CORES][DEPTH];
    logic [47:0] frame_stamp [LINKS][CORES][DEPTH];
    logic [47:0] frame_child [LINKS][CORES][DEPTH];
    logic        frame_exception [LINKS][CORES][DEPTH];
    int          depth [LINKS][CORES];
    int          overflow_depth [LINKS][CORES];

    logic [31:0] func_count [LINKS][IDS];
    logic [47:0] func_inclusive [LINKS][IDS];
    logic [47:0] func_exclusive [LINKS][IDS];
    logic [31:0] func_minimum [LINKS][IDS];
    logic [31:0] func_maximum [LINKS][IDS];
    logic [23:0] site_count [LINKS][IDS];
    logic [39:0] site_cycles [LINKS][IDS];
    logic        func_touched [LINKS][IDS];
    logic        site_touched [LINKS][IDS];
    logic        func_seen [LINKS][IDS];
    logic        site_seen [LINKS][IDS];
    logic        records_defined;

    logic [31:0] reserved_count [LINKS];
    logic [31:0] underflow_count [LINKS];
    logic [31:0] overflow_count [LINKS];
    logic [31:0] mismatch_count [LINKS];

    longint      events [LINKS];

    function new();
      engine_reset();
      foreach (events[q])
        events[q] = 0;
      foreach (func_seen[n, i]) begin
        func_seen[n][i] = 1'b0;
        site_seen[n][i] = 1'b0;
      end
    endfunction

    // records once touched are read back after every later clear
    function void note_touched();
      foreach (func_seen[n, i]) begin
        if (func_touched[n][i])
          func_seen[n][i] = 1'b1;
        if (site_touched[n][i])
          site_seen[n][i] = 1'b1;
      end
    endfunction

    // rst_n: stacks, counters, groups and entries to zero, records undefined
    function void engine_reset();
      foreach (group_entry[i])
        group_entry[i] = 13'd0;
      foreach (slot_entry[i])
        slot_entry[i] = 64'd0;
      staged_low = 32'd0;
      stack_clear();
      foreach (reserved_count[q]) begin
        reserved_count[q] = 32'd0;
        underflow_count[q] = 32'd0;
        overflow_count[q] = 32'd0;
        mismatch_count[q] = 32'd0;
      end
      zero_records();
      records_defined = 1'b0;
    endfunction

    function void zero_records();
      for (int n = 0; n < LINKS; n++)
        for (int i = 0; i < IDS; i++) begin
          func_count[n][i] = 32'd0;
          func_inclusive[n][i] = 48'd0;
          func_exclusive[n][i] = 48'd0;
          func_minimum[n][i] = 32'd0;
          func_maximum[n][i] = 32'd0;
          site_count[n][i] = 24'd0;
          site_cycles[n][i] = 40'd0;
          func_touched[n][i] = 1'b0;
          site_touched[n][i] = 1'b0;
        end
      records_defined = 1'b1;
    endfunction

    function void record_clear();
      note_touched();
      zero_records();
      foreach (reserved_count[q]) begin
        reserved_count[q] = 32'd0;
        underflow_count[q] = 32'd0;
        overflow_count[q] = 32'd0;
        mismatch_count[q] = 32'd0;
      end
    endfunction

    function void stack_clear();
      foreach (depth[n, c]) begin
        depth[n][c] = 0;
        overflow_depth[n][c] = 0;
      end
    endfunction

    // every macro ends the march holding zeros
    function void bist();
      note_touched();
      foreach (slot_entry[i])
        slot_entry[i] = 64'd0;
      zero_records();
      stack_clear();
    endfunction

    function void write_register(input logic [19:0] address, input logic [31:0] data);
      logic [19:0] word;
      word = {address[19:2], 2'b00};
      if (word >= REG_GROUP && word < REG_GROUP + 20'(4 * GROUPS))
        group_entry[7'((word - REG_GROUP) >> 2)] = data[12:0];
      else if (word >= REG_ENTRY && word < REG_ENTRY + 20'(8 * SLOTS)) begin
        if (word[2])
          slot_entry[11'((word - REG_ENTRY) >> 3)] = {data, staged_low};
        else
          staged_low = data;
      end
    endfunction

    function logic [8:0] lookup(input logic kind, input logic [47:0] address);
      logic [48:0] key;
      logic [12:0] entry;
      logic [10:0] slot;
      logic [63:0] found;
      key = make_key(kind, address);
      entry = group_entry[group_index(key)];
      slot = base_slot(entry[12:11], key) ^ entry[10:0];
      found = slot_entry[slot];
      if (found[58] && found[57] == kind && found[47:0] == address)
        return found[56:48];
      return 9'd0;
    endfunction

    function void process(input int link, input logic [159:0] word);
      logic [2:0] kind;
      int core;
      logic [47:0] stamp;
      events[link]++;
      kind = word[2:0];
      core = int'(word[6:3]);
      stamp = word[63:16];
      if (kind[2]) begin
        if (reserved_count[link] != MAX32)
          reserved_count[link]++;
        return;
      end

      if (kind == KIND_CALL || kind == KIND_EXC_ENTRY) begin
        logic [8:0] function_id;
        logic [8:0] site_id;
        int top;
        function_id = lookup(1'b0, word[111:64]);
        site_id = lookup(1'b1, word[159:112]);
        if (overflow_depth[link][core] != 0 || depth[link][core] == DEPTH) begin
          if (overflow_depth[link][core] != 65535)
            overflow_depth[link][core]++;
          if (overflow_count[link] != MAX32)
            overflow_count[link]++;
          return;
        end
        top = depth[link][core];
        frame_function[link][core][top] = function_id;
        frame_site[link][core][top] = site_id;
        frame_stamp[link][core][top] = stamp;
        frame_child[link][core][top] = 48'd0;
        frame_exception[link][core][top] = (kind == KIND_EXC_ENTRY);
        depth[link][core] = top + 1;
        return;
      end

      if (overflow_depth[link][core] != 0) begin
        overflow_depth[link][core]--;
        return;
      end
      if (depth[link][core] == 0) begin
        if (underflow_count[link] != MAX32)
          underflow_count[link]++;
        return;
      end
      begin
        int top;
        logic [8:0] f;
        logic [8:0] s;
        logic [47:0] duration;
        logic [47:0] exclusive;
        logic [47:0] child;
        logic [31:0] clipped;
        logic [48:0] sum;
        top = depth[link][core] - 1;
        depth[link][core] = top;
        f = frame_function[link][core][top];
        s = frame_site[link][core][top];
        child = frame_child[link][core][top];
        if (frame_exception[link][core][top] != (kind == KIND_EXC_RETURN))
          if (mismatch_count[link] != MAX32)
            mismatch_count[link]++;
        duration = stamp - frame_stamp[link][core][top];
        exclusive = (child > duration) ? 48'd0 : duration - child;
        if (top > 0) begin
          sum = {1'b0, frame_child[link][core][top - 1]} + {1'b0, duration};
          frame_child[link][core][top - 1] = sum[48] ? MAX48 : sum[47:0];
        end
        clipped = (duration > 48'(MAX32)) ? MAX32 : duration[31:0];

        if (func_count[link][f] == 32'd0) begin
          func_minimum[link][f] = clipped;
          func_maximum[link][f] = clipped;
        end else begin
          if (clipped < func_minimum[link][f])
            func_minimum[link][f] = clipped;
          if (clipped > func_maximum[link][f])
            func_maximum[link][f] = clipped;
        end
        if (func_count[link][f] != MAX32)
          func_count[link][f]++;
        sum = {1'b0, func_inclusive[link][f]} + {1'b0, duration};
        func_inclusive[link][f] = sum[48] ? MAX48 : sum[47:0];
        sum = {1'b0, func_exclusive[link][f]} + {1'b0, exclusive};
        func_exclusive[link][f] = sum[48] ? MAX48 : sum[47:0];
        func_touched[link][f] = 1'b1;

        if (site_count[link][s] != MAX24)
          site_count[link][s]++;
        sum = {9'd0, site_cycles[link][s]} + {1'b0, duration};
        site_cycles[link][s] = (sum > 49'(MAX40)) ? MAX40 : sum[39:0];
        site_touched[link][s] = 1'b1;
      end
    endfunction

    function logic [31:0] func_word(input int n, input int f, input int w);
      logic [191:0] record;
      record = {func_maximum[n][f], func_minimum[n][f], func_exclusive[n][f], func_inclusive[n][f], func_count[n][f]};
      return record[32 * w +: 32];
    endfunction

    function logic [31:0] site_word(input int n, input int s, input int w);
      logic [63:0] record;
      record = {site_cycles[n][s], site_count[n][s]};
      return record[32 * w +: 32];
    endfunction
  endclass

  // events waiting on each link, with a running stamp a link
  class cgp_tb_traffic;
    logic [159:0] queue [LINKS][$];
    logic [47:0]  stamp [LINKS];
    cgp_tb_random random;

    function new(cgp_tb_random source);
      random = source;
      foreach (stamp[q])
        stamp[q] = 48'd0;
    endfunction

    // reserved bits, and the addresses of events that carry none, are random
    function void add_at(input int q, input logic [2:0] kind, input int core, input logic [47:0] at,
                         input logic [47:0] target, input logic [47:0] return_address);
      logic [159:0] word;
      logic [63:0] noise;
      word = make_event(kind, 4'(core), at, target, return_address);
      noise = random.next();
      word[15:7] = noise[8:0];
      if (kind == KIND_RETURN || kind == KIND_EXC_RETURN || kind[2]) begin
        word[111:64] = noise[63:16];
        noise = random.next();
        word[159:112] = noise[47:0];
      end
      queue[q].push_back(word);
    endfunction

    function void add(input int q, input logic [2:0] kind, input int core, input logic [47:0] target,
                      input logic [47:0] return_address, input int gap);
      stamp[q] = stamp[q] + 48'(1 + random.below(gap));
      add_at(q, kind, core, stamp[q], target, return_address);
    endfunction

    function int pending();
      return queue[0].size() + queue[1].size() + queue[2].size() + queue[3].size();
    endfunction
  endclass

endpackage
