// Receiving end of a registered valid/ready channel, with an input flop and a four-entry buffer.
module ktp_chan_recv #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable = 1'b0,

  // port side
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  // internal side
  output logic             recv_valid,
  output logic [WIDTH-1:0] recv_data,
  input  logic             recv_ready
);

  localparam int DEPTH = 4;

  logic             capture_valid;
  logic [WIDTH-1:0] capture_data;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;
  logic             push;
  logic             pop;
  logic [2:0]       count_next;

  // INPUT FLOP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= in_valid;
    end
  end

  // The input word is clocked only with a beat on the port. Nothing reads it in
  // other cycles, because the buffer takes it only on the valid that follows.
  logic capture_clk;

  ktp_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= in_data;
  end

  // BUFFER
  assign push = capture_valid;
  assign pop = recv_valid && recv_ready;
  assign count_next = count + {2'b00, push} - {2'b00, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;

    ktp_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 2'(index)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= capture_data;
    end

    assign entry[index] = value;
  end

  assign recv_valid = (count != 3'd0);
  assign recv_data = entry[read_pointer];

  // READY FLAG
  // Ready is raised only on an empty buffer, because four beats can still come
  // after it falls: one in the input flop, one on the wires, and two launched
  // on the sender's delayed copy of ready. Taking it from flops alone keeps the
  // valid port on a single flop input.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= (count_next == 3'd0);
    end
  end

  // OVERFLOW CHECK
  always_ff @(posedge clk) begin
    if (rst_n && push && !pop) begin
      assert (count != 3'd4)
        else $error("ktp_chan_recv: beat arrived at a full buffer");
    end
  end

endmodule
