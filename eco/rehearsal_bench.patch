Rehearsal of a metal-only ECO on release 2.0's top, not a release change: bench checks of IRQ[1] frame missed.

--- a/tb/README.rst
+++ b/tb/README.rst
@@ -78,7 +78,7 @@
    * - ``+test=one_engine``
      - traffic for engine 0 only
    * - ``+test=init_drop``
-     - two frame pairs whose frame timers stop in one cycle, with ``FRAME_CYCLES`` and ``FRAME_COUNT`` after each, then initialization and drop flags on active and inactive tracks, and coasting tracks whose P00 is made of the frame constants alone or whose position starts at 2^120
+     - two frame pairs whose frame timers stop in one cycle, with ``FRAME_CYCLES``, ``FRAME_COUNT`` and ``IRQ`` after each, then initialization and drop flags on active and inactive tracks, and coasting tracks whose P00 is made of the frame constants alone or whose position starts at 2^120
    * - ``+test=lost_trailer_duplicate``
      - lost trailers, duplicates, stray and reserved words, ``ERR_COUNT``, its clear per byte, and saturation at 255 after 300 more reserved words
    * - ``+test=gate_zero_class``
@@ -86,9 +86,9 @@
    * - ``+test=random_ready +case=workload +seed=1``
      - random ``obj_ready`` and ``asc_innov_ready`` stalls and gaps in the associator stream, with no beat dropped or repeated (the run fails if no beat was ever held on either port), and ``obj_ready`` held low in the last frame until both ``FRAME_CYCLES`` fields saturate
    * - ``+test=apb +case=workload``
-     - register reset values and access types, unlisted addresses, table write and read back with no idle cycle between accesses, access while the core is in reset, ``CTRL.hold`` with ``STATUS``, a table write and about 1,300 checked table reads during frames, and the interrupt
+     - register reset values and access types, unlisted addresses, table write and read back with no idle cycle between accesses, access while the core is in reset, ``CTRL.hold`` with ``STATUS``, a table write and about 1,300 checked table reads during frames, and the interrupt with both ``IRQ`` flags
    * - ``+test=reset_core +case=workload +verilator+rand+reset+2 +verilator+seed+3``
-     - ``rst_n`` alone in mid-traffic, an access in the first cycle after it, an empty frame, the case again in full, and ``rst_n`` in each clk cycle of a table write and of a register read
+     - ``rst_n`` alone in mid-traffic, an access in the first cycle after it, two empty frames with ``IRQ`` after each, a write to ``IRQ`` swept across the end of an empty frame, the case again in full, and ``rst_n`` in each clk cycle of a table write and of a register read
    * - ``+test=reset_apb +case=workload +verilator+rand+reset+2 +verilator+seed+5``
      - ``presetn`` alone in mid-traffic with the core running on, an access in the first cycle after it, core-side registers kept, and ``presetn`` in each ``pclk`` cycle of a table write
    * - ``+test=reset_both +case=workload +verilator+rand+reset+2 +verilator+seed+7``
@@ -177,6 +177,28 @@
 
 Noise words 240 to 246 are written for the pairs, and the case's table is loaded over them before the case runs.
 
+Interrupt
+---------
+
+``IRQ`` has two flags, frame done in bit 0 and frame missed in bit 1, and every read of ``IRQ`` checks both.
+They must read 0 after every reset, and a write of 1 to either of them while both are clear must leave them clear.
+Frame missed must be set after two frames that end without a clear of frame done between them: after the case's frames in apb and reset_apb, where a ``presetn`` pulse must also keep it, after each frame pair of init_drop, and after the case in reset_core.
+In apb a write of 0 must leave both flags set, a write of 2 must clear frame missed alone, with ``apb_irq`` still high, and a write of 1 then frame done.
+In reset_core a write of 1 after the case must clear frame done alone, and ``apb_irq`` must stay low with frame missed set and ``CTRL.irq`` set; the ``rst_n`` sweeps that follow must clear frame missed.
+
+After ``rst_n`` alone, reset_core reads ``IRQ`` after the first empty frame, which must set frame done alone, clears frame done, and sends a second empty frame, which must again set frame done alone.
+It then sweeps a write to ``IRQ`` across the end of an empty frame, with ``CTRL.irq`` set.
+An empty frame ends about 415 clk cycles after its trailer, when the trailer comes 400 cycles after the header.
+The trailer is offered a chosen number of clk cycles after a ``pclk`` edge, and the write starts the number of ``pclk`` edges nearest to 425 clk cycles after the same edge (185 at 115 MHz, 163 at 130 MHz), so that the frame's end and the write meet in the core at a distance set to the clk cycle.
+Each trial starts with frame done set and frame missed clear, and ``IRQ`` and ``apb_irq`` are read once ``FRAME_COUNT`` has counted the frame.
+With a write of 1, a frame that ends before the write must leave ``IRQ[1:0]`` at 10, one that ends after it 01, and one that ends in the cycle of the write 11, because frame done was still set in that cycle.
+With a write of 3, the same frames must leave 00, 01 and 11, because frame missed is not cleared in the cycle that a frame ends with frame done set.
+The offset steps down from 20, where the first trial must give 01, until a frame ends first, and the sweep passes only if some trial gave 11.
+If none did, it moves the write by one ``pclk`` edge and sweeps again, up to 16 times, starting 8 above the last offset.
+Between trials the bench sends a frame with no write where frame done is clear, which must set frame done and keep frame missed, and clears frame missed by a write of 2.
+On the RTL of the rehearsal at 115 MHz, both sweeps meet the cycle of the write at the first edge count, the write of 1 at offsets 10 to 8 and the write of 3 at 10 and 9, in 14 and 13 trials. At 130 MHz both meet it at the sixth count (168 edges, offset 22), in 40 trials each.
+The sweeps add about 27,000 clk cycles to reset_core.
+
 Reset runs
 ----------
 
