module cgp_event_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_valid,
  input  logic [1:0]  event_kind,
  input  logic [3:0]  event_core,
  input  logic [47:0] event_stamp,
  input  logic [8:0]  event_function,
  input  logic [8:0]  event_site,
  output logic        head_valid,
  input  logic        head_ready,
  output logic [1:0]  head_kind,
  output logic [3:0]  head_core,
  output logic [47:0] head_stamp,
  output logic [8:0]  head_function,
  output logic [8:0]  head_site,
  output logic        event_credit,
  output logic        empty
);

  // the head is a separate register so that the stack unit decodes straight from flops
  localparam int QUEUE_DEPTH = 7;
  localparam int ENTRY_BITS = 2 + 4 + 48 + 9 + 9;

  logic [ENTRY_BITS-1:0] queue [QUEUE_DEPTH];
  logic [2:0]            read_pointer;
  logic [2:0]            write_pointer;
  logic [2:0]            queue_count;

  logic [ENTRY_BITS-1:0] incoming;
  logic                  pop;
  logic                  head_free;
  logic                  queue_empty;
  logic                  head_from_queue;
  logic                  head_from_port;
  logic                  queue_push;

  assign incoming = {event_kind, event_core, event_stamp, event_function, event_site};

  assign pop = head_valid && head_ready;
  assign head_free = !head_valid || pop;
  assign queue_empty = (queue_count == 3'd0);
  assign head_from_queue = head_free && !queue_empty;
  assign head_from_port = head_free && queue_empty && event_valid;
  assign queue_push = event_valid && !head_from_port;

  assign empty = !head_valid && queue_empty;

  // head register
  always_ff @(posedge clk) begin
    if (!rst_n)
      head_valid <= 1'b0;
    else if (head_free)
      head_valid <= !queue_empty || event_valid;
  end

  // kind and core are reset so that nothing decoded from an empty head is unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_kind <= 2'd0;
      head_core <= 4'd0;
    end else if (head_from_queue) begin
      {head_kind, head_core} <= queue[read_pointer][ENTRY_BITS-1 -: 6];
    end else if (head_from_port) begin
      head_kind <= event_kind;
      head_core <= event_core;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_queue)
      {head_stamp, head_function, head_site} <= queue[read_pointer][ENTRY_BITS-7:0];
    else if (head_from_port)
      {head_stamp, head_function, head_site} <= incoming[ENTRY_BITS-7:0];
  end

  // backing queue
  always_ff @(posedge clk) begin
    if (queue_push)
      queue[write_pointer] <= incoming;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      queue_count <= 3'd0;
    end else begin
      if (head_from_queue)
        read_pointer <= (read_pointer == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      if (queue_push)
        write_pointer <= (write_pointer == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      if (queue_push && !head_from_queue)
        queue_count <= queue_count + 3'd1;
      else if (head_from_queue && !queue_push)
        queue_count <= queue_count - 3'd1;
    end
  end

  // one credit for every event that leaves
  always_ff @(posedge clk) begin
    if (!rst_n)
      event_credit <= 1'b0;
    else
      event_credit <= pop;
  end

endmodule
