// Counts the clock edges at which a clock gate of the RTL passes the clock, for each register group behind it.
module ktp_load_monitor #(
  parameter string REGISTERS = "",  // names of the register groups, separated by spaces
  parameter int    COPIES    = 1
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

  // One line for each register group
  final begin
    int start;
    start = 0;
    for (int index = 0; index <= REGISTERS.len(); index++) begin
      if (index == REGISTERS.len() || REGISTERS[index] == " ") begin
        if (index > start) begin
          $display("LOAD %m %s %0d %0d %0d %0d", REGISTERS.substr(start, index - 1), loads, edges, window_loads,
                   window_edges);
        end
        start = index + 1;
      end
    end
  end

endmodule
