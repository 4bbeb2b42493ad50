r01: first placement of both levels
===================================

Both levels were synthesized from the full RTL (``THREADS`` = 8), floorplanned, scan-swapped, stitched and placed with ``make place``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ktp_engine``
     - ``ktp_top``
   * - cells after synthesis
     - 21,362 (4,158 registers)
     - 30,534 (6,981 registers), engines not counted
   * - plan's estimate
     - 17,000
     - 11,000
   * - placed instances
     - 24,035
     - 34,568
   * - outline (um)
     - 1,649.76 x 876.96
     - 3,339.36 x 2,218.86 (1.50:1)
   * - WNS / TNS, slow
     - +0.978 / 0
     - +0.631 / 0
   * - hold WNS, fast, before the tree
     - -0.190
     - -0.269

Cause and decision
------------------

The engine came out at 21,362 cells against the plan's 17,000, so ``THREADS`` stays at 8 and the planned size is corrected to the measured one.
At 52% utilization the plan's 1,520 um width gave an engine 949 um tall, and the die would have been 3,080 x 2,290 um (1.34:1).
The engine was widened to 1,649.76 um (a multiple of the 0.48 um site, so that the mirrored copies stay on the top's tracks), which brings the die back to 1.50:1 with the measured strip height of 464.94 um.

The top's own logic is 30,534 cells against 11,000 planned. Of these, 11,424 are the sixteen boundary receivers that the channel rule needs (an input flop and a four-entry buffer each) and about 8,900 the divider.
The strip therefore grew from 390 um to 465 um.

The engine's worst paths run from the bank read data into the read-capture flops, then through the multiply-add's adder stage. The top's worst paths are the engines' scan outputs to the south pins in functional mode, then the divider's recurrence.

Lines from the reports::

   ktp_engine  utilization 0.530  slow_wns 0.978  slow_tns 0.000  fast_hold_wns -0.190
   ktp_top     utilization 0.899  slow_wns 0.631  slow_tns 0.000  fast_hold_wns -0.269

Not checked in this run: clock trees, routing, hold repair, and the flat timing across levels.
