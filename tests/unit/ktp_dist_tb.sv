// Unit test of the distributor's frame rules, fetch answers and innovation return.
`timescale 1ns / 1ps

module ktp_dist_tb;

  localparam int ENGINES = 4;
  localparam int TRACKS = 32;
  localparam int FRAMES = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.3475 clk = !clk;

  // DUT PORTS
  logic             asc_meas_valid;
  logic             asc_meas_ready;
  logic [127:0]     asc_meas_data;
  logic             asc_innov_valid;
  logic             asc_innov_ready;
  logic [47:0]      asc_innov_data;
  logic [3:0]       frm_valid;
  logic [3:0]       frm_ready;
  logic [3:0][15:0] frm_tag;
  logic [3:0][31:0] frm_dt;
  logic [3:0]       mreq_valid;
  logic [3:0]       mreq_ready;
  logic [3:0][3:0]  mreq_thread;
  logic [3:0][4:0]  mreq_track;
  logic [3:0]       mrsp_valid;
  logic [3:0]       mrsp_ready;
  logic [3:0][3:0]  mrsp_thread;
  logic [3:0][71:0] mrsp_data;
  logic [3:0]       inov_valid;
  logic [3:0]       inov_ready;
  logic [3:0][45:0] inov_data;
  logic [3:0]       sts_done;
  logic             hold;
  logic             idle;
  logic             header_held;
  logic [3:0]       done_event;
  logic [3:0]       engine_parity;
  logic [1:0]       frame_start;
  logic [1:0]       frame_finished;
  logic             error_trailer;
  logic             error_duplicate;
  logic             error_format;

  ktp_dist dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .memory_enable   (rst_n),
    .asc_meas_valid  (asc_meas_valid),
    .asc_meas_ready  (asc_meas_ready),
    .asc_meas_data   (asc_meas_data),
    .asc_innov_valid (asc_innov_valid),
    .asc_innov_ready (asc_innov_ready),
    .asc_innov_data  (asc_innov_data),
    .frm_valid       (frm_valid),
    .frm_ready       (frm_ready),
    .frm_tag         (frm_tag),
    .frm_dt          (frm_dt),
    .mreq_valid      (mreq_valid),
    .mreq_ready      (mreq_ready),
    .mreq_thread     (mreq_thread),
    .mreq_track      (mreq_track),
    .mrsp_valid      (mrsp_valid),
    .mrsp_ready      (mrsp_ready),
    .mrsp_thread     (mrsp_thread),
    .mrsp_data       (mrsp_data),
    .inov_valid      (inov_valid),
    .inov_ready      (inov_ready),
    .inov_data       (inov_data),
    .sts_done        (sts_done),
    .hold            (hold),
    .idle            (idle),
    .header_held     (header_held),
    .done_event      (done_event),
    .engine_parity   (engine_parity),
    .frame_start     (frame_start),
    .frame_finished  (frame_finished),
    .error_trailer   (error_trailer),
    .error_duplicate (error_duplicate),
    .error_format    (error_format)
  );

  // EXPECTED CONTENTS
  // Per frame and track id: 0 nothing sent, 2 present with its data.
  int          failures = 0;
  logic [1:0]  expected_status [FRAMES][128];
  logic [69:0] expected_data [FRAMES][128];
  logic [1:0]  seen_status [ENGINES][FRAMES][TRACKS];
  logic [69:0] seen_data [ENGINES][FRAMES][TRACKS];
  int          frames_seen [ENGINES];
  logic [15:0] tag_seen [ENGINES][FRAMES];
  logic [3:0]  release_engine = 4'hF;
  int          innovations_expected = 0;
  int          innovations_seen = 0;
  int          trailer_errors = 0;
  int          duplicate_errors = 0;
  int          format_errors = 0;
  int          frames_finished = 0;
  bit          frame_three_sent = 1'b0;
  bit          frame_seven_sent = 1'b0;
  logic [3:0]  handed_at_hold;

  task automatic fail(input string message);
    failures++;
    $error("%0t: %s", $time, message);
  endtask

  // ENGINE MODELS
  // Each model uses the shared channel ends, fetches its 32 tracks in order,
  // retries "not yet" after a random pause, returns one innovation per present
  // track and then reports its frame done once released.
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    logic        frame_got;
    logic [47:0] frame_word;
    logic        fetch_valid = 1'b0;
    logic [8:0]  fetch_word;
    logic        fetch_ready;
    logic        answer_got;
    logic [75:0] answer_word;
    logic        innov_valid = 1'b0;
    logic [45:0] innov_word;
    logic        innov_ready;
    logic        done = 1'b0;

    assign sts_done[engine] = done;

    ktp_chan_recv #(.WIDTH(48)) u_frame (
      .clk (clk), .rst_n (rst_n),
      .in_valid (frm_valid[engine]), .in_data ({frm_tag[engine], frm_dt[engine]}), .in_ready (frm_ready[engine]),
      .recv_valid (frame_got), .recv_data (frame_word), .recv_ready (1'b1)
    );

    ktp_chan_send #(.WIDTH(9)) u_fetch (
      .clk (clk), .rst_n (rst_n),
      .send_valid (fetch_valid), .send_data (fetch_word), .send_ready (fetch_ready),
      .out_valid (mreq_valid[engine]), .out_data ({mreq_thread[engine], mreq_track[engine]}), .out_ready (mreq_ready[engine])
    );

    ktp_chan_recv #(.WIDTH(76)) u_answer (
      .clk (clk), .rst_n (rst_n),
      .in_valid (mrsp_valid[engine]), .in_data ({mrsp_thread[engine], mrsp_data[engine]}), .in_ready (mrsp_ready[engine]),
      .recv_valid (answer_got), .recv_data (answer_word), .recv_ready (1'b1)
    );

    ktp_chan_send #(.WIDTH(46)) u_innov (
      .clk (clk), .rst_n (rst_n),
      .send_valid (innov_valid), .send_data (innov_word), .send_ready (innov_ready),
      .out_valid (inov_valid[engine]), .out_data (inov_data[engine]), .out_ready (inov_ready[engine])
    );

    initial begin
      int          frame;
      logic [15:0] tag;
      logic [1:0]  status;
      frames_seen[engine] = 0;
      forever begin
        @(posedge clk iff frame_got);
        frame = frames_seen[engine];
        tag = frame_word[47:32];
        tag_seen[engine][frame] = tag;
        frames_seen[engine]++;
        for (int track = 0; track < TRACKS; track++) begin
          status = 2'd0;
          while (status == 2'd0) begin
            fetch_valid <= 1'b1;
            fetch_word <= {4'(track % 8), 5'(track)};
            @(posedge clk iff fetch_ready);
            fetch_valid <= 1'b0;
            @(posedge clk iff answer_got);
            status = answer_word[71:70];
            if (answer_word[75:72] != 4'(track % 8)) begin
              fail($sformatf("engine %0d got thread %0d for track %0d", engine, answer_word[75:72], track));
            end
            if (status == 2'd0) begin
              repeat ($urandom_range(1, 12)) @(posedge clk);
            end
          end
          seen_status[engine][frame][track] = status;
          seen_data[engine][frame][track] = answer_word[69:0];
        end
        for (int track = 0; track < TRACKS; track++) begin
          if (seen_status[engine][frame][track] == 2'd2) begin
            innov_valid <= 1'b1;
            innov_word <= {tag[7:0], 1'b1, 5'(track), 8'(engine), 8'(frame), 16'(track)};
            @(posedge clk iff innov_ready);
            innov_valid <= 1'b0;
          end
        end
        wait (release_engine[engine]);
        @(posedge clk);
        done <= 1'b1;
        @(posedge clk);
        done <= 1'b0;
      end
    end
  end

  // ASSOCIATOR SIDE
  task automatic send_word(input logic [127:0] word);
    asc_meas_valid <= 1'b1;
    asc_meas_data <= word;
    @(posedge clk iff asc_meas_ready);
    asc_meas_valid <= 1'b0;
    repeat ($urandom_range(0, 2)) @(posedge clk);
  endtask

  function automatic logic [127:0] header_word(input logic [15:0] tag);
    return {2'b01, 14'd0, tag, 64'd0, 32'h3D4CCCCD};
  endfunction

  function automatic logic [127:0] trailer_word(input logic [15:0] tag);
    return {2'b11, 14'd0, tag, 96'd0};
  endfunction

  task automatic send_measurement(input int frame, input int id, input bit duplicate);
    logic [5:0]  flags;
    logic [63:0] position;
    flags = 6'($urandom);
    position = {$urandom, $urandom};
    send_word({2'b10, 16'd0, flags, 1'b0, 7'(id), 32'd0, position});
    if (!duplicate) begin
      expected_status[frame][id] = 2'd2;
      expected_data[frame][id] = {flags, position};
    end
  endtask

  task automatic send_frame_body(input int frame, input int count);
    int id;
    for (int index = 0; index < count; index++) begin
      id = $urandom_range(0, 127);
      send_measurement(frame, id, expected_status[frame][id] == 2'd2);
    end
  endtask

  always @(posedge clk) begin
    if (asc_innov_valid && asc_innov_ready) begin
      innovations_seen++;
      if (asc_innov_data[38:37] != asc_innov_data[25:24]) begin
        fail($sformatf("innovation from engine %0d carries engine %0d in its id", asc_innov_data[31:24], asc_innov_data[38:37]));
      end
      if (asc_innov_data[36:32] != asc_innov_data[4:0]) begin
        fail("innovation carries the wrong local track");
      end
    end
    trailer_errors += int'(error_trailer);
    duplicate_errors += int'(error_duplicate);
    format_errors += int'(error_format);
    frames_finished += int'(frame_finished[0]) + int'(frame_finished[1]);
  end

  always @(posedge clk) begin
    asc_innov_ready <= ($urandom_range(0, 3) != 0);
  end

  // CHECKS
  task automatic check_frame(input int frame, input bit closed);
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int track = 0; track < TRACKS; track++) begin
        if (expected_status[frame][engine * TRACKS + track] == 2'd2) begin
          if (seen_status[engine][frame][track] != 2'd2) begin
            fail($sformatf("frame %0d track %0d: status %0d, expected present", frame, engine * TRACKS + track, seen_status[engine][frame][track]));
          end else if (seen_data[engine][frame][track] != expected_data[frame][engine * TRACKS + track]) begin
            fail($sformatf("frame %0d track %0d: wrong measurement", frame, engine * TRACKS + track));
          end
        end else if (closed && (seen_status[engine][frame][track] != 2'd1)) begin
          fail($sformatf("frame %0d track %0d: status %0d, expected none", frame, engine * TRACKS + track, seen_status[engine][frame][track]));
        end
      end
    end
  endtask

  task automatic wait_frames(input int count);
    for (int cycle = 0; (cycle < 20000) && (frames_finished < count); cycle++) begin
      @(posedge clk);
    end
    if (frames_finished < count) begin
      fail($sformatf("timed out waiting for %0d finished frames", count));
    end
  endtask

  task automatic expect_count(input string name, input int seen, input int expected);
    if (seen != expected) begin
      fail($sformatf("%s: %0d counted, %0d expected", name, seen, expected));
    end
  endtask

  // SEQUENCE
  initial begin
    asc_meas_valid = 1'b0;
    asc_meas_data = '0;
    hold = 1'b0;
    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int id = 0; id < 128; id++) begin
        expected_status[frame][id] = 2'd0;
      end
    end
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // words with no open frame and a reserved word
    send_word({2'b10, 126'd5});
    send_word(trailer_word(16'h0FFF));
    send_word(128'd0);
    repeat (4) @(posedge clk);
    expect_count("format errors before the first frame", format_errors, 3);
    if (!idle) begin
      fail("not idle before the first header");
    end

    // frame 0 with a duplicate; the engines fetch while measurements arrive
    send_word(header_word(16'h0100));
    send_frame_body(0, 40);
    send_measurement(0, 7, expected_status[0][7] == 2'd2);
    send_measurement(0, 7, 1'b1);
    send_word(trailer_word(16'h0100));
    wait_frames(1);
    check_frame(0, 1'b1);
    if (duplicate_errors < 1) begin
      fail("duplicate not counted");
    end

    // frame 1 loses its trailer: header 2 closes it
    release_engine <= 4'b0111;
    send_word(header_word(16'h0101));
    send_frame_body(1, 30);
    send_word(header_word(16'h0102));
    send_frame_body(2, 30);
    send_word(trailer_word(16'h0102));
    repeat (400) @(posedge clk);
    expect_count("trailer errors", trailer_errors, 1);

    // engine 3 still holds frame 1, so header 3 must wait with the input stalled
    fork
      begin
        send_word(header_word(16'h0103));
        send_frame_body(3, 10);
        send_word(trailer_word(16'h0103));
        frame_three_sent = 1'b1;
      end
    join_none
    repeat (600) @(posedge clk);
    if (frames_seen[0] != 3) begin
      fail($sformatf("engine 0 saw %0d frames while engine 3 held frame 1, expected 3", frames_seen[0]));
    end
    if (frames_seen[3] != 2) begin
      fail($sformatf("engine 3 saw %0d frames, expected 2", frames_seen[3]));
    end
    if (asc_meas_ready) begin
      fail("asc_meas_ready high while header 3 waits for frame 1");
    end
    release_engine <= 4'hF;
    wait (frame_three_sent);
    wait_frames(4);
    check_frame(1, 1'b1);
    check_frame(2, 1'b1);
    check_frame(3, 1'b1);

    // hold keeps header 4 in the pending slot
    hold <= 1'b1;
    send_word(header_word(16'h0104));
    send_frame_body(4, 20);
    send_word(trailer_word(16'h0104));
    repeat (200) @(posedge clk);
    if (!header_held || idle) begin
      fail("header 4 not held");
    end
    if (frames_seen[0] != 4) begin
      fail("header 4 passed to an engine while held");
    end
    hold <= 1'b0;
    wait_frames(5);
    check_frame(4, 1'b1);

    // hold raised in the cycle that engine 0 takes header 6, while engines 1
    // to 3 still run frame 5 and cannot take it yet
    release_engine <= 4'b0001;
    send_word(header_word(16'h0105));
    send_frame_body(5, 20);
    send_word(trailer_word(16'h0105));
    wait ((frames_seen[0] == 6) && (frames_seen[1] == 6) && (frames_seen[2] == 6) && (frames_seen[3] == 6));
    fork
      begin
        @(posedge clk iff (dut.frm_taken != 4'h0));
        hold <= 1'b1;
        handed_at_hold = dut.frm_taken;
      end
    join_none
    send_word(header_word(16'h0106));
    send_frame_body(6, 20);
    send_word(trailer_word(16'h0106));
    fork
      begin
        send_word(header_word(16'h0107));
        send_frame_body(7, 10);
        send_word(trailer_word(16'h0107));
        frame_seven_sent = 1'b1;
      end
    join_none
    wait (hold);
    release_engine <= 4'hF;
    repeat (600) @(posedge clk);
    if (handed_at_hold != 4'b0001) begin
      fail($sformatf("hold raised as header 6 went to engines %b, expected engine 0 alone", handed_at_hold));
    end
    if ((frames_seen[0] != 7) || (frames_seen[1] != 6) || (frames_seen[2] != 6) || (frames_seen[3] != 6)) begin
      fail($sformatf("frames seen %0d %0d %0d %0d while header 6 is held, expected 7 6 6 6", frames_seen[0], frames_seen[1], frames_seen[2], frames_seen[3]));
    end
    if (!header_held || idle) begin
      fail("header 6 not shown held after engine 0 took it");
    end
    if (asc_meas_ready) begin
      fail("asc_meas_ready high while header 7 waits behind the held header 6");
    end
    expect_count("finished frames while header 6 is held", frames_finished, 6);

    // hold raised again in the cycle that engine 1 finishes frame 6, while the
    // others already run frame 7
    release_engine <= 4'b1101;
    hold <= 1'b0;
    wait ((frames_seen[0] == 8) && (frames_seen[1] == 7) && (frames_seen[2] == 8) && (frames_seen[3] == 8));
    fork
      begin
        @(posedge clk iff dut.done_event[1]);
        hold <= 1'b1;
      end
    join_none
    release_engine <= 4'hF;
    wait (hold);
    repeat (300) @(posedge clk);
    if ((frames_seen[0] != 8) || (frames_seen[1] != 7) || (frames_seen[2] != 8) || (frames_seen[3] != 8)) begin
      fail($sformatf("frames seen %0d %0d %0d %0d while header 7 is held, expected 8 7 8 8", frames_seen[0], frames_seen[1], frames_seen[2], frames_seen[3]));
    end
    if (!header_held) begin
      fail("header 7 not shown held");
    end
    expect_count("finished frames while header 7 is held", frames_finished, 7);
    hold <= 1'b0;
    wait (frame_seven_sent);
    wait_frames(8);
    check_frame(5, 1'b1);
    check_frame(6, 1'b1);
    check_frame(7, 1'b1);

    repeat (100) @(posedge clk);
    if (!idle) begin
      fail("not idle after the last frame");
    end
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int frame = 0; frame < frames_seen[engine]; frame++) begin
        if (tag_seen[engine][frame] != 16'h0100 + 16'(frame)) begin
          fail($sformatf("engine %0d got tag %h as frame %0d", engine, tag_seen[engine][frame], frame));
        end
      end
    end
    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int id = 0; id < 128; id++) begin
        innovations_expected += int'(expected_status[frame][id] == 2'd2);
      end
    end
    expect_count("innovations", innovations_seen, innovations_expected);
    expect_count("trailer errors", trailer_errors, 1);
    expect_count("format errors", format_errors, 3);
    expect_count("finished frames", frames_finished, 8);
    if (failures == 0) begin
      $display("ktp_dist_tb: 1 passed, 0 failed");
    end else begin
      $display("ktp_dist_tb: 0 passed, 1 failed");
      $fatal(1, "%0d checks failed", failures);
    end
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "watchdog");
  end

endmodule
