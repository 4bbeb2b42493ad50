// Clock gate with a test enable, mapped to the kit's latch-based gating cell.
module ktp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,   // scan shift or test mode keeps the clock running
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
