module cgp_top (
  input  logic         trace0_valid,
  output logic         trace0_ready,
  input  logic [159:0] trace0_data,
  input  logic         trace1_valid,
  output logic         trace1_ready,
  input  logic [159:0] trace1_data,
  input  logic         trace2_valid,
  output logic         trace2_ready,
  input  logic [159:0] trace2_data,
  input  logic         trace3_valid,
  output logic         trace3_ready,
  input  logic [159:0] trace3_data,

  input  logic         clk,
  input  logic         rst_n,

  input  logic         aclk,
  input  logic         aresetn,
  input  logic [19:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [19:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [63:0]  scan_in,
  output logic [63:0]  scan_out
);

  // resets
  logic       clk_rst_n;
  logic [1:0] partition_reset;
  logic       partition_rst_n;

  cgp_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (clk_rst_n)
  );

  // the synchronized reset is registered again near each group of units, so
  // that no logic path starts at the rst_n pin when test_mode bypasses the
  // synchronizer, and the spine is crossed by register-to-register paths
  logic [3:0] link_rst_n;
  logic       lookup_rst_n;
  logic       north_rst_n;

  always_ff @(posedge clk) begin
    link_rst_n <= {4{clk_rst_n}};
    lookup_rst_n <= clk_rst_n;
    north_rst_n <= clk_rst_n;
  end

  // two more stages carry the reset across to the partitions
  always_ff @(posedge clk) begin
    if (!lookup_rst_n)
      partition_reset <= '0;
    else
      partition_reset <= {partition_reset[0], 1'b1};
  end

  assign partition_rst_n = partition_reset[1];

  assign scan_out = '0;

  // register access and TAP
  logic        request_valid;
  logic        request_write;
  logic [19:0] request_address;
  logic [31:0] request_write_data;
  logic        response_valid;
  logic [1:0]  response_status;
  logic [31:0] response_read_data;
  logic        bist_start_request;
  logic [15:0] bist_status;

  cgp_axil_bridge u_axil_bridge (
    .aclk               (aclk),
    .aresetn            (aresetn),
    .clk                (clk),
    .rst_n              (rst_n),
    .clk_rst_n          (north_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awprot      (s_axil_awprot),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arprot      (s_axil_arprot),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .request_valid      (request_valid),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .response_valid     (response_valid),
    .response_status    (response_status),
    .response_read_data (response_read_data)
  );

  cgp_tap u_tap (
    .tck                (tck),
    .trst_n             (trst_n),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .tdo_en             (tdo_en),
    .clk                (clk),
    .clk_rst_n          (north_rst_n),
    .scan_en            (scan_en),
    .bist_start_request (bist_start_request),
    .bist_status        (bist_status)
  );

  // trace links
  logic [3:0]   trace_valid;
  logic [3:0]   trace_ready;
  logic [159:0] trace_data [4];

  assign trace_valid = {trace3_valid, trace2_valid, trace1_valid, trace0_valid};
  assign trace_data[0] = trace0_data;
  assign trace_data[1] = trace1_data;
  assign trace_data[2] = trace2_data;
  assign trace_data[3] = trace3_data;
  assign trace0_ready = trace_ready[0];
  assign trace1_ready = trace_ready[1];
  assign trace2_ready = trace_ready[2];
  assign trace3_ready = trace_ready[3];

  logic              link_enable;
  logic [3:0]        link_empty;
  logic [3:0]        reserved_pulse;
  logic [128*13-1:0] group_entries;
  logic [7:0]        lookup_request;
  logic [8*11-1:0]   lookup_slot;
  logic [7:0]        lookup_grant;
  logic [8*48-1:0]   lookup_tag;
  logic [7:0]        lookup_result_valid;
  logic [8*9-1:0]    lookup_result_id;

  logic [3:0]   event_valid;
  logic [1:0]   event_kind [4];
  logic [3:0]   event_core [4];
  logic [47:0]  event_stamp [4];
  logic [8:0]   event_function [4];
  logic [8:0]   event_site [4];
  logic [3:0]   event_credit;

  for (genvar l = 0; l < 4; l++) begin : g_link
    logic        ingress_empty;
    logic        egress_empty;
    logic        head_valid;
    logic        head_take;
    logic [1:0]  head_kind;
    logic [3:0]  head_core;
    logic [47:0] head_stamp;
    logic [8:0]  head_function;
    logic [8:0]  head_site;

    cgp_link_ingress u_ingress (
      .clk                   (clk),
      .rst_n                 (link_rst_n[l]),
      .scan_en               (scan_en),
      .trace_valid           (trace_valid[l]),
      .trace_ready           (trace_ready[l]),
      .trace_data            (trace_data[l]),
      .link_enable           (link_enable),
      .port_open             (clk_rst_n),
      .reserved_pulse        (reserved_pulse[l]),
      .empty                 (ingress_empty),
      .function_groups       (group_entries[0 +: 64*13]),
      .site_groups           (group_entries[64*13 +: 64*13]),
      .function_request      (lookup_request[2*l]),
      .function_slot         (lookup_slot[2*l*11 +: 11]),
      .site_request          (lookup_request[2*l+1]),
      .site_slot             (lookup_slot[(2*l+1)*11 +: 11]),
      .function_grant        (lookup_grant[2*l]),
      .site_grant            (lookup_grant[2*l+1]),
      .function_tag          (lookup_tag[2*l*48 +: 48]),
      .site_tag              (lookup_tag[(2*l+1)*48 +: 48]),
      .function_result_valid (lookup_result_valid[2*l]),
      .function_result_id    (lookup_result_id[2*l*9 +: 9]),
      .site_result_valid     (lookup_result_valid[2*l+1]),
      .site_result_id        (lookup_result_id[(2*l+1)*9 +: 9]),
      .head_valid            (head_valid),
      .head_take             (head_take),
      .head_kind             (head_kind),
      .head_core             (head_core),
      .head_stamp            (head_stamp),
      .head_function         (head_function),
      .head_site             (head_site)
    );

    cgp_link_egress u_egress (
      .clk            (clk),
      .rst_n          (link_rst_n[l]),
      .scan_en        (scan_en),
      .head_valid     (head_valid),
      .head_take      (head_take),
      .head_kind      (head_kind),
      .head_core      (head_core),
      .head_stamp     (head_stamp),
      .head_function  (head_function),
      .head_site      (head_site),
      .event_valid    (event_valid[l]),
      .event_kind     (event_kind[l]),
      .event_core     (event_core[l]),
      .event_stamp    (event_stamp[l]),
      .event_function (event_function[l]),
      .event_site     (event_site[l]),
      .event_credit   (event_credit[l]),
      .empty          (egress_empty)
    );

    assign link_empty[l] = ingress_empty & egress_empty;
  end

  // address lookup
  logic        table_access_valid;
  logic        table_access_group;
  logic        table_access_write;
  logic [10:0] table_access_index;
  logic [63:0] table_access_write_data;
  logic        table_access_done;
  logic [63:0] table_access_read_data;
  logic        table_init_busy;
  logic        lookup_bist_select;
  logic        lookup_bist_read;
  logic        lookup_bist_write;
  logic [7:0]  lookup_bist_address;
  logic        lookup_bist_data;
  logic        lookup_bist_clear;
  logic [7:0]  lookup_bist_fail;

  cgp_lookup u_lookup (
    .clk               (clk),
    .rst_n             (lookup_rst_n),
    .scan_en           (scan_en),
    .request           (lookup_request),
    .request_slot      (lookup_slot),
    .grant             (lookup_grant),
    .result_tag        (lookup_tag),
    .result_valid      (lookup_result_valid),
    .result_id         (lookup_result_id),
    .group_entries     (group_entries),
    .access_valid      (table_access_valid),
    .access_group      (table_access_group),
    .access_write      (table_access_write),
    .access_index      (table_access_index),
    .access_write_data (table_access_write_data),
    .access_done       (table_access_done),
    .access_read_data  (table_access_read_data),
    .init_busy         (table_init_busy),
    .bist_select       (lookup_bist_select),
    .bist_read         (lookup_bist_read),
    .bist_write        (lookup_bist_write),
    .bist_address      (lookup_bist_address),
    .bist_data         (lookup_bist_data),
    .bist_clear        (lookup_bist_clear),
    .bist_fail         (lookup_bist_fail)
  );

  // control
  logic [3:0]      partition_idle;
  logic            record_clear;
  logic            stack_clear;
  logic [3:0]      clear_busy;
  logic            bist_start;
  logic [3:0]      bist_busy;
  logic [4*24-1:0] bist_fail_map;
  logic [3:0]      access_valid;
  logic            access_site;
  logic [8:0]      access_id;
  logic [2:0]      access_word;
  logic [3:0]      access_done;
  logic [4*32-1:0] access_data;
  logic [3:0]      underflow_pulse;
  logic [3:0]      overflow_pulse;
  logic [3:0]      mismatch_pulse;

  cgp_control u_control (
    .clk                     (clk),
    .rst_n                   (north_rst_n),
    .scan_en                 (scan_en),
    .request_valid           (request_valid),
    .request_write           (request_write),
    .request_address         (request_address),
    .request_write_data      (request_write_data),
    .response_valid          (response_valid),
    .response_status         (response_status),
    .response_read_data      (response_read_data),
    .bist_start_request      (bist_start_request),
    .bist_status             (bist_status),
    .link_enable             (link_enable),
    .link_empty              (link_empty),
    .reserved_pulse          (reserved_pulse),
    .table_access_valid      (table_access_valid),
    .table_access_group      (table_access_group),
    .table_access_write      (table_access_write),
    .table_access_index      (table_access_index),
    .table_access_write_data (table_access_write_data),
    .table_access_done       (table_access_done),
    .table_access_read_data  (table_access_read_data),
    .table_init_busy         (table_init_busy),
    .lookup_bist_select      (lookup_bist_select),
    .lookup_bist_read        (lookup_bist_read),
    .lookup_bist_write       (lookup_bist_write),
    .lookup_bist_address     (lookup_bist_address),
    .lookup_bist_data        (lookup_bist_data),
    .lookup_bist_clear       (lookup_bist_clear),
    .lookup_bist_fail        (lookup_bist_fail),
    .partition_idle          (partition_idle),
    .record_clear            (record_clear),
    .stack_clear             (stack_clear),
    .clear_busy              (clear_busy),
    .bist_start              (bist_start),
    .bist_busy               (bist_busy),
    .bist_fail_map           (bist_fail_map),
    .access_valid            (access_valid),
    .access_site             (access_site),
    .access_id               (access_id),
    .access_word             (access_word),
    .access_done             (access_done),
    .access_data             (access_data),
    .underflow_pulse         (underflow_pulse),
    .overflow_pulse          (overflow_pulse),
    .mismatch_pulse          (mismatch_pulse)
  );

  // partitions
  cgp_quadrant u_quadrant0 (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:0]),
    .scan_out        (),
    .event_valid     (event_valid[0]),
    .event_kind      (event_kind[0]),
    .event_core      (event_core[0]),
    .event_stamp     (event_stamp[0]),
    .event_function  (event_function[0]),
    .event_site      (event_site[0]),
    .event_credit    (event_credit[0]),
    .idle            (partition_idle[0]),
    .record_clear    (record_clear),
    .stack_clear     (stack_clear),
    .clear_busy      (clear_busy[0]),
    .access_valid    (access_valid[0]),
    .access_site     (access_site),
    .access_id       (access_id),
    .access_word     (access_word),
    .access_done     (access_done[0]),
    .access_data     (access_data[31:0]),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy[0]),
    .bist_fail_map   (bist_fail_map[23:0]),
    .underflow_pulse (underflow_pulse[0]),
    .overflow_pulse  (overflow_pulse[0]),
    .mismatch_pulse  (mismatch_pulse[0])
  );

  cgp_quadrant u_quadrant1 (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:16]),
    .scan_out        (),
    .event_valid     (event_valid[1]),
    .event_kind      (event_kind[1]),
    .event_core      (event_core[1]),
    .event_stamp     (event_stamp[1]),
    .event_function  (event_function[1]),
    .event_site      (event_site[1]),
    .event_credit    (event_credit[1]),
    .idle            (partition_idle[1]),
    .record_clear    (record_clear),
    .stack_clear     (stack_clear),
    .clear_busy      (clear_busy[1]),
    .access_valid    (access_valid[1]),
    .access_site     (access_site),
    .access_id       (access_id),
    .access_word     (access_word),
    .access_done     (access_done[1]),
    .access_data     (access_data[63:32]),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy[1]),
    .bist_fail_map   (bist_fail_map[47:24]),
    .underflow_pulse (underflow_pulse[1]),
    .overflow_pulse  (overflow_pulse[1]),
    .mismatch_pulse  (mismatch_pulse[1])
  );

  cgp_quadrant u_quadrant2 (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[47:32]),
    .scan_out        (),
    .event_valid     (event_valid[2]),
    .event_kind      (event_kind[2]),
    .event_core      (event_core[2]),
    .event_stamp     (event_stamp[2]),
    .event_function  (event_function[2]),
    .event_site      (event_site[2]),
    .event_credit    (event_credit[2]),
    .idle            (partition_idle[2]),
    .record_clear    (record_clear),
    .stack_clear     (stack_clear),
    .clear_busy      (clear_busy[2]),
    .access_valid    (access_valid[2]),
    .access_site     (access_site),
    .access_id       (access_id),
    .access_word     (access_word),
    .access_done     (access_done[2]),
    .access_data     (access_data[95:64]),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy[2]),
    .bist_fail_map   (bist_fail_map[71:48]),
    .underflow_pulse (underflow_pulse[2]),
    .overflow_pulse  (overflow_pulse[2]),
    .mismatch_pulse  (mismatch_pulse[2])
  );

  cgp_quadrant u_quadrant3 (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[63:48]),
    .scan_out        (),
    .event_valid     (event_valid[3]),
    .event_kind      (event_kind[3]),
    .event_core      (event_core[3]),
    .event_stamp     (event_stamp[3]),
    .event_function  (event_function[3]),
    .event_site      (event_site[3]),
    .event_credit    (event_credit[3]),
    .idle            (partition_idle[3]),
    .record_clear    (record_clear),
    .stack_clear     (stack_clear),
    .clear_busy      (clear_busy[3]),
    .access_valid    (access_valid[3]),
    .access_site     (access_site),
    .access_id       (access_id),
    .access_word     (access_word),
    .access_done     (access_done[3]),
    .access_data     (access_data[127:96]),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy[3]),
    .bist_fail_map   (bist_fail_map[95:72]),
    .underflow_pulse (underflow_pulse[3]),
    .overflow_pulse  (overflow_pulse[3]),
    .mismatch_pulse  (mismatch_pulse[3])
  );

endmodule
