module cgp_lookup (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // requester 2l is the function lookup of link l, 2l+1 its call-site lookup
  input  logic [7:0]     request,
  input  logic [8*11-1:0] request_slot,
  output logic [7:0]     grant,
  input  logic [8*48-1:0] result_tag,
  output logic [7:0]     result_valid,
  output logic [8*9-1:0] result_id,

  output logic [128*13-1:0] group_entries,

  input  logic           access_valid,
  input  logic           access_group,
  input  logic           access_write,
  input  logic [10:0]    access_index,
  input  logic [63:0]    access_write_data,
  output logic           access_done,
  output logic [63:0]    access_read_data,
  output logic           init_busy,

  input  logic           bist_select,
  input  logic           bist_read,
  input  logic           bist_write,
  input  logic [7:0]     bist_address,
  input  logic           bist_data,
  input  logic           bist_clear,
  output logic [7:0]     bist_fail
);

  logic        access_stage;
  logic        access_stage_group;
  logic        access_stage_write;
  logic [10:0] access_stage_index;
  logic [63:0] access_stage_data;
  logic        access_bank_return;
  logic [2:0]  access_bank;
  logic        access_group_return;
  logic [12:0] access_group_data;

  // group entries, each behind a clock gate that reset opens too
  logic [12:0] groups [128];
  logic        group_write;
  logic [12:0] group_write_data;

  assign group_write = access_stage && access_stage_group && access_stage_write;
  assign group_write_data = rst_n ? access_stage_data[12:0] : 13'd0;

  for (genvar i = 0; i < 128; i++) begin : g_group
    logic        group_clk;
    logic [12:0] entry;

    cgp_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (!rst_n || (group_write && access_stage_index[6:0] == 7'(i))),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      entry <= group_write_data;
    end

    assign groups[i] = entry;
  end

  always_comb begin
    for (int i = 0; i < 128; i++)
      group_entries[i*13 +: 13] = groups[i];
  end

  // table access, registered beside the banks
  always_ff @(posedge clk) begin
    if (!rst_n)
      access_stage <= 1'b0;
    else
      access_stage <= access_valid;
  end

  logic stage_clk;

  cgp_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    access_stage_group <= access_group;
    access_stage_write <= access_write;
    access_stage_index <= access_index;
    access_stage_data <= access_write_data;
  end

  // table initialization, row r of every bank in cycle r
  logic [7:0] init_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_row <= '0;
    end else if (init_busy) begin
      init_row <= init_row + 1'b1;
      if (init_row == 8'd255)
        init_busy <= 1'b0;
    end
  end

  // bank arbitration
  logic [2:0]  request_bank [8];
  logic [7:0]  request_row [8];
  logic [7:0]  bank_request [8];
  logic [7:0]  bank_winner [8];
  logic [1:0]  last_link [8];
  logic [7:0]  winner;
  logic [7:0]  bank_row [8];
  logic [7:0]  bank_active;
  logic [7:0]  same_slot [8];

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      request_bank[r] = request_slot[r*11 +: 3];
      request_row[r] = request_slot[r*11+3 +: 8];
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++)
      for (int r = 0; r < 8; r++)
        bank_request[b][r] = request[r] && request_bank[r] == 3'(b);
  end

  always_comb begin
    for (int r = 0; r < 8; r++)
      for (int s = 0; s < 8; s++)
        same_slot[r][s] = request_slot[r*11 +: 11] == request_slot[s*11 +: 11];
  end

  for (genvar b = 0; b < 8; b++) begin : g_arbiter
    cgp_lookup_arbiter u_arbiter (
      .request   (bank_request[b]),
      .last_link (last_link[b]),
      .winner    (bank_winner[b])
    );

    always_ff @(posedge clk) begin
      if (!rst_n)
        last_link[b] <= 2'd3;
      else if (bank_active[b])
        last_link[b] <= {|bank_winner[b][7:4], |bank_winner[b][3:2] | |bank_winner[b][7:6]};
    end
  end

  always_comb begin
    winner = '0;
    for (int b = 0; b < 8; b++)
      winner = winner | bank_winner[b];
  end

  // every request for the winning slot of its bank is served by the same read
  always_comb begin
    for (int r = 0; r < 8; r++)
      grant[r] = request[r] && |(winner & same_slot[r]);
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_active[b] = |bank_request[b];
      bank_row[b] = '0;
      for (int r = 0; r < 8; r++)
        bank_row[b] = bank_row[b] | (bank_winner[b][r] ? request_row[r] : 8'd0);
    end
  end

  // banks
  logic [63:0] bank_read_data [8];
  logic [7:0]  ram_enable;
  logic [7:0]  ram_write;
  logic [7:0]  ram_address [8];
  logic [63:0] ram_write_data;

  assign ram_write_data = init_busy ? 64'd0 : access_stage_data;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (access_stage) begin
        ram_enable[b] = !access_stage_group && access_stage_index[2:0] == 3'(b);
        ram_write[b] = access_stage_write;
        ram_address[b] = access_stage_index[10:3];
      end else if (init_busy) begin
        ram_enable[b] = 1'b1;
        ram_write[b] = 1'b1;
        ram_address[b] = init_row;
      end else begin
        ram_enable[b] = bank_active[b];
        ram_write[b] = 1'b0;
        ram_address[b] = bank_row[b];
      end
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    cgp_lookup_ram u_ram (
      .clk          (clk),
      .rst_n        (rst_n),
      .enable       (ram_enable[b]),
      .write        (ram_write[b]),
      .address      (ram_address[b]),
      .write_data   (ram_write_data),
      .read_data    (bank_read_data[b]),
      .bist_select  (bist_select),
      .bist_read    (bist_read),
      .bist_write   (bist_write),
      .bist_address (bist_address),
      .bist_data    (bist_data),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[b])
    );
  end

  // tag compare
  logic [2:0]  result_bank [8];
  logic [63:0] result_entry [8];
  logic [7:0]  result_hit;

  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= '0;
    else
      result_valid <= grant;
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++)
      result_bank[r] <= request_bank[r];
  end

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      result_entry[r] = bank_read_data[result_bank[r]];
      result_hit[r] = result_entry[r][58] && result_entry[r][57] == 1'(r % 2)
                   && result_entry[r][47:0] == result_tag[r*48 +: 48];
      result_id[r*9 +: 9] = result_hit[r] ? result_entry[r][56:48] : 9'd0;
    end
  end

  // access results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_bank_return <= 1'b0;
      access_group_return <= 1'b0;
    end else begin
      access_bank_return <= access_stage & !access_stage_group;
      access_group_return <= access_stage & access_stage_group;
    end
  end

  logic return_clk;

  cgp_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (access_stage),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    access_bank <= access_stage_index[2:0];
    access_group_data <= groups[access_stage_index[6:0]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      access_done <= 1'b0;
    else
      access_done <= access_bank_return | access_group_return;
  end

  logic read_clk;

  cgp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_bank_return | access_group_return),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    access_read_data <= access_bank_return ? bank_read_data[access_bank] : {51'd0, access_group_data};
  end

endmodule
