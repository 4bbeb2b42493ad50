// Engine smoke test: runs a case's frames through engine 0 and compares its reports and innovations with the model.
`timescale 1ns / 1ps

module ktp_engine_tb;

  parameter int THREADS = 8;
  localparam int LOCAL_TRACKS = 32;
  localparam int WATCHDOG_CYCLES = 400000;

  import "DPI-C" function int unsigned ktp_fp_div(input int unsigned a, input int unsigned b);
  import "DPI-C" function int unsigned ktp_fp_sqrt(input int unsigned a);

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.3475 clk = !clk;

  // DUT PORTS
  logic        frm_valid;
  logic        frm_ready;
  logic [15:0] frm_tag;
  logic [31:0] frm_dt;
  logic        mreq_valid;
  logic        mreq_ready;
  logic [3:0]  mreq_thread;
  logic [4:0]  mreq_track;
  logic        mrsp_valid;
  logic        mrsp_ready;
  logic [3:0]  mrsp_thread;
  logic [71:0] mrsp_data;
  logic        preq_valid;
  logic        preq_ready;
  logic [3:0]  preq_thread;
  logic [7:0]  preq_addr;
  logic        prsp_valid;
  logic        prsp_ready;
  logic [3:0]  prsp_thread;
  logic [31:0] prsp_data;
  logic        dreq_valid;
  logic        dreq_ready;
  logic [3:0]  dreq_thread;
  logic [64:0] dreq_data;
  logic        drsp_valid;
  logic        drsp_ready;
  logic [3:0]  drsp_thread;
  logic [31:0] drsp_data;
  logic        inov_valid;
  logic        inov_ready;
  logic [45:0] inov_data;
  logic        rpt_valid;
  logic        rpt_ready;
  logic [63:0] rpt_data;
  logic        rpt_last;
  logic        sts_busy;
  logic        sts_done;
  logic [3:0]  scan_out;

  ktp_engine #(
    .THREADS (THREADS)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out),
    .frm_valid   (frm_valid),
    .frm_ready   (frm_ready),
    .frm_tag     (frm_tag),
    .frm_dt      (frm_dt),
    .mreq_valid  (mreq_valid),
    .mreq_ready  (mreq_ready),
    .mreq_thread (mreq_thread),
    .mreq_track  (mreq_track),
    .mrsp_valid  (mrsp_valid),
    .mrsp_ready  (mrsp_ready),
    .mrsp_thread (mrsp_thread),
    .mrsp_data   (mrsp_data),
    .preq_valid  (preq_valid),
    .preq_ready  (preq_ready),
    .preq_thread (preq_thread),
    .preq_addr   (preq_addr),
    .prsp_valid  (prsp_valid),
    .prsp_ready  (prsp_ready),
    .prsp_thread (prsp_thread),
    .prsp_data   (prsp_data),
    .dreq_valid  (dreq_valid),
    .dreq_ready  (dreq_ready),
    .dreq_thread (dreq_thread),
    .dreq_data   (dreq_data),
    .drsp_valid  (drsp_valid),
    .drsp_ready  (drsp_ready),
    .drsp_thread (drsp_thread),
    .drsp_data   (drsp_data),
    .inov_valid  (inov_valid),
    .inov_ready  (inov_ready),
    .inov_data   (inov_data),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .rpt_data    (rpt_data),
    .rpt_last    (rpt_last),
    .sts_busy    (sts_busy),
    .sts_done    (sts_done)
  );

  // CASE FILES
  typedef struct {
    logic [15:0] tag;
    logic [31:0] dt;
    logic [31:0] present;
    logic [71:0] answer [LOCAL_TRACKS];
  } frame_t;

  frame_t        frames [$];
  logic [31:0]   noise [256];
  logic [255:0]  expected_report [logic [22:0]];
  logic [45:0]   expected_innovation [logic [22:0]];
  int            expected_reports;
  int            expected_innovations;
  int            not_yet_percent;
  int            stall_percent;
  int            errors;

  function automatic int open_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "ktp_engine_tb: cannot read %s", path);
    end
    return handle;
  endfunction

  task automatic read_frames(input string folder);
    int            handle;
    logic [127:0]  word;
    frame_t        frame;
    bit            open;
    int            index;

    handle = open_file({folder, "/noise.hex"});
    for (index = 0; index < 256; index++) begin
      if ($fscanf(handle, "%h", noise[index]) != 1) begin
        $fatal(1, "ktp_engine_tb: noise table is short");
      end
    end
    $fclose(handle);

    // Frames of engine 0 under the frame rules: a header closes an open frame,
    // the first of two measurements stands, and stray words are ignored.
    handle = open_file({folder, "/stream.hex"});
    open = 1'b0;
    while ($fscanf(handle, "%h", word) == 1) begin
      case (word[127:126])
        2'b01: begin
          if (open) begin
            frames.push_back(frame);
          end
          frame.tag = word[111:96];
          frame.dt = word[31:0];
          frame.present = '0;
          open = 1'b1;
        end
        2'b10: begin
          if (open && word[102:101] == 2'b00 && !frame.present[word[100:96]]) begin
            frame.present[word[100:96]] = 1'b1;
            frame.answer[word[100:96]] = {2'd2, word[109:104], word[63:0]};
          end
        end
        2'b11: begin
          if (open) begin
            frames.push_back(frame);
          end
          open = 1'b0;
        end
        default: begin
        end
      endcase
    end
    $fclose(handle);
  endtask

  task automatic read_expected(input string folder);
    int            handle;
    logic [255:0]  report;
    logic [47:0]   innovation;

    expected_report.delete();
    expected_innovation.delete();
    expected_reports = 0;
    expected_innovations = 0;
    handle = open_file({folder, "/reports.hex"});
    while ($fscanf(handle, "%h", report) == 1) begin
      if (report[230:229] == 2'b00) begin
        expected_report[{report[255:240], report[230:224]}] = report;
        expected_reports++;
      end
    end
    $fclose(handle);

    handle = open_file({folder, "/innovations.hex"});
    while ($fscanf(handle, "%h", innovation) == 1) begin
      if (innovation[38:37] == 2'b00) begin
        expected_innovation[{10'd0, innovation[47:40], innovation[36:32]}] =
          {innovation[47:40], innovation[39], innovation[36:0]};
        expected_innovations++;
      end
    end
    $fclose(handle);
  endtask

  // TOP-SIDE CHANNEL ENDS
  logic        header_valid;
  logic        header_ready;
  logic [47:0] header_data;

  ktp_chan_send #(.WIDTH(48)) u_frm (
    .clk        (clk),
    .rst_n      (rst_n),
    .send_valid (header_valid),
    .send_data  (header_data),
    .send_ready (header_ready),
    .out_valid  (frm_valid),
    .out_data   ({frm_tag, frm_dt}),
    .out_ready  (frm_ready)
  );

  logic        fetch_valid;
  logic        fetch_pop;
  logic [8:0]  fetch_data;
  logic        fetch_answer_valid;
  logic        fetch_answer_ready;
  logic [75:0] fetch_answer;

  ktp_chan_recv #(.WIDTH(9)) u_mreq (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (mreq_valid),
    .in_data    ({mreq_thread, mreq_track}),
    .in_ready   (mreq_ready),
    .recv_valid (fetch_valid),
    .recv_data  (fetch_data),
    .recv_ready (fetch_pop)
  );

  ktp_chan_send #(.WIDTH(76)) u_mrsp (
    .clk        (clk),
    .rst_n      (rst_n),
    .send_valid (fetch_answer_valid),
    .send_data  (fetch_answer),
    .send_ready (fetch_answer_ready),
    .out_valid  (mrsp_valid),
    .out_data   ({mrsp_thread, mrsp_data}),
    .out_ready  (mrsp_ready)
  );

  logic        parameter_valid;
  logic        parameter_pop;
  logic [11:0] parameter_data;
  logic        parameter_answer_valid;
  logic        parameter_answer_ready;
  logic [35:0] parameter_answer;

  ktp_chan_recv #(.WIDTH(12)) u_preq (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (preq_valid),
    .in_data    ({preq_thread, preq_addr}),
    .in_ready   (preq_ready),
    .recv_valid (parameter_valid),
    .recv_data  (parameter_data),
    .recv_ready (parameter_pop)
  );

  ktp_chan_send #(.WIDTH(36)) u_prsp (
    .clk        (clk),
    .rst_n      (rst_n),
    .send_valid (parameter_answer_valid),
    .send_data  (parameter_answer),
    .send_ready (parameter_answer_ready),
    .out_valid  (prsp_valid),
    .out_data   ({prsp_thread, prsp_data}),
    .out_ready  (prsp_ready)
  );

  logic        divider_valid;
  logic        divider_pop;
  logic [68:0] divider_data;
  logic        divider_answer_valid;
  logic        divider_answer_ready;
  logic [35:0] divider_answer;

  ktp_chan_recv #(.WIDTH(69)) u_dreq (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (dreq_valid),
    .in_data    ({dreq_thread, dreq_data}),
    .in_ready   (dreq_ready),
    .recv_valid (divider_valid),
    .recv_data  (divider_data),
    .recv_ready (divider_pop)
  );

  ktp_chan_send #(.WIDTH(36)) u_drsp (
    .clk        (clk),
    .rst_n      (rst_n),
    .send_valid (divider_answer_valid),
    .send_data  (divider_answer),
    .send_ready (divider_answer_ready),
    .out_valid  (drsp_valid),
    .out_data   ({drsp_thread, drsp_data}),
    .out_ready  (drsp_ready)
  );

  logic        innovation_valid;
  logic        innovation_pop;
  logic [45:0] innovation_data;
  logic        beat_valid;
  logic        beat_pop;
  logic [64:0] beat_data;

  ktp_chan_recv #(.WIDTH(46)) u_inov (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (inov_valid),
    .in_data    (inov_data),
    .in_ready   (inov_ready),
    .recv_valid (innovation_valid),
    .recv_data  (innovation_data),
    .recv_ready (innovation_pop)
  );

  ktp_chan_recv #(.WIDTH(65)) u_rpt (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (rpt_valid),
    .in_data    ({rpt_last, rpt_data}),
    .in_ready   (rpt_ready),
    .recv_valid (beat_valid),
    .recv_data  (beat_data),
    .recv_ready (beat_pop)
  );

  // RESPONDERS
  // Each request is answered from a queue, so a stalled answer never blocks the
  // request side. Random stalls are drawn per cycle.
  logic [8:0]  fetch_queue [$];
  logic [11:0] parameter_queue [$];
  logic [68:0] divider_queue [$];
  frame_t      current;
  logic        stall_fetch;
  logic        stall_parameter;
  logic        stall_divider;
  logic        stall_report;
  logic        stall_innovation;
  logic        stall_request;
  logic        answer_not_yet;

  assign fetch_pop = fetch_valid && !stall_request;
  assign parameter_pop = parameter_valid && !stall_request;
  assign divider_pop = divider_valid && !stall_request;
  assign beat_pop = beat_valid && !stall_report;
  assign innovation_pop = innovation_valid && !stall_innovation;

  always_comb begin
    logic [4:0] track;
    fetch_answer_valid = fetch_queue.size() != 0 && !stall_fetch;
    fetch_answer = '0;
    if (fetch_queue.size() != 0) begin
      track = fetch_queue[0][4:0];
      if (answer_not_yet) begin
        fetch_answer = {fetch_queue[0][8:5], 72'd0};
      end else if (current.present[track]) begin
        fetch_answer = {fetch_queue[0][8:5], current.answer[track]};
      end else begin
        fetch_answer = {fetch_queue[0][8:5], 2'd1, 70'd0};
      end
    end
  end

  always_comb begin
    parameter_answer_valid = parameter_queue.size() != 0 && !stall_parameter;
    parameter_answer = '0;
    if (parameter_queue.size() != 0) begin
      parameter_answer = {parameter_queue[0][11:8], noise[parameter_queue[0][7:0]]};
    end
  end

  always_comb begin
    divider_answer_valid = divider_queue.size() != 0 && !stall_divider;
    divider_answer = '0;
    if (divider_queue.size() != 0) begin
      if (divider_queue[0][64]) begin
        divider_answer = {divider_queue[0][68:65], ktp_fp_sqrt(divider_queue[0][31:0])};
      end else begin
        divider_answer = {divider_queue[0][68:65], ktp_fp_div(divider_queue[0][31:0], divider_queue[0][63:32])};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_queue.delete();
      parameter_queue.delete();
      divider_queue.delete();
    end
    stall_fetch <= $urandom_range(99) < stall_percent;
    stall_parameter <= $urandom_range(99) < stall_percent;
    stall_divider <= $urandom_range(99) < stall_percent;
    stall_report <= $urandom_range(99) < stall_percent;
    stall_innovation <= $urandom_range(99) < stall_percent;
    stall_request <= $urandom_range(99) < stall_percent;
    if (fetch_answer_valid && fetch_answer_ready) begin
      answer_not_yet <= $urandom_range(99) < not_yet_percent;
      void'(fetch_queue.pop_front());
    end
    if (parameter_answer_valid && parameter_answer_ready) begin
      void'(parameter_queue.pop_front());
    end
    if (divider_answer_valid && divider_answer_ready) begin
      void'(divider_queue.pop_front());
    end
    if (rst_n && fetch_pop) begin
      fetch_queue.push_back(fetch_data);
    end
    if (rst_n && parameter_pop) begin
      parameter_queue.push_back(parameter_data);
    end
    if (rst_n && divider_pop) begin
      divider_queue.push_back(divider_data);
    end
  end

  // REPORT AND INNOVATION CHECKS
  logic         released = 1'b0;
  logic [255:0] report;
  logic [22:0]  key;
  int           beat;
  int           reports_seen;
  int           innovations_seen;
  int           frame_reports;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat = 0;
      reports_seen = 0;
      innovations_seen = 0;
    end
    if (released && beat_valid && beat_pop) begin
      report[64 * beat +: 64] = beat_data[63:0];
      if (beat_data[64] != (beat == 3)) begin
        $error("ktp_engine_tb: rpt_last %0d on beat %0d", beat_data[64], beat);
        errors++;
      end
      if (beat == 3) begin
        beat = 0;
        reports_seen++;
        frame_reports++;
        if (!expected_report.exists({report[255:240], report[230:224]})) begin
          $error("ktp_engine_tb: unexpected report %h", report);
          errors++;
        end else if (expected_report[{report[255:240], report[230:224]}] != report) begin
          $error("ktp_engine_tb: track %0d report %h, model %h", report[230:224], report,
                 expected_report[{report[255:240], report[230:224]}]);
          errors++;
        end else begin
          expected_report.delete({report[255:240], report[230:224]});
        end
      end else begin
        beat++;
      end
    end

    if (released && innovation_valid && innovation_pop) begin
      innovations_seen++;
      key = {10'd0, innovation_data[45:38], innovation_data[36:32]};
      if (!expected_innovation.exists(key)) begin
        $error("ktp_engine_tb: unexpected innovation %h", innovation_data);
        errors++;
      end else if (expected_innovation[key] != innovation_data) begin
        $error("ktp_engine_tb: innovation %h, model %h", innovation_data, expected_innovation[key]);
        errors++;
      end else begin
        expected_innovation.delete(key);
      end
    end
  end

  // KNOWN CONTROL OUTPUTS
  always_ff @(posedge clk) begin
    if (released) begin
      assert (!$isunknown({frm_ready, mreq_valid, mrsp_ready, preq_valid, prsp_ready, dreq_valid, drsp_ready,
                           inov_valid, rpt_valid, sts_busy, sts_done, scan_out}))
        else $error("ktp_engine_tb: unknown control output after reset");
    end
  end

  // FRAMES
  int cycle;
  int busy_cycles;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (sts_busy) begin
      busy_cycles <= busy_cycles + 1;
    end
    if (cycle > WATCHDOG_CYCLES) begin
      $fatal(1, "ktp_engine_tb: watchdog after %0d cycles", cycle);
    end
  end

  // MULTIPLY-ADD RUN
  // The bench looks inside the engine here. The multiply-add's input valid is an
  // accepted FMA three stages after issue, and those stages never stall, so a run
  // at the unit is the same run at the issue stage.
  localparam int TURN_CYCLES = 8;   // issue interval of one thread

  int multiply_add_run;
  int multiply_add_longest;
  int multiply_add_cycles;

  always_ff @(posedge clk) begin
    if (!released) begin
      multiply_add_run <= 0;
    end else if (dut.u_fma.in_valid) begin
      multiply_add_run <= multiply_add_run + 1;
      multiply_add_cycles <= multiply_add_cycles + 1;
      if (multiply_add_run + 1 > multiply_add_longest) begin
        multiply_add_longest <= multiply_add_run + 1;
      end
    end else begin
      multiply_add_run <= 0;
    end
  end

  // A mid-frame reset of the engine, from +reset_frame=N and +reset_cycle=C,
  // is followed by a rerun of the case from its first frame, which initializes
  // every track again, so the model's outputs apply unchanged.
  task automatic pulse_reset(input int length);
    released = 1'b0;
    rst_n <= 1'b0;
    repeat (length) @(posedge clk);
    rst_n <= 1'b1;
    repeat (10) @(posedge clk);
    released = 1'b1;
  endtask

  initial begin
    string folder;
    int    frame_number;
    int    start;
    int    reset_frame;
    int    reset_cycle;
    bit    reset_pending;

    errors = 0;
    beat = 0;
    cycle = 0;
    busy_cycles = 0;
    header_valid = 1'b0;
    header_data = '0;
    answer_not_yet = 1'b0;
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "tests/cases/one_engine";
    end
    if (!$value$plusargs("not_yet=%d", not_yet_percent)) begin
      not_yet_percent = 0;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("reset_frame=%d", reset_frame)) begin
      reset_frame = -1;
    end
    if (!$value$plusargs("reset_cycle=%d", reset_cycle)) begin
      reset_cycle = 100;
    end
    reset_pending = reset_frame >= 0;
    read_frames(folder);
    read_expected(folder);
    if (frames.size() == 0) begin
      $fatal(1, "ktp_engine_tb: no frame in %s", folder);
    end
    if (reset_frame >= frames.size()) begin
      $fatal(1, "ktp_engine_tb: the case has no frame %0d to reset in", reset_frame);
    end

    // The engine's own checks are held off until its reset has acted, because a
    // random start state can break their rules before that.
    released = 1'b0;
    $assertoff(0, dut);
    repeat (20) @(posedge clk);
    $asserton(0, dut);
    rst_n <= 1'b1;
    repeat (10) @(posedge clk);
    released = 1'b1;

    frame_number = 0;
    while (frame_number < frames.size()) begin
      current = frames[frame_number];
      frame_reports = 0;
      header_data <= {current.tag, current.dt};
      header_valid <= 1'b1;
      do begin
        @(posedge clk);
      end while (!header_ready);
      header_valid <= 1'b0;
      start = cycle;
      if (reset_pending && frame_number == reset_frame) begin
        repeat (reset_cycle) @(posedge clk);
        $display("ktp_engine_tb: reset %0d cycles into frame %h, %0d reports seen", reset_cycle, current.tag,
                 frame_reports);
        pulse_reset(16);
        read_expected(folder);
        reset_pending = 1'b0;
        frame_number = 0;
        continue;
      end
      do begin
        @(posedge clk);
      end while (!sts_done);
      $display("ktp_engine_tb: frame %h took %0d cycles, %0d reports", current.tag, cycle - start, frame_reports);
      repeat (20) @(posedge clk);
      frame_number++;
    end

    if (expected_report.num() != 0) begin
      $error("ktp_engine_tb: %0d expected reports missing", expected_report.num());
      errors++;
    end
    if (expected_innovation.num() != 0) begin
      $error("ktp_engine_tb: %0d expected innovations missing", expected_innovation.num());
      errors++;
    end
    $display("ktp_engine_tb: %0d reports and %0d innovations compared", reports_seen, innovations_seen);
    $display("FIGURE cycles %0d", busy_cycles);
    $display("ktp_engine_tb: multiply-add run: longest %0d cycles back to back, bar %0d", multiply_add_longest,
             TURN_CYCLES);
    $display("ktp_engine_tb: multiply-add issued in %0d of %0d busy cycles (%0.1f%%)", multiply_add_cycles,
             busy_cycles, 100.0 * multiply_add_cycles / busy_cycles);
    if (multiply_add_longest < TURN_CYCLES) begin
      $error("ktp_engine_tb: longest multiply-add run %0d cycles, below the %0d-cycle turn", multiply_add_longest,
             TURN_CYCLES);
      errors++;
    end
    if (errors == 0 && reports_seen == expected_reports && innovations_seen == expected_innovations) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "ktp_engine_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
