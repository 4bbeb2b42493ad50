// Rounding to nearest even, flush to zero and packing of the divide and square-root result.
module ktp_divsqrt_round (
  input  logic               sign,
  input  logic signed [9:0]  exponent,
  input  logic [24:0]        root,          // 24 result bits and the round bit
  input  logic               special,
  input  logic               special_nan,
  input  logic               special_infinite,
  output logic [31:0]        result
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  logic              round_up;
  logic [24:0]       rounded;
  logic signed [9:0] final_exponent;

  // ROUND
  // A quotient of two 24-bit significands, or the root of one, is never exactly
  // halfway between two floats, so the round bit alone decides and no sticky bit is kept.
  assign round_up = root[0];
  assign rounded = {1'b0, root[24:1]} + {24'd0, round_up};
  assign final_exponent = exponent + signed'({9'd0, rounded[24]});

  // PACK
  // Results in [2^-127, 2^-126) follow the rounding at subnormal precision, which
  // reaches 2^-126 exactly when all 24 result bits are ones, and are flushed otherwise.
  always_comb begin
    if (special_nan) begin
      result = QUIET_NAN;
    end else if (special_infinite) begin
      result = {sign, 31'h7F80_0000};
    end else if (special) begin
      result = {sign, 31'd0};
    end else if (exponent < 0) begin
      result = {sign, 31'd0};
    end else if (exponent == 0) begin
      result = (root[24:1] == '1) ? {sign, 31'h0080_0000} : {sign, 31'd0};
    end else if (final_exponent > 10'sd254) begin
      result = {sign, 31'h7F80_0000};
    end else begin
      result = {sign, final_exponent[7:0], rounded[22:0]};
    end
  end

endmodule
