--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -442,6 +442,11 @@
 
 ``apb_irq`` is ``IRQ[0]`` and ``CTRL[1]``, from a flop in the ``pclk`` domain.
 
+The times of two frames can be recorded in the same cycle.
+This happens when an engine reports in frame N but not in N+1, ``obj_ready`` holds back N's last report, and every engine has finished N+1 before that report leaves.
+``FRAME_CYCLES[15:0]`` then takes the time of N+1, the frame that started later, and ``FRAME_CYCLES[31:16]`` takes the larger of the two times if it exceeds the worst so far.
+``FRAME_COUNT`` counts both frames, because no two frames are finished by all four engines in the same cycle.
+
 Noise table, per class (words 7 to 15 are stored and read back but not used by the engines):
 
 .. list-table::
@@ -528,6 +533,9 @@
    * - Clearing write to ``IRQ`` in the cycle a frame finishes
      - The frame-done flag stays set, and ``FRAME_COUNT`` counts the frame.
      - ``ktp_apb_tb`` (a frame finishing in the cycle of the clearing write, with ``IRQ``, ``apb_irq`` and ``FRAME_COUNT`` read afterwards). No top-level run aims at that cycle.
+   * - Frames N and N+1 recorded in one cycle by ``FRAME_CYCLES``, when an engine reports in N but not in N+1 and ``obj_ready`` holds back N's last report until N+1 has finished
+     - ``FRAME_CYCLES[15:0]`` takes the time of N+1, which started later, and ``FRAME_CYCLES[31:16]`` the larger of the two times if it exceeds the worst so far. ``FRAME_COUNT`` counts both frames.
+     - init_drop (two such pairs ahead of the case, frame N in a different buffer half in each, with both fields and ``FRAME_COUNT`` read after each pair) and ``ktp_apb_tb`` (both timers stopped in one cycle four times, with the later frame in either half, either frame the longer, and once neither time above the worst so far).
    * - Core-side APB access while ``CORE_STATUS`` shows the core in reset
      - The access never reaches the core and ends with ``apb_pslverr`` high within 4 ``pclk`` cycles. ``ID`` and ``CORE_STATUS`` answer normally.
      - apb (a ``STATUS`` read and a table write inside a long core reset, with the word unchanged afterwards) and ``ktp_apb_tb``.
