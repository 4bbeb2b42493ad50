Rehearsal of a metal-only ECO on release 2.0's top, not a release change: the interface text of IRQ[1].

--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -413,7 +413,7 @@
      - ``IRQ``
      - RW1C
      - 0
-     - [0] frame done, set when the last engine finishes a frame
+     - [0] frame done, set when the last engine finishes a frame, [1] frame missed, set when a frame finishes while frame done is still set
    * - 0x014
      - ``FRAME_COUNT``
      - RO
@@ -442,6 +442,9 @@
 
 ``apb_irq`` is ``IRQ[0]`` and ``CTRL[1]``, from a flop in the ``pclk`` domain.
 
+A frame that finishes in the cycle of a write that clears frame done keeps frame done set and also sets frame missed, because the flag was still set in that cycle.
+Frame missed is cleared by writing 1 to ``IRQ[1]``, unless a frame finishes in the same cycle while frame done is set.
+
 The times of two frames can be recorded in the same cycle.
 This happens when an engine reports in frame N but not in N+1, ``obj_ready`` holds back N's last report, and every engine has finished N+1 before that report leaves.
 ``FRAME_CYCLES[15:0]`` then takes the time of N+1, the frame that started later, and ``FRAME_CYCLES[31:16]`` takes the larger of the two times if it exceeds the worst so far.
@@ -531,8 +534,8 @@
      - The counter is cleared first and the error is then counted, so the counter reads 1 and no error is lost.
      - ``ktp_apb_tb`` (errors in the cycle of the clearing write, first for one cleared and one kept counter and then for all three, with each cleared counter read back as 1). lost_trailer_duplicate clears the counters only while no error occurs.
    * - Clearing write to ``IRQ`` in the cycle a frame finishes
-     - The frame-done flag stays set, and ``FRAME_COUNT`` counts the frame.
-     - ``ktp_apb_tb`` (a frame finishing in the cycle of the clearing write, with ``IRQ``, ``apb_irq`` and ``FRAME_COUNT`` read afterwards). No top-level run aims at that cycle.
+     - The frame-done flag stays set, frame missed is set, and ``FRAME_COUNT`` counts the frame.
+     - ``ktp_apb_tb`` (a frame finishing in the cycle of the clearing write, with ``IRQ``, ``apb_irq`` and ``FRAME_COUNT`` read afterwards). reset_core sweeps a write of 1 and a write of 3 across the end of an empty frame, one cycle a trial, until one lands in that cycle.
    * - Frames N and N+1 recorded in one cycle by ``FRAME_CYCLES``, when an engine reports in N but not in N+1 and ``obj_ready`` holds back N's last report until N+1 has finished
      - ``FRAME_CYCLES[15:0]`` takes the time of N+1, which started later, and ``FRAME_CYCLES[31:16]`` the larger of the two times if it exceeds the worst so far. ``FRAME_COUNT`` counts both frames.
      - init_drop (two such pairs ahead of the case, frame N in a different buffer half in each, with both fields and ``FRAME_COUNT`` read after each pair) and ``ktp_apb_tb`` (both timers stopped in one cycle four times, with the later frame in either half, either frame the longer, and once neither time above the worst so far).
