// Unit test of the collector: whole reports, engine numbers, order and the frame-end flag.
`timescale 1ns / 1ps

module ktp_collect_tb;

  localparam int ENGINES = 4;
  localparam int FRAMES = 6;
  localparam int REPORTS = 7;    // per engine and frame

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.3475 clk = !clk;

  logic [3:0]       rpt_valid;
  logic [3:0]       rpt_ready;
  logic [3:0][63:0] rpt_data;
  logic [3:0]       rpt_last;
  logic             obj_valid;
  logic             obj_ready = 1'b0;
  logic [255:0]     obj_data;
  logic [3:0]       done_event = '0;
  logic [3:0]       done_parity = '0;
  logic [1:0]       frame_waiting;
  logic             report_left;
  logic [15:0]      report_left_tag;

  ktp_collect dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .rpt_valid       (rpt_valid),
    .rpt_ready       (rpt_ready),
    .rpt_data        (rpt_data),
    .rpt_last        (rpt_last),
    .obj_valid       (obj_valid),
    .obj_ready       (obj_ready),
    .obj_data        (obj_data),
    .done_event      (done_event),
    .done_parity     (done_parity),
    .frame_waiting   (frame_waiting),
    .report_left     (report_left),
    .report_left_tag (report_left_tag)
  );

  int failures = 0;
  int reports_seen [FRAMES];
  int next_report [ENGINES];
  int engines_done [FRAMES];
  int frame_done_cycle [FRAMES];
  int cycle = 0;

  task automatic fail(input string message);
    failures++;
    $error("%0t: %s", $time, message);
  endtask

  // ENGINE MODELS
  // A report's beat k carries {engine, frame, report, k} in every 16-bit lane,
  // with the local track in [228:224] and ones in the engine field [230:229].
  // Models drive and sample on the falling edge, away from the DUT's edge. The
  // distributor registers the engine's done, so done_event follows the last
  // beat on the port by one cycle.
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    logic        send_valid = 1'b0;
    logic [64:0] send_word;
    logic        send_ready;

    ktp_chan_send #(.WIDTH(65)) u_send (
      .clk (clk), .rst_n (rst_n),
      .send_valid (send_valid), .send_data (send_word), .send_ready (send_ready),
      .out_valid (rpt_valid[engine]), .out_data ({rpt_last[engine], rpt_data[engine]}), .out_ready (rpt_ready[engine])
    );

    initial begin
      logic [15:0] lane;
      logic [63:0] beat;
      wait (rst_n);
      for (int frame = 0; frame < FRAMES; frame++) begin
        for (int report = 0; report < REPORTS; report++) begin
          for (int index = 0; index < 4; index++) begin
            lane = {2'(engine), 4'(frame), 8'(report), 2'(index)};
            beat = {4{lane}};
            if (index == 3) begin
              beat[38:32] = {2'b11, 5'(report)};
            end
            @(negedge clk);
            while (!send_ready) begin
              @(negedge clk);
            end
            send_valid = 1'b1;
            send_word = {index == 3, beat};
            @(negedge clk);
            send_valid = 1'b0;
            if ((report == REPORTS - 1) && (index == 3)) begin
              @(negedge clk);
              done_event[engine] = 1'b1;
              done_parity[engine] = frame[0];
              @(negedge clk);
              done_event[engine] = 1'b0;
              engines_done[frame]++;
              if (engines_done[frame] == ENGINES) begin
                frame_done_cycle[frame] = cycle;
              end
            end
            repeat ($urandom_range(0, 2)) @(negedge clk);
          end
        end
        repeat ($urandom_range(0, 40)) @(negedge clk);
      end
    end
  end

  // OBJECT-LIST SIDE
  // obj_ready is set here for the coming edge, and a report is taken at that
  // edge when obj_valid is high now.
  bit          report_expected = 1'b0;
  logic [15:0] tag_expected;

  always @(negedge clk) begin
    cycle++;
    if (report_left != report_expected) begin
      fail($sformatf("report_left is %0d, expected %0d", report_left, report_expected));
    end else if (report_left && (report_left_tag != tag_expected)) begin
      fail($sformatf("report_left_tag is %h, expected %h", report_left_tag, tag_expected));
    end
    obj_ready = ($urandom_range(0, 2) != 0);
    report_expected = obj_valid && obj_ready;
    tag_expected = obj_data[255:240];
    if (obj_valid && obj_ready) begin
      logic [1:0] engine;
      int         frame;
      int         report;
      engine = obj_data[15:14];
      frame = int'(obj_data[13:10]);
      report = int'(obj_data[9:2]);
      for (int index = 0; index < 4; index++) begin
        logic [15:0] lane;
        lane = {engine, 4'(frame), 8'(report), 2'(index)};
        for (int part = 0; part < 4; part++) begin
          if ((index == 3) && (part == 2)) begin
            if (obj_data[230:224] != {engine, 5'(report)}) begin
              fail($sformatf("report %0d of engine %0d: track id %h", report, engine, obj_data[230:224]));
            end
          end else if (obj_data[64 * index + 16 * part +: 16] != lane) begin
            fail($sformatf("report %0d of engine %0d: beat %0d lane %0d mixed in %h", report, engine, index, part, obj_data[64 * index + 16 * part +: 16]));
          end
        end
      end
      if (frame * REPORTS + report != next_report[engine]) begin
        fail($sformatf("engine %0d: report %0d of frame %0d out of order", engine, report, frame));
      end
      next_report[engine] = frame * REPORTS + report + 1;
      reports_seen[frame]++;
    end
  end

  // FRAME END
  // Once every engine is done with a frame, its half may stop waiting only after
  // the frame's last report has left.
  always @(negedge clk) begin
    for (int frame = 0; frame < FRAMES; frame++) begin
      if ((engines_done[frame] == ENGINES) && (cycle > frame_done_cycle[frame] + 2)) begin
        if (!frame_waiting[frame % 2] && (reports_seen[frame] != ENGINES * REPORTS) && (frame + 2 >= FRAMES || engines_done[frame + 2] < ENGINES)) begin
          fail($sformatf("frame %0d shows no wait with %0d of its reports out", frame, reports_seen[frame]));
        end
      end
    end
  end

  initial begin
    for (int frame = 0; frame < FRAMES; frame++) begin
      reports_seen[frame] = 0;
      engines_done[frame] = 0;
      frame_done_cycle[frame] = 0;
    end
    for (int engine = 0; engine < ENGINES; engine++) begin
      next_report[engine] = 0;
    end
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    for (int step = 0; (step < 50000) && (reports_seen[FRAMES - 1] < ENGINES * REPORTS); step++) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    for (int frame = 0; frame < FRAMES; frame++) begin
      if (reports_seen[frame] != ENGINES * REPORTS) begin
        fail($sformatf("frame %0d: %0d reports seen", frame, reports_seen[frame]));
      end
    end
    if (frame_waiting != 2'b00) begin
      fail("a frame still shows waiting at the end");
    end
    if (failures == 0) begin
      $display("ktp_collect_tb: 1 passed, 0 failed");
    end else begin
      $display("ktp_collect_tb: 0 passed, 1 failed");
      $fatal(1, "%0d checks failed", failures);
    end
    $finish;
  end

endmodule
