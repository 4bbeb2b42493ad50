// Core-side registers: control, status, interrupt and the frame, divider and error counters.
module ktp_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable = 1'b0,

  // register access from the bridge
  input  logic        register_write,
  input  logic [3:0]  register_index,    // word address [5:2]
  input  logic [31:0] register_write_data,
  output logic [31:0] register_read_data,

  // distributor and collector
  input  logic        idle,
  input  logic        header_held,
  input  logic [3:0]  sts_busy,
  input  logic [1:0]  frame_start,
  input  logic [15:0] start_tag,
  input  logic [1:0]  frame_finished,
  input  logic [1:0]  frame_waiting,
  input  logic        report_left,
  input  logic [15:0] report_left_tag,
  input  logic        error_trailer,
  input  logic        error_duplicate,
  input  logic        error_format,
  input  logic [7:0]  trip_max,

  output logic        hold,
  output logic        irq_level          // IRQ[0] and CTRL[1], to the pclk domain
);

  localparam logic [3:0] INDEX_CTRL = 4'd2;
  localparam logic [3:0] INDEX_STATUS = 4'd3;
  localparam logic [3:0] INDEX_IRQ = 4'd4;
  localparam logic [3:0] INDEX_FRAME_COUNT = 4'd5;
  localparam logic [3:0] INDEX_FRAME_CYCLES = 4'd6;
  localparam logic [3:0] INDEX_DIV_TRIP = 4'd7;
  localparam logic [3:0] INDEX_ERR_COUNT = 4'd8;

  logic        irq_enable;
  logic        frame_done_flag;
  logic [3:0]  busy_q;
  logic [31:0] frame_count;
  logic [15:0] cycles_last;
  logic [15:0] cycles_worst;
  logic [2:0][7:0] error_count;
  logic [2:0]  error_event;

  // CONTROL AND INTERRUPT
  // A frame that finishes in the cycle of a clearing write keeps the flag set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
      irq_enable <= 1'b0;
      frame_done_flag <= 1'b0;
      irq_level <= 1'b0;
      busy_q <= '0;
    end else begin
      if (register_write && (register_index == INDEX_CTRL)) begin
        hold <= register_write_data[0];
        irq_enable <= register_write_data[1];
      end
      if (frame_finished != 2'b00) begin
        frame_done_flag <= 1'b1;
      end else if (register_write && (register_index == INDEX_IRQ) && register_write_data[0]) begin
        frame_done_flag <= 1'b0;
      end
      irq_level <= frame_done_flag && irq_enable;
      busy_q <= sts_busy;
    end
  end

  // FRAME COUNT
  logic count_clk;

  ktp_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (frame_finished != 2'b00),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + 32'd1;
    end
  end

  // FRAME CYCLES
  // One timer for each buffer half, since two frames can be in flight. A timer
  // runs from the first hand-over until the frame is finished by every engine
  // and none of its reports is left in the collector. Because an engine's done
  // can come after its last report has left, the timer's value is kept at each
  // report that carries the frame's tag, and that value is recorded.
  logic [1:0]       timer_running;
  logic [1:0]       timer_finished;
  logic [1:0][15:0] timer;
  logic [1:0][15:0] frame_tag;
  logic [1:0]       report_seen;
  logic [1:0][15:0] report_time;
  logic [1:0]       report_match;     // a report of the running frame left in this cycle
  logic [1:0]       timer_stop;
  logic [1:0][15:0] frame_time;
  logic             later_half;      // half of the frame that started later
  logic             second_larger;   // half 1's time is above half 0's
  logic [1:0]       above_worst;
  logic [15:0]      stop_last;
  logic [15:0]      worst_value;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      timer_stop[half] = timer_running[half] && timer_finished[half] && !frame_waiting[half];
      frame_time[half] = report_seen[half] ? report_time[half] : timer[half];
      above_worst[half] = timer_stop[half] && (frame_time[half] > cycles_worst);
      report_match[half] = !frame_start[half] && !timer_stop[half] && timer_running[half] && report_left && (report_left_tag == frame_tag[half]);
    end
  end

  // Both timers stop in one cycle when the older frame waited for its last report
  // until the newer one finished. The newer frame, whose timer is the lower, then
  // gives the last time, and both times are compared with the worst.
  assign later_half = timer[1] < timer[0];
  assign second_larger = frame_time[1] > frame_time[0];

  always_comb begin
    if (timer_stop == 2'b11) begin
      stop_last = frame_time[later_half];
    end else begin
      stop_last = timer_stop[0] ? frame_time[0] : frame_time[1];
    end
  end

  assign worst_value = (above_worst[1] && (!above_worst[0] || second_larger)) ? frame_time[1] : frame_time[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_running <= '0;
      timer_finished <= '0;
      report_seen <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (frame_start[half]) begin
          timer_running[half] <= 1'b1;
          timer_finished[half] <= 1'b0;
          report_seen[half] <= 1'b0;
        end else if (timer_stop[half]) begin
          timer_running[half] <= 1'b0;
          timer_finished[half] <= 1'b0;
        end else if (timer_running[half]) begin
          if (frame_finished[half]) begin
            timer_finished[half] <= 1'b1;
          end
          if (report_match[half]) begin
            report_seen[half] <= 1'b1;
          end
        end
      end
    end
  end

  // Each half's timer runs only while its frame is timed, and the tag and the
  // report time load only at the frame start and at a report of that frame.
  for (genvar half = 0; half < 2; half++) begin : g_timer
    logic timer_clk;
    logic tag_clk;
    logic report_clk;

    ktp_clock_gate u_timer_gate (
      .clk         (clk),
      .enable      (frame_start[half] || timer_running[half]),
      .test_enable (test_enable),
      .gated_clk   (timer_clk)
    );

    always_ff @(posedge timer_clk or negedge rst_n) begin
      if (!rst_n) begin
        timer[half] <= '0;
      end else if (frame_start[half]) begin
        timer[half] <= 16'd1;
      end else if (!timer_stop[half] && (timer[half] != 16'hFFFF)) begin
        timer[half] <= timer[half] + 16'd1;
      end
    end

    ktp_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (frame_start[half]),
      .test_enable (test_enable),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk or negedge rst_n) begin
      if (!rst_n) begin
        frame_tag[half] <= '0;
      end else begin
        frame_tag[half] <= start_tag;
      end
    end

    ktp_clock_gate u_report_gate (
      .clk         (clk),
      .enable      (report_match[half]),
      .test_enable (test_enable),
      .gated_clk   (report_clk)
    );

    always_ff @(posedge report_clk or negedge rst_n) begin
      if (!rst_n) begin
        report_time[half] <= '0;
      end else begin
        report_time[half] <= timer[half];
      end
    end
  end

  // RECORDED TIMES
  logic record_clk;

  ktp_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (timer_stop != 2'b00),
    .test_enable (test_enable),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles_last <= '0;
      cycles_worst <= '0;
    end else begin
      cycles_last <= stop_last;
      if (above_worst != 2'b00) begin
        cycles_worst <= worst_value;
      end
    end
  end

  // ERROR COUNTERS
  // A write of all ones to a byte clears that counter. An error in the same
  // cycle is counted after the clear.
  logic error_write;
  logic error_clk;

  assign error_event = {error_format, error_duplicate, error_trailer};
  assign error_write = register_write && (register_index == INDEX_ERR_COUNT);

  ktp_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (error_write || (error_event != 3'b000)),
    .test_enable (test_enable),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= '0;
    end else begin
      for (int counter = 0; counter < 3; counter++) begin
        if (error_write && (register_write_data[8*counter +: 8] == 8'hFF)) begin
          error_count[counter] <= {7'd0, error_event[counter]};
        end else if (error_event[counter] && (error_count[counter] != 8'hFF)) begin
          error_count[counter] <= error_count[counter] + 8'd1;
        end
      end
    end
  end

  // READ MULTIPLEXER
  always_comb begin
    case (register_index)
      INDEX_CTRL: register_read_data = {30'd0, irq_enable, hold};
      INDEX_STATUS: register_read_data = {24'd0, busy_q, 2'd0, header_held, idle};
      INDEX_IRQ: register_read_data = {31'd0, frame_done_flag};
      INDEX_FRAME_COUNT: register_read_data = frame_count;
      INDEX_FRAME_CYCLES: register_read_data = {cycles_worst, cycles_last};
      INDEX_DIV_TRIP: register_read_data = {24'd0, trip_max};
      INDEX_ERR_COUNT: register_read_data = {8'd0, error_count[2], error_count[1], error_count[0]};
      default: register_read_data = 32'd0;
    endcase
  end

endmodule
