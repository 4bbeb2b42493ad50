// Frame constants: dt from the header, five values from the start-up program and fixed factors.
module ktp_engine_constants (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // frame header
  input  logic        frame_start,
  input  logic [31:0] frame_dt,

  // start-up program result
  input  logic        write_enable,
  input  logic [3:0]  write_index,
  input  logic [31:0] write_data,

  input  logic [3:0]  read_index,
  output logic [31:0] read_data
);

  logic [5:0][31:0] value;

  // WRITTEN VALUES
  for (genvar index = 0; index < 6; index++) begin : g_value
    logic load;
    logic value_clk;

    if (index == 0) begin : g_dt
      assign load = frame_start;
    end else begin : g_written
      assign load = write_enable && write_index == 4'(index);
    end

    ktp_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (value_clk)
    );

    always_ff @(posedge value_clk) begin
      value[index] <= index == 0 ? frame_dt : write_data;
    end
  end

  // READ
  logic [15:0][31:0] table_value;

  assign table_value = {32'h00000000,    // 15
                        32'h00000000,    // 14
                        32'h00000000,    // 13
                        32'h3D4CCCCD,    // 12: 1/20
                        32'h3E000000,    // 11: 1/8
                        32'h3E2AAAAB,    // 10: 1/6
                        32'h3EAAAAAB,    // 9: 1/3
                        32'h3F000000,    // 8: 0.5
                        32'h00000000,    // 7
                        32'h00000000,    // 6
                        value};

  assign read_data = table_value[read_index];

  // WRITE CHECK
  always_ff @(posedge clk) begin
    if (rst_n && write_enable) begin
      assert (write_index >= 4'd1 && write_index <= 4'd5)
        else $error("ktp_engine_constants: write to fixed index %0d", write_index);
    end
  end

endmodule
