// One radix-4 digit of the shared divide and square-root recurrence.
module ktp_divsqrt_digit (
  input  logic        op_sqrt,
  input  logic [23:0] remainder,
  input  logic [22:0] root,            // partial root, square root only
  input  logic [3:0]  radicand_bits,   // next radicand bits, square root only
  input  logic [22:0] divisor_fraction,
  input  logic [25:0] divisor_triple,
  output logic [1:0]  digit,
  output logic [23:0] remainder_next
);

  logic [28:0] base;
  logic [28:0] subtrahend_1;
  logic [28:0] subtrahend_2;
  logic [28:0] subtrahend_3;
  logic [28:0] subtrahend_3_extra;
  logic [28:0] difference_1;
  logic [28:0] difference_2;
  logic [28:0] difference_3;

  // SHIFTED REMAINDER
  // Square root brings in four radicand bits per digit and division none, so the
  // square-root base is 16r + n and the divide base 4r.
  assign base = op_sqrt ? {1'b0, remainder, radicand_bits} : {3'b000, remainder, 2'b00};

  // DIGIT MULTIPLES
  // Square root subtracts 8y + 1, 16y + 4 and 24y + 9, the last as 16y + 9 plus 8y.
  assign subtrahend_1 = op_sqrt ? {3'b000, root, 3'b001} : {5'b00000, 1'b1, divisor_fraction};
  assign subtrahend_2 = op_sqrt ? {2'b00, root, 4'b0100} : {4'b0000, 1'b1, divisor_fraction, 1'b0};
  assign subtrahend_3 = op_sqrt ? {2'b00, root, 4'b1001} : {3'b000, divisor_triple};
  assign subtrahend_3_extra = op_sqrt ? {3'b000, root, 3'b000} : '0;

  // TRIAL SUBTRACTIONS
  assign difference_1 = base - subtrahend_1;
  assign difference_2 = base - subtrahend_2;
  assign difference_3 = base - subtrahend_3 - subtrahend_3_extra;

  // DIGIT SELECTION
  // Digits run from 0 to 3 and the remainder never goes negative, so quotient and
  // root bits are final as they are chosen and need no conversion.
  always_comb begin
    if (!difference_3[28]) begin
      digit = 2'd3;
      remainder_next = difference_3[23:0];
    end else if (!difference_2[28]) begin
      digit = 2'd2;
      remainder_next = difference_2[23:0];
    end else if (!difference_1[28]) begin
      digit = 2'd1;
      remainder_next = difference_1[23:0];
    end else begin
      digit = 2'd0;
      remainder_next = base[23:0];
    end
  end

endmodule
