// One outgoing engine channel: a holding register reserved at issue, ahead of the channel sender.
module ktp_engine_outbox #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // sequencer side
  input  logic             reserve,        // operation accepted, its beat follows within a few cycles
  input  logic             load,
  input  logic [WIDTH-1:0] load_data,
  output logic             room,

  // port side
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             reserved;
  logic             hold_valid;
  logic [WIDTH-1:0] hold_data;
  logic             send_ready;
  logic             taken;

  assign taken = hold_valid && send_ready;
  assign room = !reserved;

  // HOLDING REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      if (reserve) begin
        reserved <= 1'b1;
      end else if (taken) begin
        reserved <= 1'b0;
      end
      if (load) begin
        hold_valid <= 1'b1;
      end else if (taken) begin
        hold_valid <= 1'b0;
      end
    end
  end

  logic hold_clk;

  ktp_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= load_data;
  end

  // CHANNEL SENDER
  ktp_chan_send #(
    .WIDTH (WIDTH)
  ) u_send (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .send_valid  (hold_valid),
    .send_data   (hold_data),
    .send_ready  (send_ready),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_ready   (out_ready)
  );

  // RESERVATION CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (reserve) begin
        assert (!reserved)
          else $error("ktp_engine_outbox: reserved twice");
      end
      if (load) begin
        assert (reserved && !hold_valid)
          else $error("ktp_engine_outbox: beat without a reservation");
      end
    end
  end

endmodule
