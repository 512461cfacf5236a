module cgp_link_ingress
  import cgp_hash_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           trace_valid,
  output logic           trace_ready,
  input  logic [159:0]   trace_data,

  input  logic           link_enable,
  input  logic           port_open,
  output logic           reserved_pulse,
  output logic           empty,

  input  logic [64*13-1:0] function_groups,
  input  logic [64*13-1:0] site_groups,

  output logic           function_request,
  output logic [10:0]    function_slot,
  output logic           site_request,
  output logic [10:0]    site_slot,
  input  logic           function_grant,
  input  logic           site_grant,

  output logic [47:0]    function_tag,
  output logic [47:0]    site_tag,
  input  logic           function_result_valid,
  input  logic [8:0]     function_result_id,
  input  logic           site_result_valid,
  input  logic [8:0]     site_result_id,

  output logic           head_valid,
  input  logic           head_take,
  output logic [1:0]     head_kind,
  output logic [3:0]     head_core,
  output logic [47:0]    head_stamp,
  output logic [8:0]     head_function,
  output logic [8:0]     head_site
);

  localparam int QUEUE_DEPTH = 8;
  localparam int INDEX_BITS = 3;
  localparam int COUNT_BITS = 4;

  // port register
  logic         port_valid;
  logic [2:0]   port_kind;
  logic [3:0]   port_core;
  logic [47:0]  port_stamp;
  logic [47:0]  port_target;
  logic [47:0]  port_return;
  logic         port_event;
  logic [GROUP_BITS-1:0] port_function_group;
  logic [GROUP_BITS-1:0] port_site_group;

  always_ff @(posedge clk) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= trace_valid & trace_ready;
  end

  // The port register keeps the multiplexer of its enable. Its data comes from the pins, which a
  // testbench may change at the very clock edge, and a zero-delay simulation of the netlist would then
  // clock a gated register a delta cycle after the new data.
  always_ff @(posedge clk) begin
    if (trace_valid && trace_ready) begin
      port_kind <= trace_data[2:0];
      port_core <= trace_data[6:3];
      port_stamp <= trace_data[63:16];
      port_target <= trace_data[111:64];
      port_return <= trace_data[159:112];
      port_function_group <= group_hash({1'b0, trace_data[111:64]});
      port_site_group <= group_hash({1'b1, trace_data[159:112]});
    end
  end

  // reserved kinds leave here
  assign port_event = port_valid & !port_kind[2];

  always_ff @(posedge clk) begin
    if (!rst_n)
      reserved_pulse <= 1'b0;
    else
      reserved_pulse <= port_valid & port_kind[2];
  end

  // base hashes and group entries, from the port register; the group registers
  // stand at the lookup, so the group hash is taken at the pins and their read
  // has most of this cycle
  logic [KEY_BITS-1:0]   port_function_key;
  logic [KEY_BITS-1:0]   port_site_key;

  assign port_function_key = {1'b0, port_target};
  assign port_site_key = {1'b1, port_return};

  // hash register
  logic                  hash_valid;
  logic [1:0]            hash_kind;
  logic [3:0]            hash_core;
  logic [47:0]           hash_stamp;
  logic [47:0]           hash_target;
  logic [47:0]           hash_return;
  logic [12:0]           function_entry;
  logic [12:0]           site_entry;
  logic [SLOT_BITS-1:0]  function_base [4];
  logic [SLOT_BITS-1:0]  site_base [4];

  always_ff @(posedge clk) begin
    if (!rst_n)
      hash_valid <= 1'b0;
    else
      hash_valid <= port_event;
  end

  logic hash_clk;

  cgp_clock_gate u_hash_gate (
    .clk         (clk),
    .enable      (port_event),
    .test_enable (scan_en),
    .gated_clk   (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    hash_kind <= port_kind[1:0];
    hash_core <= port_core;
    hash_stamp <= port_stamp;
    hash_target <= port_target;
    hash_return <= port_return;
    function_entry <= function_groups[port_function_group*13 +: 13];
    site_entry <= site_groups[port_site_group*13 +: 13];
    function_base[0] <= base_hash(port_function_key, BASE0_MASKS);
    function_base[1] <= base_hash(port_function_key, BASE1_MASKS);
    function_base[2] <= base_hash(port_function_key, BASE2_MASKS);
    function_base[3] <= base_hash(port_function_key, BASE3_MASKS);
    site_base[0] <= base_hash(port_site_key, BASE0_MASKS);
    site_base[1] <= base_hash(port_site_key, BASE1_MASKS);
    site_base[2] <= base_hash(port_site_key, BASE2_MASKS);
    site_base[3] <= base_hash(port_site_key, BASE3_MASKS);
  end

  // slot: selected base hash XOR displacement
  logic [10:0]           function_hash_slot;
  logic [10:0]           site_hash_slot;

  assign function_hash_slot = function_base[function_entry[12:11]] ^ function_entry[10:0];
  assign site_hash_slot = site_base[site_entry[12:11]] ^ site_entry[10:0];

  // event queue, written after the hash and left at the egress
  logic [1:0]   queue_kind [QUEUE_DEPTH];
  logic [3:0]   queue_core [QUEUE_DEPTH];
  logic [47:0]  queue_stamp [QUEUE_DEPTH];
  logic [47:0]  queue_target [QUEUE_DEPTH];
  logic [47:0]  queue_return [QUEUE_DEPTH];
  logic [10:0]  queue_function_slot [QUEUE_DEPTH];
  logic [10:0]  queue_site_slot [QUEUE_DEPTH];
  logic [8:0]   queue_function [QUEUE_DEPTH];
  logic [8:0]   queue_site [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_done;

  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] issue_index;
  logic [INDEX_BITS-1:0] head_index;
  logic [COUNT_BITS-1:0] queue_count;

  // one clock gate for each entry
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [1:0]  entry_kind;
    logic [3:0]  entry_core;
    logic [47:0] entry_stamp;
    logic [47:0] entry_target;
    logic [47:0] entry_return;
    logic [10:0] entry_function_slot;
    logic [10:0] entry_site_slot;
    logic [8:0]  entry_function;
    logic [8:0]  entry_site;

    cgp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (hash_valid && write_index == INDEX_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_kind <= hash_kind;
      entry_core <= hash_core;
      entry_stamp <= hash_stamp;
      entry_target <= hash_target;
      entry_return <= hash_return;
      entry_function_slot <= function_hash_slot;
      entry_site_slot <= site_hash_slot;
    end

    // The result fields keep the multiplexers of their enables. Their data comes from the lookup banks'
    // read ports in the same cycle, and a zero-delay simulation of the netlist would clock a gated
    // register a delta cycle after the banks' next read data.
    always_ff @(posedge clk) begin
      if (function_result_valid && result_index == INDEX_BITS'(i))
        entry_function <= function_result_id;
      if (site_result_valid && result_index == INDEX_BITS'(i))
        entry_site <= site_result_id;
    end

    assign queue_kind[i] = entry_kind;
    assign queue_core[i] = entry_core;
    assign queue_stamp[i] = entry_stamp;
    assign queue_target[i] = entry_target;
    assign queue_return[i] = entry_return;
    assign queue_function_slot[i] = entry_function_slot;
    assign queue_site_slot[i] = entry_site_slot;
    assign queue_function[i] = entry_function;
    assign queue_site[i] = entry_site;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      head_index <= '0;
      queue_count <= '0;
    end else begin
      if (hash_valid)
        write_index <= write_index + 1'b1;
      if (head_take)
        head_index <= head_index + 1'b1;
      queue_count <= queue_count + COUNT_BITS'(hash_valid) - COUNT_BITS'(head_take);
    end
  end

  // lookup request of the oldest event not yet served
  logic                  request_valid;
  logic [INDEX_BITS-1:0] request_index;
  logic                  request_served;
  logic                  request_advance;
  logic                  issue_pending;

  assign request_served = !(function_request && !function_grant) && !(site_request && !site_grant);
  assign request_advance = !request_valid || request_served;
  assign issue_pending = issue_index != write_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      function_request <= 1'b0;
      site_request <= 1'b0;
      issue_index <= '0;
    end else if (request_advance) begin
      if (issue_pending) begin
        request_valid <= 1'b1;
        function_request <= !queue_kind[issue_index][0];
        site_request <= !queue_kind[issue_index][0];
        issue_index <= issue_index + 1'b1;
      end else if (hash_valid) begin
        request_valid <= 1'b1;
        function_request <= !hash_kind[0];
        site_request <= !hash_kind[0];
        issue_index <= issue_index + 1'b1;
      end else begin
        request_valid <= 1'b0;
        function_request <= 1'b0;
        site_request <= 1'b0;
      end
    end else begin
      function_request <= function_request & !function_grant;
      site_request <= site_request & !site_grant;
    end
  end

  logic request_clk;

  cgp_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_advance),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_index <= issue_index;
    if (issue_pending) begin
      function_slot <= queue_function_slot[issue_index];
      site_slot <= queue_site_slot[issue_index];
    end else begin
      function_slot <= function_hash_slot;
      site_slot <= site_hash_slot;
    end
  end

  // lookup results
  logic                  result_complete;
  logic [INDEX_BITS-1:0] result_index;

  always_ff @(posedge clk) begin
    if (!rst_n)
      result_complete <= 1'b0;
    else
      result_complete <= request_valid & request_served;
  end

  always_ff @(posedge clk) begin
    result_index <= request_index;
  end

  // A request's entry holds its addresses until the entry leaves at the head, which is after the result,
  // so the tags for the compare are read from the entry rather than carried along.
  assign function_tag = queue_target[result_index];
  assign site_tag = queue_return[result_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_done <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (result_complete && result_index == INDEX_BITS'(i))
          queue_done[i] <= 1'b1;
        else if (head_take && head_index == INDEX_BITS'(i))
          queue_done[i] <= 1'b0;
      end
    end
  end

  // queue head
  assign head_valid = queue_done[head_index];
  assign head_kind = queue_kind[head_index];
  assign head_core = queue_core[head_index];
  assign head_stamp = queue_stamp[head_index];
  assign head_function = queue_function[head_index];
  assign head_site = queue_site[head_index];

  // ready reserves a queue place for every event that can still arrive
  logic [COUNT_BITS+1:0] committed;
  logic                  space;

  assign committed = (COUNT_BITS+2)'(queue_count) - (COUNT_BITS+2)'(head_take) + (COUNT_BITS+2)'(hash_valid)
                   + (COUNT_BITS+2)'(port_event) + (COUNT_BITS+2)'(trace_ready);
  assign space = committed < (COUNT_BITS+2)'(QUEUE_DEPTH);

  logic ready_register;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_register <= 1'b0;
    else
      ready_register <= link_enable & space;
  end

  // the synchronizer's output falls with the rst_n pin, so ready is low
  // through the whole reset and not only from the next edge
  assign trace_ready = ready_register & port_open;

  assign empty = !port_valid && !hash_valid && queue_count == '0 && !reserved_pulse;

endmodule
