// simulation model: plain write, read data held while idle or writing
// +stuck_stack=TEXT[,TEXT...] holds read bit +stuck_bit=N (0 by default) at
// +stuck_value (1 by default) in every instance whose path contains a TEXT,
// so that BIST can be seen to fail
package fakeram_256x128_watch;
  // last port operation of every stack bank, by partition and bank
  realtime      op_time [4][8];
  logic         op_write [4][8];
  logic [7:0]   op_address [4][8];
  logic [127:0] op_data [4][8];
endpackage

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];
  logic [127:0] stuck;
  logic [127:0] stuck_value;
  int           partition;
  int           bank;

  // the path without escapes and with brackets as underscores, as a
  // netlist writes it
  function automatic string plain_path(input string path);
    string name;
    name = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] == "[" || path[i] == "]")
        name = {name, "_"};
      else if (path[i] != "\\" && path[i] != " ")
        name = {name, path.substr(i, i)};
    return name;
  endfunction

  // a comma-separated list of texts, any of which may match
  function automatic logic named(input string name, input string list);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (i > start && in_order(name, list.substr(start, i - 1)))
          return 1'b1;
        start = i + 1;
      end
    return 1'b0;
  endfunction

  // each dot-separated part of the text, in order, somewhere in the path; a
  // flattened netlist may put a prefix before an escaped instance name
  function automatic logic in_order(input string name, input string text);
    int from;
    int start;
    from = 0;
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ".") begin
        if (i > start) begin
          from = find_from(name, text.substr(start, i - 1), from);
          if (from < 0)
            return 1'b0;
        end
        start = i + 1;
      end
    return 1'b1;
  endfunction

  function automatic int find_from(input string name, input string text, input int from);
    for (int i = from; i + text.len() <= name.len(); i++)
      if (name.substr(i, i + text.len() - 1) == text)
        return i + text.len();
    return -1;
  endfunction

  function automatic int find(input string name, input string text);
    for (int i = 0; i + text.len() <= name.len(); i++)
      if (name.substr(i, i + text.len() - 1) == text)
        return i + text.len();
    return -1;
  endfunction

  function automatic int number_at(input string name, input int position);
    int value;
    value = -1;
    for (int i = position; i >= 0 && i < name.len() && name[i] >= "0" && name[i] <= "9"; i++)
      value = (value < 0 ? 0 : 10 * value) + int'(name[i]) - int'("0");
    return value;
  endfunction

  initial begin
    string name;
    string text;
    int    position;
    int    stuck_bit;
    int    value;
    name = plain_path($sformatf("%m"));
    stuck = '0;
    stuck_value = '1;
    stuck_bit = 0;
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    if ($value$plusargs("stuck_value=%d", value))
      stuck_value = value == 0 ? '0 : '1;
    if ($value$plusargs("stuck_stack=%s", text) && named(name, text))
      stuck = 128'(1) << stuck_bit;
    position = find(name, "u_quadrant");
    partition = position < 0 ? -1 : number_at(name, position);
    position = find(name, "g_bank_");
    bank = position < 0 ? -1 : number_at(name, position);
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= (mem[addr_in] & ~stuck) | (stuck_value & stuck);
  end

  // port activity for the bench's monitors
  always @(posedge clk) begin
    if (ce_in && partition >= 0 && partition < 4 && bank >= 0 && bank < 8) begin
      fakeram_256x128_watch::op_time[partition][bank] <= $realtime;
      fakeram_256x128_watch::op_write[partition][bank] <= we_in;
      fakeram_256x128_watch::op_address[partition][bank] <= addr_in;
      fakeram_256x128_watch::op_data[partition][bank] <= wd_in;
    end
  end

endmodule
