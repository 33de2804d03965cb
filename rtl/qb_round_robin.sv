// Four-way round-robin arbiter
module qb_round_robin (
  input  logic       clk,
  input  logic       srst_n,
  input  logic [3:0] request,
  output logic [3:0] grant
);

  logic [1:0] last;
  logic [1:0] candidate;
  logic       found;

  // Search from the requester after the last winner
  always_comb begin
    grant = '0;
    found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      candidate = last + 2'(step);
      if (request[candidate] && !found) begin
        grant[candidate] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      last <= 2'd3;
    end else if (found) begin
      last[0] <= grant[1] | grant[3];
      last[1] <= grant[2] | grant[3];
    end
  end

endmodule
