// Four-way round-robin choice
module fie_round_robin (
  input  logic [3:0] request,
  input  logic [1:0] last,
  output logic [3:0] grant,
  output logic [1:0] grant_index
);

  // Search from the requester after the last winner
  always_comb begin
    logic       found;
    logic [1:0] index;
    grant = 4'd0;
    grant_index = last;
    found = 1'b0;
    for (int k = 1; k <= 4; k++) begin
      index = last + 2'(k);
      if (request[index] && !found) begin
        grant[index] = 1'b1;
        grant_index = index;
        found = 1'b1;
      end
    end
  end

endmodule
