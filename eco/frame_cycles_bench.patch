--- a/tb/ktp_tb.sv
+++ b/tb/ktp_tb.sv
@@ -1083,6 +1083,192 @@
     expect_idle();
   endtask
 
+  // FRAME PAIRS
+  // Engine 0 reports in frame N but not in N+1, and obj_ready holds back N's
+  // last report until N+1 has finished, so the frame timers of both buffer
+  // halves stop in the cycle that this report leaves. A set-up frame goes ahead
+  // of each pair, so frame N of the second pair uses the other half.
+  localparam logic [3:0]  PAIR_CLASS  = 4'd15;
+  localparam logic [31:0] PAIR_R_X    = 32'h3F000000;   // 0.5
+  localparam logic [31:0] PAIR_R_Y    = 32'h40000000;   // 2.0
+  localparam logic [31:0] PAIR_DT     = 32'h3D4CCCCD;   // 0.05 s
+  localparam int          PAIR_FRAMES = 3;
+
+  // With q and the initial velocity and acceleration variances at zero, a
+  // track keeps its initial state and P00 = r_x through every predict.
+  function automatic logic [31:0] pair_x(int track);
+    return 32'h3F800000 | (32'(track) << 16);
+  endfunction
+
+  function automatic logic [255:0] pair_report(logic [15:0] tag, int track, logic [2:0] outcome);
+    return {tag, PAIR_CLASS, 1'b0, outcome, 1'b0, 7'(track), PAIR_R_X, 64'd0, pair_x(track) | 32'h80000000, 64'd0,
+            pair_x(track)};
+  endfunction
+
+  function automatic logic [127:0] pair_measurement(int track, bit init, bit drop);
+    return {2'b10, 16'd0, drop, init, PAIR_CLASS, 1'b0, 7'(track), 32'd0, pair_x(track) | 32'h80000000, pair_x(track)};
+  endfunction
+
+  function automatic void expect_pair_report(int frame, int track, logic [2:0] outcome);
+    int slot;
+    slot = frame * TRACKS + track;
+    report_wanted[slot] = 1'b1;
+    report_expected[slot] = pair_report(frame_tag[frame], track, outcome);
+    frame_reports_wanted[frame] = frame_reports_wanted[frame] + 1;
+    engine_reports_wanted[frame][track / 32] = engine_reports_wanted[frame][track / 32] + 1;
+    report_words = report_words + 1;
+  endfunction
+
+  // Frame start as in the workload, the later of the header's acceptance and
+  // the earliest last report of the previous frame among the engines. Header
+  // N+1 also waits in the pending slot until header N has reached every
+  // engine, which the bench sees as the last report of frame N-1.
+  function automatic longint pair_frame_start(int frame);
+    longint start;
+    longint earliest;
+    start = header_cycle[frame];
+    if (frame > 0) begin
+      earliest = -1;
+      for (int e = 0; e < 4; e++) begin
+        if (engine_last_cycle[frame - 1][e] >= 0 && (earliest < 0 || engine_last_cycle[frame - 1][e] < earliest)) begin
+          earliest = engine_last_cycle[frame - 1][e];
+        end
+      end
+      if (earliest > start) begin
+        start = earliest;
+      end
+    end
+    if (frame > 1 && frame_last_cycle[frame - 2] > start) begin
+      start = frame_last_cycle[frame - 2];
+    end
+    return start;
+  endfunction
+
+  // The pair takes frames 0 to 2 of the bench's tables (set-up, N and N+1),
+  // so the case must be loaded again afterwards.
+  task automatic frame_pair(input int pair, input int hold_cycles, inout longint worst);
+    int          words;
+    bit          formed;
+    bit          idle;
+    longint      frame_time [PAIR_FRAMES];
+    logic [31:0] data;
+
+    // STREAM AND EXPECTED REPORTS
+    frame_total = PAIR_FRAMES;
+    report_words = 0;
+    innov_words = 0;
+    for (int k = 0; k < SLOT_COUNT; k++) begin
+      report_wanted[k] = 1'b0;
+      innov_wanted[k] = 1'b0;
+    end
+    for (int k = 0; k < PAIR_FRAMES; k++) begin
+      frame_tag[k] = 16'h52A0 + 16'(PAIR_FRAMES * pair + k);
+      frame_reports_wanted[k] = 0;
+      for (int e = 0; e < 4; e++) begin
+        engine_reports_wanted[k][e] = 0;
+      end
+    end
+    words = 0;
+    for (int k = 0; k < PAIR_FRAMES; k++) begin
+      stream_word[words] = {2'b01, 14'd0, frame_tag[k], 64'd0, PAIR_DT};
+      words = words + 1;
+      for (int track = 0; track < TRACKS; track++) begin
+        if (k == 0 && (track < 32 || track % 32 == 0)) begin
+          stream_word[words] = pair_measurement(track, 1'b1, 1'b0);
+          words = words + 1;
+          expect_pair_report(0, track, 3'd3);
+        end else if (k == 1 && track < 32) begin
+          stream_word[words] = pair_measurement(track, 1'b0, 1'b1);
+          words = words + 1;
+          expect_pair_report(1, track, 3'd4);
+        end else if (k == 1 && track % 32 == 0) begin
+          expect_pair_report(1, track, 3'd0);
+        end else if (k == 2 && track >= 32 && track % 32 == 0) begin
+          stream_word[words] = pair_measurement(track, 1'b0, 1'b1);
+          words = words + 1;
+          expect_pair_report(2, track, 3'd4);
+        end
+      end
+      stream_word[words] = {2'b11, 14'd0, frame_tag[k], 96'd0};
+      words = words + 1;
+    end
+    stream_words = words;
+    start_stream(1'b1);
+
+    // HOLD
+    // Engine 0 has 32 reports in N and engines 1 to 3 one each in N+1. Once N+1
+    // is out, obj_ready falls with at most two of engine 0's reports to come,
+    // which the collector takes in, so engine 0 can finish N and then N+1.
+    formed = 1'b0;
+    while (!formed && engine_reports_seen[1][0] < engine_reports_wanted[1][0]) begin
+      @(negedge clk);
+      formed = (frame_reports_seen[2] == frame_reports_wanted[2])
+            && (engine_reports_seen[1][0] >= engine_reports_wanted[1][0] - 2);
+    end
+    if (formed) begin
+      obj_blocked = 1'b1;
+      wait_clk(2);
+      formed = (frame_reports_seen[1] < frame_reports_wanted[1]);
+    end
+    if (!formed) begin
+      record_error($sformatf("frame pair %0d: frame N ended before frame N+1, so the pair did not form", pair + 1));
+    end
+    idle = 1'b0;
+    for (int k = 0; k < 100 && !idle; k++) begin
+      apb_read(ADDR_STATUS, data);
+      idle = ((data & 32'hF1) == 32'h1);
+    end
+    if (!idle) begin
+      record_error($sformatf("frame pair %0d: STATUS %h, not idle while obj_ready is held low", pair + 1, data));
+    end
+    wait_clk(hold_cycles);
+    obj_blocked = 1'b0;
+    wait_case_done();
+    wait_clk(10);
+
+    // FRAME TIMES
+    for (int k = 0; k < PAIR_FRAMES; k++) begin
+      frame_time[k] = frame_last_cycle[k] - pair_frame_start(k);
+      if (frame_time[k] > worst) begin
+        worst = frame_time[k];
+      end
+    end
+    apb_read(ADDR_FRAME_CYCLES, data);
+    $display("frame pair %0d: %0d, %0d and %0d cycles; FRAME_CYCLES last %0d, worst %0d; bench last %0d, worst %0d",
+             pair + 1, frame_time[0], frame_time[1], frame_time[2], data[15:0], data[31:16], frame_time[2], worst);
+
+    // Frame N+1 started later, so it gives the last field.
+    if (longint'(data[15:0]) > frame_time[2] + FRAME_CYCLES_ALLOWANCE || longint'(data[15:0]) + FRAME_CYCLES_ALLOWANCE < frame_time[2]) begin
+      record_error($sformatf("frame pair %0d: FRAME_CYCLES last %0d is more than %0d cycles from the bench's %0d",
+                             pair + 1, data[15:0], FRAME_CYCLES_ALLOWANCE, frame_time[2]));
+    end
+    if (longint'(data[31:16]) > worst + FRAME_CYCLES_ALLOWANCE || longint'(data[31:16]) + FRAME_CYCLES_ALLOWANCE < worst) begin
+      record_error($sformatf("frame pair %0d: FRAME_CYCLES worst %0d is more than %0d cycles from the bench's %0d",
+                             pair + 1, data[31:16], FRAME_CYCLES_ALLOWANCE, worst));
+    end
+    apb_expect(ADDR_FRAME_COUNT, 32'(PAIR_FRAMES * (pair + 1)), 32'hFFFFFFFF,
+               $sformatf("FRAME_COUNT after frame pair %0d", pair + 1));
+  endtask
+
+  // The pairs run ahead of the case, while every track is still inactive. The
+  // second holds obj_ready longer, so that its frame N is the new worst.
+  task automatic test_init_drop();
+    longint worst;
+    power_on_reset(1'b0);
+    for (int word = 0; word < 7; word++) begin
+      apb_write(noise_address(16 * PAIR_CLASS + word), (word == 1) ? PAIR_R_X : (word == 2) ? PAIR_R_Y : 32'h0);
+    end
+    worst = 0;
+    frame_pair(0, 1000, worst);
+    frame_pair(1, 3000, worst);
+    load_case();
+    frame_count_offset = 2 * PAIR_FRAMES;
+    load_noise_table();
+    run_case();
+    expect_idle();
+    frame_count_offset = 0;
+  endtask
+
   task automatic send_reserved_words(int count);
     @(negedge clk);
     for (int k = 0; k < count; k++) begin
@@ -1773,7 +1959,7 @@
         test_case();
       end
       "one_engine":             test_case();
-      "init_drop":              test_case();
+      "init_drop":              test_init_drop();
       "gate_zero_class":        test_case();
       "lost_trailer_duplicate": test_errors();
       "random_ready":           test_random_ready();
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -78,7 +78,7 @@
    * - ``+test=one_engine``
      - traffic for engine 0 only
    * - ``+test=init_drop``
-     - initialization and drop flags on active and inactive tracks, and coasting tracks whose P00 is made of the frame constants alone or whose position starts at 2^120
+     - two frame pairs whose frame timers stop in one cycle, with ``FRAME_CYCLES`` and ``FRAME_COUNT`` after each, then initialization and drop flags on active and inactive tracks, and coasting tracks whose P00 is made of the frame constants alone or whose position starts at 2^120
    * - ``+test=lost_trailer_duplicate``
      - lost trailers, duplicates, stray and reserved words, ``ERR_COUNT``, its clear per byte, and saturation at 255 after 300 more reserved words
    * - ``+test=gate_zero_class``
@@ -128,6 +128,55 @@
 Because the ready comes from a flop, the word right behind the header can still be taken, so the bench requires that the second word after the header is taken no earlier than 32 cycles before the last report of frame N on ``obj_*``.
 The 32 cycles cover the collector between an engine's last report beat and ``obj_*``.
 
+Frame pairs
+-----------
+
+The registers keep one frame timer for each buffer half, and both timers can stop in the same cycle.
+This happens when an engine reports in frame N but not in N+1, ``obj_ready`` holds back N's last report, and N+1 finishes before that report leaves.
+``init_drop`` builds that case twice before its own frames, while every track is still inactive.
+Each pair comes with a set-up frame ahead of it, and all three frames use noise class 15 with q and the initial velocity and acceleration variances at zero, r_x = 0.5 and r_y = 2.0.
+A track of that class keeps its initial position and zero velocity and acceleration through every predict, with P00 = r_x, so the bench knows every report of the pairs without the model.
+
+.. list-table::
+   :header-rows: 1
+
+   * - frame
+     - engine 0
+     - engines 1 to 3
+   * - set-up
+     - local tracks 0 to 31 initialized
+     - local track 0 initialized
+   * - N
+     - all 32 tracks dropped
+     - coasting
+   * - N+1
+     - no report
+     - dropped
+
+Engines 1 to 3 finish N+1 while engine 0 is still dropping its tracks in N.
+Once every report of N+1 has left and engine 0 has at most two reports of N still to come, the bench drives ``obj_ready`` low.
+The collector can take in those two reports, so engine 0 finishes N and then N+1.
+The bench reads ``STATUS`` until it shows idle and keeps ``obj_ready`` low for another 1,000 cycles in the first pair and 3,000 in the second.
+Both frames are then finished by every engine, and only engine 0's reports of N are left in the collector, so both timers stop in the cycle that the last of them leaves.
+The run fails if N's last report leaves before every report of N+1 has left and ``obj_ready`` has fallen, or if ``STATUS`` never shows idle.
+A print of the registers' stop signals, added once to a copy of the bench and not kept, showed both halves stopping together in each pair.
+
+After each pair the bench reads ``FRAME_CYCLES``.
+Frame N+1 started later, so it must give the last field, and the worst field must equal the longest frame since reset, both within the 32-cycle allowance of the workload.
+Header N+1 also waits in the pending slot until header N has reached every engine, so the bench starts N+1 no earlier than the last report of the set-up frame.
+``FRAME_COUNT`` must count every frame of the pairs.
+
+A pair's three frames take the buffer halves in turn, so frame N uses half 1 in the first pair and half 0 in the second.
+The longer hold makes the second pair's N the new worst frame.
+A register that records only one half's time when both timers stop together therefore fails a field in at least one pair.
+On the RTL of release 1.0 the run fails with this line, and also reports the last field of the second pair:
+
+.. code-block:: text
+
+   BENCH FAIL: 2 errors, first: frame pair 1: FRAME_CYCLES worst 1950 is more than 32 cycles from the bench's 5608
+
+Noise words 240 to 246 are written for the pairs, and the case's table is loaded over them before the case runs.
+
 Reset runs
 ----------
 
