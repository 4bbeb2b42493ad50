// Valid/ready rule checker for one output channel of the design.
module ktp_tb_handshake #(
  parameter int    WIDTH = 32,
  parameter string NAME  = "channel"
) (
  input  logic             clk,
  input  logic             enable,       // low across a reset and before the first one has acted
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] data,
  output int               violations,
  output int               held_beats    // edges at which a valid beat was not taken
);

  timeunit 1ns;
  timeprecision 1ps;

  logic             pending = 1'b0;      // a beat was offered and not taken at the last edge
  logic [WIDTH-1:0] pending_data = '0;

  initial violations = 0;
  initial held_beats = 0;

  always @(posedge clk) begin
    if (!enable) begin
      pending <= 1'b0;
    end else begin
      if ($isunknown(valid)) begin
        violations <= violations + 1;
        $display("[%0t] ERROR %s: valid is unknown", $time, NAME);
      end else if (valid && $isunknown(data)) begin
        violations <= violations + 1;
        $display("[%0t] ERROR %s: data has unknown bits while valid", $time, NAME);
      end

      // HELD BEAT
      if (pending) begin
        if (valid !== 1'b1) begin
          violations <= violations + 1;
          $display("[%0t] ERROR %s: valid fell before the beat was taken", $time, NAME);
        end else if (data !== pending_data) begin
          violations <= violations + 1;
          $display("[%0t] ERROR %s: data changed while valid and not ready (was %h, now %h)",
                   $time, NAME, pending_data, data);
        end
      end

      if (valid === 1'b1 && ready !== 1'b1) begin
        held_beats <= held_beats + 1;
      end
      pending <= (valid === 1'b1) && (ready !== 1'b1);
      pending_data <= data;
    end
  end

endmodule
