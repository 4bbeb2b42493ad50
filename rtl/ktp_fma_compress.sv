// One level of carry-save compression of the multiplier's partial products.
module ktp_fma_compress #(
  parameter int ROWS = 3
) (
  input  logic [ROWS - 1:0][47:0]              rows_in,
  output logic [ROWS - ROWS / 3 - 1:0][47:0]   rows_out
);

  localparam int GROUPS = ROWS / 3;

  // Every row is non-negative and the rows add up to a product below 2^48,
  // so no row can hold a carry out of bit 47 and the top carry is dropped.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [47:0] x;
    logic [47:0] y;
    logic [47:0] z;

    assign x = rows_in[3 * group];
    assign y = rows_in[3 * group + 1];
    assign z = rows_in[3 * group + 2];
    assign rows_out[2 * group] = x ^ y ^ z;
    assign rows_out[2 * group + 1] = {(x[46:0] & y[46:0]) | (x[46:0] & z[46:0]) | (y[46:0] & z[46:0]), 1'b0};
  end

  for (genvar rest = 3 * GROUPS; rest < ROWS; rest++) begin : g_pass
    assign rows_out[rest - GROUPS] = rows_in[rest];
  end

endmodule
