// simulation model: plain write, read data held while idle or writing
// +stuck_lookup=TEXT[,TEXT...] holds read bit +stuck_bit=N (0 by default) at
// +stuck_value (1 by default) in every instance whose path contains a TEXT,
// so that BIST can be seen to fail
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] mem [256];
  logic [63:0] stuck;
  logic [63:0] stuck_value;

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
        if (i > start && find(name, list.substr(start, i - 1)) >= 0)
          return 1'b1;
        start = i + 1;
      end
    return 1'b0;
  endfunction

  function automatic int find(input string name, input string text);
    for (int i = 0; i + text.len() <= name.len(); i++)
      if (name.substr(i, i + text.len() - 1) == text)
        return i + text.len();
    return -1;
  endfunction

  initial begin
    string text;
    int    stuck_bit;
    int    value;
    stuck = '0;
    stuck_value = '1;
    stuck_bit = 0;
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    if ($value$plusargs("stuck_value=%d", value))
      stuck_value = value == 0 ? '0 : '1;
    if ($value$plusargs("stuck_lookup=%s", text) && named(plain_path($sformatf("%m")), text))
      stuck = 64'(1) << stuck_bit;
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= (mem[addr_in] & ~stuck) | (stuck_value & stuck);
  end

endmodule
