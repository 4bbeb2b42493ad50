--- a/tests/unit/README.rst
+++ b/tests/unit/README.rst
@@ -43,9 +43,11 @@
 
 - ``ktp_apb_tb`` writes one noise-table word 40 times while all four engines read it, and each engine's answer must equal the word at its own grant and be no older than the last write completed before the read was sent.
 - ``ktp_apb_tb`` clears ``ERR_COUNT`` in the cycle that a counter counts an error, which must leave that counter at 1, and clears ``IRQ`` in the cycle that a frame finishes, which must leave the flag set and ``FRAME_COUNT`` counting the frame.
+- ``ktp_apb_tb`` stops the frame timers of both buffer halves in the same cycle four times, with the later frame in either half and either frame the longer. ``FRAME_CYCLES`` must then hold the later frame's time as the last and the larger time as the worst, unless the worst so far is larger, and ``FRAME_COUNT`` must count every frame.
 - ``ktp_dist_tb`` raises ``CTRL.hold`` in the cycle that engine 0 takes a header while the other engines still run the frame before, and in the cycle that an engine finishes a frame. Only the engines that had taken the header may run it until hold is cleared.
 
 Each of these checks was seen to fail on a copy of the RTL changed to give the other outcome.
+The frame-timer check fails on ``ktp_regs`` of release 1.0, which records only half 0's time when both timers stop together.
 
 ``ktp_engine_tb`` also measures the multiply-add's sustained rate, which the top-level bench can't see at the ports.
 It reads the multiply-add's input valid inside the engine (``u_fma.in_valid``), which is an accepted multiply-add three stages after issue, with no stall between.
--- a/tests/unit/ktp_apb_tb.sv
+++ b/tests/unit/ktp_apb_tb.sv
@@ -290,6 +290,48 @@
     end
   endtask
 
+  // FRAME TIMERS STOPPING TOGETHER
+  // The earlier frame starts in one half and the later one 40 cycles after it
+  // in the other. Each frame's report leaves the given number of cycles after
+  // its own start. The distributor finishes the halves in separate cycles, and
+  // the collector releases both in the same cycle.
+  task automatic stop_together(input bit later_half, input int earlier_time, input int later_time,
+                               inout int worst);
+    logic [31:0] data;
+    bit          error;
+    int          cycles;
+    int          stop_cycle;
+    int          earlier_report;
+    int          later_report;
+    earlier_report = earlier_time;
+    later_report = 40 + later_time;
+    stop_cycle = ((earlier_report > later_report) ? earlier_report : later_report) + 20;
+    for (int cycle = 0; cycle <= stop_cycle; cycle++) begin
+      @(posedge clk);
+      frame_start[!later_half] <= (cycle == 0);
+      frame_start[later_half] <= (cycle == 40);
+      start_tag <= (cycle == 0) ? 16'hA001 : 16'hB002;
+      report_left <= (cycle == earlier_report) || (cycle == later_report);
+      report_left_tag <= (cycle == earlier_report) ? 16'hA001 : 16'hB002;
+      frame_finished[!later_half] <= (cycle == stop_cycle - 8);
+      frame_finished[later_half] <= (cycle == stop_cycle - 4);
+      frame_waiting <= (cycle > 0 && cycle < stop_cycle) ? 2'b11 : 2'b00;
+    end
+    if (earlier_time > worst) begin
+      worst = earlier_time;
+    end
+    if (later_time > worst) begin
+      worst = later_time;
+    end
+    repeat (5) @(posedge clk);
+    apb_transfer(1'b0, 12'h018, 32'd0, data, error, cycles);
+    if (error || (int'(data[15:0]) < later_time - 2) || (int'(data[15:0]) > later_time + 2)
+        || (int'(data[31:16]) < worst - 2) || (int'(data[31:16]) > worst + 2)) begin
+      fail($sformatf("FRAME_CYCLES reads %h after both halves stopped together (later frame in half %0d), expected last %0d and worst %0d",
+                     data, later_half, later_time, worst));
+    end
+  endtask
+
   // SEQUENCE
   initial begin
     logic [31:0] data;
@@ -297,6 +339,7 @@
     logic [31:0] new_value;
     bit          error;
     int          cycles;
+    int          worst;
 
     repeat (20) @(posedge clk);
     rst_n <= 1'b1;
@@ -522,6 +565,15 @@
     apb_read_check(12'h400 + 12'(4 * 77), shadow[77]);
     apb_read_check(12'h020, 32'h0);
 
+    // both timers stopping in one cycle: the later frame gives the last time,
+    // and the larger time goes into the worst if it exceeds it
+    worst = 0;
+    stop_together(1'b1, 300, 120, worst);
+    stop_together(1'b0, 500, 200, worst);
+    stop_together(1'b1, 150, 700, worst);
+    stop_together(1'b0, 400, 100, worst);
+    apb_read_check(12'h014, 32'd8);
+
     if (failures == 0) begin
       $display("ktp_apb_tb: 1 passed, 0 failed");
     end else begin
