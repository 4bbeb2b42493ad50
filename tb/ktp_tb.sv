// Self-checking top-level testbench of ktp_top, written from the interface specification.
module ktp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FRAME_MAX  = 32;
  localparam int TRACKS     = 128;
  localparam int STREAM_MAX = 8192;
  localparam int SLOT_COUNT = FRAME_MAX * TRACKS;

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CORE_STATUS  = 12'h004;
  localparam logic [11:0] ADDR_CTRL         = 12'h008;
  localparam logic [11:0] ADDR_STATUS       = 12'h00C;
  localparam logic [11:0] ADDR_IRQ          = 12'h010;
  localparam logic [11:0] ADDR_FRAME_COUNT  = 12'h014;
  localparam logic [11:0] ADDR_FRAME_CYCLES = 12'h018;
  localparam logic [11:0] ADDR_DIV_TRIP     = 12'h01C;
  localparam logic [11:0] ADDR_ERR_COUNT    = 12'h020;
  localparam logic [11:0] ADDR_NOISE        = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h4B545001;

  // Minimum reset lengths of the specification, in cycles of each clock
  localparam int CORE_RESET_CLK  = 16;
  localparam int CORE_RESET_PCLK = 4;
  localparam int APB_RESET_PCLK  = 4;
  localparam int APB_RESET_CLK   = 8;

  // The logic reset takes effect at the fourth clk edge after rst_n falls, and
  // the core outputs stay low until the second edge after the release has
  // passed the two-stage synchronizer.
  localparam int QUIET_AFTER_FALL    = 4;
  localparam int QUIET_AFTER_RELEASE = 4;

  // The APB slave leaves reset at the second pclk edge after presetn rises, so
  // apb_pready is low at the first three.
  localparam int APB_RELEASE_EDGES = 3;

  localparam int DIV_TRIP_LIMIT           = 20;
  localparam int FRAME_CYCLE_LIMIT        = 8000;
  localparam int HEADER_ALLOWANCE         = 32;    // collector latency from an engine's last beat to obj_*
  localparam int FRAME_CYCLES_ALLOWANCE   = 32;    // hand-over against the bench's frame start
  localparam int APB_WAIT_LIMIT           = 400;   // pclk cycles before an access counts as hung
  localparam int CORE_RESET_RESPONSE_PCLK = 4;
  localparam int FRAME_CYCLES_BLOCK       = 68000; // obj_ready low, beyond the 16-bit FRAME_CYCLES fields

  // RUN SETTINGS
  string  test_name      = "workload";
  string  case_name      = "workload";
  string  case_dir       = "";
  int     seed           = 1;
  real    clk_period_ns  = 8.695;
  real    pclk_period_ns = 20.0;
  longint stall_limit    = 20000;              // clk cycles without any transfer
  longint cycle_limit    = 3000000;

  // CLOCKS
  logic clk  = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // The phase offset keeps the pclk edges away from the clk edges at the start.
  initial begin
    #(7.31);
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // DESIGN
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         asc_meas_valid = 1'b0;
  logic         asc_meas_ready;
  logic [127:0] asc_meas_data = '0;
  logic         asc_innov_valid;
  logic         asc_innov_ready = 1'b1;
  logic [47:0]  asc_innov_data;
  logic         obj_valid;
  logic         obj_ready = 1'b1;
  logic [255:0] obj_data;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic [19:0]  scan_out;

  ktp_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .asc_meas_valid  (asc_meas_valid),
    .asc_meas_ready  (asc_meas_ready),
    .asc_meas_data   (asc_meas_data),
    .asc_innov_valid (asc_innov_valid),
    .asc_innov_ready (asc_innov_ready),
    .asc_innov_data  (asc_innov_data),
    .obj_valid       (obj_valid),
    .obj_ready       (obj_ready),
    .obj_data        (obj_data),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (20'd0),
    .scan_out        (scan_out)
  );

  // ERRORS
  int    error_count = 0;
  string first_error = "";

  function automatic void record_error(string text);
    error_count = error_count + 1;
    if (first_error == "") begin
      first_error = text;
    end
    if (error_count <= 40) begin
      $display("[cycle %0d] ERROR %s", cycle, text);
    end
  endfunction

  // Nothing may run on after the stop, so the calling process waits here.
  bit bench_stopped = 1'b0;

  task automatic stop_failed(string reason);
    if (!bench_stopped) begin
      bench_stopped = 1'b1;
      $display("[cycle %0d] %0d errors before the stop", cycle, error_count);
      if (first_error != "") begin
        $display("first error: %s", first_error);
      end
      $display("BENCH FAIL: %s", reason);
      $finish;
    end
    forever begin
      #1000;
    end
  endtask

  // RANDOM NUMBERS
  // A bench-owned generator keeps every run repeatable in both simulators,
  // whatever the simulator does to its own seed.
  logic [31:0] random_state = 32'h2545F491;

  function automatic int unsigned next_random();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  // CASE FILES
  logic [127:0] stream_word [STREAM_MAX];
  logic [31:0]  noise_word [256];
  logic [31:0]  summary_word [5];
  int           stream_words = 0;
  int           report_words = 0;
  int           innov_words = 0;

  // Frames are numbered by their headers in stream order.
  int           frame_total = 0;
  logic [15:0]  frame_tag [FRAME_MAX];

  logic [255:0] report_expected [SLOT_COUNT];
  bit           report_wanted [SLOT_COUNT];
  logic [47:0]  innov_expected [SLOT_COUNT];
  bit           innov_wanted [SLOT_COUNT];
  int           frame_reports_wanted [FRAME_MAX];
  int           engine_reports_wanted [FRAME_MAX][4];

  logic [255:0] file_words [STREAM_MAX];

  function automatic string case_file(string name);
    return {case_dir, "/", name};
  endfunction

  // Reads one hex word a line and checks each line's digit count.
  task automatic read_hex_file(input string name, input int digits, input int limit, output int count);
    int           fd;
    int           code;
    string        token;
    logic [255:0] value;
    count = 0;
    fd = $fopen(case_file(name), "r");
    if (fd == 0) begin
      stop_failed($sformatf("case file %s cannot be opened", case_file(name)));
    end
    forever begin
      code = $fscanf(fd, "%s", token);
      if (code != 1) begin
        break;
      end
      if (token.len() != digits) begin
        $fclose(fd);
        stop_failed($sformatf("%s line %0d has %0d digits, not %0d", case_file(name), count + 1,
                              token.len(), digits));
      end
      value = '0;
      code = $sscanf(token, "%h", value);
      if (code != 1 || $isunknown(value)) begin
        $fclose(fd);
        stop_failed($sformatf("%s line %0d is not hexadecimal", case_file(name), count + 1));
      end
      if (count >= limit) begin
        $fclose(fd);
        stop_failed($sformatf("%s has more than %0d lines", case_file(name), limit));
      end
      file_words[count] = value;
      count = count + 1;
    end
    $fclose(fd);
  endtask

  function automatic int find_frame(logic [15:0] tag);
    for (int k = 0; k < frame_total; k++) begin
      if (frame_tag[k] == tag) begin
        return k;
      end
    end
    return -1;
  endfunction

  function automatic int find_frame_short(logic [7:0] tag);
    for (int k = 0; k < frame_total; k++) begin
      if (frame_tag[k][7:0] == tag) begin
        return k;
      end
    end
    return -1;
  endfunction

  task automatic load_case();
    int count;
    int frame;
    int slot;

    read_hex_file("summary.hex", 8, 5, count);
    if (count != 5) begin
      stop_failed($sformatf("summary.hex has %0d lines, not 5", count));
    end
    for (int k = 0; k < 5; k++) begin
      summary_word[k] = file_words[k][31:0];
    end

    read_hex_file("noise.hex", 8, 256, count);
    if (count != 256) begin
      stop_failed($sformatf("noise.hex has %0d lines, not 256", count));
    end
    for (int k = 0; k < 256; k++) begin
      noise_word[k] = file_words[k][31:0];
    end

    // STREAM AND FRAME TAGS
    read_hex_file("stream.hex", 32, STREAM_MAX, stream_words);
    if (stream_words != summary_word[0]) begin
      stop_failed($sformatf("stream.hex has %0d words, summary.hex says %0d", stream_words, summary_word[0]));
    end
    frame_total = 0;
    for (int k = 0; k < stream_words; k++) begin
      stream_word[k] = file_words[k][127:0];
      if (stream_word[k][127:126] == 2'b01) begin
        if (frame_total >= FRAME_MAX) begin
          stop_failed($sformatf("the case has more than %0d frames", FRAME_MAX));
        end
        if (find_frame_short(stream_word[k][103:96]) >= 0) begin
          stop_failed($sformatf("two headers share frame tag bits [7:0] = %h, so innovations cannot be told apart",
                                stream_word[k][103:96]));
        end
        frame_tag[frame_total] = stream_word[k][111:96];
        frame_total = frame_total + 1;
      end
    end

    // EXPECTED REPORTS
    for (int k = 0; k < SLOT_COUNT; k++) begin
      report_wanted[k] = 1'b0;
      innov_wanted[k] = 1'b0;
      report_expected[k] = '0;
      innov_expected[k] = '0;
    end
    for (int k = 0; k < FRAME_MAX; k++) begin
      frame_reports_wanted[k] = 0;
      for (int e = 0; e < 4; e++) begin
        engine_reports_wanted[k][e] = 0;
      end
    end
    read_hex_file("reports.hex", 64, STREAM_MAX, report_words);
    if (report_words != summary_word[1]) begin
      stop_failed($sformatf("reports.hex has %0d lines, summary.hex says %0d", report_words, summary_word[1]));
    end
    for (int k = 0; k < report_words; k++) begin
      frame = find_frame(file_words[k][255:240]);
      if (frame < 0) begin
        stop_failed($sformatf("reports.hex line %0d has frame tag %h, which no header carries", k + 1,
                              file_words[k][255:240]));
      end
      slot = frame * TRACKS + int'(file_words[k][230:224]);
      if (report_wanted[slot]) begin
        stop_failed($sformatf("reports.hex line %0d repeats track %0d of frame %h", k + 1,
                              file_words[k][230:224], file_words[k][255:240]));
      end
      report_wanted[slot] = 1'b1;
      report_expected[slot] = file_words[k];
      frame_reports_wanted[frame] = frame_reports_wanted[frame] + 1;
      engine_reports_wanted[frame][file_words[k][230:229]] = engine_reports_wanted[frame][file_words[k][230:229]] + 1;
    end

    // EXPECTED INNOVATIONS
    read_hex_file("innovations.hex", 12, STREAM_MAX, innov_words);
    if (innov_words != summary_word[2]) begin
      stop_failed($sformatf("innovations.hex has %0d lines, summary.hex says %0d", innov_words, summary_word[2]));
    end
    for (int k = 0; k < innov_words; k++) begin
      frame = find_frame_short(file_words[k][47:40]);
      if (frame < 0) begin
        stop_failed($sformatf("innovations.hex line %0d has frame tag %h, which no header carries", k + 1,
                              file_words[k][47:40]));
      end
      slot = frame * TRACKS + int'(file_words[k][38:32]);
      if (innov_wanted[slot]) begin
        stop_failed($sformatf("innovations.hex line %0d repeats track %0d of frame %h", k + 1,
                              file_words[k][38:32], file_words[k][47:40]));
      end
      innov_wanted[slot] = 1'b1;
      innov_expected[slot] = file_words[k][47:0];
    end

    $display("case %s: %0d stream words, %0d frames, %0d reports, %0d innovations, ERR_COUNT %h, FRAME_COUNT %0d",
             case_name, stream_words, frame_total, report_words, innov_words, summary_word[3], summary_word[4]);
  endtask

  // RESET WINDOWS
  // Counts rising clk edges in and after each core reset. A value sampled at
  // an edge is the one left by the edge before it.
  int core_low_edges  = 0;
  int core_high_edges = 0;
  bit monitor_live    = 1'b0;                  // the first reset has acted on the outputs
  int apb_low_edges   = 0;
  int apb_high_edges  = 0;

  always @(posedge clk) begin
    int  low_index;
    int  high_index;
    bit  quiet;
    low_index = 0;
    high_index = 0;
    if (!rst_n) begin
      low_index = (core_high_edges != 0) ? 1 : core_low_edges + 1;
      core_low_edges <= low_index;
      core_high_edges <= 0;
    end else begin
      high_index = core_high_edges + 1;
      if (core_high_edges < 1000000) begin
        core_high_edges <= high_index;
      end
    end

    quiet = (!rst_n && low_index > QUIET_AFTER_FALL)
         || (rst_n && high_index <= QUIET_AFTER_RELEASE && core_low_edges > QUIET_AFTER_FALL);
    if (quiet) begin
      monitor_live <= 1'b1;
      if (asc_meas_ready !== 1'b0 || asc_innov_valid !== 1'b0 || obj_valid !== 1'b0) begin
        if (rst_n) begin
          record_error($sformatf("core reset: asc_meas_ready %b, asc_innov_valid %b, obj_valid %b at edge %0d after the release",
                                 asc_meas_ready, asc_innov_valid, obj_valid, high_index));
        end else begin
          record_error($sformatf("core reset: asc_meas_ready %b, asc_innov_valid %b, obj_valid %b at edge %0d after the fall",
                                 asc_meas_ready, asc_innov_valid, obj_valid, low_index));
        end
      end
    end
    if (monitor_live && !quiet && $isunknown(asc_meas_ready)) begin
      record_error("asc_meas_ready is unknown");
    end
  end

  // A start with presetn already low gives no falling edge, so the slave's
  // flops may keep their random start values until the first pclk edge.
  bit power_on_done = 1'b0;

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_low_edges <= (apb_high_edges != 0) ? 1 : apb_low_edges + 1;
      apb_high_edges <= 0;
      if ((power_on_done || apb_low_edges >= 1) && apb_pready !== 1'b0) begin
        record_error($sformatf("apb_pready is %b while presetn is low", apb_pready));
      end
      if (apb_low_edges >= 1 && apb_irq !== 1'b0) begin
        record_error($sformatf("apb_irq is %b while presetn is low", apb_irq));
      end
    end else if (apb_high_edges < 1000000) begin
      apb_high_edges <= apb_high_edges + 1;
      if (apb_low_edges >= 1 && apb_high_edges < APB_RELEASE_EDGES && apb_pready !== 1'b0) begin
        record_error($sformatf("apb_pready is %b at pclk edge %0d after presetn rose", apb_pready,
                               apb_high_edges + 1));
      end
      if (apb_low_edges >= 1 && $isunknown(apb_irq)) begin
        record_error("apb_irq is unknown after the APB reset");
      end
    end
  end

  // PORT RULES
  logic handshake_enable;
  int   obj_violations;
  int   innov_violations;
  int   obj_held;
  int   innov_held;

  assign handshake_enable = monitor_live && rst_n && (core_high_edges > QUIET_AFTER_RELEASE);

  ktp_tb_handshake #(.WIDTH(256), .NAME("obj")) u_obj_rules (
    .clk        (clk),
    .enable     (handshake_enable),
    .valid      (obj_valid),
    .ready      (obj_ready),
    .data       (obj_data),
    .violations (obj_violations),
    .held_beats (obj_held)
  );

  ktp_tb_handshake #(.WIDTH(48), .NAME("asc_innov")) u_innov_rules (
    .clk        (clk),
    .enable     (handshake_enable),
    .valid      (asc_innov_valid),
    .ready      (asc_innov_ready),
    .data       (asc_innov_data),
    .violations (innov_violations),
    .held_beats (innov_held)
  );

  // SCOREBOARD
  bit     score_check = 1'b0;                  // compare with the case, or only count
  longint last_progress = 0;
  bit     report_seen [SLOT_COUNT];
  bit     innov_seen [SLOT_COUNT];
  int     reports_seen = 0;
  int     innovs_seen = 0;
  int     frame_reports_seen [FRAME_MAX];
  int     engine_reports_seen [FRAME_MAX][4];
  longint engine_last_cycle [FRAME_MAX][4];
  longint frame_last_cycle [FRAME_MAX];
  longint header_cycle [FRAME_MAX];
  longint after_header_cycle [FRAME_MAX];      // the second word after each header
  int     words_after_header = 0;
  int     engine_report_frame [4];
  int     engine_innov_frame [4];
  int     headers_sent = 0;

  task automatic clear_scoreboard();
    for (int k = 0; k < SLOT_COUNT; k++) begin
      report_seen[k] = 1'b0;
      innov_seen[k] = 1'b0;
    end
    for (int k = 0; k < FRAME_MAX; k++) begin
      frame_reports_seen[k] = 0;
      frame_last_cycle[k] = -1;
      header_cycle[k] = -1;
      after_header_cycle[k] = -1;
      for (int e = 0; e < 4; e++) begin
        engine_reports_seen[k][e] = 0;
        engine_last_cycle[k][e] = -1;
      end
    end
    for (int e = 0; e < 4; e++) begin
      engine_report_frame[e] = 0;
      engine_innov_frame[e] = 0;
    end
    reports_seen = 0;
    innovs_seen = 0;
    headers_sent = 0;
    words_after_header = 0;
  endtask

  bit verbose = 1'b0;

  // Threads take the local tracks in order, and in the coasting case every track
  // runs the same program, so local track t must report before t + 16.
  bit take_order_check = 1'b0;

  function automatic void take_report(logic [255:0] report);
    int frame;
    int slot;
    int engine;
    reports_seen = reports_seen + 1;
    last_progress = cycle;
    if (verbose) begin
      $display("[cycle %0d] report tag %h track %0d outcome %0d", cycle, report[255:240], report[230:224],
               report[234:232]);
    end
    if (!score_check) begin
      return;
    end
    frame = find_frame(report[255:240]);
    engine = int'(report[230:229]);
    if (frame < 0) begin
      record_error($sformatf("report with unknown frame tag %h: %h", report[255:240], report));
      return;
    end
    slot = frame * TRACKS + int'(report[230:224]);
    if (frame < engine_report_frame[engine]) begin
      record_error($sformatf("engine %0d sent a report of frame %0d after one of frame %0d (track %0d)",
                             engine, frame, engine_report_frame[engine], report[230:224]));
    end else begin
      engine_report_frame[engine] = frame;
    end
    if (!report_wanted[slot]) begin
      record_error($sformatf("unexpected report of track %0d in frame %0d: %h", report[230:224], frame, report));
      return;
    end
    if (report_seen[slot]) begin
      record_error($sformatf("repeated report of track %0d in frame %0d", report[230:224], frame));
      return;
    end
    report_seen[slot] = 1'b1;
    if (take_order_check && report[228] && report_wanted[slot - 16] && !report_seen[slot - 16]) begin
      record_error($sformatf("engine %0d sent local track %0d before local track %0d in frame %0d", engine,
                             report[228:224], report[228:224] - 5'd16, frame));
    end
    if (report !== report_expected[slot]) begin
      record_error($sformatf("report of track %0d in frame %0d\n    got      %h\n    expected %h",
                             report[230:224], frame, report, report_expected[slot]));
    end
    frame_reports_seen[frame] = frame_reports_seen[frame] + 1;
    engine_reports_seen[frame][engine] = engine_reports_seen[frame][engine] + 1;
    if (engine_reports_seen[frame][engine] == engine_reports_wanted[frame][engine]) begin
      engine_last_cycle[frame][engine] = cycle;
    end
    if (frame_reports_seen[frame] == frame_reports_wanted[frame]) begin
      frame_last_cycle[frame] = cycle;
    end
  endfunction

  function automatic void take_innovation(logic [47:0] innovation);
    int frame;
    int slot;
    int engine;
    innovs_seen = innovs_seen + 1;
    last_progress = cycle;
    if (verbose) begin
      $display("[cycle %0d] innovation tag %h track %0d", cycle, innovation[47:40], innovation[38:32]);
    end
    if (!score_check) begin
      return;
    end
    frame = find_frame_short(innovation[47:40]);
    engine = int'(innovation[38:37]);
    if (frame < 0) begin
      record_error($sformatf("innovation with unknown frame tag %h: %h", innovation[47:40], innovation));
      return;
    end
    slot = frame * TRACKS + int'(innovation[38:32]);
    if (frame < engine_innov_frame[engine]) begin
      record_error($sformatf("engine %0d sent an innovation of frame %0d after one of frame %0d (track %0d)",
                             engine, frame, engine_innov_frame[engine], innovation[38:32]));
    end else begin
      engine_innov_frame[engine] = frame;
    end
    if (!innov_wanted[slot]) begin
      record_error($sformatf("unexpected innovation of track %0d in frame %0d: %h", innovation[38:32], frame,
                             innovation));
      return;
    end
    if (innov_seen[slot]) begin
      record_error($sformatf("repeated innovation of track %0d in frame %0d", innovation[38:32], frame));
      return;
    end
    innov_seen[slot] = 1'b1;
    if (innovation !== innov_expected[slot]) begin
      record_error($sformatf("innovation of track %0d in frame %0d: got %h, expected %h", innovation[38:32],
                             frame, innovation, innov_expected[slot]));
    end
  endfunction

  always @(posedge clk) begin
    if (monitor_live && obj_valid === 1'b1 && obj_ready === 1'b1) begin
      take_report(obj_data);
    end
    if (monitor_live && asc_innov_valid === 1'b1 && asc_innov_ready === 1'b1) begin
      take_innovation(asc_innov_data);
    end
  end

  function automatic void list_missing();
    int shown;
    shown = 0;
    for (int k = 0; k < SLOT_COUNT && shown < 12; k++) begin
      if (report_wanted[k] && !report_seen[k]) begin
        $display("    missing report: frame %0d (tag %h) track %0d", k / TRACKS, frame_tag[k / TRACKS], k % TRACKS);
        shown = shown + 1;
      end
    end
    for (int k = 0; k < SLOT_COUNT && shown < 24; k++) begin
      if (innov_wanted[k] && !innov_seen[k]) begin
        $display("    missing innovation: frame %0d (tag %h) track %0d", k / TRACKS, frame_tag[k / TRACKS],
                 k % TRACKS);
        shown = shown + 1;
      end
    end
  endfunction

  // ASSOCIATOR DRIVER
  bit driver_on = 1'b0;
  int stream_next = 0;                         // word on the port, or the next one to offer
  int stream_end = 0;
  int meas_gap_percent = 0;

  always @(posedge clk) begin
    bit taken;
    taken = asc_meas_valid && (asc_meas_ready === 1'b1);
    if (taken) begin
      last_progress = cycle;
      if (headers_sent > 0 && words_after_header < 2) begin
        words_after_header = words_after_header + 1;
        if (words_after_header == 2) begin
          after_header_cycle[headers_sent - 1] = cycle;
        end
      end
      if (stream_word[stream_next][127:126] == 2'b01 && headers_sent < FRAME_MAX) begin
        header_cycle[headers_sent] = cycle;
        headers_sent = headers_sent + 1;
        words_after_header = 0;
      end
      stream_next = stream_next + 1;
    end
    if (!driver_on) begin
      asc_meas_valid <= 1'b0;
    end else if (asc_meas_valid && !taken) begin
      asc_meas_valid <= 1'b1;
    end else if (stream_next < stream_end && !chance(meas_gap_percent)) begin
      asc_meas_valid <= 1'b1;
      asc_meas_data <= stream_word[stream_next];
    end else begin
      asc_meas_valid <= 1'b0;
    end
  end

  // READY PATTERNS
  bit random_ready = 1'b0;
  bit obj_blocked = 1'b0;
  int obj_ready_percent = 100;
  int innov_ready_percent = 100;

  always @(posedge clk) begin
    if (obj_blocked) begin
      obj_ready <= 1'b0;
    end else if (!random_ready) begin
      obj_ready <= 1'b1;
      asc_innov_ready <= 1'b1;
    end else begin
      if (cycle % 200 == 0) begin
        case (next_random() % 4)
          0: obj_ready_percent = 100;
          1: obj_ready_percent = 60;
          2: obj_ready_percent = 25;
          default: obj_ready_percent = 3;
        endcase
        case (next_random() % 4)
          0: innov_ready_percent = 100;
          1: innov_ready_percent = 50;
          2: innov_ready_percent = 15;
          default: innov_ready_percent = 0;
        endcase
      end
      obj_ready <= chance(obj_ready_percent);
      asc_innov_ready <= chance(innov_ready_percent);
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (obj_violations + innov_violations > 0 && error_count == 0) begin
      record_error("valid/ready rule broken at an output port");
    end
    if (error_count >= 200) begin
      stop_failed("too many errors");
    end
    if (cycle - last_progress > stall_limit) begin
      $display("stall: stream word %0d of %0d, reports %0d, innovations %0d, headers sent %0d", stream_next,
               stream_end, reports_seen, innovs_seen, headers_sent);
      if (score_check) begin
        list_missing();
      end
      stop_failed($sformatf("no transfer on any port for %0d clk cycles", stall_limit));
    end
    if (cycle > cycle_limit) begin
      stop_failed($sformatf("run exceeded %0d clk cycles", cycle_limit));
    end
  end

  // APB MASTER
  logic [31:0] apb_read_data = '0;
  bit          apb_error = 1'b0;
  bit          apb_aborted = 1'b0;
  realtime     apb_end_time = 0;
  int          apb_wait_states = 0;
  int          apb_worst_wait = 0;

  // One transfer. With start_now the setup phase is driven at once instead of
  // after the next pclk edge, which gives back-to-back accesses and accesses in
  // the first cycle after a reset. A fall of presetn ends the transfer with
  // apb_aborted set.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input bit start_now = 1'b0);
    apb_aborted = 1'b0;
    apb_error = 1'b0;
    apb_read_data = '0;
    apb_wait_states = 0;
    if (!start_now) begin
      @(posedge pclk);
    end
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? data : 32'h0;
    @(posedge pclk or negedge presetn);
    if (presetn) begin
      apb_penable <= 1'b1;
      forever begin
        @(posedge pclk or negedge presetn);
        if (!presetn) begin
          break;
        end
        if (apb_pready === 1'b1) begin
          break;
        end
        if ($isunknown(apb_pready)) begin
          record_error($sformatf("apb_pready unknown in the access phase at %h", address));
        end
        apb_wait_states = apb_wait_states + 1;
        if (apb_wait_states > APB_WAIT_LIMIT) begin
          stop_failed($sformatf("APB %s at %h got no apb_pready in %0d pclk cycles", write ? "write" : "read",
                                address, APB_WAIT_LIMIT));
        end
      end
    end
    if (!presetn) begin
      apb_aborted = 1'b1;
    end else begin
      apb_read_data = apb_prdata;
      apb_error = apb_pslverr;
      if ($isunknown(apb_pslverr) || (!write && !apb_pslverr && $isunknown(apb_prdata))) begin
        record_error($sformatf("APB response at %h has unknown bits (pslverr %b, prdata %h)", address,
                               apb_pslverr, apb_prdata));
      end
      if (apb_wait_states > apb_worst_wait) begin
        apb_worst_wait = apb_wait_states;
      end
    end
    apb_end_time = $realtime;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    last_progress = cycle;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, 32'h0);
    if (apb_aborted || apb_error) begin
      record_error($sformatf("APB read at %h ended with %s", address, apb_aborted ? "an abort" : "PSLVERR"));
    end
    data = apb_read_data;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_transfer(1'b1, address, data);
    if (apb_aborted || apb_error) begin
      record_error($sformatf("APB write at %h ended with %s", address, apb_aborted ? "an abort" : "PSLVERR"));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      record_error($sformatf("%s: read %h at %h, expected %h (mask %h)", what, data, address, expected, mask));
    end
  endtask

  function automatic logic [11:0] noise_address(int index);
    return ADDR_NOISE + 12'(4 * index);
  endfunction

  // RESETS
  realtime core_reset_fall = 0;

  function automatic realtime core_reset_length();
    realtime by_clk;
    realtime by_pclk;
    by_clk = CORE_RESET_CLK * clk_period_ns;
    by_pclk = CORE_RESET_PCLK * pclk_period_ns;
    return (by_clk > by_pclk) ? by_clk : by_pclk;
  endfunction

  function automatic realtime apb_reset_length();
    realtime by_clk;
    realtime by_pclk;
    by_clk = APB_RESET_CLK * clk_period_ns;
    by_pclk = APB_RESET_PCLK * pclk_period_ns;
    return (by_clk > by_pclk) ? by_clk : by_pclk;
  endfunction

  // The fall comes at a clk falling edge, so exactly CORE_RESET_CLK rising
  // edges see rst_n low when the clk count sets the length.
  task automatic core_reset_pulse(input realtime length, input bit stop_driver = 1'b1);
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_fall = $realtime;
    if (stop_driver) begin
      driver_on = 1'b0;
    end
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(input realtime length);
    @(negedge pclk);
    presetn = 1'b0;
    #(length);
    presetn = 1'b1;
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_core_out_of_reset();
    logic [31:0] data;
    for (int k = 0; k < 100; k++) begin
      apb_transfer(1'b0, ADDR_CORE_STATUS, 32'h0);
      if (apb_aborted || apb_error) begin
        record_error("CORE_STATUS read ended with an error response");
      end
      data = apb_read_data;
      if (data[0] == 1'b0) begin
        return;
      end
    end
    stop_failed("CORE_STATUS still shows the core in reset after 100 reads");
  endtask

  // Both resets from time zero. The bench does not look at any core output
  // before the logic reset has taken effect. The design's own assertions are
  // held off for the same time, because from a random start they would judge
  // pipeline state that the reset has not cleared yet.
  task automatic power_on_reset(input bit minimum);
    realtime core_length;
    realtime apb_length;
    core_length = minimum ? core_reset_length() : 2 * core_reset_length();
    apb_length = minimum ? apb_reset_length() : 2 * apb_reset_length();
    $assertoff;
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        @(posedge clk);
        @(negedge clk);
        #(core_length - clk_period_ns);
        $asserton;
        rst_n = 1'b1;
      end
      begin
        @(negedge pclk);
        #(apb_length);
        presetn = 1'b1;
        apb_transfer(1'b0, ADDR_ID, 32'h0, 1'b1);
        if (apb_aborted || apb_error || apb_read_data !== ID_VALUE) begin
          record_error($sformatf("first access after the APB reset: ID read %h, pslverr %b", apb_read_data,
                                 apb_error));
        end
      end
    join
    power_on_done = 1'b1;
    wait_core_out_of_reset();
  endtask

  task automatic load_noise_table();
    for (int k = 0; k < 256; k++) begin
      apb_write(noise_address(k), noise_word[k]);
    end
  endtask

  // TRAFFIC
  task automatic start_stream(input bit check);
    @(negedge clk);
    score_check = check;
    if (check) begin
      clear_scoreboard();
    end
    reports_seen = 0;
    innovs_seen = 0;
    stream_next = 0;
    stream_end = stream_words;
    driver_on = 1'b1;
    last_progress = cycle;
  endtask

  task automatic wait_case_done();
    while (stream_next < stream_end || reports_seen < report_words || innovs_seen < innov_words) begin
      @(posedge clk);
    end
    @(negedge clk);
    driver_on = 1'b0;
  endtask

  int frame_count_offset = 0;                  // frames the bench sent beyond the case

  // Extra beats that come after the last expected one are caught here.
  task automatic check_counters();
    logic [31:0] data;
    bit          reached;
    wait_clk(1500);
    reached = 1'b0;
    for (int k = 0; k < 200 && !reached; k++) begin
      apb_read(ADDR_FRAME_COUNT, data);
      reached = (data == summary_word[4] + frame_count_offset);
    end
    if (!reached) begin
      record_error($sformatf("FRAME_COUNT reads %0d, expected %0d", data, summary_word[4] + frame_count_offset));
    end
    apb_expect(ADDR_ERR_COUNT, summary_word[3], 32'h00FFFFFF, "ERR_COUNT");
    if (reports_seen != report_words || innovs_seen != innov_words) begin
      record_error($sformatf("%0d reports and %0d innovations seen, the case has %0d and %0d", reports_seen,
                             innovs_seen, report_words, innov_words));
    end
  endtask

  task automatic run_case();
    start_stream(1'b1);
    wait_case_done();
    check_counters();
  endtask

  task automatic expect_idle();
    apb_expect(ADDR_STATUS, 32'h1, 32'hF3, "STATUS after the case");
  endtask

  // WORKLOAD
  task automatic test_workload();
    longint worst;
    longint start;
    longint earliest;
    longint interval;
    logic [31:0] data;
    longint  last;
    longint  register_worst;
    longint  register_last;
    longint  figure;

    power_on_reset(1'b0);
    load_noise_table();
    run_case();
    expect_idle();

    // Frame start: the later of the header's acceptance and the earliest last
    // report of the previous frame among the engines.
    worst = 0;
    last = 0;
    for (int k = 0; k < frame_total; k++) begin
      if (frame_reports_wanted[k] == 0) begin
        continue;
      end
      start = header_cycle[k];
      if (k > 0) begin
        earliest = -1;
        for (int e = 0; e < 4; e++) begin
          if (engine_last_cycle[k - 1][e] >= 0 && (earliest < 0 || engine_last_cycle[k - 1][e] < earliest)) begin
            earliest = engine_last_cycle[k - 1][e];
          end
        end
        if (earliest > start) begin
          start = earliest;
        end
        interval = frame_last_cycle[k] - frame_last_cycle[k - 1];
        $display("frame %0d: header %0d, second word %0d, start %0d, last report %0d, %0d cycles, %0d after the previous frame",
                 k, header_cycle[k], after_header_cycle[k], start, frame_last_cycle[k], frame_last_cycle[k] - start, interval);

        // Once header N+2 has arrived, asc_meas_ready stays low until every
        // engine has finished frame N. Because ready comes from a flop, the word
        // right behind the header can still be taken, so the second one is checked.
        if (k >= 2 && frame_last_cycle[k - 2] >= 0 && after_header_cycle[k] + HEADER_ALLOWANCE < frame_last_cycle[k - 2]) begin
          record_error($sformatf("second word after the header of frame %0d taken at cycle %0d, but frame %0d ended at cycle %0d",
                                 k, after_header_cycle[k], k - 2, frame_last_cycle[k - 2]));
        end
        if (frame_last_cycle[k - 1] >= 0 && interval > FRAME_CYCLE_LIMIT) begin
          record_error($sformatf("frame %0d ended %0d cycles after frame %0d, over %0d", k, interval, k - 1,
                                 FRAME_CYCLE_LIMIT));
        end
      end else begin
        $display("frame %0d: header %0d, start %0d, last report %0d, %0d cycles", k, header_cycle[k], start,
                 frame_last_cycle[k], frame_last_cycle[k] - start);
      end
      last = frame_last_cycle[k] - start;
      if (last > worst) begin
        worst = last;
      end
    end

    apb_read(ADDR_FRAME_CYCLES, data);
    register_worst = longint'(data[31:16]);
    register_last = longint'(data[15:0]);
    $display("FRAME_CYCLES: last %0d, worst %0d; bench last %0d, worst %0d", register_last, register_worst, last,
             worst);
    if (register_worst < register_last || register_last == 0) begin
      record_error($sformatf("FRAME_CYCLES %h: the worst is below the last, or the last is zero", data));
    end

    // The register starts at the hand-over, which can lead the bench's start by
    // the collector latency or trail it by the distributor latency.
    if (register_worst > worst + FRAME_CYCLES_ALLOWANCE || register_worst + FRAME_CYCLES_ALLOWANCE < worst) begin
      record_error($sformatf("FRAME_CYCLES worst %0d is more than %0d cycles from the bench's %0d", register_worst,
                             FRAME_CYCLES_ALLOWANCE, worst));
    end
    if (register_last > last + FRAME_CYCLES_ALLOWANCE || register_last + FRAME_CYCLES_ALLOWANCE < last) begin
      record_error($sformatf("FRAME_CYCLES last %0d is more than %0d cycles from the bench's %0d", register_last,
                             FRAME_CYCLES_ALLOWANCE, last));
    end
    figure = (register_worst > worst) ? register_worst : worst;
    $display("FIGURE frame_cycles %0d", figure);
    if (figure > FRAME_CYCLE_LIMIT) begin
      record_error($sformatf("the worst frame took %0d cycles, over %0d", figure, FRAME_CYCLE_LIMIT));
    end

    // Requests bunch up at the divider in a full frame. DIV_TRIP keeps only
    // those that found it idle, so it must stay within the limit here too.
    apb_read(ADDR_DIV_TRIP, data);
    $display("DIV_TRIP after the workload: %0d", data[7:0]);
    if (data[7:0] == 0 || data[7:0] > DIV_TRIP_LIMIT) begin
      record_error($sformatf("DIV_TRIP is %0d after the workload, outside 1 to %0d", data[7:0], DIV_TRIP_LIMIT));
    end
  endtask

  // DIVIDER ROUND TRIP
  task automatic test_divider();
    logic [31:0] data;
    power_on_reset(1'b0);
    load_noise_table();
    run_case();
    expect_idle();
    apb_read(ADDR_DIV_TRIP, data);
    $display("FIGURE div_round_trip_cycles %0d", data[7:0]);
    if (data[7:0] == 0) begin
      record_error("DIV_TRIP is zero after a case with divider requests");
    end else if (data[7:0] > DIV_TRIP_LIMIT) begin
      record_error($sformatf("DIV_TRIP is %0d cycles, over the specification's %0d", data[7:0], DIV_TRIP_LIMIT));
    end
  endtask

  // PLAIN CASE
  task automatic test_case();
    power_on_reset(1'b0);
    load_noise_table();
    run_case();
    expect_idle();
  endtask

  // FRAME PAIRS
  // Engine 0 reports in frame N but not in N+1, and obj_ready holds back N's
  // last report until N+1 has finished, so the frame timers of both buffer
  // halves stop in the cycle that this report leaves. A set-up frame goes ahead
  // of each pair, so frame N of the second pair uses the other half.
  localparam logic [3:0]  PAIR_CLASS  = 4'd15;
  localparam logic [31:0] PAIR_R_X    = 32'h3F000000;   // 0.5
  localparam logic [31:0] PAIR_R_Y    = 32'h40000000;   // 2.0
  localparam logic [31:0] PAIR_DT     = 32'h3D4CCCCD;   // 0.05 s
  localparam int          PAIR_FRAMES = 3;

  // With q and the initial velocity and acceleration variances at zero, a
  // track keeps its initial state and P00 = r_x through every predict.
  function automatic logic [31:0] pair_x(int track);
    return 32'h3F800000 | (32'(track) << 16);
  endfunction

  function automatic logic [255:0] pair_report(logic [15:0] tag, int track, logic [2:0] outcome);
    return {tag, PAIR_CLASS, 1'b0, outcome, 1'b0, 7'(track), PAIR_R_X, 64'd0, pair_x(track) | 32'h80000000, 64'd0,
            pair_x(track)};
  endfunction

  function automatic logic [127:0] pair_measurement(int track, bit init, bit drop);
    return {2'b10, 16'd0, drop, init, PAIR_CLASS, 1'b0, 7'(track), 32'd0, pair_x(track) | 32'h80000000, pair_x(track)};
  endfunction

  function automatic void expect_pair_report(int frame, int track, logic [2:0] outcome);
    int slot;
    slot = frame * TRACKS + track;
    report_wanted[slot] = 1'b1;
    report_expected[slot] = pair_report(frame_tag[frame], track, outcome);
    frame_reports_wanted[frame] = frame_reports_wanted[frame] + 1;
    engine_reports_wanted[frame][track / 32] = engine_reports_wanted[frame][track / 32] + 1;
    report_words = report_words + 1;
  endfunction

  // Frame start as in the workload, the later of the header's acceptance and
  // the earliest last report of the previous frame among the engines. Header
  // N+1 also waits in the pending slot until header N has reached every
  // engine, which the bench sees as the last report of frame N-1.
  function automatic longint pair_frame_start(int frame);
    longint start;
    longint earliest;
    start = header_cycle[frame];
    if (frame > 0) begin
      earliest = -1;
      for (int e = 0; e < 4; e++) begin
        if (engine_last_cycle[frame - 1][e] >= 0 && (earliest < 0 || engine_last_cycle[frame - 1][e] < earliest)) begin
          earliest = engine_last_cycle[frame - 1][e];
        end
      end
      if (earliest > start) begin
        start = earliest;
      end
    end
    if (frame > 1 && frame_last_cycle[frame - 2] > start) begin
      start = frame_last_cycle[frame - 2];
    end
    return start;
  endfunction

  // The pair takes frames 0 to 2 of the bench's tables (set-up, N and N+1),
  // so the case must be loaded again afterwards.
  task automatic frame_pair(input int pair, input int hold_cycles, inout longint worst);
    int          words;
    bit          formed;
    bit          idle;
    longint      frame_time [PAIR_FRAMES];
    logic [31:0] data;

    // STREAM AND EXPECTED REPORTS
    frame_total = PAIR_FRAMES;
    report_words = 0;
    innov_words = 0;
    for (int k = 0; k < SLOT_COUNT; k++) begin
      report_wanted[k] = 1'b0;
      innov_wanted[k] = 1'b0;
    end
    for (int k = 0; k < PAIR_FRAMES; k++) begin
      frame_tag[k] = 16'h52A0 + 16'(PAIR_FRAMES * pair + k);
      frame_reports_wanted[k] = 0;
      for (int e = 0; e < 4; e++) begin
        engine_reports_wanted[k][e] = 0;
      end
    end
    words = 0;
    for (int k = 0; k < PAIR_FRAMES; k++) begin
      stream_word[words] = {2'b01, 14'd0, frame_tag[k], 64'd0, PAIR_DT};
      words = words + 1;
      for (int track = 0; track < TRACKS; track++) begin
        if (k == 0 && (track < 32 || track % 32 == 0)) begin
          stream_word[words] = pair_measurement(track, 1'b1, 1'b0);
          words = words + 1;
          expect_pair_report(0, track, 3'd3);
        end else if (k == 1 && track < 32) begin
          stream_word[words] = pair_measurement(track, 1'b0, 1'b1);
          words = words + 1;
          expect_pair_report(1, track, 3'd4);
        end else if (k == 1 && track % 32 == 0) begin
          expect_pair_report(1, track, 3'd0);
        end else if (k == 2 && track >= 32 && track % 32 == 0) begin
          stream_word[words] = pair_measurement(track, 1'b0, 1'b1);
          words = words + 1;
          expect_pair_report(2, track, 3'd4);
        end
      end
      stream_word[words] = {2'b11, 14'd0, frame_tag[k], 96'd0};
      words = words + 1;
    end
    stream_words = words;
    start_stream(1'b1);

    // HOLD
    // Engine 0 has 32 reports in N and engines 1 to 3 one each in N+1. Once N+1
    // is out, obj_ready falls with at most two of engine 0's reports to come,
    // which the collector takes in, so engine 0 can finish N and then N+1.
    formed = 1'b0;
    while (!formed && engine_reports_seen[1][0] < engine_reports_wanted[1][0]) begin
      @(negedge clk);
      formed = (frame_reports_seen[2] == frame_reports_wanted[2])
            && (engine_reports_seen[1][0] >= engine_reports_wanted[1][0] - 2);
    end
    if (formed) begin
      obj_blocked = 1'b1;
      wait_clk(2);
      formed = (frame_reports_seen[1] < frame_reports_wanted[1]);
    end
    if (!formed) begin
      record_error($sformatf("frame pair %0d: frame N ended before frame N+1, so the pair did not form", pair + 1));
    end
    idle = 1'b0;
    for (int k = 0; k < 100 && !idle; k++) begin
      apb_read(ADDR_STATUS, data);
      idle = ((data & 32'hF1) == 32'h1);
    end
    if (!idle) begin
      record_error($sformatf("frame pair %0d: STATUS %h, not idle while obj_ready is held low", pair + 1, data));
    end
    wait_clk(hold_cycles);
    obj_blocked = 1'b0;
    wait_case_done();
    wait_clk(10);

    // FRAME TIMES
    for (int k = 0; k < PAIR_FRAMES; k++) begin
      frame_time[k] = frame_last_cycle[k] - pair_frame_start(k);
      if (frame_time[k] > worst) begin
        worst = frame_time[k];
      end
    end
    apb_read(ADDR_FRAME_CYCLES, data);
    $display("frame pair %0d: %0d, %0d and %0d cycles; FRAME_CYCLES last %0d, worst %0d; bench last %0d, worst %0d",
             pair + 1, frame_time[0], frame_time[1], frame_time[2], data[15:0], data[31:16], frame_time[2], worst);

    // Frame N+1 started later, so it gives the last field.
    if (longint'(data[15:0]) > frame_time[2] + FRAME_CYCLES_ALLOWANCE || longint'(data[15:0]) + FRAME_CYCLES_ALLOWANCE < frame_time[2]) begin
      record_error($sformatf("frame pair %0d: FRAME_CYCLES last %0d is more than %0d cycles from the bench's %0d",
                             pair + 1, data[15:0], FRAME_CYCLES_ALLOWANCE, frame_time[2]));
    end
    if (longint'(data[31:16]) > worst + FRAME_CYCLES_ALLOWANCE || longint'(data[31:16]) + FRAME_CYCLES_ALLOWANCE < worst) begin
      record_error($sformatf("frame pair %0d: FRAME_CYCLES worst %0d is more than %0d cycles from the bench's %0d",
                             pair + 1, data[31:16], FRAME_CYCLES_ALLOWANCE, worst));
    end
    apb_expect(ADDR_FRAME_COUNT, 32'(PAIR_FRAMES * (pair + 1)), 32'hFFFFFFFF,
               $sformatf("FRAME_COUNT after frame pair %0d", pair + 1));
  endtask

  // The pairs run ahead of the case, while every track is still inactive. The
  // second holds obj_ready longer, so that its frame N is the new worst.
  task automatic test_init_drop();
    longint worst;
    power_on_reset(1'b0);
    for (int word = 0; word < 7; word++) begin
      apb_write(noise_address(16 * PAIR_CLASS + word), (word == 1) ? PAIR_R_X : (word == 2) ? PAIR_R_Y : 32'h0);
    end
    worst = 0;
    frame_pair(0, 1000, worst);
    frame_pair(1, 3000, worst);
    load_case();
    frame_count_offset = 2 * PAIR_FRAMES;
    load_noise_table();
    run_case();
    expect_idle();
    frame_count_offset = 0;
  endtask

  task automatic send_reserved_words(int count);
    @(negedge clk);
    for (int k = 0; k < count; k++) begin
      stream_word[stream_words + k] = {2'b00, 30'(k), 32'(next_random()), 32'(next_random()), 32'(next_random())};
    end
    stream_next = stream_words;
    stream_end = stream_words + count;
    driver_on = 1'b1;
    while (stream_next < stream_end) begin
      @(posedge clk);
    end
    @(negedge clk);
    driver_on = 1'b0;
    wait_clk(50);
  endtask

  // ERROR COUNTERS
  // ERR_COUNT clears a byte only when that byte is written as all ones.
  task automatic test_errors();
    logic [31:0] expected;
    power_on_reset(1'b0);
    load_noise_table();
    run_case();
    expected = summary_word[3] & 32'h00FFFFFF;
    if (expected == 0) begin
      record_error("the case counts no error, so the ERR_COUNT clear cannot be checked");
    end
    for (int b = 0; b < 3; b++) begin
      if (expected[8 * b +: 8] == 0) begin
        continue;
      end
      apb_write(ADDR_ERR_COUNT, 32'h7F << (8 * b));
      apb_expect(ADDR_ERR_COUNT, expected, 32'h00FFFFFF, $sformatf("ERR_COUNT after 7F to byte %0d", b));
      apb_write(ADDR_ERR_COUNT, 32'hFF << (8 * b));
      expected[8 * b +: 8] = 8'h00;
      apb_expect(ADDR_ERR_COUNT, expected, 32'h00FFFFFF, $sformatf("ERR_COUNT after FF to byte %0d", b));
    end

    // SATURATION
    // Reserved words change nothing but the format count, so 300 of them take
    // it past 255 without touching any track.
    send_reserved_words(300);
    expected[23:16] = 8'hFF;
    apb_expect(ADDR_ERR_COUNT, expected, 32'h00FFFFFF, "ERR_COUNT after 300 reserved words");
    apb_write(ADDR_ERR_COUNT, 32'h00FF0000);
    expected[23:16] = 8'h00;
    apb_expect(ADDR_ERR_COUNT, expected, 32'h00FFFFFF, "ERR_COUNT after the format count was cleared");
  endtask

  // RANDOM READY
  task automatic test_random_ready();
    logic [31:0] data;
    power_on_reset(1'b0);
    load_noise_table();
    random_ready = 1'b1;
    meas_gap_percent = 20;

    // obj_ready is held low in the last frame for longer than FRAME_CYCLES can
    // count. The APB reads keep the watchdog quiet meanwhile.
    fork
      run_case();
      begin
        while (reports_seen < report_words - 64) begin
          @(posedge clk);
        end
        obj_blocked = 1'b1;
        for (int k = 0; k < FRAME_CYCLES_BLOCK / 4000; k++) begin
          wait_clk(4000);
          apb_read(ADDR_FRAME_COUNT, data);
        end
        obj_blocked = 1'b0;
      end
    join
    random_ready = 1'b0;
    meas_gap_percent = 0;
    $display("beats held by a stall: %0d on obj_*, %0d on asc_innov_*", obj_held, innov_held);
    if (obj_held == 0 || innov_held == 0) begin
      record_error("the random stalls never held a beat on one of the output ports");
    end
    apb_expect(ADDR_FRAME_CYCLES, 32'hFFFFFFFF, 32'hFFFFFFFF, "FRAME_CYCLES after a frame held past 65,535 cycles");
  endtask

  // APB AND TABLE ACCESS
  task automatic check_register_reset_values(input string when);
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, {"ID ", when});
    apb_expect(ADDR_CORE_STATUS, 32'h0, 32'h1, {"CORE_STATUS ", when});
    apb_expect(ADDR_CTRL, 32'h0, 32'h3, {"CTRL ", when});
    apb_expect(ADDR_STATUS, 32'h1, 32'hF3, {"STATUS ", when});
    apb_expect(ADDR_IRQ, 32'h0, 32'h1, {"IRQ ", when});
    apb_expect(ADDR_FRAME_COUNT, 32'h0, 32'hFFFFFFFF, {"FRAME_COUNT ", when});
    apb_expect(ADDR_FRAME_CYCLES, 32'h0, 32'hFFFFFFFF, {"FRAME_CYCLES ", when});
    apb_expect(ADDR_DIV_TRIP, 32'h0, 32'hFF, {"DIV_TRIP ", when});
    apb_expect(ADDR_ERR_COUNT, 32'h0, 32'h00FFFFFF, {"ERR_COUNT ", when});
  endtask

  // A write to a read-only register must leave it unchanged. The
  // specification does not give the response, so either is taken.
  task automatic check_read_only(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                                 input string name);
    apb_transfer(1'b1, address, ~value);
    apb_expect(address, value, mask, {name, " after a write"});
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] pattern [256];
    logic [11:0] unlisted [8];
    longint      first_report;
    int          reports_before;
    int          table_reads;
    int          index;
    logic [31:0] expected;
    logic [31:0] previous;

    power_on_reset(1'b0);
    check_register_reset_values("after reset");

    // ACCESS TYPES
    check_read_only(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
    check_read_only(ADDR_CORE_STATUS, 32'h0, 32'h1, "CORE_STATUS");
    check_read_only(ADDR_STATUS, 32'h1, 32'hF3, "STATUS");
    check_read_only(ADDR_FRAME_COUNT, 32'h0, 32'hFFFFFFFF, "FRAME_COUNT");
    check_read_only(ADDR_FRAME_CYCLES, 32'h0, 32'hFFFFFFFF, "FRAME_CYCLES");
    check_read_only(ADDR_DIV_TRIP, 32'h0, 32'hFF, "DIV_TRIP");
    apb_write(ADDR_IRQ, 32'h1);
    apb_expect(ADDR_IRQ, 32'h0, 32'h1, "IRQ after writing one while clear");
    apb_write(ADDR_ERR_COUNT, 32'h00FFFFFF);
    apb_expect(ADDR_ERR_COUNT, 32'h0, 32'h00FFFFFF, "ERR_COUNT after a clear while zero");
    apb_write(ADDR_CTRL, 32'h2);
    apb_expect(ADDR_CTRL, 32'h2, 32'h3, "CTRL after writing 2");
    apb_write(ADDR_CTRL, 32'h1);
    apb_expect(ADDR_CTRL, 32'h1, 32'h3, "CTRL after writing 1");
    apb_expect(ADDR_STATUS, 32'h1, 32'h3, "STATUS with CTRL.hold and no header");
    apb_write(ADDR_CTRL | 12'h3, 32'h0);
    apb_expect(ADDR_CTRL, 32'h0, 32'h3, "CTRL written at offset 3");
    for (int k = 1; k < 4; k++) begin
      apb_expect(ADDR_ID | 12'(k), ID_VALUE, 32'hFFFFFFFF, $sformatf("ID read at offset %0d", k));
    end

    // TABLE WRITE AND READ BACK
    // Each access follows the last one with no idle cycle between them.
    for (int k = 0; k < 256; k++) begin
      pattern[k] = 32'h9E3779B9 * (k + 1) ^ {k[7:0], ~k[7:0], k[7:0], ~k[7:0]};
      apb_transfer(1'b1, noise_address(k), pattern[k], k > 0);
      if (apb_aborted || apb_error) begin
        record_error($sformatf("back-to-back write of NOISE[%0d] ended with PSLVERR", k));
      end
    end
    for (int k = 0; k < 256; k++) begin
      apb_transfer(1'b0, noise_address(k), 32'h0, 1'b1);
      if (apb_aborted || apb_error || apb_read_data !== pattern[k]) begin
        record_error($sformatf("back-to-back read of NOISE[%0d]: %h, expected %h, pslverr %b", k, apb_read_data,
                               pattern[k], apb_error));
      end
    end
    apb_transfer(1'b0, ADDR_ID, 32'h0, 1'b1);
    if (apb_aborted || apb_error || apb_read_data !== ID_VALUE) begin
      record_error($sformatf("ID read right behind a table read: %h", apb_read_data));
    end

    // UNLISTED ADDRESSES
    unlisted[0] = 12'h024;
    unlisted[1] = 12'h028;
    unlisted[2] = 12'h100;
    unlisted[3] = 12'h3FC;
    unlisted[4] = 12'h800;
    unlisted[5] = 12'hC00;
    unlisted[6] = 12'hC08;
    unlisted[7] = 12'hFFC;
    for (int k = 0; k < 8; k++) begin
      apb_transfer(1'b0, unlisted[k], 32'h0);
      if (apb_aborted || !apb_error) begin
        record_error($sformatf("read of unlisted address %h gave no PSLVERR", unlisted[k]));
      end
      apb_transfer(1'b1, unlisted[k], 32'h00000003);
      if (apb_aborted || !apb_error) begin
        record_error($sformatf("write of unlisted address %h gave no PSLVERR", unlisted[k]));
      end
    end
    apb_expect(noise_address(0), pattern[0], 32'hFFFFFFFF, "NOISE[0] after writes to unlisted addresses");
    apb_expect(noise_address(2), pattern[2], 32'hFFFFFFFF, "NOISE[2] after writes to unlisted addresses");
    apb_expect(noise_address(255), pattern[255], 32'hFFFFFFFF, "NOISE[255] after writes to unlisted addresses");
    apb_expect(ADDR_CTRL, 32'h0, 32'h3, "CTRL after writes to unlisted addresses");

    // ACCESS WHILE THE CORE IS IN RESET
    // The reset is held well past its minimum so that the flag has reached pclk.
    fork
      core_reset_pulse(8 * core_reset_length());
      begin
        @(negedge clk);
        while (rst_n) begin
          @(negedge clk);
        end
        for (int k = 0; k < 40; k++) begin
          apb_transfer(1'b0, ADDR_CORE_STATUS, 32'h0);
          if (apb_read_data[0] == 1'b1) begin
            break;
          end
        end
        if (!apb_read_data[0]) begin
          record_error("CORE_STATUS never showed the core in reset");
        end
        apb_transfer(1'b0, ADDR_STATUS, 32'h0);
        if (!apb_error || 2 + apb_wait_states > CORE_RESET_RESPONSE_PCLK) begin
          record_error($sformatf("STATUS read during core reset: pslverr %b after %0d wait states", apb_error,
                                 apb_wait_states));
        end
        apb_transfer(1'b1, noise_address(17), ~pattern[17]);
        if (!apb_error || 2 + apb_wait_states > CORE_RESET_RESPONSE_PCLK) begin
          record_error($sformatf("table write during core reset: pslverr %b after %0d wait states", apb_error,
                                 apb_wait_states));
        end
        apb_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "ID during core reset");
        if (rst_n) begin
          record_error("the core reset ended before the accesses inside it");
        end
      end
    join
    wait_core_out_of_reset();
    apb_expect(noise_address(17), pattern[17], 32'hFFFFFFFF, "NOISE[17] after a write during core reset");

    // HOLD AND IDLE
    load_noise_table();
    apb_write(ADDR_CTRL, 32'h3);
    start_stream(1'b1);
    while (headers_sent == 0) begin
      @(posedge clk);
    end
    wait_clk(300);
    apb_expect(ADDR_STATUS, 32'h2, 32'hF3, "STATUS with a header held");
    wait_clk(1500);
    if (reports_seen != 0 || innovs_seen != 0) begin
      record_error("a report or innovation came out while CTRL.hold was set");
    end
    apb_write(ADDR_CTRL, 32'h2);
    while (reports_seen == 0) begin
      @(posedge clk);
    end
    apb_read(ADDR_STATUS, data);
    if (data[0] || data[7:4] == 0) begin
      record_error($sformatf("STATUS %h during a frame: idle set or no engine busy", data));
    end

    // TABLE WRITE DURING A FRAME
    // Words 7 to 15 of a class are not used by the engines, and the used
    // words are written with their own value, so the reports must not move.
    reports_before = reports_seen;
    for (int c = 0; c < 16; c++) begin
      for (int w = 0; w < 16; w++) begin
        if (w >= 7) begin
          apb_write(noise_address(16 * c + w), ~noise_word[16 * c + w]);
        end else if (c % 4 == 0) begin
          apb_write(noise_address(16 * c + w), noise_word[16 * c + w]);
        end
      end
    end
    if (reports_seen == reports_before) begin
      record_error("no report came out while the table was written, so the write did not overlap a frame");
    end
    for (int c = 0; c < 16; c++) begin
      apb_expect(noise_address(16 * c + 9), ~noise_word[16 * c + 9], 32'hFFFFFFFF,
                 $sformatf("NOISE[%0d] written during a frame", 16 * c + 9));
    end
    $display("worst APB wait during traffic: %0d pclk cycles", apb_worst_wait);

    // TABLE READ DURING A FRAME
    // The reads meet the engines' parameter reads at the table arbiter. Each
    // read returns a different word from the one before, so an answer given
    // before its own read has finished shows up as the previous word.
    table_reads = 0;
    previous = noise_word[0];
    index = 0;
    while (reports_seen < report_words && table_reads < 4000) begin
      index = (index + 37) % 256;
      expected = (index % 16 >= 7) ? ~noise_word[index] : noise_word[index];
      if (expected === previous) begin
        continue;
      end
      apb_transfer(1'b0, noise_address(index), 32'h0, 1'b1);
      if (apb_aborted || apb_error || apb_read_data !== expected) begin
        record_error($sformatf("read of NOISE[%0d] during a frame: %h, expected %h, pslverr %b", index,
                               apb_read_data, expected, apb_error));
      end
      previous = expected;
      table_reads = table_reads + 1;
    end
    $display("%0d table reads during the frames", table_reads);
    if (table_reads < 200) begin
      record_error($sformatf("only %0d table reads overlapped the frames", table_reads));
    end

    wait_case_done();
    check_counters();
    expect_idle();

    // INTERRUPT
    apb_expect(ADDR_IRQ, 32'h1, 32'h1, "IRQ after frames");
    repeat (4) @(posedge pclk);
    if (apb_irq !== 1'b1) begin
      record_error($sformatf("apb_irq is %b with IRQ and CTRL.irq set", apb_irq));
    end
    apb_write(ADDR_CTRL, 32'h0);
    repeat (6) @(posedge pclk);
    if (apb_irq !== 1'b0) begin
      record_error($sformatf("apb_irq is %b with the interrupt disabled", apb_irq));
    end
    apb_write(ADDR_CTRL, 32'h2);
    repeat (6) @(posedge pclk);
    if (apb_irq !== 1'b1) begin
      record_error($sformatf("apb_irq is %b after the interrupt was enabled again", apb_irq));
    end
    apb_write(ADDR_IRQ, 32'h1);
    apb_expect(ADDR_IRQ, 32'h0, 32'h1, "IRQ after the clear");
    repeat (6) @(posedge pclk);
    if (apb_irq !== 1'b0) begin
      record_error($sformatf("apb_irq is %b after IRQ was cleared", apb_irq));
    end
    apb_read(ADDR_DIV_TRIP, data);
    if (data[7:0] == 0) begin
      record_error("DIV_TRIP is zero after traffic");
    end
  endtask

  // RESET RUNS
  // Traffic that is cut by a reset is counted but not compared. The case then
  // runs again from its first word and must match in full.

  // Waits for a share of the case's reports, so that a reset falls in mid-traffic.
  task automatic wait_reports(int percent);
    int target;
    target = (report_words * percent + 99) / 100;
    while (reports_seen < target) begin
      @(posedge clk);
    end
  endtask

  task automatic check_after_core_reset(input string when);
    wait_core_out_of_reset();
    check_register_reset_values(when);
    for (int k = 0; k < 256; k += 37) begin
      apb_expect(noise_address(k), noise_word[k], 32'hFFFFFFFF, $sformatf("NOISE[%0d] %s", k, when));
    end
  endtask

  // presetn clears only the APB slave, so every core-side register keeps its
  // value and the interrupt comes back once the reset is over.
  task automatic check_apb_reset_keeps_core();
    logic [11:0] address [6];
    logic [31:0] kept [6];
    address[0] = ADDR_CTRL;
    address[1] = ADDR_IRQ;
    address[2] = ADDR_FRAME_COUNT;
    address[3] = ADDR_FRAME_CYCLES;
    address[4] = ADDR_DIV_TRIP;
    address[5] = ADDR_ERR_COUNT;
    apb_write(ADDR_CTRL, 32'h2);
    for (int k = 0; k < 6; k++) begin
      apb_read(address[k], kept[k]);
    end
    if (kept[1][0] !== 1'b1 || kept[4][7:0] == 0) begin
      record_error($sformatf("IRQ %h or DIV_TRIP %h is clear after the case", kept[1], kept[4]));
    end
    repeat (6) @(posedge pclk);
    if (apb_irq !== 1'b1) begin
      record_error($sformatf("apb_irq is %b with IRQ and CTRL.irq set", apb_irq));
    end
    apb_reset_pulse(apb_reset_length());
    repeat (8) @(posedge pclk);
    if (apb_irq !== 1'b1) begin
      record_error($sformatf("apb_irq is %b after presetn with IRQ and CTRL.irq still set", apb_irq));
    end
    for (int k = 0; k < 6; k++) begin
      apb_expect(address[k], kept[k], 32'hFFFFFFFF, "core-side register after presetn");
    end
    apb_write(ADDR_CTRL, 32'h0);
  endtask

  // After a core reset every track is inactive and the stored measurements are
  // never used, so a frame with no measurements must give no report at all.
  task automatic send_empty_frame();
    logic [15:0] tag;
    logic [31:0] data;
    bit          finished;
    tag = 16'h7E5A;
    @(negedge clk);
    score_check = 1'b1;
    clear_scoreboard();
    stream_word[stream_words] = {2'b01, 14'd0, tag, 64'd0, stream_word[0][31:0]};
    stream_word[stream_words + 1] = {2'b11, 14'd0, tag, 96'd0};
    stream_next = stream_words;
    stream_end = stream_words + 2;
    driver_on = 1'b1;
    while (stream_next < stream_end) begin
      @(posedge clk);
    end
    @(negedge clk);
    driver_on = 1'b0;
    finished = 1'b0;
    for (int k = 0; k < 200 && !finished; k++) begin
      apb_read(ADDR_FRAME_COUNT, data);
      finished = (data == 1);
    end
    if (!finished) begin
      record_error($sformatf("FRAME_COUNT reads %0d after an empty frame that followed a core reset", data));
    end
    wait_clk(1000);
    if (reports_seen != 0 || innovs_seen != 0) begin
      record_error($sformatf("%0d reports and %0d innovations came from an empty frame after a core reset",
                             reports_seen, innovs_seen));
    end
  endtask

  // The first access after the release of rst_n goes to ID, which is on the
  // APB side, and then to STATUS, which may still see the core in reset.
  task automatic first_access_after_core_reset();
    apb_transfer(1'b0, ADDR_ID, 32'h0, 1'b1);
    if (apb_aborted || apb_error || apb_read_data !== ID_VALUE) begin
      record_error($sformatf("ID in the first cycle after the core reset: %h, pslverr %b", apb_read_data,
                             apb_error));
    end
    apb_transfer(1'b0, ADDR_STATUS, 32'h0);
    if (!apb_error && (apb_read_data & 32'hF3) !== 32'h1) begin
      record_error($sformatf("STATUS right after the core reset reads %h", apb_read_data));
    end
  endtask

  int sweep_okay = 0;
  int sweep_error_done = 0;
  int sweep_error_absent = 0;
  int sweep_kept = 0;
  int sweep_written = 0;

  task automatic noise_write_under_core_reset(input int index, input int offset);
    logic [31:0] previous;
    logic [31:0] value;
    realtime     deadline;
    bit          error_response;
    apb_read(noise_address(index), previous);
    value = previous ^ (32'h01010101 << (offset % 8)) ^ 32'hA5000000;
    fork
      apb_transfer(1'b1, noise_address(index), value);
      begin
        @(posedge pclk);
        repeat (offset) @(negedge clk);
        rst_n = 1'b0;
        core_reset_fall = $realtime;
        #(core_reset_length());
        rst_n = 1'b1;
      end
    join
    error_response = apb_error;
    deadline = core_reset_fall + core_reset_length() + CORE_RESET_RESPONSE_PCLK * pclk_period_ns;
    if (apb_end_time > core_reset_fall && apb_end_time > deadline) begin
      record_error($sformatf("write with rst_n falling %0d clk cycles in ended %0.1f ns after the fall", offset,
                             apb_end_time - core_reset_fall));
    end
    if (apb_end_time <= core_reset_fall && error_response) begin
      record_error($sformatf("write completed before rst_n fell (offset %0d) but got PSLVERR", offset));
    end
    wait_core_out_of_reset();
    apb_read(noise_address(index), value);
    if (value !== previous && value !== (previous ^ (32'h01010101 << (offset % 8)) ^ 32'hA5000000)) begin
      record_error($sformatf("rst_n at clk cycle %0d of a table write left %h, neither old %h nor new", offset,
                             value, previous));
    end
    if (!error_response) begin
      sweep_okay = sweep_okay + 1;
    end else if (value === previous) begin
      sweep_error_absent = sweep_error_absent + 1;
    end else begin
      sweep_error_done = sweep_error_done + 1;
    end
    if (!error_response && value === previous) begin
      record_error($sformatf("write with rst_n at clk cycle %0d ended OKAY but was not done", offset));
    end
    apb_expect(noise_address(index - 1), noise_word[index - 1], 32'hFFFFFFFF,
               $sformatf("neighbour of a write cut by rst_n at cycle %0d", offset));
  endtask

  int sweep_read_okay = 0;
  int sweep_read_error = 0;

  // STATUS reads 1 on an idle core both before and after the reset, so an
  // OKAY read must give that value whichever side of the reset it fell.
  task automatic register_read_under_core_reset(input int offset);
    realtime deadline;
    fork
      apb_transfer(1'b0, ADDR_STATUS, 32'h0);
      begin
        @(posedge pclk);
        repeat (offset) @(negedge clk);
        rst_n = 1'b0;
        core_reset_fall = $realtime;
        #(core_reset_length());
        rst_n = 1'b1;
      end
    join
    deadline = core_reset_fall + core_reset_length() + CORE_RESET_RESPONSE_PCLK * pclk_period_ns;
    if (apb_end_time > core_reset_fall && apb_end_time > deadline) begin
      record_error($sformatf("read with rst_n falling %0d clk cycles in ended %0.1f ns after the fall", offset,
                             apb_end_time - core_reset_fall));
    end
    if (apb_error) begin
      sweep_read_error = sweep_read_error + 1;
      if (apb_end_time <= core_reset_fall) begin
        record_error($sformatf("read completed before rst_n fell (offset %0d) but got PSLVERR", offset));
      end
    end else begin
      sweep_read_okay = sweep_read_okay + 1;
      if ((apb_read_data & 32'hF3) !== 32'h1) begin
        record_error($sformatf("STATUS read with rst_n at clk cycle %0d gave %h", offset, apb_read_data));
      end
    end
    wait_core_out_of_reset();
  endtask

  task automatic noise_write_under_apb_reset(input int index, input int offset);
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] written;
    apb_read(noise_address(index), previous);
    written = previous ^ (32'h10204080 >> (offset % 4)) ^ 32'h005A0000;
    fork
      apb_transfer(1'b1, noise_address(index), written);
      begin
        repeat (offset) @(posedge pclk);
        apb_reset_pulse(apb_reset_length());
      end
    join
    if (!presetn) begin
      @(posedge presetn);
    end
    // The access in the first cycle after the release reads the word back.
    apb_transfer(1'b0, noise_address(index), 32'h0, 1'b1);
    if (apb_aborted || apb_error) begin
      record_error($sformatf("read in the first cycle after presetn (offset %0d) ended with an error", offset));
    end
    value = apb_read_data;
    if (value === previous) begin
      sweep_kept = sweep_kept + 1;
    end else if (value === written) begin
      sweep_written = sweep_written + 1;
    end
    if (value !== previous && value !== written) begin
      record_error($sformatf("presetn at pclk cycle %0d of a table write left %h, neither old %h nor new %h",
                             offset, value, previous, written));
    end
    apb_expect(noise_address(index + 1), noise_word[index + 1], 32'hFFFFFFFF,
               $sformatf("neighbour of a write cut by presetn at cycle %0d", offset));
  endtask

  // Measures one plain table write, for the length of the sweeps.
  task automatic measure_table_write(output int clk_cycles, output int pclk_waits);
    realtime start;
    @(posedge pclk);
    start = $realtime;
    apb_write(noise_address(254), noise_word[254]);
    clk_cycles = int'((apb_end_time - start) / clk_period_ns) + 3;
    pclk_waits = apb_wait_states;
    $display("table write: %0d pclk wait states, %0d clk cycles with margin", pclk_waits, clk_cycles);
  endtask

  task automatic test_reset_core();
    int clk_cycles;
    int pclk_waits;

    power_on_reset(1'b1);
    load_noise_table();

    // RST_N ALONE IN MID-TRAFFIC
    start_stream(1'b0);
    wait_reports(25);
    core_reset_pulse(core_reset_length());
    first_access_after_core_reset();
    check_after_core_reset("after rst_n alone");
    send_empty_frame();
    frame_count_offset = 1;
    run_case();
    frame_count_offset = 0;
    $display("rst_n alone in mid-traffic: done");

    // RST_N IN EACH CYCLE OF A TABLE WRITE
    measure_table_write(clk_cycles, pclk_waits);
    for (int k = 0; k <= clk_cycles; k++) begin
      noise_write_under_core_reset(255, k);
    end
    $display("rst_n sweep over a write: %0d ended OKAY, %0d PSLVERR with the word written, %0d PSLVERR without",
             sweep_okay, sweep_error_done, sweep_error_absent);

    // RST_N IN EACH CYCLE OF A REGISTER READ
    for (int k = 0; k <= clk_cycles; k++) begin
      register_read_under_core_reset(k);
    end
    $display("rst_n sweep over a read: %0d ended OKAY, %0d PSLVERR", sweep_read_okay, sweep_read_error);
  endtask

  task automatic test_reset_apb();
    int          clk_cycles;
    int          pclk_waits;
    logic [31:0] data;

    power_on_reset(1'b1);
    load_noise_table();

    // PRESETN ALONE IN MID-TRAFFIC
    start_stream(1'b1);
    wait_reports(15);
    apb_reset_pulse(apb_reset_length());
    apb_transfer(1'b0, ADDR_ID, 32'h0, 1'b1);
    if (apb_aborted || apb_error || apb_read_data !== ID_VALUE) begin
      record_error($sformatf("ID in the first cycle after presetn: %h, pslverr %b", apb_read_data, apb_error));
    end
    apb_read(ADDR_FRAME_COUNT, data);
    wait_case_done();
    check_counters();
    check_apb_reset_keeps_core();
    $display("presetn alone in mid-traffic: done");

    // PRESETN IN EACH CYCLE OF A TABLE WRITE
    measure_table_write(clk_cycles, pclk_waits);
    for (int k = 0; k <= pclk_waits + 3; k++) begin
      noise_write_under_apb_reset(250, k);
    end
    $display("presetn sweep: %0d writes done, %0d dropped", sweep_written, sweep_kept);
  endtask

  // presetn ends first, so a CORE_STATUS read that ends before rst_n rises
  // must show the core in reset.
  task automatic test_reset_both();
    power_on_reset(1'b1);
    load_noise_table();
    start_stream(1'b0);
    wait_reports(25);
    @(negedge clk);
    driver_on = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    core_reset_fall = $realtime;
    fork
      begin
        #(core_reset_length());
        rst_n = 1'b1;
      end
      begin
        #(apb_reset_length());
        presetn = 1'b1;
        apb_transfer(1'b0, ADDR_CORE_STATUS, 32'h0, 1'b1);
        if (apb_aborted || apb_error || (apb_end_time < core_reset_fall + core_reset_length() && apb_read_data[0] !== 1'b1)) begin
          record_error($sformatf("CORE_STATUS in the first cycle after presetn with rst_n low: %h, pslverr %b",
                                 apb_read_data, apb_error));
        end
      end
    join
    first_access_after_core_reset();
    check_after_core_reset("after both resets");
    run_case();
    $display("both resets in mid-traffic: done");
  endtask

  // SEQUENCE
  initial begin
    string text;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = test_name;
    end
    if (!$value$plusargs("case_dir=%s", case_dir)) begin
      case_dir = {"tests/cases/", case_name};
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
      if (random_state == 0) begin
        random_state = 32'h1;
      end
    end
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    verbose = $test$plusargs("verbose");
    $display("test %s, case %s, seed %0d, clk period %0.3f ns", test_name, case_dir, seed, clk_period_ns);
    load_case();

    case (test_name)
      "workload":               test_workload();
      "divider_single":         test_divider();
      "coasting": begin
        take_order_check = 1'b1;
        test_case();
      end
      "one_engine":             test_case();
      "init_drop":              test_init_drop();
      "gate_zero_class":        test_case();
      "lost_trailer_duplicate": test_errors();
      "random_ready":           test_random_ready();
      "apb":                    test_apb();
      "reset_core":             test_reset_core();
      "reset_apb":              test_reset_apb();
      "reset_both":             test_reset_both();
      default:                  stop_failed({"unknown +test=", test_name});
    endcase

    wait_clk(20);
    if (obj_violations + innov_violations > 0) begin
      record_error($sformatf("%0d valid/ready violations at obj_* and asc_innov_*", obj_violations + innov_violations));
    end
    $display("[cycle %0d] end of %s: %0d reports, %0d innovations, worst APB wait %0d pclk cycles", cycle,
             test_name, reports_seen, innovs_seen, apb_worst_wait);
    if (error_count > 0) begin
      stop_failed($sformatf("%0d errors, first: %s", error_count, first_error));
    end else if (!bench_stopped) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
