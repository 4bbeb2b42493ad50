// Core reset sequence: SRAM enables go off before the logic is reset and come back after it.
module ktp_reset_seq (
  input  logic clk,
  input  logic rst_n,          // raw reset, sampled on clk for assertion and release
  input  logic test_mode,      // scan takes the reset straight from the port
  output logic logic_rst_n,    // to the asynchronous reset pins of the logic
  output logic memory_enable   // synchronous enable of every SRAM wrapper
);

  logic first_stage;
  logic second_stage;
  logic delay_one;
  logic delay_two;
  logic logic_rst_q;
  logic memory_enable_q;

  // SAMPLE THE RESET
  // No asynchronous reset here: assertion is taken on the clock too, so that the
  // SRAM enables are off before any flop that feeds a macro is cleared.
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
    delay_one <= second_stage;
    delay_two <= delay_one;
  end

  // ORDER THE OUTPUTS
  always_ff @(posedge clk) begin
    logic_rst_q <= second_stage || (delay_one && delay_two);
    memory_enable_q <= second_stage && delay_one && delay_two;
  end

  assign logic_rst_n = test_mode ? rst_n : logic_rst_q;
  assign memory_enable = memory_enable_q && !test_mode;

endmodule
