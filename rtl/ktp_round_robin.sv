// Round-robin choice among four requesters, starting after the one served last.
module ktp_round_robin (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  input  logic       advance,       // the granted requester is served at this edge
  output logic       grant_valid,
  output logic [1:0] grant_index
);

  logic [1:0] last_served;
  logic [1:0] candidate;

  // The nearest requester after last_served is assigned last and wins.
  always_comb begin
    grant_valid = 1'b0;
    grant_index = last_served;
    for (int offset = 4; offset >= 1; offset--) begin
      candidate = last_served + offset[1:0];
      if (request[candidate]) begin
        grant_valid = 1'b1;
        grant_index = candidate;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_served <= 2'd3;
    end else if (advance) begin
      last_served <= grant_index;
    end
  end

endmodule
