offset-3.1: the engine-to-top offset at its cause
=================================================

At 115 MHz, release 3.0's flat timing read each engine's flops 0.060 to 0.072 ns before the top's at the slow corner, which the 3.0 split held only with an offset share of 0.08 ns.
This run finds the term that moves between the clock step and the extracted design, changes the top's clock step, and brings the split back to one set of shares for both grades.
The engines are release 3.0's, byte for byte.

What was run
------------

- ``make views finish-top THREADS=4`` and the same with ``GRADE=130``, each building its engine first, then ``make check-insertion check-paths THREADS=4`` at both grades, in this clone on the last commit of this change.
- ``make clock-terms`` at both grades, once on release 3.0's build (``TERMS_BUILD`` pointing at it) and once on this build. It times the flat design on four sources of the top's wires: the clock step's placement estimate (clock), the router's estimate of the routed design (route), the flow's extraction scaled per corner, which ``check-insertion`` reads (flow), and the sign-off's extraction (sign-off).
- ``signoff run signoff/ktp_top.toml --only timing -j 4 --out build/so_top_timing`` on the new 115 MHz top (SIGNOFF PARTIAL, 8 of 8 timing checks passed, 3 minutes). Its extraction is the sign-off column of the 115 MHz "after" figures. The engines' sign-off extraction is release 3.0's, because the engines are unchanged.

All figures are late arrivals from the ``clk`` port with the 5% derate, as the flat check reads them.

Cause
-----

The clock step balances the engine pins against the top's flops on its placement estimate.
Once routed, the top's leaf trees (leaf root input to the mean of its half's flops) read longer, while the engine branch (tap to engine pins) and the engine's own latency keep their delay.
Both branches start at the same tap, so the offset moves by the growth of the leaf trees.

.. list-table:: Release 3.0, 115 MHz, slow corner (ns)
   :header-rows: 1

   * - term
     - clock
     - route
     - flow
     - sign-off
   * - engine pins ``u_engine0`` to ``u_engine3``
     - 0.876 to 0.881
     - 0.845 to 0.847
     - 0.894 to 0.903
     - 0.842 to 0.852
   * - leaf root inputs, west / east
     - 0.905 / 0.804
     - 0.877 / 0.773
     - 0.922 / 0.824
     - 0.866 / 0.767
   * - tap to engine pins, west / east
     - 0.217 / 0.222
     - 0.217 / 0.220
     - 0.217 / 0.222
     - 0.220 / 0.225
   * - leaf root input to flop mean, west / east
     - 1.348 / 1.437
     - 1.345 / 1.427
     - 1.408 / 1.489
     - 1.386 / 1.464
   * - engine pin to engine flop mean
     - 1.354
     - 1.354
     - 1.355
     - 1.351
   * - top flop mean
     - 2.246
     - 2.209
     - 2.320
     - 2.240
   * - offset
     - -0.018 to -0.008
     - -0.011 to -0.008
     - -0.072 to -0.060
     - -0.048 to -0.035

The leaf trees grow by 0.060 / 0.052 ns in the flow's extraction and 0.038 / 0.027 ns in the sign-off's.
The router's estimate on the global routes, with the same fitted wire values, does not see it, so the growth comes with the extraction of the detailed routes.
At the fast corner the leaf trees grow by 0.008 / 0.003 ns, and the offset moves from -0.018 to -0.011 ns (clock) to -0.025 to -0.017 ns (flow).

At 130 MHz the same term moves by 0.062 / 0.073 ns (flow) and 0.033 / 0.051 ns (sign-off) at the slow corner.
The offsets there read +0.059 to +0.074 ns (clock), -0.003 to +0.003 ns (flow) and +0.012 to +0.023 ns (sign-off), and +0.007 to +0.019, -0.001 to +0.005 and +0.002 to +0.010 ns at the fast corner.

The 3.0 step aimed the engines 0.07 ns late to cover this, but two things kept the aim from holding at 115 MHz:

- It read midpoints of early and late arrival and took the engine's latency as the midpoint of the view's earliest and latest flop, 1.306 ns. It read the offset as +0.011 to +0.018 ns, where flat timing on the same estimate reads -0.018 to -0.008 ns. Most of the difference lies in the top's flop mean, which the step read 0.019 ns earlier than a session on the saved database does. We did not find why.
- Its only step was a 0.11 ns delay buffer, and it stopped 0.036 ns short of its aim.

Read from the 3.0 reports alone, the top's flops seemed to grow by 0.228 ns, the engine pins by 0.10 ns and the engine's latency by 0.048 ns. Those figures set the step's midpoints against flat late arrivals, where the 5% derate alone adds about 0.11 ns to a 2.2 ns arrival. Flat against flat, the top's flop mean grows by 0.074 ns and the engine pins by 0.018 to 0.022 ns, which is the tap's own growth.

Fix
---

The top's clock step (``flow/ktp_top/clock.tcl``, ``arrivals.tcl``) now reads what flat timing reads:

