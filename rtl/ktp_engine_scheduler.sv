// Round-robin choice of one eligible thread per cycle, starting after the last one chosen.
module ktp_engine_scheduler #(
  parameter int THREADS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [THREADS-1:0] eligible,
  output logic               grant_valid,
  output logic [3:0]         grant_thread
);

  logic [3:0]         last_thread;
  logic [THREADS-1:0] after_last;
  logic               upper_found;
  logic [3:0]         upper_thread;
  logic               lower_found;
  logic [3:0]         lower_thread;

  // SEARCH ABOVE THE LAST GRANT, THEN FROM THE BOTTOM
  always_comb begin
    for (int index = 0; index < THREADS; index++) begin
      after_last[index] = eligible[index] && 4'(index) > last_thread;
    end
  end

  always_comb begin
    upper_found = 1'b0;
    upper_thread = '0;
    lower_found = 1'b0;
    lower_thread = '0;
    for (int index = THREADS - 1; index >= 0; index--) begin
      if (after_last[index]) begin
        upper_found = 1'b1;
        upper_thread = 4'(index);
      end
      if (eligible[index]) begin
        lower_found = 1'b1;
        lower_thread = 4'(index);
      end
    end
  end

  assign grant_valid = lower_found;
  assign grant_thread = upper_found ? upper_thread : lower_thread;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_thread <= 4'(THREADS - 1);
    end else if (grant_valid) begin
      last_thread <= grant_thread;
    end
  end

endmodule
