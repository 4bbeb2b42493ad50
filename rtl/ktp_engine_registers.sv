// Working registers of the engine threads, four per thread, each behind its own clock gate.
module ktp_engine_registers #(
  parameter int THREADS = 8
) (
  input  logic                               clk,
  input  logic                               test_enable,

  // multiply-add result
  input  logic                               result_write,
  input  logic [3:0]                         result_thread,
  input  logic [1:0]                         result_register,
  input  logic [31:0]                        result_data,

  // load response, odd registers from the upper word
  input  logic [3:0]                         load_write,
  input  logic [3:0]                         load_thread,
  input  logic [63:0]                        load_data,

  output logic [THREADS-1:0][3:0][31:0]      register_value
);

  // A thread that waits for a load has no multiply-add in flight, so each thread
  // takes its writes from a pair of buses of its own and a load is never held
  // back by another thread's result.
  for (genvar thread = 0; thread < THREADS; thread++) begin : g_thread
    logic             load_here;
    logic [1:0][31:0] write_data;

    assign load_here = load_write != 4'd0 && load_thread == 4'(thread);
    assign write_data[0] = load_here ? load_data[31:0] : result_data;
    assign write_data[1] = load_here ? load_data[63:32] : result_data;

    for (genvar index = 0; index < 4; index++) begin : g_register
      logic        result_hit;
      logic        load_hit;
      logic        gated_clk;
      logic [31:0] value;

      assign result_hit = result_write && result_thread == 4'(thread) && result_register == 2'(index);
      assign load_hit = load_here && load_write[index];

      ktp_clock_gate u_gate (
        .clk         (clk),
        .enable      (result_hit || load_hit),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= write_data[index % 2];
      end

      assign register_value[thread][index] = value;
    end
  end

  // WRITE CHECK
  always_ff @(posedge clk) begin
    if (result_write && load_write != 4'd0 && result_thread == load_thread) begin
      assert (1'b0)
        else $error("ktp_engine_registers: result and load for thread %0d at one edge", load_thread);
    end
  end

endmodule
