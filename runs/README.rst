Runs
====

One row per run that reached a stage. Slack is at the slow corner (1.08 V, 125 C) with 5% derate and 0.25 ns setup uncertainty, hold at the fast corner (1.32 V, -40 C). Before the clock tree both use ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - ``ktp_engine``
     - placement
     - +0.978
     - 0
     - -0.190 (no tree, no repair)
     - 0 (trial global route)
     - not routed
     - 737,803 (core 1,446,766, 53.0%)
     - `r01-place`_
   * - r01
     - ``ktp_top``
     - placement
     - +0.631
     - 0
     - -0.269 (no tree, no repair)
     - 5 tracks on 5 gcell edges (trial global route)
     - not routed
     - 6,660,130 with engines and macros (strip 56.2%)
     - `r01-place`_

.. _r01-place: r01-place.rst
