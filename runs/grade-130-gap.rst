grade-130-gap: release 2.0 timed at 130 MHz
===========================================

Before any layout of the 130 MHz grade we timed release 2.0's routed layouts flat across both levels, with their extracted parasitics, under the grade's constraints (``constraints/ktp_top_130_func.sdc``, the core period at 7.692 ns) at both corners.
The layouts were built by ``make views finish-top THREADS=4`` from commit 8da5b9a, the landed release 2.0, and rebuilt bit for bit at e31f779 (final DEF, netlists and Liberty views equal).
The timing is ``make check-paths`` (commit 8df6a8b) with the release 2.0 folders named as ``ENGINE`` and ``TOP``, once with the grade's constraints and once with the 115 MHz ones.
Every timed endpoint lands in exactly one path class, 51,117 for setup and 51,107 for hold in functional mode, and the 115 MHz run gives release 2.0's flat figures again (+0.969 ns setup at the slow corner, +0.096 ns hold at the fast corner).

Only setup at the slow corner comes near its limit. Hold does not depend on the period, and every class keeps its fast-corner setup well clear.

.. list-table::
   :header-rows: 1

   * - class
     - setup at 115 MHz
     - setup at 130 MHz
     - failing endpoints at 130 MHz
     - worst hold, fast
     - fix chosen for the grade
   * - bank read
     - +1.038 ns
     - +0.035 ns
     - 0
     - +2.194 ns
     - clock the banks earlier: no buffer ahead of the bank clock pins
   * - measurement buffer and noise table read
     - +1.208 ns
     - +0.205 ns
     - 0
     - +1.762 ns
     - none
   * - SRAM inputs
     - +5.393 ns
     - +4.390 ns
     - 0
     - +0.097 ns
     - none, the bank advance costs setup here and adds hold
   * - engine logic
     - +0.978 ns
     - -0.025 ns
     - 4
     - +0.096 ns
     - synthesis and repair of the engine to 7.692 ns
   * - engine to divider
     - +6.250 ns
     - +5.247 ns
     - 0
     - +0.171 ns
     - none
   * - divider to engine
     - +6.265 ns
     - +5.262 ns
     - 0
     - +0.302 ns
     - none
   * - engine to and from the strip
     - +1.176 ns
     - +0.775 ns
     - 0
     - +0.166 ns
     - none
   * - associator ports
     - +1.130 ns
     - +0.127 ns
     - 0
     - +0.100 ns
     - synthesis and repair of the top to 7.692 ns, the budget stands at 5.6 ns
   * - object-list ports
     - +2.030 ns
     - +1.027 ns
     - 0
     - +0.105 ns
     - none
   * - APB ports
     - +6.328 ns
     - +6.328 ns
     - 0
     - +0.213 ns
     - none, on ``pclk``
   * - top logic
     - +0.969 ns
     - -0.034 ns
     - 10
     - +0.105 ns
     - synthesis and repair of the top to 7.692 ns
   * - scan shift
     - +3.341 ns
     - +3.341 ns
     - 0
     - +0.096 ns
     - none, at 20 MHz in both grades

The worst paths at 130 MHz, from the check's table::

   engine logic  -0.025  u_engine2/u_fma.total_2[75]$_DFF_P_/Q -> u_engine2/u_fma.leading_zeros_3[0]$_DFF_P_/D
   top logic     -0.034  u_divsqrt.op_sqrt$_DFFE_PP_/Q -> u_divsqrt.remainder[2]$_DFFE_PP_/D
   bank read     +0.035  u_engine1/u_bank0.u_macro/A_DOUT[29] -> u_engine1/u_bank0.read_data[29]$_DFF_P_/D
   associator    +0.127  u_dist.meas_ready_q$_DFF_PP0_/Q -> asc_meas_ready
   buffer read   +0.205  u_dist.u_buffer.u_macro/A_DOUT[21] -> u_dist.u_buffer.read_data[21]$_DFF_P_/D

The two misses are logic that release 2.0 synthesized and repaired to 8.695 ns: the multiply-add's normalization count and the divider's square-root remainder.
Both are whole-cycle register-to-register paths with no floorplan cause, so the grade keeps release 2.0's floorplan and synthesizes and repairs to its own period.
The bank read path is the one that the period alone can't mend, since 6.93 ns of it is the macro (design specification, section 130 MHz grade).
The associator's budget is in nanoseconds and stands, so its inside share shrinks from 2.845 to 1.842 ns, of which the port register and buffer use about 0.65 ns.

Notes:

- An endpoint counts in the class of its worst path at that corner, so a path hidden behind a worse one of another class at the same endpoint does not show.
- The scan shift row uses the shift constraints, which are the same for both grades.
