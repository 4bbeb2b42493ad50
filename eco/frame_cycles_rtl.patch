--- a/rtl/ktp_regs.sv
+++ b/rtl/ktp_regs.sv
@@ -85,16 +85,35 @@
   logic [1:0][15:0] report_time;
   logic [1:0]       timer_stop;
   logic [1:0][15:0] frame_time;
-  logic [15:0]      stop_value;
+  logic             later_half;      // half of the frame that started later
+  logic             second_larger;   // half 1's time is above half 0's
+  logic [1:0]       above_worst;
+  logic [15:0]      stop_last;
+  logic [15:0]      worst_value;
 
   always_comb begin
     for (int half = 0; half < 2; half++) begin
       timer_stop[half] = timer_running[half] && timer_finished[half] && !frame_waiting[half];
       frame_time[half] = report_seen[half] ? report_time[half] : timer[half];
+      above_worst[half] = timer_stop[half] && (frame_time[half] > cycles_worst);
     end
   end
 
-  assign stop_value = timer_stop[0] ? frame_time[0] : frame_time[1];
+  // Both timers stop in one cycle when the older frame waited for its last report
+  // until the newer one finished. The newer frame, whose timer is the lower, then
+  // gives the last time, and both times are compared with the worst.
+  assign later_half = timer[1] < timer[0];
+  assign second_larger = frame_time[1] > frame_time[0];
+
+  always_comb begin
+    if (timer_stop == 2'b11) begin
+      stop_last = frame_time[later_half];
+    end else begin
+      stop_last = timer_stop[0] ? frame_time[0] : frame_time[1];
+    end
+  end
+
+  assign worst_value = (above_worst[1] && (!above_worst[0] || second_larger)) ? frame_time[1] : frame_time[0];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -131,10 +150,10 @@
         end
       end
       if (timer_stop != 2'b00) begin
-        cycles_last <= stop_value;
+        cycles_last <= stop_last;
       end
-      if ((timer_stop != 2'b00) && (stop_value > cycles_worst)) begin
-        cycles_worst <= stop_value;
+      if (above_worst != 2'b00) begin
+        cycles_worst <= worst_value;
       end
     end
   end
