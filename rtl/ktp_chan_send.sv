// Sending end of a registered valid/ready channel across the engine boundary.
module ktp_chan_send #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable = 1'b0,

  // internal side
  input  logic             send_valid,
  input  logic [WIDTH-1:0] send_data,
  output logic             send_ready,     // beat taken at this edge when both are high

  // port side
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic ready_seen;

  // READY COPY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= out_ready;
    end
  end

  assign send_ready = ready_seen;

  // BEAT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send_valid && ready_seen;
    end
  end

  logic data_clk;

  ktp_clock_gate u_gate (
    .clk         (clk),
    .enable      (send_valid && ready_seen),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= send_data;
  end

endmodule
