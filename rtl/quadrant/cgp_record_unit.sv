module cgp_record_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        update_valid,
  input  logic [8:0]  update_function,
  input  logic [8:0]  update_site,
  input  logic [47:0] update_duration,
  input  logic [47:0] update_exclusive,
  input  logic        record_clear,
  output logic        clear_busy,
  input  logic        access_valid,
  input  logic        access_site,
  input  logic [8:0]  access_id,
  input  logic [2:0]  access_word,
  output logic        access_done,
  output logic [31:0] access_data,
  output logic        record_idle,
  input  logic        bist_select,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic [15:0] bist_fail
);

  localparam int GROUPS = 4;
  localparam int GROUP_BANKS = 3;
  localparam int SITE_BANKS = 4;

  // access request
  logic        access_reading;
  logic        access_returning;
  logic        access_site_held;
  logic [8:0]  access_id_held;
  logic [2:0]  access_word_held;
  logic [31:0] access_word_data;

  // read request, cycle Q3
  logic [8:0] read_function;
  logic [8:0] read_site;
  logic       function_read;
  logic       site_read;

  // read data and forwarding, cycle Q4
  logic         q4_valid;
  logic [8:0]   q4_function;
  logic [8:0]   q4_site;
  logic [191:0] group_data [GROUPS];
  logic [63:0]  site_bank_data [SITE_BANKS];
  logic [191:0] function_stored;
  logic [63:0]  site_stored;
  logic [191:0] function_current;
  logic [63:0]  site_current;

  // update, cycle Q5
  logic         q5_valid;
  logic [8:0]   q5_function;
  logic [8:0]   q5_site;
  logic [191:0] q5_function_record;
  logic [63:0]  q5_site_record;
  logic         q5_count_zero;
  logic         q5_function_chained;
  logic         q5_site_chained;
  logic [47:0]  q5_duration;
  logic [47:0]  q5_exclusive;
  logic [191:0] function_from_read;
  logic [191:0] function_from_write;
  logic [63:0]  site_from_read;
  logic [63:0]  site_from_write;
  logic [191:0] function_updated;
  logic [63:0]  site_updated;

  // write landing at the last edge
  logic         written_valid;
  logic [8:0]   written_function;
  logic [8:0]   written_site;
  logic [191:0] written_function_record;
  logic [63:0]  written_site_record;

  // record clear walk
  logic       clearing;
  logic [6:0] clear_row;

  // write port
  logic [6:0]   function_write_row;
  logic [6:0]   site_write_row;
  logic [191:0] function_write_data;
  logic [63:0]  site_write_data;

  // access reads are registered before they reach the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_reading <= 1'b0;
      access_returning <= 1'b0;
      access_done <= 1'b0;
    end else begin
      access_reading <= access_valid;
      access_returning <= access_reading;
      access_done <= access_returning;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      access_site_held <= access_site;
      access_id_held <= access_id;
      access_word_held <= access_word;
    end
  end

  // read request
  assign read_function = access_reading ? access_id_held : update_function;
  assign read_site = access_reading ? access_id_held : update_site;
  assign function_read = update_valid || (access_reading && !access_site_held);
  assign site_read = update_valid || (access_reading && access_site_held);

  always_ff @(posedge clk) begin
    if (!rst_n)
      q4_valid <= 1'b0;
    else
      q4_valid <= update_valid;
  end

  always_ff @(posedge clk) begin
    if (update_valid || access_reading) begin
      q4_function <= read_function;
      q4_site <= read_site;
    end
  end

  // record banks
  assign function_write_row = clearing ? clear_row : q5_function[8:2];
  assign site_write_row = clearing ? clear_row : q5_site[8:2];
  assign function_write_data = clearing ? 192'd0 : function_updated;
  assign site_write_data = clearing ? 64'd0 : site_updated;

  for (genvar group = 0; group < GROUPS; group++) begin : g_function_group
    logic group_read;
    logic group_write;

    assign group_read = function_read && (read_function[1:0] == 2'(group));
    assign group_write = clearing || (q5_valid && q5_function[1:0] == 2'(group));

    for (genvar bank = 0; bank < GROUP_BANKS; bank++) begin : g_bank
      cgp_record_ram u_bank (
        .clk           (clk),
        .rst_n         (rst_n),
        .read_enable   (group_read),
        .read_address  (read_function[8:2]),
        .read_data     (group_data[group][64*bank +: 64]),
        .write_enable  (group_write),
        .write_address (function_write_row),
        .write_data    (function_write_data[64*bank +: 64]),
        .bist_select   (bist_select),
        .bist_read     (bist_read),
        .bist_write    (bist_write),
        .bist_address  (bist_address),
        .bist_data     (bist_data),
        .bist_clear    (bist_clear),
        .bist_fail     (bist_fail[GROUP_BANKS*group + bank])
      );
    end
  end

  for (genvar bank = 0; bank < SITE_BANKS; bank++) begin : g_site_bank
    logic bank_read;
    logic bank_write;

    assign bank_read = site_read && (read_site[1:0] == 2'(bank));
    assign bank_write = clearing || (q5_valid && q5_site[1:0] == 2'(bank));

    cgp_record_ram u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .read_enable   (bank_read),
      .read_address  (read_site[8:2]),
      .read_data     (site_bank_data[bank]),
      .write_enable  (bank_write),
      .write_address (site_write_row),
      .write_data    (site_write_data),
      .bist_select   (bist_select),
      .bist_read     (bist_read),
      .bist_write    (bist_write),
      .bist_address  (bist_address),
      .bist_data     (bist_data),
      .bist_clear    (bist_clear),
      .bist_fail     (bist_fail[GROUPS*GROUP_BANKS + bank])
    );
  end

  // read data, cycle Q4
  assign function_stored = group_data[q4_function[1:0]];
  assign site_stored = site_bank_data[q4_site[1:0]];

  // a read registered at the same edge as a write to its row returns the old word,
  // so the word written at that edge is taken instead
  assign function_current = (written_valid && written_function == q4_function) ? written_function_record : function_stored;
  assign site_current = (written_valid && written_site == q4_site) ? written_site_record : site_stored;

  always_ff @(posedge clk) begin
    if (!rst_n)
      q5_valid <= 1'b0;
    else
      q5_valid <= q4_valid;
  end

  always_ff @(posedge clk) begin
    if (q4_valid) begin
      q5_function <= q4_function;
      q5_site <= q4_site;
      q5_function_record <= function_current;
      q5_site_record <= site_current;
      q5_count_zero <= (function_current[31:0] == 32'd0);
      q5_function_chained <= q5_valid && (q5_function == q4_function);
      q5_site_chained <= q5_valid && (q5_site == q4_site);
      q5_duration <= update_duration;
      q5_exclusive <= update_exclusive;
    end
  end

  // update, cycle Q5
  // the previous update of the same record lands only at the end of this cycle, so both
  // operands are summed in parallel and the result is chosen after the adders
  cgp_record_function_update u_function_from_read (
    .record     (q5_function_record),
    .count_zero (q5_count_zero),
    .duration   (q5_duration),
    .exclusive  (q5_exclusive),
    .updated    (function_from_read)
  );

  cgp_record_function_update u_function_from_write (
    .record     (written_function_record),
    .count_zero (1'b0),
    .duration   (q5_duration),
    .exclusive  (q5_exclusive),
    .updated    (function_from_write)
  );

  cgp_record_site_update u_site_from_read (
    .record   (q5_site_record),
    .duration (q5_duration),
    .updated  (site_from_read)
  );

  cgp_record_site_update u_site_from_write (
    .record   (written_site_record),
    .duration (q5_duration),
    .updated  (site_from_write)
  );

  assign function_updated = q5_function_chained ? function_from_write : function_from_read;
  assign site_updated = q5_site_chained ? site_from_write : site_from_read;

  // last write
  always_ff @(posedge clk) begin
    if (!rst_n)
      written_valid <= 1'b0;
    else
      written_valid <= q5_valid;
  end

  always_ff @(posedge clk) begin
    if (q5_valid) begin
      written_function <= q5_function;
      written_site <= q5_site;
      written_function_record <= function_updated;
      written_site_record <= site_updated;
    end
  end

  // record clear walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_row <= 7'd0;
    end else if (record_clear) begin
      clearing <= 1'b1;
      clear_row <= 7'd0;
    end else if (clearing) begin
      clear_row <= clear_row + 7'd1;
      if (clear_row == 7'd127)
        clearing <= 1'b0;
    end
  end

  assign clear_busy = clearing;

  // access data
  always_comb begin
    case ({access_site_held, access_word_held})
      4'b0000: access_word_data = function_stored[31:0];
      4'b0001: access_word_data = function_stored[63:32];
      4'b0010: access_word_data = function_stored[95:64];
      4'b0011: access_word_data = function_stored[127:96];
      4'b0100: access_word_data = function_stored[159:128];
      4'b0101: access_word_data = function_stored[191:160];
      4'b1000: access_word_data = site_stored[31:0];
      4'b1001: access_word_data = site_stored[63:32];
      default: access_word_data = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      access_data <= 32'd0;
    else if (access_returning)
      access_data <= access_word_data;
  end

  assign record_idle = !(q4_valid || q5_valid || clearing || access_reading || access_returning);

endmodule
