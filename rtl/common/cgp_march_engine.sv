module cgp_march_engine (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       busy,
  output logic       done,
  output logic       bist_select,
  output logic       bist_read,
  output logic       bist_write,
  output logic [7:0] bist_address,
  output logic       bist_data,
  output logic       bist_clear
);

  // march elements
  localparam logic [2:0] WRITE_ZERO = 3'd0;
  localparam logic [2:0] UP_READ_ZERO = 3'd1;
  localparam logic [2:0] UP_READ_ONE = 3'd2;
  localparam logic [2:0] DOWN_READ_ZERO = 3'd3;
  localparam logic [2:0] DOWN_READ_ONE = 3'd4;
  localparam logic [2:0] READ_ZERO = 3'd5;

  logic       running;
  logic       draining;
  logic [2:0] element;
  logic       second;

  logic       paired;
  logic       descending;
  logic       address_step;
  logic       address_end;
  logic       element_end;
  logic       last_operation;

  logic [2:0] next_element;
  logic       next_second;
  logic [7:0] next_address;
  logic       next_paired;
  logic       next_descending;
  logic       next_read;
  logic       next_write;
  logic       next_data;

  // position in the march
  assign paired = (element != WRITE_ZERO) && (element != READ_ZERO);
  assign descending = (element == DOWN_READ_ZERO) || (element == DOWN_READ_ONE);
  assign address_step = !paired || second;
  assign address_end = descending ? (bist_address == 8'd0) : (bist_address == 8'd255);
  assign element_end = address_step && address_end;
  assign last_operation = element_end && (element == READ_ZERO);

  assign next_element = element_end ? element + 3'd1 : element;
  assign next_second = paired && !second;
  assign next_paired = (next_element != WRITE_ZERO) && (next_element != READ_ZERO);
  assign next_descending = (next_element == DOWN_READ_ZERO) || (next_element == DOWN_READ_ONE);

  always_comb begin
    if (!address_step)
      next_address = bist_address;
    else if (element_end)
      next_address = next_descending ? 8'd255 : 8'd0;
    else if (descending)
      next_address = bist_address - 8'd1;
    else
      next_address = bist_address + 8'd1;
  end

  // operation of the next position
  assign next_read = (next_element == READ_ZERO) || (next_paired && !next_second);
  assign next_write = (next_element == WRITE_ZERO) || (next_paired && next_second);

  always_comb begin
    case (next_element)
      UP_READ_ZERO,
      DOWN_READ_ZERO: next_data = next_second;
      UP_READ_ONE,
      DOWN_READ_ONE: next_data = !next_second;
      default: next_data = 1'b0;
    endcase
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      draining <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      element <= WRITE_ZERO;
      second <= 1'b0;
      bist_select <= 1'b0;
      bist_read <= 1'b0;
      bist_write <= 1'b0;
      bist_address <= 8'd0;
      bist_data <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      done <= 1'b0;
      if (start && !busy) begin
        running <= 1'b1;
        busy <= 1'b1;
        element <= WRITE_ZERO;
        second <= 1'b0;
        bist_select <= 1'b1;
        bist_clear <= 1'b1;
        bist_read <= 1'b0;
        bist_write <= 1'b1;
        bist_address <= 8'd0;
        bist_data <= 1'b0;
      end else if (running && last_operation) begin
        running <= 1'b0;
        draining <= 1'b1;
        bist_read <= 1'b0;
        bist_write <= 1'b0;
      end else if (running) begin
        element <= next_element;
        second <= next_second;
        bist_read <= next_read;
        bist_write <= next_write;
        bist_address <= next_address;
        bist_data <= next_data;
      end else if (draining) begin
        // done waits one cycle for the wrappers' compare of the last read
        draining <= 1'b0;
        busy <= 1'b0;
        bist_select <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
