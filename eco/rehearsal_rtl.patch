Rehearsal of a metal-only ECO on release 2.0's top, not a release change: IRQ[1] frame missed in ktp_regs.

diff --git rtl/ktp_regs.sv rtl/ktp_regs.sv
index 22cc925..1b7cd2e 100644
--- a/rtl/ktp_regs.sv
+++ b/rtl/ktp_regs.sv
@@ -38,6 +38,7 @@ module ktp_regs (
 
   logic        irq_enable;
   logic        frame_done_flag;
+  logic        frame_missed;     // a frame finished while the flag was still set
   logic [3:0]  busy_q;
   logic [31:0] frame_count;
   logic [15:0] cycles_last;
@@ -52,6 +53,7 @@ module ktp_regs (
       hold <= 1'b0;
       irq_enable <= 1'b0;
       frame_done_flag <= 1'b0;
+      frame_missed <= 1'b0;
       irq_level <= 1'b0;
       busy_q <= '0;
       frame_count <= '0;
@@ -66,6 +68,11 @@ module ktp_regs (
       end else if (register_write && (register_index == INDEX_IRQ) && register_write_data[0]) begin
         frame_done_flag <= 1'b0;
       end
+      if ((frame_finished != 2'b00) && frame_done_flag) begin
+        frame_missed <= 1'b1;
+      end else if (register_write && (register_index == INDEX_IRQ) && register_write_data[1]) begin
+        frame_missed <= 1'b0;
+      end
       irq_level <= frame_done_flag && irq_enable;
       busy_q <= sts_busy;
     end
@@ -182,7 +189,7 @@ module ktp_regs (
     case (register_index)
       INDEX_CTRL: register_read_data = {30'd0, irq_enable, hold};
       INDEX_STATUS: register_read_data = {24'd0, busy_q, 2'd0, header_held, idle};
-      INDEX_IRQ: register_read_data = {31'd0, frame_done_flag};
+      INDEX_IRQ: register_read_data = {30'd0, frame_missed, frame_done_flag};
       INDEX_FRAME_COUNT: register_read_data = frame_count;
       INDEX_FRAME_CYCLES: register_read_data = {cycles_worst, cycles_last};
       INDEX_DIV_TRIP: register_read_data = {24'd0, trip_max};