- Late arrivals at both corners, in place of midpoints at the slow corner.
- The engine's mean late flop arrival against its pin slew, read by ``flow/ktp_top/engine_latency.tcl`` from the engine's netlist and extraction, one session a corner. The view's lumped pin capacitance (0.11 pF) makes the top's driver read 0.010 ns slower at the slow corner than with the extraction behind the pin, and that much is taken off. On an intermediate build of this change the driver's output ``clk_engine_buffer_west/X`` read 0.818 ns in the step and 0.807 ns flat on the same estimate. At the fast corner the two agree within 0.004 ns at the driver and 0.001 ns at the engine's flops, so nothing is taken off there.
- The leaf latency scaled by the growth that the figures show, 3.5% at the slow corner and 0.5% at the fast one, in place of the fixed 0.07 ns aim.

After the delay buffers, a sizing pass tries every clock buffer size on each delay buffer and engine driver and keeps the one that lowers the worst engine offset or half difference over both corners.
At 115 MHz it took the worst from 0.059 to 0.007 ns on the step's reading.
At 130 MHz the estimate already puts the engines within half a delay buffer, so no delay buffer is added, and the balance stops at +0.015 to +0.026 ns on its reading at the slow corner. The 130 MHz top comes out byte for byte as release 3.0's.

We wrote no stage on the routed database. The step's prediction of the routed offset lands within 0.011 ns of flat timing at 115 MHz and within 0.029 ns at 130 MHz, where the leaf trees grow more (4.9%) than the step takes, and both results are inside the 0.03 ns share.

Lines from the reports::

   balance: worst 0.059 ns before sizing
   balance: worst 0.007 ns after sizing pass 1
   balance: slow, west engines +0.005 +0.006 ns from the top's flops, west half +0.003 ns
   balance: fast, east engines +0.007 +0.007 ns from the top's flops, east half -0.000 ns
   balance: 3 delay buffers, sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_16
   slow offset window -0.030 to +0.030 worst u_engine1 -0.004 within
   fast offset window -0.030 to +0.030 worst u_engine0 -0.001 within
   PASS: skew within 0.6 ns and insertion within 5.1 ns at slow, fast

Trial pass, on the balanced scan chains
---------------------------------------

The figures above were made on release 3.0's placement.
The balanced scan chains of release 3.1 change the top's placement, and on that placement the step's prediction missed by more: the first build of both changes together read the 115 MHz engines at -0.037 to -0.020 ns flat at the slow corner (west engines -0.037, east -0.021) where the step had predicted -0.006 to -0.003 ns.
The leaf trees' growth moves with the placement, so one fixed figure cannot hold it.

The top's clock step now runs twice from the same placement.
A trial pass (``build/ktp_top/trial``) runs the clock, route and finish steps as above, and the flat session of ``check-insertion`` times it with the offset window opened.
``scripts/clock/offset_correction.py`` takes, for each half's engines and each corner, the mean difference between the flat offset and the step's own prediction, and the real clock step adds it to its reading.
The leaf trees below the leaf roots are the same in both passes, because the tree is built from the same placement before the balance, so the difference carries over.

.. list-table:: First build of both changes, 115 MHz (ns)
   :header-rows: 1

   * - corner and half
     - trial: step's prediction
     - trial: flat
     - correction
     - final: flat
   * - slow, west
     - -0.006
     - -0.037
     - -0.031
     - -0.009
   * - slow, east
     - -0.003 to -0.005
     - -0.020 to -0.022
     - -0.017
     - -0.004 to -0.003
   * - fast, west
     - +0.003
     - -0.009
     - -0.012
     - +0.002
   * - fast, east
     - +0.004 to +0.006
     - -0.003 to -0.004
     - -0.008
     - -0.001 to +0.000

At 130 MHz the trial read -0.030 to -0.023 ns at the slow corner, and the correction (-0.014 west, -0.018 east) moved the step's reading to -0.027 to -0.023 ns.
The balance then has no step fine enough to act: the smallest is a delay buffer of about 0.05 to 0.11 ns or a smaller engine driver of about 0.12 ns, so the final pass came out as the trial, at -0.030 to -0.023 ns, at the edge of the 0.03 ns share (the check reads it as within).
The release run gives the final figures of both grades (runs/release-3.1.rst).

Before and after
----------------

"Before" is release 3.0's build and its checks, "after" is this build. Offsets are the lowest and highest of the four engines. At 130 MHz the top is unchanged, so its figures are release 3.0's in both columns, read again by this build's checks.