@@ -227,6 +249,7 @@
 - Outside ``coasting``, the order of reports and innovations inside one engine is checked only across frames, because the specification ties it to the completion order of the threads, which is not seen at the ports.
 - A table write during a frame changes only words that the engines do not read or rewrites a word with its own value, because the model cannot predict which tracks see a changed word. The run checks that the reports stay exact, that the writes end normally, and that the new words read back.
 - When both resets fall together, ``presetn`` ends first and its first-cycle access is still running when ``rst_n`` ends, so the access right after ``rst_n`` is covered by the run with ``rst_n`` alone.
+- The same-cycle sweep of ``IRQ`` depends on the empty frame's end staying near 415 clk cycles after its trailer. If the engine's timing moves it by more than the sweep's window, the run fails with no frame ended before the write, or with a first trial that is not 01, and does not pass unchecked. A write of 2 alone in the cycle that a frame ends is not swept, because from the ports it leaves the same flags as a write just before the frame's end.
 - ``scan_en`` and ``test_mode`` are held low, so the scan paths and the test-mode bypass of the reset synchronizers are left to the scan simulation.
 - The divider's rounding overflow and its round-up to 2^-126 are never reached, because the engine program divides only 1 by det(S). For a normal det(S) the quotient is at most 2^126, and no float lies close enough above 2^126 for 1/det(S) to round up to 2^-126.
 - The distributor's branch that pops its capture register while its ready flop is low and the skid register is empty is not reached, because that flop is low only while both hold a word.
--- a/tb/ktp_tb.sv
+++ b/tb/ktp_tb.sv
@@ -22,6 +22,9 @@
 
   localparam logic [31:0] ID_VALUE = 32'h4B545001;
 
+  // IRQ: [0] frame done, [1] frame missed
+  localparam logic [31:0] IRQ_FIELDS = 32'h3;
+
   // Minimum reset lengths of the specification, in cycles of each clock
   localparam int CORE_RESET_CLK  = 16;
   localparam int CORE_RESET_PCLK = 4;
@@ -1248,6 +1251,11 @@
     end
     apb_expect(ADDR_FRAME_COUNT, 32'(PAIR_FRAMES * (pair + 1)), 32'hFFFFFFFF,
                $sformatf("FRAME_COUNT after frame pair %0d", pair + 1));
