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
   * - engine r02
     - ``ktp_engine``
     - clock tree and hold repair
     - +0.551 (estimate)
     - 0
     - +0.100 (estimate)
     - not routed
     - not routed
     - 754,514
     - `engine-r02-clock`_
   * - engine r03
     - ``ktp_engine``
     - GDS and views
     - +0.799
     - 0
     - +0.044 (scan shift), +0.106 (functional)
     - 0
     - 0
     - 754,942 (cells 453,642, 54.4%)
     - `engine-r03-route`_
   * - engine r04
     - ``ktp_engine``
     - whole sign-off, SIGNOFF PASS
     - +0.799
     - 0
     - +0.044 (scan shift), +0.106 (functional)
     - 0
     - 0
     - 754,942 (cells 453,642, 54.4%)
     - `engine-r04-signoff`_
   * - top r2
     - ``ktp_top``
     - GDS, first routed
     - +0.779
     - 0
     - +0.083
     - 62 tracks on 50 gcell edges, over the adjusted capacity only
     - 0
     - 6,656,612 with engines and macros
     - `top-clock-route`_
   * - top r3
     - ``ktp_top``
     - GDS and whole sign-off, SIGNOFF PASS
     - +0.491 flow, +0.812 sign-off
     - 0
     - +0.096 flow, +0.105 sign-off
     - 54 tracks on 48 gcell edges, over the adjusted capacity only
     - 0 router, 0 DRC, LVS clean
     - 6,660,042 with engines and macros
     - `top-clock-route`_, `top-signoff`_
   * - top r4
     - ``ktp_top``
     - rebuilt, GDS and whole sign-off, SIGNOFF PASS
     - +0.716 flow, +0.992 sign-off
     - 0
     - +0.097 flow, +0.098 sign-off
     - not recorded
     - 0 router, 0 DRC, LVS clean
     - 6,659,528 with engines and macros
     - `top-signoff`_
   * - clean-a
     - ``ktp_engine``
     - clean ``make signoff`` at 965fd6a, whole sign-off, SIGNOFF PASS
     - +0.799
     - 0
     - +0.106 (functional), +0.044 (scan shift)
     - 4 tracks on 4 gcell edges, over the adjusted capacity only
     - 0 router, 0 DRC, LVS clean
     - die 1,442,564 (cells 453,642, 54.4%)
     - `clean-a`_
   * - clean-a
     - ``ktp_top``
     - clean ``make signoff`` at 965fd6a, whole sign-off, SIGNOFF PASS, own checks pass
     - +0.992
     - 0
     - +0.098
     - 26 tracks on 26 gcell edges, over the adjusted capacity only
     - 0 router, 0 DRC, LVS clean
     - die 7,363,098 (own cells 689,681)
     - `clean-a`_
   * - clean-b
     - ``ktp_engine``
     - clean ``make signoff`` at cdcef8f, whole sign-off with faults, SIGNOFF PASS
     - +0.799
     - 0
     - +0.106 (functional), +0.044 (scan shift)
     - 4 tracks on 4 gcell edges, over the adjusted capacity only
     - 0 router, 0 DRC, LVS clean
     - die 1,442,564 (cells 453,642, 54.4%)
     - `clean-b`_
   * - clean-b
     - ``ktp_top``
     - clean ``make signoff`` at cdcef8f, whole sign-off with faults, SIGNOFF PASS, own checks pass
     - +0.911
     - 0
     - +0.086
     - 29 tracks on 28 gcell edges, over the adjusted capacity only
     - 0 router, 0 DRC, LVS clean
     - die 7,363,098 (own cells 691,234)
     - `clean-b`_
   * - release-1.0
     - ``ktp_engine``
     - clean ``make signoff`` at 01a4f0e with the record written, then ``--release``: SIGNOFF PASS in both
     - +0.799
     - 0
     - +0.106 (functional), +0.044 (scan shift)
     - 4 tracks on 4 gcell edges, over the adjusted capacity only
     - 0 router, 0 DRC, LVS clean
     - die 1,442,564 (cells 453,642, 54.4%)
     - `release-1.0`_
   * - release-1.0
     - ``ktp_top``
     - clean ``make signoff`` at 01a4f0e with the record written, then ``--release``: SIGNOFF PASS in both, own checks pass
     - +0.911
     - 0
     - +0.086
     - 29 tracks on 28 gcell edges, over the adjusted capacity only
     - 0 router, 0 DRC, LVS clean
     - die 7,363,098 (own cells 691,234)
     - `release-1.0`_
   * - release-1.1 (02041dc)
     - ``ktp_top_eco``
     - clean ``make signoff`` at 02041dc: release 1.0 levels SIGNOFF PASS, ``ktp_top_eco`` SIGNOFF FAIL on fanout (3 timer outputs at 9, at most 8)
     - +0.785
     - 0
     - +0.086
     - 5 gcell edges over the adjusted capacity by 5 tracks (ECO's incremental route)
     - 0 router, 0 DRC, LVS clean
     - die 7,363,098
     - `release-1.1`_
   * - release-1.1
     - ``ktp_engine``
     - clean ``make signoff`` at 7a1cde5 with the record written, then ``--release``: SIGNOFF PASS in both, figures equal to release-1.0
     - +0.799
     - 0
     - +0.106 (functional), +0.044 (scan shift)
     - 4 tracks on 4 gcell edges, over the adjusted capacity only
     - 0 router, 0 DRC, LVS clean
     - die 1,442,564 (cells 453,642, 54.4%)
     - `release-1.1`_
   * - release-1.1
     - ``ktp_top``
     - rebuilt release 1.0 in the same run: SIGNOFF PASS, figures equal to release-1.0
     - +0.911
     - 0
     - +0.086
     - 29 tracks on 28 gcell edges, over the adjusted capacity only
     - 0 router, 0 DRC, LVS clean
     - die 7,363,098 (own cells 691,234)
     - `release-1.1`_
   * - release-1.1
     - ``ktp_top_eco``
     - ECO on the rebuilt top in the same run: SIGNOFF PASS, frozen and goals pass, own checks pass
     - +0.785
     - 0
     - +0.086
     - 5 gcell edges over the adjusted capacity by 5 tracks (ECO's incremental route)
     - 0 router, 0 DRC, LVS clean
     - die 7,363,098 (own cells 692,364)
     - `release-1.1`_
   * - dev-2.0 (6462c35)
     - ``ktp_engine``
     - development build with 26 spare groups, whole sign-off: every check but the record (release 1.0's power recorded)
     - +0.832
     - 0
     - +0.063
     - not read
     - 0 router, 0 DRC, LVS clean
     - die 1,442,564
     - `release-2.0`_
   * - dev-2.0 (6462c35)
     - ``ktp_top``
     - top pitch 160 um (56 groups), to the finish stage only: setup lost on the divider's paths, pitch kept at 220 um
     - +0.062 (flow)
     - 0
     - +0.087 (flow)
     - not read
     - not checked
     - die 7,363,098
     - `release-2.0`_
   * - dev-2.0 (7ef7d71)
     - ``ktp_top_eco``
     - rehearsal on a development build: 10 spares used, 16 nets rerouted, no clock wire moved; whole sign-off passed every check but LVS, which had no engine run to read
     - +0.516 (ECO step)
     - 0
     - +0.098 (ECO step)
     - not read
     - 0 router, DRC passed
     - die 7,363,098
     - `release-2.0`_
   * - release-2.0
     - ``ktp_engine``
     - clean ``make signoff`` at 877bd07 with the record written, then ``--release``: SIGNOFF PASS in both, own checks pass
     - +1.059
     - 0
     - +0.105 (functional), +0.067 (scan shift)
     - 2 tracks on 2 gcell edges, over the adjusted capacity only
     - 0 router, 0 DRC, LVS clean
     - die 1,442,564 (cells 458,960, 54.8% with spares)
     - `release-2.0`_
   * - release-2.0
     - ``ktp_top``
     - clean ``make signoff`` at 877bd07 with the record written, then ``--release``: SIGNOFF PASS in both, own checks pass, equal to release 1.1's netlist
     - +1.178
     - 0
     - +0.104
     - 37 tracks on 33 gcell edges, over the adjusted capacity only
     - 0 router, 0 DRC, LVS clean
     - die 7,363,098 (own cells 702,436)
     - `release-2.0`_
   * - release-2.0
     - ``ktp_top_eco``
     - metal-only ECO rehearsal on the release build at 91d9401: SIGNOFF PASS, frozen with base layers and 7 of 7 goals, own checks pass; the attempt at af71166 failed the goal of no removed cell
     - +0.825
     - 0
     - +0.104
     - no overflow line printed by the incremental route
     - 0 router, 0 DRC, LVS clean
     - die 7,363,098; 0 cells added or removed, 40 nets rerouted
     - `release-2.0`_

   * - grade-130-gap
     - ``ktp_top`` (release 2.0) at 130 MHz
     - release 2.0's routed layouts timed flat under the grade's constraints, by path class: two classes fail (top logic 10 endpoints, engine logic 4)
     - -0.034 (flat)
     - not summed, 14 endpoints failing
     - +0.096 (flat)
     - release 2.0's
     - release 2.0's
     - die 7,363,098
     - `grade-130-gap`_
   * - grade-130-dev 1 to 5
     - ``ktp_engine_130``, ``ktp_top_130``
     - five development builds at 130 MHz: an outline rounding that moved one pin, the bench's period, reset ports rebuffered around their buffers, the top's repair margin; the last passed both whole sign-offs
     - +0.135 engine, +0.317 top (sign-off, attempt 5)
     - 0
     - +0.062 engine, +0.088 top (sign-off, attempt 5)
     - 59 tracks on 49 gcell edges at the top, over the adjusted capacity only
     - 0 router
     - die 7,363,098
     - `grade-130-dev`_
   * - release-2.1
     - ``ktp_engine``, ``ktp_top``
     - clean ``make signoff`` at 3926853 without ``--record``, so the record check compared with release-2.0's rows, then ``--release``: SIGNOFF PASS in both, layouts equal to release 2.0's to the bit
     - +1.059 engine, +1.178 top
     - 0
     - +0.067 engine (scan shift), +0.104 top
     - release 2.0's
     - 0 router, 0 DRC, LVS clean
     - release 2.0's
     - `release-2.1`_
   * - release-2.1
     - ``ktp_engine_130``
     - the same run with the grade's rows recorded, then ``--release``
     - +0.135
     - 0
     - +0.091 (functional), +0.062 (scan shift)
     - 1 track on 1 gcell edge, over the adjusted capacity only
     - 0 router, 0 DRC, LVS clean
     - die 1,442,564 (cells 466,268, 55.3% with spares)
     - `release-2.1`_
   * - release-2.1
     - ``ktp_top_130``
     - the same run with the grade's rows recorded, then ``--release``; equal to release 2.0's top and engine in function and pins
     - +0.317
     - 0
     - +0.088
     - 59 tracks on 49 gcell edges, over the adjusted capacity only
     - 0 router, 0 DRC, LVS clean
     - die 7,363,098 (own cells 705,237)
     - `release-2.1`_
   * - flow-rc
     - ``ktp_top_130``
     - finish from the clock step with the fitted wire model and no setup margin, on release 2.1's placement and 130 MHz engine; ``signoff --only slack``
     - +0.339
     - 0
     - +0.104
     - not read
     - 0 router (DRC and LVS not run)
     - 6,669,190 (6,675,085 in release 2.1)
     - `flow-rc`_
   * - flow-rc
     - ``ktp_engine``
     - finish from the clock step with the fitted wire model, on release 2.1's placement; ``signoff --only slack``
     - +0.831
     - 0
     - +0.077
     - not read
     - 0 router (DRC and LVS not run)
     - 770,755 (760,260 in release 2.1)
     - `flow-rc`_
   * - power-2.1
     - ``ktp_engine``, ``ktp_top``
     - power only, on release 2.1's build: frame and idle windows, 4 runs
     - not run
     - not run
     - not run
     - not run
     - not run
     - release 2.1's
     - `power-2.1`_
   * - power-2.1
     - ``ktp_engine_130``, ``ktp_top_130``
     - power only, on release 2.1's build: frame and idle windows, 4 runs
     - not run
     - not run
     - not run
     - not run
     - not run
     - release 2.1's
     - `power-2.1`_
   * - dev-3.0
     - ``ktp_engine_130``, ``ktp_top_130``
     - development builds of the clock gates; whole sign-off runs started together, window power runs at 130 MHz
     - +0.175 / +0.226
     - 0
     - +0.097 / +0.103
     - not read
     - not judged in full (ordering errors at the top)
     - 440,632 / 665,593 cell area
     - `dev-3.0`_
   * - release-3.0 attempt 1
     - ``ktp_engine``, ``ktp_top``
     - clean ``make signoff`` at 469644d, stopped after the 115 MHz top: engine SIGNOFF PASS (and under ``--release``), top SIGNOFF FAIL on ``faults``, whose clean run of ``check-insertion`` failed on the 0.03 ns offset share
     - +0.885 / +0.885
     - 0
     - +0.040 / +0.109
     - 6 / 88 tracks, over the adjusted capacity only
     - 0 router, 0 DRC, LVS clean
     - the same layouts as release-3.0
     - `release-3.0`_
   * - release-3.0
     - ``ktp_engine``, ``ktp_top``
     - clean ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` at 1c51e8c, then ``--release``: SIGNOFF PASS in both, rows recorded; window power runs
     - +0.885 engine, +0.885 top
     - 0
     - +0.040 engine (scan shift), +0.109 top
     - 6 tracks on 6 gcell edges / 88 on 69, over the adjusted capacity only
     - 0 router, 0 DRC, LVS clean
     - die 1,442,564 (cells 437,000, 53.2%) / 7,363,098 (own cells 659,603)
     - `release-3.0`_
   * - release-3.0
     - ``ktp_engine_130``, ``ktp_top_130``
     - the same run, the grade's layouts built beside it in the same clone, then ``--release``: SIGNOFF PASS in both, rows recorded; window power runs
     - +0.175 / +0.227
     - 0
     - +0.097 / +0.103
     - 1 track on 1 gcell edge / 75 on 47, over the adjusted capacity only
     - 0 router, 0 DRC, LVS clean
     - cells 440,632 (53.5%) / 665,593
     - `release-3.0`_
   * - release-3.0
     - ``ktp_top_eco``
     - ``make rehearsal SIGNOFF_FLAGS=--record`` on 3.0's 115 MHz top, then ``--release``: SIGNOFF PASS in both; 10 gates and one register on 11 spares, nothing added, removed, resized or moved
     - +0.884
     - 0
     - +0.109
     - not read (incremental route)
     - 0 router, 0 DRC, LVS clean
     - the released top's
     - `release-3.0`_
   * - power-3.0
     - all four levels
     - power only, on release 3.0's build: frame and idle windows, 8 runs, and the tables by group
     - not run
     - not run
     - not run
     - not run
     - not run
     - release 3.0's
     - `power-3.0`_
   * - offset-3.1
     - ``ktp_top``
     - GDS and views with the new engine balance, ``check-insertion``, ``check-paths`` and ``signoff run --only timing`` (8 of 8 passed)
     - +0.865
     - 0
     - +0.107
     - 78 tracks on 58 gcell edges, over the adjusted capacity only
     - 0 router, DRC and LVS not run
     - design area 6,628,642 (release 3.0: 6,629,451), the flow's figure
     - `offset-3.1`_
   * - offset-3.1
     - ``ktp_top_130``
     - the same clock step, which left the top byte for byte as release 3.0's; ``check-insertion`` and ``check-paths``
     - release 3.0's
     - release 3.0's
     - release 3.0's
     - release 3.0's
     - release 3.0's
     - release 3.0's
     - `offset-3.1`_
   * - rehearsal-130
     - ``ktp_engine_130``
     - the grade's engine rebuilt at b487254 and signed off whole for the top's levels check: SIGNOFF PASS, 31 passed
     - +0.175
     - 0
     - +0.097
     - not read
     - 0 router, 0 DRC, LVS clean
     - cells 440,632
     - `rehearsal-130`_
   * - rehearsal-130
     - ``ktp_top_130_eco``
     - ``make rehearsal GRADE=130 SIGNOFF_FLAGS=--record`` on the grade's top, third attempt: SIGNOFF PASS, 31 passed, own checks passed; 9 gates and one register on 10 spares and one repair buffer, nothing added, removed, resized or moved
     - +0.226
     - 0
     - +0.103
     - not read (incremental route)
     - 0 router, 0 DRC, LVS clean
     - the grade's top's
     - `rehearsal-130`_
   * - loads-3.0
     - both levels, both grades
     - the load monitor on release 3.0's clock gate enables: ``make power-loads`` at both grades; no power run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `loads-3.0`_
   * - release-3.1 attempt 1
     - ``ktp_engine``
     - clean ``make signoff`` at b7777f5, stopped after the engine's sign-off: SIGNOFF FAIL on ``faults``, whose clean run of ``check-floorplan`` did not follow the engine chains through the top's segments
     - +0.885
     - 0
     - +0.040
     - not read
     - 0 router, 0 DRC, LVS clean
     - release 3.0's engine
     - `release-3.1`_
   * - release-3.1
     - ``ktp_engine``, ``ktp_top``
     - clean ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` at 236a6d7, then ``--release``: SIGNOFF PASS in both, rows recorded; window power runs
     - +0.885 engine, +1.104 top
     - 0
     - +0.040 engine (scan shift), +0.107 top
     - not read
     - 0 router, 0 DRC, LVS clean
     - release 3.0's engine / 7,363,098 (own cells 666,273)
     - `release-3.1`_
   * - release-3.1
     - ``ktp_engine_130``, ``ktp_top_130``
     - the same run, then ``--release``: SIGNOFF PASS in both, rows recorded; window power runs
     - +0.175 / +0.241
     - 0
     - +0.097 / +0.090
     - not read
     - 0 router, 0 DRC, LVS clean
     - release 3.0's engine / own cells 659,567
     - `release-3.1`_
   * - release-3.1
     - ``ktp_top_eco``
     - ``make rehearsal SIGNOFF_FLAGS=--record`` on 3.1's 115 MHz top, then ``--release``: SIGNOFF PASS in both; 10 gates and one register on 11 spares, nothing added, removed, resized or moved
     - +1.103
     - 0
     - +0.107
     - not read (incremental route)
     - 0 router, 0 DRC, LVS clean
     - the released top's
     - `release-3.1`_
   * - release-3.1
     - ``ktp_top_130_eco``
     - ``make rehearsal GRADE=130 SIGNOFF_FLAGS=--record`` on 3.1's grade top: SIGNOFF PASS, own ``check-insertion`` failed on the offset share (-0.030 ns, outside 0.03 ns by under 1 ps); ``--release``: SIGNOFF PASS
     - +0.241
     - 0
     - +0.090
     - not read (incremental route)
     - 0 router, 0 DRC, LVS clean
     - the released top's
     - `release-3.1`_
   * - insertion-3.1
     - ``ktp_top``
     - ``make check-insertion`` at 3450620 on release 3.1's layout, rebuilt byte for byte: passed, every flat figure timed; failed on constraints that time nothing
     - +0.831 (flat)
     - not read
     - +0.086 (flat)
     - not read
     - not run
     - the released top's
     - `insertion-3.1`_
   * - insertion-3.1
     - ``ktp_top_130``
     - ``make check-insertion GRADE=130`` at 3450620 on release 3.1's grade layout, rebuilt byte for byte: passed, every flat figure timed
     - +0.003 (flat)
     - not read
     - +0.069 (flat)
     - not read
     - not run
     - the released top's
     - `insertion-3.1`_
   * - accuracy-3.1
     - reference model (the engines' arithmetic)
     - ``tests/cases/accuracy.py``: 512 tracks over 150 frames against a textbook filter in double precision; largest differences 4.3e-4 (states) and 3.9e-3 (d), as an FP32 evaluation of the textbook filter shows
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - `accuracy-3.1`_

.. _r01-place: r01-place.rst
.. _engine-r02-clock: engine-r02-clock.rst
.. _engine-r03-route: engine-r03-route.rst
.. _engine-r04-signoff: engine-r04-signoff.rst
.. _top-clock-route: top-clock-route.rst
.. _top-signoff: top-signoff.rst
.. _clean-a: clean-a.rst
.. _clean-b: clean-b.rst
.. _release-1.0: release-1.0.rst
.. _release-1.1: release-1.1.rst
.. _release-2.0: release-2.0.rst
.. _grade-130-gap: grade-130-gap.rst
.. _grade-130-dev: grade-130-dev.rst
.. _release-2.1: release-2.1.rst
.. _flow-rc: flow-rc.rst
.. _power-2.1: power-2.1.rst
.. _dev-3.0: dev-3.0.rst
.. _release-3.0: release-3.0.rst
.. _power-3.0: power-3.0.rst
.. _offset-3.1: offset-3.1.rst
.. _rehearsal-130: rehearsal-130.rst
.. _loads-3.0: loads-3.0.rst
.. _release-3.1: release-3.1.rst
.. _insertion-3.1: insertion-3.1.rst
.. _accuracy-3.1: accuracy-3.1.rst
