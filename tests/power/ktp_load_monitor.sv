// Counts the clock edges at which one register group of the RTL loads, over the whole run and over a window.
module ktp_load_monitor #(
  parameter string REGISTER = "",
  parameter int    COPIES   = 1
) (
  input logic              clk,
  input logic [COPIES-1:0] load
);

  real    window_from_ns = 0.0;
  real    window_to_ns = 0.0;
  longint edges = 0;
  longint loads = 0;
  longint window_edges = 0;
  longint window_loads = 0;

  initial begin
    void'($value$plusargs("load_from_ns=%f", window_from_ns));
    void'($value$plusargs("load_to_ns=%f", window_to_ns));
  end

  // An edge counts in the window when it lies after its start and at or before its end,
  // as the sign-off counts transitions.
  always @(posedge clk) begin
    edges = edges + COPIES;
    loads = loads + $countones(load);
    if ($realtime > window_from_ns && $realtime <= window_to_ns) begin
      window_edges = window_edges + COPIES;
      window_loads = window_loads + $countones(load);
    end
  end

  final begin
    $display("LOAD %m %s %0d %0d %0d %0d", REGISTER, loads, edges, window_loads, window_edges);
  end

endmodule
