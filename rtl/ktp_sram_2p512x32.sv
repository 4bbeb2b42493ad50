// Operand bank: one 512x32 two-port macro with port A for reads and port B for writes.
module ktp_sram_2p512x32 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        memory_enable,   // synchronous, from the reset sequence

  // port A read
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,       // two edges after read_enable is sampled

  // port B write
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data       // from a flop, sampled by the macro one edge after write_enable
);

  logic       read_strobe;
  logic       read_capture;
  logic [8:0] read_address_q;
  logic       write_strobe;
  logic [8:0] write_address_q;

  // MACRO INPUT REGISTERS
  always_ff @(posedge clk) begin
    read_strobe <= memory_enable && read_enable;
    read_capture <= read_strobe;
    write_strobe <= memory_enable && write_enable;
  end

  logic read_address_clk;
  logic write_address_clk;

  ktp_clock_gate u_read_address_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_address_clk)
  );

  ktp_clock_gate u_write_address_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    read_address_q <= read_address;
  end

  always_ff @(posedge write_address_clk) begin
    write_address_q <= write_address;
  end

  // MACRO
  // The write data has no register here. It comes straight from the multiply-add
  // result register, because one more stage would break the 8-cycle thread turn.
  logic [31:0] macro_read_data;
  logic [31:0] unused_port_b_data;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_strobe),
    .A_WEN       (1'b0),
    .A_REN       (read_strobe),
    .A_ADDR      (read_address_q),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_strobe),
    .B_WEN       (write_strobe),
    .B_REN       (1'b0),
    .B_ADDR      (write_address_q),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_port_b_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // READ CAPTURE
  // Clock-to-output leaves about 1.2 ns of the cycle, so nothing sits between the
  // macro pins and these flops. They are clocked only at the edge that takes a
  // read's word, which is the only word the operand stage uses.
  logic read_data_clk;

  ktp_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_capture),
    .test_enable (test_enable),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= macro_read_data;
  end

  // ACCESS CHECKS
  // The macro has no collision logic. A read and a write of one address at one
  // edge return undefined data, and a port that gets two requests in a cycle
  // loses one of them.
  always_ff @(posedge clk) begin
    if (read_strobe && write_strobe) begin
      assert (read_address_q != write_address_q)
        else $error("ktp_sram_2p512x32: read and write of address %0d at one edge", read_address_q);
    end
    if (memory_enable) begin
      assert (!$isunknown({read_enable, write_enable}))
        else $error("ktp_sram_2p512x32: unknown port enable");
    end
  end

endmodule
