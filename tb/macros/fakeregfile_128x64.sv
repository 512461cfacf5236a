// simulation model: masked write, read of the old word on a same-row collision
// +stuck_record=TEXT[,TEXT...] holds read bit +stuck_bit=N (0 by default) at
// +stuck_value (1 by default) in every instance whose path contains a TEXT,
// so that BIST can be seen to fail
package fakeregfile_128x64_watch;
  // last write of every record bank, by partition and bank (BIST_MAP bit - 8)
  realtime    write_time [4][16];
  logic [6:0] write_row [4][16];
endpackage

module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic        wclk,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];
  logic [63:0] stuck;
  logic [63:0] stuck_value;
  int          partition;
  int          bank;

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
    if ($value$plusargs("stuck_record=%s", text) && named(name, text))
      stuck = 64'(1) << stuck_bit;
    position = find(name, "u_quadrant");
    partition = position < 0 ? -1 : number_at(name, position);
    bank = -1;
    position = find(name, "g_site_bank_");
    if (position >= 0)
      bank = 12 + number_at(name, position);
    position = find(name, "g_function_group_");
    if (position >= 0 && find(name, "g_bank_") >= 0)
      bank = 3 * number_at(name, position) + number_at(name, find(name, "g_bank_"));
  end

  always_ff @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= (mem[raddr_in] & ~stuck) | (stuck_value & stuck);
  end

  // write activity for the bench's monitors
  always @(posedge wclk) begin
    if (wen_in && partition >= 0 && partition < 4 && bank >= 0 && bank < 16) begin
      fakeregfile_128x64_watch::write_time[partition][bank] <= $realtime;
      fakeregfile_128x64_watch::write_row[partition][bank] <= waddr_in;
    end
  end

endmodule
