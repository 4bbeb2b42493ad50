// Measurement buffer macro with registered inputs and a read capture flop.
module ktp_sram_1p512x64 (
  input  logic        clk,
  input  logic        test_enable = 1'b0,
  input  logic        memory_enable,   // low from the reset sequence: no access reaches the macro
  input  logic        request,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data        // three cycles after a read request
);

  logic        enable_q;
  logic        write_q;
  logic        read_q;
  logic        read_delayed;    // the macro's output is a read word at the next edge
  logic [8:0]  address_q;
  logic [63:0] write_data_q;
  logic [63:0] macro_out;

  // INPUT FLOPS
  // The enables have no asynchronous reset: they are cleared on the clock while
  // memory_enable is low, so a reset never cuts into a write.
  always_ff @(posedge clk) begin
    enable_q <= memory_enable && request;
    write_q <= memory_enable && request && write;
    read_q <= memory_enable && request && !write;
    read_delayed <= read_q;
  end

  // ADDRESS AND WRITE DATA
  logic address_clk;
  logic write_data_clk;

  ktp_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (request),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_q <= address;
  end

  ktp_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (request && write),
    .test_enable (test_enable),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data_q <= write_data;
  end

  // MACRO
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable_q),
    .A_WEN       (write_q),
    .A_REN       (read_q),
    .A_ADDR      (address_q),
    .A_DIN       (write_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_out),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // READ CAPTURE
  // The capture flop is clocked only at the edge that takes a read word. Its
  // users sample read_data three cycles after their read request and never in
  // other cycles, so the word it keeps in between is never looked at.
  logic read_data_clk;

  ktp_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_delayed),
    .test_enable (test_enable),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= macro_out;
  end

endmodule
