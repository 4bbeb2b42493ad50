// FP32 fused multiply-add in five stages, with subnormals flushed to zero on input and output.
module ktp_fma (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable = 1'b0,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  input  logic        negate_product,
  input  logic        negate_addend,
  output logic        out_valid,
  output logic [31:0] result
);

  localparam int WINDOW = 74;      // addend field, two guard bits and the product
  localparam int SUM_WIDTH = 76;   // window and sign

  // STAGE 1: UNPACK, PARTIAL PRODUCTS, ADDEND ALIGNMENT

  logic [7:0]  a_exp;
  logic [7:0]  b_exp;
  logic [7:0]  c_exp;
  logic        a_zero;
  logic        b_zero;
  logic        c_zero;
  logic        a_inf;
  logic        b_inf;
  logic        c_inf;
  logic        a_nan;
  logic        b_nan;
  logic        c_nan;
  logic [23:0] a_mant;
  logic [23:0] b_mant;
  logic [23:0] c_mant;
  logic        product_sign;
  logic        addend_sign;
  logic        product_inf;

  assign a_exp = a[30:23];
  assign b_exp = b[30:23];
  assign c_exp = c[30:23];
  assign a_zero = a_exp == 8'd0;
  assign b_zero = b_exp == 8'd0;
  assign c_zero = c_exp == 8'd0;
  assign a_inf = a_exp == 8'hFF && a[22:0] == 23'd0;
  assign b_inf = b_exp == 8'hFF && b[22:0] == 23'd0;
  assign c_inf = c_exp == 8'hFF && c[22:0] == 23'd0;
  assign a_nan = a_exp == 8'hFF && a[22:0] != 23'd0;
  assign b_nan = b_exp == 8'hFF && b[22:0] != 23'd0;
  assign c_nan = c_exp == 8'hFF && c[22:0] != 23'd0;
  assign a_mant = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_mant = b_zero ? 24'd0 : {1'b1, b[22:0]};
  assign c_mant = c_zero ? 24'd0 : {1'b1, c[22:0]};
  assign product_sign = a[31] ^ b[31] ^ negate_product;
  assign addend_sign = c[31] ^ negate_addend;
  assign product_inf = a_inf || b_inf;

  // Special operands
  logic special_nan;
  logic special_inf;
  logic special_inf_sign;

  assign special_nan = a_nan || b_nan || c_nan || (a_inf && b_zero) || (b_inf && a_zero) || (product_inf && c_inf && product_sign != addend_sign);
  assign special_inf = product_inf || c_inf;
  assign special_inf_sign = product_inf ? product_sign : addend_sign;

  // Partial product tree
  logic [23:0][47:0] level_0;
  logic [15:0][47:0] level_1;
  logic [10:0][47:0] level_2;
  logic [7:0][47:0]  level_3;
  logic [5:0][47:0]  level_4;
  logic [3:0][47:0]  level_5;
  logic [2:0][47:0]  level_6;
  logic [1:0][47:0]  level_7;

  for (genvar row = 0; row < 24; row++) begin : g_partial
    assign level_0[row] = b_mant[row] ? {24'd0, a_mant} << row : 48'd0;
  end

  ktp_fma_compress #(.ROWS(24)) u_compress_1 (.rows_in(level_0), .rows_out(level_1));
  ktp_fma_compress #(.ROWS(16)) u_compress_2 (.rows_in(level_1), .rows_out(level_2));
  ktp_fma_compress #(.ROWS(11)) u_compress_3 (.rows_in(level_2), .rows_out(level_3));
  ktp_fma_compress #(.ROWS(8)) u_compress_4 (.rows_in(level_3), .rows_out(level_4));
  ktp_fma_compress #(.ROWS(6)) u_compress_5 (.rows_in(level_4), .rows_out(level_5));
  ktp_fma_compress #(.ROWS(4)) u_compress_6 (.rows_in(level_5), .rows_out(level_6));
  ktp_fma_compress #(.ROWS(3)) u_compress_7 (.rows_in(level_6), .rows_out(level_7));

  // The addend starts two bits above the largest product and is shifted
  // right by ea + eb - ec - 100. A negative shift is clamped to zero because
  // the product then lies wholly below the addend's guard bits, where only
  // its sticky weight counts. A zero product is clamped the same way.
  logic signed [9:0] shift_raw;
  logic              low_clamp;
  logic [6:0]        shift;
  logic [97:0]       addend_shifted;
  logic [9:0]        exp_base;        // biased exponent of the top window bit

  assign shift_raw = $signed({2'b00, a_exp}) + $signed({2'b00, b_exp}) - $signed({2'b00, c_exp}) - 10'sd100;
  assign low_clamp = (shift_raw < 0 || a_zero || b_zero) && !c_zero;
  assign shift = low_clamp ? 7'd0 : shift_raw > 10'sd74 ? 7'd74 : shift_raw[6:0];
  assign addend_shifted = {c_mant, 74'd0} >> shift;
  assign exp_base = low_clamp ? {2'b00, c_exp} : {2'b00, a_exp} + {2'b00, b_exp} - 10'd100;

  logic                valid_1;
  logic [47:0]         product_sum_1;
  logic [47:0]         product_carry_1;
  logic [WINDOW - 1:0] addend_1;
  logic                sticky_1;
  logic                product_sign_1;
  logic                addend_sign_1;
  logic [9:0]          exp_1;
  logic                nan_1;
  logic                inf_1;
  logic                inf_sign_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  logic stage_1_clk;

  ktp_clock_gate u_stage_1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (stage_1_clk)
  );

  always_ff @(posedge stage_1_clk) begin
    product_sum_1 <= level_7[0];
    product_carry_1 <= level_7[1];
    addend_1 <= addend_shifted[97:24];
    sticky_1 <= addend_shifted[23:0] != 24'd0;
    product_sign_1 <= product_sign;
    addend_sign_1 <= addend_sign;
    exp_1 <= exp_base;
    nan_1 <= special_nan;
    inf_1 <= special_inf;
    inf_sign_1 <= special_inf_sign;
  end

  // STAGE 2: THREE-INPUT ADDITION

  // Bits shifted out of the window occur only when the addend lies wholly
  // below the product, so the difference is then positive and the missing
  // fraction is carried as sticky instead of the two's complement increment.
  logic                   subtract_1;
  logic [SUM_WIDTH - 1:0] addend_term;
  logic [SUM_WIDTH - 1:0] add_x;
  logic [SUM_WIDTH - 1:0] add_y;
  logic [SUM_WIDTH - 1:0] add_z;
  logic [SUM_WIDTH - 1:0] add_sum;
  logic [SUM_WIDTH - 2:0] add_majority;
  logic [SUM_WIDTH - 1:0] add_carry;
  logic [SUM_WIDTH - 1:0] total;

  assign subtract_1 = product_sign_1 ^ addend_sign_1;
  assign addend_term = subtract_1 ? ~{2'b00, addend_1} : {2'b00, addend_1};
  assign add_x = {28'd0, product_sum_1};
  assign add_y = {28'd0, product_carry_1};
  assign add_z = addend_term;
  assign add_sum = add_x ^ add_y ^ add_z;
  assign add_majority = (SUM_WIDTH - 1)'((add_x & add_y) | (add_x & add_z) | (add_y & add_z));
  assign add_carry = {add_majority, subtract_1 && !sticky_1};
  assign total = add_sum + add_carry;

  logic                   valid_2;
  logic [SUM_WIDTH - 1:0] total_2;
  logic                   sticky_2;
  logic                   product_sign_2;
  logic                   addend_sign_2;
  logic [9:0]             exp_2;
  logic                   nan_2;
  logic                   inf_2;
  logic                   inf_sign_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  logic stage_2_clk;

  ktp_clock_gate u_stage_2_gate (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (test_enable),
    .gated_clk   (stage_2_clk)
  );

  always_ff @(posedge stage_2_clk) begin
    total_2 <= total;
    sticky_2 <= sticky_1;
    product_sign_2 <= product_sign_1;
    addend_sign_2 <= addend_sign_1;
    exp_2 <= exp_1;
    nan_2 <= nan_1;
    inf_2 <= inf_1;
    inf_sign_2 <= inf_sign_1;
  end

  // STAGE 3: MAGNITUDE AND LEADING ZEROS

  logic                negative;
  logic [WINDOW - 1:0] magnitude;
  logic                exact_zero;
  logic                result_sign;
  logic [6:0]          leading_zeros;

  assign negative = total_2[SUM_WIDTH - 1];
  assign magnitude = negative ? WINDOW'(-total_2) : total_2[WINDOW - 1:0];
  assign exact_zero = total_2 == '0 && !sticky_2;

  // An exact zero sum is +0 unless both terms are negative zeros.
  always_comb begin
    if (exact_zero) begin
      result_sign = product_sign_2 && addend_sign_2;
    end else if (negative) begin
      result_sign = addend_sign_2;
    end else begin
      result_sign = product_sign_2;
    end
  end

  always_comb begin
    leading_zeros = 7'(WINDOW);
    for (int i = 0; i < WINDOW; i++) begin
      if (magnitude[i]) begin
        leading_zeros = 7'(WINDOW - 1 - i);
      end
    end
  end

  logic                valid_3;
  logic [WINDOW - 1:0] magnitude_3;
  logic [6:0]          leading_zeros_3;
  logic                sticky_3;
  logic                zero_3;
  logic                sign_3;
  logic [9:0]          exp_3;
  logic                nan_3;
  logic                inf_3;
  logic                inf_sign_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  logic stage_3_clk;

  ktp_clock_gate u_stage_3_gate (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (test_enable),
    .gated_clk   (stage_3_clk)
  );

  always_ff @(posedge stage_3_clk) begin
    magnitude_3 <= magnitude;
    leading_zeros_3 <= leading_zeros;
    sticky_3 <= sticky_2;
    zero_3 <= exact_zero;
    sign_3 <= result_sign;
    exp_3 <= exp_2;
    nan_3 <= nan_2;
    inf_3 <= inf_2;
    inf_sign_3 <= inf_sign_2;
  end

  // STAGE 4: NORMALIZATION

  logic [WINDOW - 1:0] normalized;
  logic [9:0]          exp_normalized;

  assign normalized = magnitude_3 << leading_zeros_3;
  assign exp_normalized = exp_3 - {3'd0, leading_zeros_3};

  logic        valid_4;
  logic [23:0] mantissa_4;
  logic        round_4;
  logic        sticky_4;
  logic        zero_4;
  logic        sign_4;
  logic [9:0]  exp_4;
  logic        nan_4;
  logic        inf_4;
  logic        inf_sign_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
  end

  logic stage_4_clk;

  ktp_clock_gate u_stage_4_gate (
    .clk         (clk),
    .enable      (valid_3),
    .test_enable (test_enable),
    .gated_clk   (stage_4_clk)
  );

  always_ff @(posedge stage_4_clk) begin
    mantissa_4 <= normalized[WINDOW - 1:WINDOW - 24];
    round_4 <= normalized[WINDOW - 25];
    sticky_4 <= normalized[WINDOW - 26:0] != '0 || sticky_3;
    zero_4 <= zero_3;
    sign_4 <= sign_3;
    exp_4 <= exp_normalized;
    nan_4 <= nan_3;
    inf_4 <= inf_3;
    inf_sign_4 <= inf_sign_3;
  end

  // STAGE 5: ROUNDING AND SPECIAL RESULTS

  logic        round_up;
  logic [23:0] rounded;
  logic [9:0]  exp_rounded;
  logic [31:0] packed_result;

  assign round_up = round_4 && (sticky_4 || mantissa_4[0]);
  assign rounded = {1'b0, mantissa_4[22:0]} + {23'd0, round_up};
  assign exp_rounded = exp_4 + {9'd0, rounded[23]};

  // A sum in [2^-127, 2^-126) is rounded at the subnormal grid and then
  // flushed, so it survives only when it rounds up to 2^-126, which happens
  // exactly when its 24 leading bits are all ones.
  always_comb begin
    if (nan_4) begin
      packed_result = 32'h7FC00000;
    end else if (inf_4) begin
      packed_result = {inf_sign_4, 8'hFF, 23'd0};
    end else if (zero_4) begin
      packed_result = {sign_4, 31'd0};
    end else if (exp_4 == 10'd0) begin
      packed_result = {sign_4, 7'd0, mantissa_4 == 24'hFFFFFF, 23'd0};
    end else if ($signed(exp_4) < 0) begin
      packed_result = {sign_4, 31'd0};
    end else if ($signed(exp_rounded) >= 10'sd255) begin
      packed_result = {sign_4, 8'hFF, 23'd0};
    end else begin
      packed_result = {sign_4, exp_rounded[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_4;
    end
  end

  logic result_clk;

  ktp_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (valid_4),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= packed_result;
  end

endmodule
