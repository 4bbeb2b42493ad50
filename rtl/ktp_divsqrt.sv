// Shared FP32 divide and square-root unit serving the four engines one operation at a time.
module ktp_divsqrt (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable = 1'b0,

  // engine requests
  input  logic [3:0]       dreq_valid,
  output logic [3:0]       dreq_ready,
  input  logic [3:0][3:0]  dreq_thread,
  input  logic [3:0][64:0] dreq_data,

  // engine responses
  output logic [3:0]       drsp_valid,
  input  logic [3:0]       drsp_ready,
  output logic [3:0][3:0]  drsp_thread,
  output logic [3:0][31:0] drsp_data,

  output logic [7:0]       trip_max
);

  localparam int ENGINES = 4;
  localparam int STEPS = 6;               // two digits a step, 24 bits after the leading one
  localparam int CROSSING_CYCLES = 5;     // two into the request buffer, three from the response flop to the working register

  logic [3:0]       request_valid;
  logic [3:0]       request_pop;
  logic [3:0][68:0] request_data;
  logic [3:0]       response_valid;
  logic [3:0]       response_ready;
  logic [35:0]      response_data;

  logic             grant_valid;
  logic [1:0]       grant_index;
  logic             start;
  logic             running;
  logic             finished;
  logic [2:0]       step;
  logic [1:0]       engine;
  logic             response_taken;

  logic [3:0]       selected_thread;
  logic             selected_sqrt;
  logic [31:0]      selected_a;
  logic [31:0]      selected_b;

  logic             unpack_sign;
  logic signed [9:0] unpack_exponent;
  logic             unpack_special;
  logic             unpack_special_nan;
  logic             unpack_special_infinite;
  logic [23:0]      unpack_remainder;
  logic [22:0]      unpack_radicand_tail;
  logic [22:0]      unpack_divisor_fraction;
  logic [25:0]      unpack_divisor_triple;

  logic [3:0]       thread;
  logic             op_sqrt;
  logic             sign;
  logic signed [9:0] exponent;
  logic             special;
  logic             special_nan;
  logic             special_infinite;
  logic [23:0]      remainder;
  logic [24:0]      root;
  logic [22:0]      radicand_tail;
  logic [22:0]      divisor_fraction;
  logic [25:0]      divisor_triple;

  logic [1:0]       first_digit;
  logic [23:0]      first_remainder;
  logic [1:0]       second_digit;
  logic [23:0]      second_remainder;
  logic [31:0]      result;

  logic [3:0]       arrival;
  logic             single_arrival;
  logic             trip_active;
  logic [7:0]       trip_count;

  // CHANNEL ENDS
  for (genvar index = 0; index < ENGINES; index++) begin : g_channel
    ktp_chan_recv #(
      .WIDTH (69)
    ) u_request (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .in_valid    (dreq_valid[index]),
      .in_data     ({dreq_thread[index], dreq_data[index]}),
      .in_ready    (dreq_ready[index]),
      .recv_valid  (request_valid[index]),
      .recv_data   (request_data[index]),
      .recv_ready  (request_pop[index])
    );

    ktp_chan_send #(
      .WIDTH (36)
    ) u_response (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .send_valid  (response_valid[index]),
      .send_data   (response_data),
      .send_ready  (response_ready[index]),
      .out_valid   (drsp_valid[index]),
      .out_data    ({drsp_thread[index], drsp_data[index]}),
      .out_ready   (drsp_ready[index])
    );

    assign response_valid[index] = finished && (engine == index);
  end

  // ARBITER
  ktp_round_robin u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (request_valid),
    .advance     (start),
    .grant_valid (grant_valid),
    .grant_index (grant_index)
  );

  assign response_taken = finished && response_ready[engine];
  assign start = ((!running && !finished) || response_taken) && grant_valid;

  for (genvar index = 0; index < ENGINES; index++) begin : g_pop
    assign request_pop[index] = start && (grant_index == index);
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      finished <= 1'b0;
      step <= '0;
      engine <= '0;
    end else begin
      if (start) begin
        running <= 1'b1;
        finished <= 1'b0;
        step <= '0;
        engine <= grant_index;
      end else if (running) begin
        step <= step + 3'd1;
        if (step == 3'(STEPS - 1)) begin
          running <= 1'b0;
          finished <= 1'b1;
        end
      end else if (response_taken) begin
        finished <= 1'b0;
      end
    end
  end

  // UNPACK
  assign selected_thread = request_data[grant_index][68:65];
  assign selected_sqrt = request_data[grant_index][64];
  assign selected_b = request_data[grant_index][63:32];
  assign selected_a = request_data[grant_index][31:0];

  ktp_divsqrt_unpack u_unpack (
    .op_sqrt          (selected_sqrt),
    .a                (selected_a),
    .b                (selected_b),
    .sign             (unpack_sign),
    .exponent         (unpack_exponent),
    .special          (unpack_special),
    .special_nan      (unpack_special_nan),
    .special_infinite (unpack_special_infinite),
    .remainder        (unpack_remainder),
    .radicand_tail    (unpack_radicand_tail),
    .divisor_fraction (unpack_divisor_fraction),
    .divisor_triple   (unpack_divisor_triple)
  );

  // RECURRENCE
  ktp_divsqrt_digit u_first_digit (
    .op_sqrt          (op_sqrt),
    .remainder        (remainder),
    .root             (root[22:0]),
    .radicand_bits    (radicand_tail[22:19]),
    .divisor_fraction (divisor_fraction),
    .divisor_triple   (divisor_triple),
    .digit            (first_digit),
    .remainder_next   (first_remainder)
  );

  ktp_divsqrt_digit u_second_digit (
    .op_sqrt          (op_sqrt),
    .remainder        (first_remainder),
    .root             ({root[20:0], first_digit}),
    .radicand_bits    (radicand_tail[18:15]),
    .divisor_fraction (divisor_fraction),
    .divisor_triple   (divisor_triple),
    .digit            (second_digit),
    .remainder_next   (second_remainder)
  );

  // Operands load only at the start and are held through the steps and the
  // response. The recurrence registers load at the start and at every step.
  logic operand_clk;
  logic recurrence_clk;

  ktp_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  ktp_clock_gate u_recurrence_gate (
    .clk         (clk),
    .enable      (start || running),
    .test_enable (test_enable),
    .gated_clk   (recurrence_clk)
  );

  always_ff @(posedge operand_clk) begin
    thread <= selected_thread;
    op_sqrt <= selected_sqrt;
    sign <= unpack_sign;
    exponent <= unpack_exponent;
    special <= unpack_special;
    special_nan <= unpack_special_nan;
    special_infinite <= unpack_special_infinite;
    divisor_fraction <= unpack_divisor_fraction;
    divisor_triple <= unpack_divisor_triple;
  end

  always_ff @(posedge recurrence_clk) begin
    if (start) begin
      remainder <= unpack_remainder;
      root <= 25'd1;
      radicand_tail <= unpack_radicand_tail;
    end else begin
      remainder <= second_remainder;
      root <= {root[20:0], first_digit, second_digit};
      radicand_tail <= {radicand_tail[14:0], 8'd0};
    end
  end

  // ROUND AND RESPOND
  ktp_divsqrt_round u_round (
    .sign             (sign),
    .exponent         (exponent),
    .root             (root),
    .special          (special),
    .special_nan      (special_nan),
    .special_infinite (special_infinite),
    .result           (result)
  );

  assign response_data = {thread, result};

  // ROUND TRIP
  assign single_arrival = (arrival != '0) && ((arrival & (arrival - 4'd1)) == '0);

  // A request is timed only if it reaches an empty buffer while the unit is idle
  // and no other engine's request arrives in the same cycle. It is then the next
  // one served. The count starts at the crossing cycles plus the edge that sends.
  logic trip_start;
  logic trip_clk;

  assign trip_start = single_arrival && !running && !finished && (request_valid == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival <= '0;
      trip_active <= 1'b0;
    end else begin
      arrival <= dreq_valid;
      if (trip_start) begin
        trip_active <= 1'b1;
      end else if (trip_active && response_taken) begin
        trip_active <= 1'b0;
      end
    end
  end

  // TRIP COUNTERS
  ktp_clock_gate u_trip_gate (
    .clk         (clk),
    .enable      (trip_start || trip_active),
    .test_enable (test_enable),
    .gated_clk   (trip_clk)
  );

  always_ff @(posedge trip_clk or negedge rst_n) begin
    if (!rst_n) begin
      trip_count <= '0;
      trip_max <= '0;
    end else begin
      if (trip_start) begin
        trip_count <= 8'(CROSSING_CYCLES + 1);
      end else begin
        if (response_taken && (trip_count > trip_max)) begin
          trip_max <= trip_count;
        end
        if (trip_count != 8'hFF) begin
          trip_count <= trip_count + 8'd1;
        end
      end
    end
  end

endmodule