+
+    // IRQ was clear before the set-up frame, so N and N+1 each ended with frame done set.
+    apb_expect(ADDR_IRQ, 32'h3, IRQ_FIELDS, $sformatf("IRQ after frame pair %0d", pair + 1));
+    apb_write(ADDR_IRQ, 32'h3);
+    apb_expect(ADDR_IRQ, 32'h0, IRQ_FIELDS, $sformatf("IRQ cleared after frame pair %0d", pair + 1));
   endtask
 
   // The pairs run ahead of the case, while every track is still inactive. The
@@ -1357,7 +1365,7 @@
     apb_expect(ADDR_CORE_STATUS, 32'h0, 32'h1, {"CORE_STATUS ", when});
     apb_expect(ADDR_CTRL, 32'h0, 32'h3, {"CTRL ", when});
     apb_expect(ADDR_STATUS, 32'h1, 32'hF3, {"STATUS ", when});
-    apb_expect(ADDR_IRQ, 32'h0, 32'h1, {"IRQ ", when});
+    apb_expect(ADDR_IRQ, 32'h0, IRQ_FIELDS, {"IRQ ", when});
     apb_expect(ADDR_FRAME_COUNT, 32'h0, 32'hFFFFFFFF, {"FRAME_COUNT ", when});
     apb_expect(ADDR_FRAME_CYCLES, 32'h0, 32'hFFFFFFFF, {"FRAME_CYCLES ", when});
     apb_expect(ADDR_DIV_TRIP, 32'h0, 32'hFF, {"DIV_TRIP ", when});
@@ -1394,7 +1402,9 @@
     check_read_only(ADDR_FRAME_CYCLES, 32'h0, 32'hFFFFFFFF, "FRAME_CYCLES");
     check_read_only(ADDR_DIV_TRIP, 32'h0, 32'hFF, "DIV_TRIP");
     apb_write(ADDR_IRQ, 32'h1);
-    apb_expect(ADDR_IRQ, 32'h0, 32'h1, "IRQ after writing one while clear");
+    apb_expect(ADDR_IRQ, 32'h0, IRQ_FIELDS, "IRQ after writing one to frame done while clear");
+    apb_write(ADDR_IRQ, 32'h2);
+    apb_expect(ADDR_IRQ, 32'h0, IRQ_FIELDS, "IRQ after writing one to frame missed while clear");
     apb_write(ADDR_ERR_COUNT, 32'h00FFFFFF);
     apb_expect(ADDR_ERR_COUNT, 32'h0, 32'h00FFFFFF, "ERR_COUNT after a clear while zero");
     apb_write(ADDR_CTRL, 32'h2);
@@ -1565,7 +1575,8 @@
     expect_idle();
 
     // INTERRUPT
-    apb_expect(ADDR_IRQ, 32'h1, 32'h1, "IRQ after frames");
+    // Four frames ended and frame done was never cleared, so frame missed is set.
+    apb_expect(ADDR_IRQ, 32'h3, IRQ_FIELDS, "IRQ after frames");
     repeat (4) @(posedge pclk);
     if (apb_irq !== 1'b1) begin
       record_error($sformatf("apb_irq is %b with IRQ and CTRL.irq set", apb_irq));
@@ -1580,8 +1591,16 @@
     if (apb_irq !== 1'b1) begin
       record_error($sformatf("apb_irq is %b after the interrupt was enabled again", apb_irq));
     end
+    apb_write(ADDR_IRQ, 32'h0);
+    apb_expect(ADDR_IRQ, 32'h3, IRQ_FIELDS, "IRQ after writing zero");
+    apb_write(ADDR_IRQ, 32'h2);
+    apb_expect(ADDR_IRQ, 32'h1, IRQ_FIELDS, "IRQ after frame missed was cleared");
+    repeat (6) @(posedge pclk);
+    if (apb_irq !== 1'b1) begin
+      record_error($sformatf("apb_irq is %b with frame done still set after frame missed was cleared", apb_irq));
+    end
     apb_write(ADDR_IRQ, 32'h1);
-    apb_expect(ADDR_IRQ, 32'h0, 32'h1, "IRQ after the clear");
+    apb_expect(ADDR_IRQ, 32'h0, IRQ_FIELDS, "IRQ after the clear");
     repeat (6) @(posedge pclk);
     if (apb_irq !== 1'b0) begin
       record_error($sformatf("apb_irq is %b after IRQ was cleared", apb_irq));
@@ -1628,8 +1647,9 @@
     for (int k = 0; k < 6; k++) begin
       apb_read(address[k], kept[k]);
     end
-    if (kept[1][0] !== 1'b1 || kept[4][7:0] == 0) begin
-      record_error($sformatf("IRQ %h or DIV_TRIP %h is clear after the case", kept[1], kept[4]));
+    if (kept[1][1:0] !== 2'b11 || kept[4][7:0] == 0) begin
+      record_error($sformatf("IRQ %h is not frame done and frame missed, or DIV_TRIP %h is clear, after the case",
+                             kept[1], kept[4]));
     end
     repeat (6) @(posedge pclk);
     if (apb_irq !== 1'b1) begin
@@ -1681,6 +1701,144 @@
     end
   endtask
 
+  // IRQ WRITE AGAINST THE END OF A FRAME
+  // An empty frame after a core reset ends about 415 clk cycles after its
+  // trailer is taken, when the trailer comes 400 cycles after the header. The
+  // trailer is offered `offset` clk cycles after a pclk edge, and a write to
+  // IRQ starts `edges` pclk edges after the same edge, so the frame's end and
+  // the write meet in the core at a distance that the offset sets to the clk
+  // cycle. With `edges` at 0 there is no write. CTRL.irq is set, so apb_irq
+  // must follow IRQ[0] alone.
+  int bench_frames = 0;                        // frames the bench sent after the core reset
+
+  localparam int IRQ_SWEEP_CYCLES = 425;        // clk cycles from the trailer's pclk edge to the write
+  localparam int IRQ_SWEEP_STEPS = 16;
+  localparam int IRQ_SWEEP_START = 20;
+  localparam int BENCH_FRAME_WAIT = 400;        // from the header to the pclk edge, so the threads are waiting
+
+  task automatic send_bench_frame(input int offset, input int edges, input logic [31:0] value,
+                                  output logic [1:0] flags);
+    logic [15:0] tag;
+    logic [31:0] data;
+    bit          finished;
+    tag = 16'h7E60 + 16'(bench_frames);
+    @(negedge clk);
+    stream_word[stream_words] = {2'b01, 14'd0, tag, 64'd0, stream_word[0][31:0]};
+    stream_word[stream_words + 1] = {2'b11, 14'd0, tag, 96'd0};
+    stream_next = stream_words;
+    stream_end = stream_words + 1;
+    driver_on = 1'b1;
+    while (stream_next < stream_end) begin
+      @(posedge clk);
+    end
+    wait_clk(BENCH_FRAME_WAIT);
+    if (edges == 0) begin
+      @(negedge clk);
+      stream_end = stream_words + 2;
+    end else begin
+      fork
+        begin
+          repeat (edges - 1) @(posedge pclk);
+          apb_write(ADDR_IRQ, value);
+        end
+        begin
+          @(posedge pclk);
+          repeat (offset) @(negedge clk);
+          stream_end = stream_words + 2;
+        end
+      join
+    end
+    while (stream_next < stream_end) begin
+      @(posedge clk);
+    end
+    @(negedge clk);
+    driver_on = 1'b0;
+    bench_frames = bench_frames + 1;
+    finished = 1'b0;
+    for (int k = 0; k < 200 && !finished; k++) begin
+      apb_read(ADDR_FRAME_COUNT, data);
+      finished = (data == bench_frames);
+    end
+    if (!finished) begin
+      record_error($sformatf("FRAME_COUNT reads %0d after bench frame %0d", data, bench_frames));
+    end
+    apb_read(ADDR_IRQ, data);
+    flags = data[1:0];
+    repeat (6) @(posedge pclk);
+    if (apb_irq !== flags[0]) begin
+      record_error($sformatf("apb_irq is %b with IRQ[1:0] %b and CTRL.irq set", apb_irq, flags));
+    end
+  endtask
+
+  // Each trial starts with frame done set and frame missed clear. A frame that
+  // ends before the write leaves 10 after a write of 1 and 00 after a write of
+  // 3, one that ends after it leaves 01, and one that ends in the cycle of the
+  // write leaves 11. From a write that comes first, which the first trial of
+  // each step must show, the offset steps down until a frame ends first. Each
+  // step of `edges` moves the write by one pclk cycle against clk, and the
+  // sweep ends with the first step that met the cycle of the write, or fails
+  // after IRQ_SWEEP_STEPS steps.
+  task automatic irq_write_sweep(input logic [31:0] value);
+    logic [1:0] early;
+    logic [1:0] flags;
+    logic [1:0] after_frame;
+    int         start;
+    int         offset;
+    int         edges;
+    int         hits;
+    int         trials;
+    string      outcomes;
+    early = value[1] ? 2'b00 : 2'b10;
+    start = IRQ_SWEEP_START;
+    hits = 0;
+    trials = 0;
+    for (int step = 0; step < IRQ_SWEEP_STEPS && hits == 0; step++) begin
+      edges = int'(IRQ_SWEEP_CYCLES * clk_period_ns / pclk_period_ns) + step;
+      offset = start;
+      flags = 2'b01;
+      outcomes = "";
+      while (flags !== early && offset >= 0) begin
+        send_bench_frame(offset, edges, value, flags);
+        trials = trials + 1;
+        outcomes = {outcomes, $sformatf(" %0d:%b", offset, flags)};
+        if (offset == start && flags !== 2'b01) begin
+          record_error($sformatf("IRQ[1:0] is %b at the first trial of a sweep of %h after %0d pclk edges, expected 01",
+                                 flags, value, edges));
+        end else if (flags === 2'b11) begin
+          hits = hits + 1;
+        end else if (flags !== 2'b01 && flags !== early) begin
+          record_error($sformatf("IRQ[1:0] is %b after a write of %h met the end of a frame, expected 01, 11 or %b",
+                                 flags, value, early));
+        end
+        // Back to frame done set and frame missed clear.
+        if (flags[0] !== 1'b1) begin
+          send_bench_frame(0, 0, 32'h0, after_frame);
+          if (after_frame !== {flags[1], 1'b1}) begin
+            record_error($sformatf("IRQ[1:0] is %b after a frame that ended with IRQ[1:0] %b, expected %b",
+                                   after_frame, flags, {flags[1], 1'b1}));
+          end
+          flags[1] = after_frame[1];
+        end
+        if (flags[1] === 1'b1) begin
+          apb_write(ADDR_IRQ, 32'h2);
+          apb_expect(ADDR_IRQ, 32'h1, IRQ_FIELDS, "IRQ after frame missed was cleared in the sweep");
+        end
+        offset = offset - 1;
+      end
+      $display("IRQ write %h against the frame end, write after %0d pclk edges, offset:IRQ[1:0]%s", value, edges,
+               outcomes);
+      if (offset < 0 && flags !== early) begin
+        record_error($sformatf("no frame ended before the write of %h to IRQ after %0d pclk edges", value, edges));
+        break;
+      end
+      start = offset + 8;
+    end
+    $display("IRQ write %h against the frame end: %0d trials, %0d in the cycle of the write", value, trials, hits);
+    if (hits == 0) begin
+      record_error($sformatf("no frame ended in the cycle of a write of %h to IRQ in %0d trials", value, trials));
+    end
+  endtask
+
   // The first access after the release of rst_n goes to ID, which is on the
   // APB side, and then to STATUS, which may still see the core in reset.
   task automatic first_access_after_core_reset();
@@ -1832,8 +1990,9 @@
   endtask
 
   task automatic test_reset_core();
-    int clk_cycles;
-    int pclk_waits;
+    int         clk_cycles;
+    int         pclk_waits;
+    logic [1:0] flags;
 
     power_on_reset(1'b1);
     load_noise_table();
@@ -1845,11 +2004,40 @@
     first_access_after_core_reset();
     check_after_core_reset("after rst_n alone");
     send_empty_frame();
-    frame_count_offset = 1;
+
+    // IRQ AFTER SINGLE FRAMES
+    apb_expect(ADDR_IRQ, 32'h1, IRQ_FIELDS, "IRQ after the first frame after the core reset");
+    apb_write(ADDR_IRQ, 32'h1);
+    apb_expect(ADDR_IRQ, 32'h0, IRQ_FIELDS, "IRQ after frame done was cleared");
+    bench_frames = 1;
+    apb_write(ADDR_CTRL, 32'h2);
+    send_bench_frame(0, 0, 32'h0, flags);
+    if (flags !== 2'b01) begin
+      record_error($sformatf("IRQ[1:0] is %b after a frame that ended with frame done clear, expected 01", flags));
+    end
+
+    // IRQ WRITE AGAINST THE END OF A FRAME
+    irq_write_sweep(32'h1);
+    irq_write_sweep(32'h3);
+    apb_write(ADDR_CTRL, 32'h0);
+
+    frame_count_offset = bench_frames;
     run_case();
     frame_count_offset = 0;
     $display("rst_n alone in mid-traffic: done");
 
+    // The bench's last frame left frame done set, and the case's frames
+    // ended on top of it.
+    apb_expect(ADDR_IRQ, 32'h3, IRQ_FIELDS, "IRQ after the case");
+    apb_write(ADDR_IRQ, 32'h1);
+    apb_expect(ADDR_IRQ, 32'h2, IRQ_FIELDS, "IRQ after frame done alone was cleared");
+    apb_write(ADDR_CTRL, 32'h2);
+    repeat (6) @(posedge pclk);
+    if (apb_irq !== 1'b0) begin
+      record_error($sformatf("apb_irq is %b with only frame missed set", apb_irq));
+    end
+    apb_write(ADDR_CTRL, 32'h0);
+
     // RST_N IN EACH CYCLE OF A TABLE WRITE
     measure_table_write(clk_cycles, pclk_waits);
     for (int k = 0; k <= clk_cycles; k++) begin
@@ -1863,6 +2051,7 @@
       register_read_under_core_reset(k);
     end
     $display("rst_n sweep over a read: %0d ended OKAY, %0d PSLVERR", sweep_read_okay, sweep_read_error);
+    apb_expect(ADDR_IRQ, 32'h0, IRQ_FIELDS, "IRQ after the rst_n sweeps, with frame missed set before them");
   endtask
 
   task automatic test_reset_apb();
