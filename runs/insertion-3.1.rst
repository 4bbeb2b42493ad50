insertion-3.1: check-insertion with missing flat figures failing, on release 3.1's layouts
==========================================================================================

``check-insertion`` used to take a flat setup or hold figure that the timer did not return as a pass.
At commit 3450620 a missing figure fails the session like a negative one.
This run shows the check failing on an input that times nothing and passing on release 3.1's layouts of both grades.

What was run
------------

This machine held no build of release 3.1, so ``make check-insertion THREADS=4`` and ``make check-insertion GRADE=130 THREADS=4`` at f76a125 (whose flow, constraints and RTL are release 3.1's commit 236a6d7) built both grades from an empty ``build/``.
The rebuilt files equal release 3.1's (first 16 hex digits of SHA-256, as runs/release-3.1.rst gives them):

.. list-table::
   :header-rows: 1

   * - file
     - 115 MHz
     - 130 MHz
   * - top ``final.def``
     - fb09a03dfb3643d9
     - fde8089c6acb969c
   * - engine ``final.gds``
     - b39de96f00172eaa
     - 2497d86d1f2f7f5f
   * - engine ``final.v``
     - 12a9232cd3d95b27
     - 50a6111fd068cfe1

At 3450620 the check then ran again on those layouts, without remaking them (``-o`` on both levels' final netlists and parasitics, as the sign-off's planted faults call it):

- ``make check-insertion THREADS=4 CHECK_TOP_SDC=tests/paths/untimed.sdc CHECKS=build/checks_untimed`` at 115 MHz. The constraints file makes every path of the functional constraints false, so the clocks reach every sink and the timer finds no path for the flat figures.
- The same with the script of f76a125, for comparison (``CHECKS=build/checks_untimed_old``).
- ``make check-insertion THREADS=4`` and ``make check-insertion GRADE=130 THREADS=4``, with the committed constraints.
- ``scripts/xcheck/insertion_diff.py`` of 3450620 and of f76a125, with the untimed folder of the old script as both the released and the ECO'd top, whose timing files have no flat hold figure.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - untimed constraints, check of 3450620
     - fails, 2 of 5 steps: ``0 flat timing figures below zero and 65 without a path`` at each corner (the whole design's hold and all 64 crossing figures; one setup path is left). The scan shift sessions and the table pass.
   * - untimed constraints, check of f76a125
     - passes: the hold line and the 64 crossings are written empty
   * - 115 MHz, release 3.1's layout
     - passes, 5 of 5 steps; every figure timed
   * - 130 MHz, release 3.1's layout
     - passes, 5 of 5 steps; every figure timed
   * - comparison with the flat hold missing, script of 3450620
     - fails: ``build/checks_untimed_old/insertion/slow_timing.txt: no flat hold, functional figure``
   * - the same, script of f76a125
     - passes

Flat figures of the two passing runs (ns). The whole design's slow setup and fast hold, the offsets, skew and insertion are those that runs/release-3.1.rst gives; the other figures are not in that record:

.. list-table::
   :header-rows: 1

   * - figure
     - 115 MHz slow
     - 115 MHz fast
     - 130 MHz slow
     - 130 MHz fast
   * - setup, whole design
     - +0.831
     - +2.104
     - +0.003
     - +1.170
   * - hold, whole design
     - +0.263
     - +0.086
     - +0.217
     - +0.069
   * - worst of the 32 setup figures across engine edges
     - +4.835
     - +7.094
     - +3.769
     - +6.061
   * - worst of the 32 hold figures across engine edges
     - +0.614
     - +0.184
     - +0.569
     - +0.182
   * - worst engine-to-top offset (share 0.03)
     - -0.009
     - +0.002
     - -0.030
     - -0.014
   * - scan shift setup / hold, whole design
     - +3.622 / +0.263
     - +6.795 / +0.086
     - +3.499 / +0.217
     - +6.771 / +0.069

Skew and insertion: 0.170 and 2.616 ns (slow), 0.084 and 1.106 ns (fast) at 115 MHz; 0.309 and 2.260 ns, 0.143 and 0.957 ns at 130 MHz.

The trial pass of the top's clock step times its trial layout with the same script.
Because the script had changed, ``make check-spares THREADS=4`` (115 MHz) and ``make build/ktp_top_130/final.def GRADE=130 THREADS=4`` at 58f5359 remade the trial pass and the top's clock, route and finish steps of each grade, and the final DEFs came out equal to release 3.1's again (fb09a03dfb3643d9 and fde8089c6acb969c).
``check-spares``, which reads the design specification, passed at 115 MHz on both levels (672 spares each, worst distances 223.4 and 256.0 um).

Not run
-------

The other own checks and the sign-off were not run again on these layouts: nothing that they read changed, except the design specification, which only ``check-spares`` reads.
The ECO rehearsals were not rebuilt, so the mended comparison ran only on the files above, not in ``make final-checks-eco``.