.. list-table::
   :header-rows: 1

   * - figure
     - source
     - 115 MHz before
     - 115 MHz after
     - 130 MHz
   * - offset, slow
     - ``check-insertion``
     - -0.072 to -0.060
     - -0.004 to -0.001
     - -0.003 to +0.003
   * - offset, fast
     - ``check-insertion``
     - -0.025 to -0.017
     - -0.002 to +0.001
     - -0.001 to +0.005
   * - offset, slow
     - ``clock-terms``, sign-off's extraction
     - -0.048 to -0.035
     - +0.015 to +0.018
     - +0.012 to +0.023
   * - offset, fast
     - ``clock-terms``, sign-off's extraction
     - -0.016 to -0.008
     - +0.005 to +0.009
     - +0.002 to +0.010
   * - offset, slow
     - ``clock-terms``, step's estimate
     - -0.018 to -0.008
     - +0.052 to +0.054
     - +0.059 to +0.074
   * - flat skew / insertion, slow
     - ``check-insertion``
     - 0.253 / 2.423
     - 0.249 / 2.361
     - 0.268 / 2.227
   * - flat skew / insertion, fast
     - ``check-insertion``
     - 0.126 / 1.026
     - 0.124 / 1.003
     - 0.116 / 0.932
   * - measurement buffer ``A_CLK`` early, slow
     - ``check-insertion``
     - 0.148
     - 0.153
     - 0.095
   * - flat setup, slow / hold, fast
     - ``check-insertion``
     - +0.410 / +0.069
     - +0.383 / +0.071
     - +0.095 / +0.073
   * - ``check-paths``
     - both modes and corners
     - PASS
     - PASS
     - PASS
   * - setup / hold / clock skew
     - sign-off timing of ``ktp_top``
     - +0.885 / +0.109 / 0.163
     - +0.865 / +0.107 / 0.167
     - not run again
   * - delay buffers on the trunk
     - clock step
     - three ``sg13g2_buf_2``
     - ``sg13g2_buf_16``, ``sg13g2_buf_8``, ``sg13g2_buf_16``
     - none

The skew split of the specification (section Skew) is now one set of shares for both grades: engine spread 0.15 ns, top spread 0.22 ns, offset 0.03 ns and SRAM pins 0.20 ns early. The Makefile's 115 MHz shares moved from 0.08 to 0.03 ns (offset) and from 0.18 to 0.20 ns (SRAM pins), and both grades pass with them.

Engines
-------

Nothing that the engines' make rules read has changed since 94c69b5 (``git diff`` of ``rtl/``, ``flow/ktp_engine/``, ``flow/common/``, the engine's constraints and ``designs/ktp_engine.json`` is empty). Their outputs in this build equal release 3.0's build:

.. list-table::
   :header-rows: 1

   * - file
     - ``ktp_engine``
     - ``ktp_engine_130``
   * - ``final.gds``
     - b39de96f00172eaa
     - 2497d86d1f2f7f5f
   * - ``final.v``
     - 12a9232cd3d95b27
     - 50a6111fd068cfe1
   * - ``views/ktp_engine.lef``
     - b76a5cbfbb0813aa
     - aecf59d6d855db42
   * - ``views/ktp_engine_slow.lib``
     - 34f57a45aa54be5a
     - 1b3a6f0475ae2192
   * - ``views/ktp_engine_typ.lib``
     - 706e15a9d70a6041
     - d2aeb3f02d2c8480
   * - ``views/ktp_engine_fast.lib``
     - a0e8162b31657dff
     - 3ea9b8c826fe4212

The digests are the first 16 hex digits of SHA-256, equal in both builds. The 130 MHz top's ``final.def``, ``final.v`` and ``final_slow.spef`` are also equal to release 3.0's. The new 115 MHz top's ``final.def`` is b61c5cd2a35298a9 both in the build that the sign-off timing and ``clock-terms`` read and in the rebuild from the last commit.

Not run, and weaknesses
-----------------------

- Only the timing group of the sign-off ran, on the 115 MHz top. No full sign-off, no ``make signoff`` and no ``--record`` run, so the recorded rows of ``ktp_top`` in runs/signoff.csv are still release 3.0's. The 130 MHz top is unchanged and was not signed off again.
- The ECO rehearsal (``ktp_top_eco``) starts from the 115 MHz top's final database, which has changed, and was not run.
- Of the own checks, ``check-insertion`` and ``check-paths`` ran at both grades, and ``check-holdarea``, ``check-port-view`` and ``check-spares`` at 115 MHz (all PASS, hold cells 1.34% of the top's cell area). The scan, four-state and floorplan checks did not run. Placement is unchanged, since the change starts at the clock step.
- The leaf growth of 3.5% and 0.5% and the 0.010 ns pin correction are read from these builds. A change to the leaf trees, the wire model or the extraction must measure them again with ``make clock-terms``.
- At 130 MHz the balance has no delay buffer to size and stops 0.026 ns late on its own reading. The larger growth there brings the flat offset to 0.003 ns, but that case is the tight point of the split. A trial that added delay buffers to get sizing steps there ended at 0.028 ns on the step's reading and was dropped.
- The placement estimate gives the fast corner the slow corner's wire capacitance (0.061 pF on ``clk_engine_west`` in both), which is why the step reads the fast corner's taps about 0.05 ns later than the extraction. The balance does not depend on it, because the tap is common to both branches.
- The README's results table and the release notes still give release 3.0's figures and split.
