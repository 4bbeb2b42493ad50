// Operand classification and recurrence start values for the divide and square-root unit.
module ktp_divsqrt_unpack (
  input  logic               op_sqrt,
  input  logic [31:0]        a,
  input  logic [31:0]        b,
  output logic               sign,
  output logic signed [9:0]  exponent,        // biased, before rounding
  output logic               special,         // result is a NaN, an infinity or a zero
  output logic               special_nan,
  output logic               special_infinite,
  output logic [23:0]        remainder,
  output logic [22:0]        radicand_tail,   // radicand bits after the first root bit
  output logic [22:0]        divisor_fraction,
  output logic [25:0]        divisor_triple
);

  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic        zero_a;
  logic        zero_b;
  logic        infinite_a;
  logic        infinite_b;
  logic        nan_a;
  logic        nan_b;
  logic [23:0] significand_a;
  logic [23:0] divisor;
  logic [24:0] single_difference;
  logic [24:0] double_difference;
  logic        a_below_b;
  logic        odd_power;
  logic signed [9:0] quotient_exponent;
  logic signed [9:0] root_exponent;
  logic        quotient_sign;
  logic        quotient_nan;
  logic        quotient_infinite;
  logic        quotient_zero;
  logic        root_nan;
  logic        root_infinite;

  // CLASSIFY
  // Subnormal operands count as zeros.
  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];
  assign zero_a = (exponent_a == 8'd0);
  assign zero_b = (exponent_b == 8'd0);
  assign infinite_a = (exponent_a == 8'hFF) && (a[22:0] == '0);
  assign infinite_b = (exponent_b == 8'hFF) && (b[22:0] == '0);
  assign nan_a = (exponent_a == 8'hFF) && (a[22:0] != '0);
  assign nan_b = (exponent_b == 8'hFF) && (b[22:0] != '0);
  assign significand_a = {1'b1, a[22:0]};
  assign divisor = {1'b1, b[22:0]};
  assign divisor_fraction = b[22:0];
  assign quotient_sign = a[31] ^ b[31];

  // DIVIDE START
  // The dividend is doubled when its significand is below the divisor's, so the
  // quotient lies in [1, 2) and its leading one needs no digit.
  assign single_difference = {1'b0, significand_a} - {1'b0, divisor};
  assign double_difference = {significand_a, 1'b0} - {1'b0, divisor};
  assign a_below_b = single_difference[24];
  assign divisor_triple = {2'b00, divisor} + {1'b0, divisor, 1'b0};
  assign quotient_exponent = signed'({2'b00, exponent_a}) - signed'({2'b00, exponent_b}) + 10'sd127 - signed'({9'd0, a_below_b});

  // SQUARE ROOT START
  // An even biased exponent is an odd power of two, so the significand is doubled.
  // The leading root bit is one and leaves the top radicand bits less one.
  assign odd_power = !exponent_a[0];
  assign root_exponent = signed'({2'b00, exponent_a} + 10'd127) >>> 1;

  always_comb begin
    if (op_sqrt) begin
      sign = a[31] && zero_a;
      exponent = root_exponent;
      if (odd_power) begin
        remainder = {22'd0, a[22], !a[22]};
        radicand_tail = {a[21:0], 1'b0};
      end else begin
        remainder = '0;
        radicand_tail = a[22:0];
      end
    end else begin
      sign = quotient_sign;
      exponent = quotient_exponent;
      remainder = a_below_b ? double_difference[23:0] : single_difference[23:0];
      radicand_tail = '0;
    end
  end

  // SPECIAL CASES
  // Inf/0 and 0/Inf need no extra term, because the NaN cases come first and the
  // infinite and zero quotients then never overlap.
  assign quotient_nan = nan_a || nan_b || (zero_a && zero_b) || (infinite_a && infinite_b);
  assign quotient_infinite = !quotient_nan && (infinite_a || zero_b);
  assign quotient_zero = !quotient_nan && (zero_a || infinite_b);
  assign root_nan = nan_a || (a[31] && !zero_a);
  assign root_infinite = infinite_a && !a[31];

  always_comb begin
    if (op_sqrt) begin
      special = nan_a || zero_a || a[31] || infinite_a;
      special_nan = root_nan;
      special_infinite = root_infinite;
    end else begin
      special = quotient_nan || quotient_infinite || quotient_zero;
      special_nan = quotient_nan;
      special_infinite = quotient_infinite;
    end
  end

endmodule
