top: clock trees, routing and layout
====================================

These runs took ``ktp_top`` from its placed database through the clock trees, routing, fill and the merged GDS with ``make finish-top``, on the routed engine's views.
Every stage ran pinned to six cores with ``THREADS=6``.
The flat figures come from ``check-insertion`` and ``check-holdarea`` on the final netlists and parasitics of both levels.

Clock structure
---------------

``clk`` comes down the north channel on TopMetal1 to a root buffer at the strip centre, and two arms of about 400 um reach taps at x = 1,265 and 2,065 um, midway between the clock pins of the engines above and below.
Each tap drives one buffer for its two engine pins and one for the leaf tree of its half of the strip, which the tree builder builds on that net alone.
The flow then adds delay buffers, one at a time, ahead of the early side until each engine pin's arrival plus the engine's own latency (read from its timing view at the pin's slew) meets the mean arrival at the top's flops, and sizes the engine drivers for the rest.
``pclk`` has one buffer at the foot of the channel and a tree of 15 buffers over the APB slave.

Cause and fix
-------------

The first clock run used the engine's placed views, whose ``clk`` pin carries all the engine's clock pins (9.49 pF) and no latency.
The engine pins then arrived 4.8 ns after the top's flops, and balancing stacked 80 delay buffers on the leaves.
We judged nothing on those views. The balancing now stops before the top's flops pass 4.5 ns at the slow corner, and the next runs waited for the routed engine.

On the routed views the first partial sign-off found three faults:

- 274 ports met logic with no buffer (``electrical:port_buffers``). The clock step now buffers every switching port first.
- six trunk nets had no parasitics. The trunk's cells and nets had the same names, and the timer read the extracted node ``clk_tap_west:8`` as a pin of the instance ``clk_tap_west``. The cells now end in ``_buffer``.
- the trunk ran 860 um down the channel on Metal5, against that layer's direction. Clock nets above the leaf trees are now held to Metal5 and TopMetal1, and ``clk`` now runs 1,105 um on TopMetal1 from its pin to the root.

Balancing on placement estimates left the engines 0.06 ns early at this step, but flat timing of the routed design read them 0.12 ns early at the slow corner, over the 0.1 ns share of the skew split.
Estimates now use the extraction rules, the engine drivers are sized after the delay buffers, and the engines are aimed 0.07 ns late at this step, since the maximum RC of the slow corner delays the long leaf trees more than the short engine branch.
Flat timing then read them within 0.02 ns at both corners.

Scan shift timing failed on the two resets, each of which also feeds a synchronizer in the other clock's domain.
The 10 ns tester budget alone exceeded the 8.695 ns bound between the clocks (presetn -4.39 ns, then rst_n -4.55 ns at the slow corner).
Both paths now carry the tester's budget plus one core period, with the reason in the shift constraints.

Lines from the reports::

   balance: round 2, west engines +0.002 ns from their aim
   balance: west engine driver sg13g2_buf_16, engines +0.002 ns from their aim
   slow top flops 6894 mean 1.802 spread 0.067
   fast top flops 6894 mean 0.709 spread 0.031
   [INFO GRT-9010] 48 gcell edges exceed the adjusted capacity by 54 tracks; all have free tracks.
   antennas: 0 nets
   slow      23544      1.989      0.163       0.135
   fast      23544      0.795      0.069       0.052
   PASS: hold cells under 8 % of the standard-cell area (ktp_engine 1.20 %, ktp_top 0.82 %)

Figures
-------

Slack is from the flow's own reports at the final stage, with the extracted parasitics scaled to each corner. Skew, insertion and offsets are flat, across both levels, from late arrivals with the 5% derate.

.. list-table::
   :header-rows: 1

   * - figure
     - first routed run
     - last run
   * - WNS / TNS, slow
     - +0.779 / 0 ns
     - +0.491 / 0 ns
   * - hold WNS, fast
     - +0.083 ns
     - +0.096 ns
   * - hold WNS, slow (flat)
     - not measured
     - +0.282 ns
   * - global route overflow
     - 62 tracks on 50 gcell edges, over the adjusted capacity only
     - 54 tracks on 48 gcell edges, over the adjusted capacity only
   * - router violations
     - 0
     - 0
   * - antenna violations
     - 0
     - 0
   * - design area, engines and macros included
     - 6,656,612 um2
     - 6,660,042 um2
   * - flat skew, slow / fast
     - 0.185 / 0.067 ns
     - 0.163 / 0.069 ns
   * - flat insertion, slow / fast
     - 1.965 / 0.794 ns
     - 1.989 / 0.795 ns
   * - engine-to-top offset, slow / fast
     - not measured (-0.117 ns in the run after)
     - -0.020 to -0.004 / -0.003 to +0.004 ns
   * - hold cells, share of the top's cell area
     - 0.96%
     - 0.82%
   * - port buffers
     - none
     - 141 inputs, 362 outputs
   * - trunk in the north channel
     - Metal5
     - TopMetal1

The slack fell with the port buffers and a new placement of the divider, whose recurrence (``u_divsqrt.op_sqrt`` to ``u_divsqrt.remainder``) is the worst path in both runs.
The engine views changed between the runs, so the top was rebuilt from synthesis each time.

Antennas across the engine edge
-------------------------------

Sign-off reads the engine by its abstract, which has no antenna areas, so it cannot see the nets that cross the engine edge.
We ran the kit's antenna deck on the merged GDS in the stricter form that counts no diode which only a higher metal joins.
It reported no marker in 16 minutes, with the 1,726 diodes that the route step places beside the engine inputs and the gates that the engines drive.

Not checked here
----------------

The SRAM clock pins of the top land between 0.017 ns early and 0.001 ns late against the top's mean, so the ``A_CLK`` of the measurement buffer is not quite inside the 0.1 ns early window at the fast corner.
The density rules of the kit's DRC deck were not run, and no metal fill is drawn.
