module cgp_lookup_arbiter (
  input  logic [7:0] request,
  input  logic [1:0] last_link,
  output logic [7:0] winner
);

  logic [3:0] link_request;
  logic [3:0] link_winner;

  always_comb begin
    for (int l = 0; l < 4; l++)
      link_request[l] = request[2*l] | request[2*l+1];
  end

  // round-robin over links, starting after the one served last
  always_comb begin
    logic [1:0] link;
    logic       found;
    link_winner = '0;
    found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      link = last_link + 2'(step);
      if (!found && link_request[link]) begin
        link_winner[link] = 1'b1;
        found = 1'b1;
      end
    end
  end

  // the function lookup of a link goes ahead of its call-site lookup
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      winner[2*l] = link_winner[l] & request[2*l];
      winner[2*l+1] = link_winner[l] & !request[2*l];
    end
  end

endmodule
