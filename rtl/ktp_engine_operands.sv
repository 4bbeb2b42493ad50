// Operand selection for the multiply-add, the branch predicates and the channel requests.
module ktp_engine_operands #(
  parameter int THREADS = 8
) (
  input  logic                          clk,
  input  logic                          test_enable,
  input  logic                          select_valid,    // an operation in the selection stage
  input  logic                          compare_valid,   // its operands in the compare stage

  // operation one edge after the bank read address is sampled
  input  logic [3:0]                    source_a,
  input  logic [3:0]                    source_b,
  input  logic [3:0]                    source_c,
  input  logic [3:0]                    thread,
  input  logic [THREADS-1:0][3:0][31:0] register_value,
  input  logic [31:0]                   constant,
  input  logic [31:0]                   metadata,

  // bank words, from the read capture flops
  input  logic [31:0]                   bank0_data,
  input  logic [31:0]                   bank1_data,

  // operands, valid in the cycle after the capture, and predicates a cycle later
  output logic [31:0]                   operand_a,
  output logic [31:0]                   operand_b,
  output logic [31:0]                   operand_c,
  output logic                          a_positive,
  output logic                          a_not_above_b
);

  localparam logic [3:0] SOURCE_ONE = 4'd1;
  localparam logic [3:0] SOURCE_BANK0 = 4'd2;
  localparam logic [3:0] SOURCE_BANK1 = 4'd3;
  localparam logic [3:0] SOURCE_FC = 4'd8;
  localparam logic [3:0] SOURCE_META = 4'd9;

  // A bank source gives zero here, so that the final choice is a plain AND-OR.
  function automatic logic [31:0] pick(input logic [3:0] source, input logic [3:0][31:0] working,
                                       input logic [31:0] constant_value, input logic [31:0] metadata_value);
    case (source)
      SOURCE_ONE: return 32'h3F800000;
      4'd4: return working[0];
      4'd5: return working[1];
      4'd6: return working[2];
      4'd7: return working[3];
      SOURCE_FC: return constant_value;
      SOURCE_META: return metadata_value;
      default: return 32'h00000000;
    endcase
  endfunction

  logic [3:0][31:0] working;
  logic [31:0]      other_a;
  logic [31:0]      other_b;
  logic [31:0]      other_c;
  logic [2:0]       from_bank0;
  logic [2:0]       from_bank1;

  // REGISTERS, CONSTANTS AND METADATA
  // These are chosen a cycle ahead, so only a three-way choice is left in front
  // of the multiply-add's first stage.
  assign working = register_value[thread];

  logic select_clk;

  ktp_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    other_a <= pick(source_a, working, constant, metadata);
    other_b <= pick(source_b, working, constant, metadata);
    other_c <= pick(source_c, working, constant, metadata);
    from_bank0 <= {source_c == SOURCE_BANK0, source_b == SOURCE_BANK0, source_a == SOURCE_BANK0};
    from_bank1 <= {source_c == SOURCE_BANK1, source_b == SOURCE_BANK1, source_a == SOURCE_BANK1};
  end

  // FINAL CHOICE
  assign operand_a = ({32{from_bank0[0]}} & bank0_data) | ({32{from_bank1[0]}} & bank1_data) | other_a;
  assign operand_b = ({32{from_bank0[1]}} & bank0_data) | ({32{from_bank1[1]}} & bank1_data) | other_b;
  assign operand_c = ({32{from_bank0[2]}} & bank0_data) | ({32{from_bank1[2]}} & bank1_data) | other_c;

  // PREDICATES
  // Subnormals count as zero and both zeros as +0. A NaN makes both false. The
  // magnitude compare is split in halves around a register, so the predicates
  // are valid one cycle after the operands.
  logic        a_zero;
  logic        b_zero;
  logic        a_nan;
  logic        b_nan;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic        either_nan;
  logic        a_sign;
  logic        b_sign;
  logic        high_above;
  logic        high_below;
  logic        low_above;
  logic        low_below;
  logic        magnitude_above;
  logic        magnitude_below;

  assign a_zero = operand_a[30:23] == 8'd0;
  assign b_zero = operand_b[30:23] == 8'd0;
  assign a_nan = operand_a[30:23] == 8'hFF && operand_a[22:0] != 23'd0;
  assign b_nan = operand_b[30:23] == 8'hFF && operand_b[22:0] != 23'd0;
  assign a_magnitude = a_zero ? 31'd0 : operand_a[30:0];
  assign b_magnitude = b_zero ? 31'd0 : operand_b[30:0];

  logic compare_clk;

  ktp_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (test_enable),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    a_positive <= !operand_a[31] && !a_zero && !a_nan;
    either_nan <= a_nan || b_nan;
    a_sign <= operand_a[31] && !a_zero;
    b_sign <= operand_b[31] && !b_zero;
    high_above <= a_magnitude[30:16] > b_magnitude[30:16];
    high_below <= a_magnitude[30:16] < b_magnitude[30:16];
    low_above <= a_magnitude[15:0] > b_magnitude[15:0];
    low_below <= a_magnitude[15:0] < b_magnitude[15:0];
  end

  assign magnitude_above = high_above || (!high_below && low_above);
  assign magnitude_below = high_below || (!high_above && low_below);

  always_comb begin
    if (either_nan) begin
      a_not_above_b = 1'b0;
    end else if (a_sign != b_sign) begin
      a_not_above_b = a_sign;
    end else if (a_sign) begin
      a_not_above_b = !magnitude_below;
    end else begin
      a_not_above_b = !magnitude_above;
    end
  end

endmodule
