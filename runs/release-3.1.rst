release-3.1: the release run
============================

Release 3.1 rebuilds both tops from release 3.0's RTL and engines into the same die, outline and pins.
The core scan chains are balanced across the levels, the engine-to-top clock offset is closed at its cause in the top's clock step, the top's gate-enabled outputs have a bench of their own, and the ECO rehearsal runs at both grades.

What was run
------------

We cloned commit 236a6d7 into a fresh folder, linked ``build/`` to an empty folder and ran ``make signoff THREADS=4 SIGNOFF_FLAGS=--record``.
It built every level itself in sequence, the 130 MHz layouts included, with nothing built beside it in the same clone.
It started at 00:21 and ended at 02:16 UTC (1 hour 54 minutes) with ``10 passed, 0 failed``.
A first attempt at b7777f5 was stopped 25 minutes in, after its engine failed the faults check (section A first attempt).

Beside it, on the same build, we ran:

- ``signoff run signoff/LEVEL.toml --release -j 4 --out build/signoff/release_LEVEL`` for each of the four levels once that level's rows were recorded,
- ``make rehearsal THREADS=4 SIGNOFF_FLAGS=--record`` once the 115 MHz top had passed, and ``make rehearsal GRADE=130 THREADS=4 SIGNOFF_FLAGS=--record`` once the grade's top had passed, then ``--release`` runs of ``ktp_top_eco`` and ``ktp_top_130_eco``,
- the window runs of the power check (``make power-windows``, with ``GRADE=130`` for the grade), ``make power-loads`` and ``make power-breakdown``,
- ``make check-pins`` against release 3.0's views and ``make compare-release`` against release 3.0's top netlists at both grades,
- ``make antenna-strict`` on both tops' merged GDS of this build, run from the project's checkout at 31f8f17 with ``TOP`` naming this build's folders.

The rehearsals read the Makefile of commit 31f8f17, which was checked out over the clone's Makefile while the grade's engine was being signed off; a first start of the 115 MHz rehearsal, which ran the new Makefile by ``make -f`` but whose sub-makes still read the old one, stopped at the ECO's finish step and was ended.
Its only change from 236a6d7 links the engine's latency tables into the ECO's folder, without which the ECO's finish step stopped at its arrival report (section A first attempt).
The 130 MHz steps of ``make signoff`` that came after that point read the same Makefile, whose other rules are those of 236a6d7.
The pictures in doc/images were drawn by ``make images`` (both grades) on a development build of the same flow, whose tops' final DEFs equal this run's (SHA-256 fb09a03dfb3643d9 at 115 MHz and fde8089c6acb969c at 130 MHz), and by ``make images-eco`` (both grades) on this run's rehearsals.
Release 3.0's views and netlists are those of its release build at 1c51e8c, whose build inputs are those of 94c69b5.
The commits after 236a6d7 change the ECO folder rule and documents only.

Verdicts::

   SIGNOFF PASS ktp_engine: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS ktp_top: 31 passed; not applicable: frozen, rebuilt, record
   SIGNOFF PASS ktp_engine_130: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS ktp_top_130: 31 passed; not applicable: frozen, rebuilt, record
   10 passed, 0 failed                             (make signoff, 1 h 54 min)

   --release:
   SIGNOFF PASS ktp_engine: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS ktp_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS ktp_engine_130: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS ktp_top_130: 32 passed; not applicable: frozen, rebuilt

   rehearsals:
   SIGNOFF PASS ktp_top_eco: 31 passed; not applicable: rebuilt, faults, record
   3 passed, 0 failed                              (make rehearsal)
   --release:
   SIGNOFF PASS ktp_top_eco: 32 passed; not applicable: rebuilt, faults

   SIGNOFF PASS ktp_top_130_eco: 31 passed; not applicable: rebuilt, faults, record
   2 passed, 1 failed                              (make rehearsal GRADE=130: final-checks-eco failed)
   --release:
   SIGNOFF PASS ktp_top_130_eco: 32 passed; not applicable: rebuilt, faults

Every level's record check wrote its rows (runs/signoff.csv) in the recording run, and each ``--release`` run compared with them.
The engines' rows equal release 3.0's, since their layouts and reports are the same.
The planted faults were all caught: 1 of 1 at each engine, 10 of 10 at the 115 MHz top and 11 of 11 at the grade's top, the two new gate-enable faults among them.
Mutants of the default draw, with the two extra benches counted: 30 of 30 at both engines, 28 of 30 at the 115 MHz top and 27 of 30 at the 130 MHz top (bar 26), every control mutant caught at every level.
CI (``.ci/run`` with an empty ``HOME``) ended ``11 passed, 0 failed`` in a fresh clone of 236a6d7 and again in one of 6038676, whose code is the release's with the ECO folder rule of 31f8f17; it runs the two extra benches besides the steps of release 3.0.

A first attempt
---------------

A first attempt from a fresh clone of commit b7777f5 was stopped after its engine's sign-off, which failed ``faults``.
The clean run of the engine's planted fault ``bank_mirrored`` calls ``check-floorplan``, which also checks the top's placed DEF when it exists, and that check still expected each engine's ``scan_out`` pin on its port.
It counted 3,831 of 7,015 scan flops on chains and found no chain through an engine.
Commit 236a6d7 lets the check follow each engine chain through the top's segment to its port and count the segment flops.
The same rehearsal on a development build then stopped at the ECO's finish step, because the top's finish now reads the engine's latency tables from the top's folder, which is the ECO's folder in the ECO's tree; commit 31f8f17 links them there.

Engines
-------

Nothing that the engines' make rules read has changed since 94c69b5, and each engine's outputs equal release 3.0's build (first 16 hex digits of SHA-256):

.. list-table::
   :header-rows: 1

   * - file
     - ``ktp_engine``, 3.0 and 3.1
     - ``ktp_engine_130``, 3.0 and 3.1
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

So the engines' sign-off is release 3.0's, and their whole runs and ``--release`` runs here pass with the same figures.

Scan chains
-----------

Traced by ``check-scan`` in the final netlists of both grades:

.. list-table::
   :header-rows: 1

   * - chains
     - release 3.0
     - release 3.1
   * - 0 to 15 (``clk``)
     - 1,048 to 1,050, each an engine chain from port to port
     - 1,248 each: the engine chain, then 198 to 200 top flops behind the engine's ``scan_out`` pin
   * - 16 to 18 (``clk``)
     - 2,308 to 2,309
     - 1,247, 1,247 and 1,248
   * - 19 (``pclk``)
     - 89
     - 89
   * - longest core chain against the mean of 19
     - +85.0%
     - +0.0% (1,248 against 1,247.9)
   * - shift time per pattern at 20 MHz
     - 115.5 us
     - 62.4 us

Every chain shifts intact at both grades, and the planted cut chain and stuck scan enable are still caught.
The integration notes carried 2.x counts for 3.0 (1,038 to 1,041 and 2,298); the figures above are traced in 3.0's final netlists.

Scan crossings
--------------

A chain leaving an engine launches in the engine's tree and captures in the top's.
Flat in scan shift, with the engine's own arrival (``check-paths``, class "scan chains from an engine into the top"):

.. list-table::
   :header-rows: 1

   * - grade
     - setup, slow (ns)
     - hold, slow (ns)
     - hold, fast (ns)
   * - 115 MHz
     - +47.617
     - +0.848
     - +0.244
   * - 130 MHz
     - +47.713
     - +0.827
     - +0.232

The hold margin is the engine's clock-to-scan-output path less the top's clock lead, and with the offset within 0.03 ns it stays above 0.2 ns at the fast corner.
So no lockup latch was added, and the equivalence settings set nothing aside for one.

Engine-to-top offset
--------------------

The cause and the step's change are in runs/offset-3.1.rst: the top's leaf trees grow from the clock step's estimate to the extraction while the engine branch does not, and the step read midpoints and the view's earliest and latest flop.
The step now reads late arrivals, the engine's own mean latency, and a trial pass of the clock, route and finish steps timed flat.

.. list-table:: ``check-insertion``, flat, the four engines (ns)
   :header-rows: 1

   * - figure
     - 3.0, 115 MHz
     - 3.1, 115 MHz
     - 3.0, 130 MHz
     - 3.1, 130 MHz
   * - offset, slow
     - -0.072 to -0.060
     - -0.009 to -0.003
     - -0.003 to +0.003
     - -0.030 to -0.023
   * - offset, fast
     - -0.025 to -0.017
     - -0.001 to +0.002
     - -0.001 to +0.005
     - -0.014 to -0.008
   * - flat skew, slow / fast
     - 0.253 / 0.126
     - 0.170 / 0.084
     - 0.268 / 0.116
     - 0.309 / 0.143
   * - insertion, slow / fast
     - 2.423 / 1.026
     - 2.616 / 1.106
     - 2.227 / 0.932
     - 2.260 / 0.957
   * - SRAM pins early, worst, slow / fast
     - 0.148 / 0.072
     - 0.068 / 0.043
     - 0.184 / 0.075
     - 0.184 / 0.075

At 115 MHz the step added nine delay buffers ahead of the leaf roots and engine drivers, which raised the insertion by 0.19 ns, inside the 5.1 ns limit.
At 130 MHz the balance has no step fine enough to act on what the trial showed, so the grade's offset stays at the edge of its share.

Power
-----

By the sign-off's own power check on the locked bench's workload, over the frame and idle windows (``make power-windows``); the engines' window figures equal release 3.0's.
The block's figure of a window is the top's own cells plus four engines of the same window.

.. list-table:: (mW)
   :header-rows: 1

   * - figure
     - 3.0, 115 MHz
     - 3.1, 115 MHz
     - 3.0, 130 MHz
     - 3.1, 130 MHz
   * - engine, frame window
     - 16.720
     - 16.720
     - 19.233
     - 19.233
   * - the top's own cells, frame window
     - 7.382
     - 8.346
     - 8.125
     - 8.333
   * - the top's own cells, idle window
     - 5.355
     - 6.326
     - 5.848
     - 6.047
   * - the top's own cells, whole run
     - 6.922
     - 7.888
     - 7.568
     - 7.773
   * - block, frame window
     - 74.261
     - 75.226
     - 85.057
     - 85.264
   * - block, idle window
     - 13.363
     - 14.333
     - 15.468
     - 15.666
   * - block, whole run
     - 59.967
     - 60.933
     - 67.547
     - 67.752

Every 3.0 target still holds: the top's own cells in the frame window are 80.5% and 82.8% below release 2.1's (42.747 and 48.436 mW, target 40%), and the block idles at 14.33 and 15.67 mW against bars of 40.41 and 49.36 mW.
The top's own cells draw about 1 mW more than in 3.0 at 115 MHz. The breakdown puts it in the clock buffers from ``clk`` (243 cells and 3.825 mW, against 203 and 2.858 mW in 3.0): the clock step now adds nine delay buffers ahead of the leaf roots and engine drivers, where 3.0 added three, and the tree grew with them.
``make power-breakdown`` gives the tables by group at both grades with the load monitor on release 3.0's gate enables (runs/power-3.1.rst).

Rehearsals
----------

Both rehearsals map the patches of eco/ onto the new tops' spare cells, with no cell added, removed, resized or moved, and both sign-off runs pass with ``[frozen]`` and their goals.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ktp_top_eco`` (115 MHz)
     - ``ktp_top_130_eco``
   * - spares used
     - 11: ten gates and one register of the patch
     - 11: nine gates and one register, and ``spare_24_buf0`` for a fanout repair of net ``_01182_``
   * - clock nets with moved wires
     - 0
     - 5 leaf nets (``clknet_leaf_*``)
   * - engine clock ports and SRAM clock pins moved by more than 1 ps
     - none
     - none
   * - register clock pins moved, slow
     - none by more than 1 ps
     - 1,563 of 23,728, at most 2.8 ps
   * - setup / hold, sign-off (ns)
     - +1.103 / +0.107
     - +0.241 / +0.090
   * - own checks
     - pass
     - ``check-insertion`` fails, every other check passes

At 130 MHz the router moved five leaf nets of the top's clock tree, and the top's flop mean moved 1 ps later at the slow corner.
The grade's offset was already at the edge of its share, so ``u_engine0`` reads -0.030 ns there as before but now just outside 0.03 ns, and ``check-insertion`` fails::

   engine-to-top offset of u_engine0 is -0.030 ns at slow, outside 0.03 ns either way

We ran the clock comparison script by hand after the failed step to get the table (doc/eco_insertion_130.rst); it is a record of the figures, not a pass of the check.
This is a miss of the rehearsal at the grade: its sign-off passes, and its own checks fail on the offset share by less than a picosecond.
Its cause is the grade's offset, which the top's clock step cannot move in steps finer than about 0.05 ns (runs/offset-3.1.rst); no repair of the ECO can move it, since the clock tree is frozen.
The 115 MHz rehearsal's flat scan-shift setup falls from 3.622 to 1.621 ns and stays positive; the path behind it was not read.

Tests for the gate enables
--------------------------

The interface document states what each gate-enabled top output does without its valid or transfer (section Data outputs between transfers), and release 3.0's RTL already behaves so.
Two benches outside the lock join both tops' configurations as extra benches: the outputs bench (``tests/outputs/ktp_top_outputs_tb.sv``, written from the interface document, four runs) checks ``asc_innov_data``, ``obj_data`` and ``apb_prdata`` in every cycle, and the address-map bench checks every APB word address.
Both run in CI.
The stuck-at-1 faults of the distributor's innovation output gate and of the APB slave's request gate are planted faults of both tops and were caught in the whole runs.
Mutant 18 (the noise table's read capture stuck open) changes no output with the kit's memory model; its trace is in the verification plan, section Coverage and mutants, and it has no planted fault.
The draws with further seeds are in the same section: ``ktp_top`` seeds 2, 3 and 4 gave 24, 27 and 30 of 30, and ``ktp_top_130`` seeds 2, 3 and 5 gave 26, 27 and 24 of 30, so two draws miss the bar of 26; most of their survivors are caught only by the unit benches, which the sign-off does not count, and some have no answer.
Seed 4 at 130 MHz stopped before any mutant, because its run of the locked bench failed with no mutant on; the likely cause, not traced further, is a random start that leaves the core reset without a falling edge in the simulator (verification plan).

Equivalence and pins
--------------------

``make compare-release`` at both grades, against release 3.0's top netlists::

   every register of build/ktp_top/final.v paired and every point equal to .../rel30_build/ktp_top/final.v
   every register of build/ktp_top_130/final.v paired and every point equal to .../rel30_build/ktp_top_130/final.v

Both sides lose their scan outputs, antenna diodes and spare cells, as the comparison always does, and nothing else is set aside, because no lockup latch was added.
The engines are black boxes there, compared at their pins, and their netlists equal release 3.0's.
Each level's own equivalence with the RTL (the sign-off's ``equiv`` and ``rtl``) passes at both tops.
``make check-pins`` against release 3.0's views gives, at both grades::

   PASS: ktp_engine: die box and all 431 pins equal to the reference
   PASS: ktp_top: die box and all 568 pins equal to the reference

``make antenna-strict`` on both tops' merged GDS (the kit's antenna deck, changed to count a diode only on the layers that join it) ended ``31 rules, 0 items`` at both grades.

Lock
----

The lock check alone (``signoff run --only lock`` with each level's configuration) fails at each commit that the README's releases table names on the files that commit lacks, and on nothing else:

.. list-table::
   :header-rows: 1

   * - commit
     - locked files missing
   * - 35ef1a2, 7a1cde5
     - 5 of 68: the limits of ``ktp_engine_130``, ``ktp_top_130`` and ``ktp_top_130_eco``, ``tb/ktp_tb.sv``, ``tests/unit/ktp_apb_tb.sv``
   * - 8da5b9a
     - 3 of 68: the limits of ``ktp_engine_130``, ``ktp_top_130`` and ``ktp_top_130_eco``
   * - 3926853, 3bca473, 1c51e8c, 94c69b5
     - 1 of 68: the limits of ``ktp_top_130_eco``

At 236a6d7 it passes.

Figures
-------

.. Generated by scripts/run_figures.py from the sign-off reports and route logs of run release-3.1.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ktp_engine``
     - ``ktp_top``
     - ``ktp_engine_130``
     - ``ktp_top_130``
   * - verdict
     - PASS
     - PASS
     - PASS
     - PASS
   * - checks passed
     - 30
     - 31
     - 30
     - 31
   * - checks failed
     - 0
     - 0
     - 0
     - 0
   * - setup slack, slow (ns)
     - 0.885
     - 1.104
     - 0.175
     - 0.241
   * - hold slack, worst of both modes (ns)
     - 0.040
     - 0.107
     - 0.097
     - 0.090
   * - hold slack, functional, fast (ns)
     - 0.090
     - 0.107
     - 0.097
     - 0.090
   * - hold slack, scan shift, fast (ns)
     - 0.040
     - 0.110
     - 0.097
     - 0.108
   * - clock latency, slow (ns)
     - 1.438
     - 2.304
     - 1.307
     - 1.957
   * - clock skew (ns)
     - 0.145
     - 0.133
     - 0.142
     - 0.166
   * - port register skew (ns)
     - 0.058
     - 0.075
     - 0.058
     - 0.078
   * - synthesized cells
     - 17,620
     - 16,711
     - 17,600
     - 16,893
   * - placed cells
     - 22,298
     - 26,319
     - 22,444
     - 25,985
   * - die (um)
     - 1,644.96 x 876.96
     - 3,329.76 x 2,211.30
     - 1,644.96 x 876.96
     - 3,329.76 x 2,211.30
   * - die area (um2)
     - 1,442,564
     - 7,363,098
     - 1,442,564
     - 7,363,098
   * - cell area (um2)
     - 437,000
     - 666,273
     - 440,632
     - 659,567
   * - engine utilization (%)
     - 53.2
     - -
     - 53.5
     - -
   * - wire length (um)
     - 1,356,604
     - 2,811,719
     - 1,332,583
     - 2,783,110
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - power (mW)
     - 13.26
     - 60.93
     - 14.99
     - 67.75
   * - IR drop (%)
     - 0.022
     - 0.060
     - 0.021
     - 0.070
   * - mutants caught (%)
     - 100.0
     - 93.3
     - 100.0
     - 90.0
   * - control mutants caught (%)
     - 100.0
     - 100.0
     - 100.0
     - 100.0
   * - frame cycles
     - 6,805
     - 6,805
     - 6,805
     - 6,805
   * - divider round trip (cycles)
     - 13
     - 13
     - 13
     - 13
   * - ECO: cells added
     - -
     - -
     - -
     - -
   * - ECO: cells removed
     - -
     - -
     - -
     - -
   * - ECO: cells resized
     - -
     - -
     - -
     - -
   * - ECO: cells moved
     - -
     - -
     - -
     - -
   * - ECO: nets rerouted
     - -
     - -
     - -
     - -
   * - global route overflow
     - 6 tracks on 6 gcell edges, 0 edges short of tracks.
     - 70 tracks on 54 gcell edges, 0 edges short of tracks.
     - 1 tracks on 1 gcell edges, 0 edges short of tracks.
     - 77 tracks on 59 gcell edges, 0 edges short of tracks.

Worst paths of each mode and corner, as sign-off timed them::

   ktp_engine func slow_1p08V_125C setup +0.885 ns (clk) u_bank0.u_macro -> u_bank0.read_data[9]$_DFF_P_
   ktp_engine func slow_1p08V_125C hold +0.302 ns (clk) u_bank0.read_address_q[6]$_DFF_P_ -> u_bank0.u_macro
   ktp_engine func fast_1p32V_m40C setup +2.662 ns (clk) mrsp_valid -> u_mrsp_recv.u_capture_gate.u_cell
   ktp_engine func fast_1p32V_m40C hold +0.090 ns (clk) mrsp_data[66] -> u_mrsp_recv.capture_data[66]$_DFF_P_
   ktp_engine shift slow_1p08V_125C setup +34.586 ns (asynchronous) rst_n -> u_threads.track_class[107]$_DFFE_PP0P_
   ktp_engine shift slow_1p08V_125C hold +0.141 ns (clk) rst_n -> u_reset.first_stage$_DFF_P_
   ktp_engine shift fast_1p32V_m40C setup +37.764 ns (asynchronous) rst_n -> u_threads.track_class[107]$_DFFE_PP0P_
   ktp_engine shift fast_1p32V_m40C hold +0.040 ns (clk) rst_n -> u_reset.first_stage$_DFF_P_
   ktp_top func slow_1p08V_125C setup +1.104 ns (clk) asc_meas_valid -> u_dist.u_capture_gate.u_cell
   ktp_top func slow_1p08V_125C hold +0.289 ns (clk) u_dist.u_buffer.write_data_q[22]$_DFF_P_ -> u_dist.u_buffer.u_macro
   ktp_top func fast_1p32V_m40C setup +2.147 ns (clk) asc_meas_valid -> u_dist.u_capture_gate.u_cell
   ktp_top func fast_1p32V_m40C hold +0.107 ns (clk) u_dist.u_buffer.write_data_q[38]$_DFF_P_ -> u_dist.u_buffer.u_macro
   ktp_top shift slow_1p08V_125C setup +3.750 ns (path) u_apb.request_address[1]$_DFF_P_ -> u_regs.error_count[0]$_DFFE_PP0P_
   ktp_top shift slow_1p08V_125C hold +0.335 ns (clk) u_divsqrt.g_channel[1].u_request.g_entry[0].value[36]$_DFF_P_ -> u_divsqrt.g_channel[0].u_request.read_pointer[1]$_DFFE_PP0P_
   ktp_top shift fast_1p32V_m40C setup +6.878 ns (path) u_apb.request_address[1]$_DFF_P_ -> u_regs.error_count[0]$_DFFE_PP0P_
   ktp_top shift fast_1p32V_m40C hold +0.110 ns (clk) spare_09_flop -> u_divsqrt.g_channel[3].u_request.g_entry[0].value[36]$_DFF_P_
   ktp_engine_130 func slow_1p08V_125C setup +0.175 ns (clk) u_bank0.u_macro -> u_bank0.read_data[3]$_DFF_P_
   ktp_engine_130 func slow_1p08V_125C hold +0.243 ns (clk) u_fma.result[10]$_DFF_P_ -> u_bank1.u_macro
   ktp_engine_130 func fast_1p32V_m40C setup +2.276 ns (clk) mrsp_valid -> u_mrsp_recv.u_capture_gate.u_cell
   ktp_engine_130 func fast_1p32V_m40C hold +0.097 ns (clk) u_fma.result[10]$_DFF_P_ -> u_bank1.u_macro
   ktp_engine_130 shift slow_1p08V_125C setup +35.251 ns (asynchronous) rst_n -> u_threads.thread_pc[31]$_DFFE_PP0P_
   ktp_engine_130 shift slow_1p08V_125C hold +0.243 ns (clk) u_fma.result[10]$_DFF_P_ -> u_bank1.u_macro
   ktp_engine_130 shift fast_1p32V_m40C setup +38.023 ns (asynchronous) rst_n -> u_threads.thread_pc[31]$_DFFE_PP0P_
   ktp_engine_130 shift fast_1p32V_m40C hold +0.097 ns (clk) u_fma.result[10]$_DFF_P_ -> u_bank1.u_macro
   ktp_top_130 func slow_1p08V_125C setup +0.241 ns (clk) asc_innov_ready -> u_dist.u_innov_data_gate.u_cell
   ktp_top_130 func slow_1p08V_125C hold +0.250 ns (clk) u_dist.u_buffer.write_data_q[44]$_DFF_P_ -> u_dist.u_buffer.u_macro
   ktp_top_130 func fast_1p32V_m40C setup +1.206 ns (clk) asc_innov_ready -> u_dist.u_innov_data_gate.u_cell
   ktp_top_130 func fast_1p32V_m40C hold +0.090 ns (clk) u_dist.u_buffer.write_data_q[44]$_DFF_P_ -> u_dist.u_buffer.u_macro
   ktp_top_130 shift slow_1p08V_125C setup +3.640 ns (path) u_apb.request_address[0]$_DFF_P_ -> u_regs.error_count[0]$_DFFE_PP0P_
   ktp_top_130 shift slow_1p08V_125C hold +0.356 ns (clk) u_dist.g_innov_recv[3].u_recv.g_entry[0].value[30]$_DFF_P_ -> u_dist.g_innov_recv[3].u_recv.g_entry[1].value[30]$_DFF_P_
   ktp_top_130 shift fast_1p32V_m40C setup +6.855 ns (path) u_apb.request_address[0]$_DFF_P_ -> u_regs.error_count[0]$_DFFE_PP0P_
   ktp_top_130 shift fast_1p32V_m40C hold +0.108 ns (clk) u_dist.g_innov_recv[3].u_recv.g_entry[0].value[20]$_DFF_P_ -> u_dist.g_innov_recv[3].u_recv.g_entry[1].value[20]$_DFF_P_


Not run, and weaknesses
-----------------------

- Two further mutant draws miss the bar (``ktp_top`` seed 2, ``ktp_top_130`` seed 5), one draw (seed 4 at 130 MHz) stopped before any mutant, and some survivors of those draws have no answer (doc/verification.rst). The draws ran before the outputs bench joined the configurations, except a rerun of seed 2 with it.
- At 130 MHz the offset reads -0.030 ns at the slow corner, at the edge of its share, and the top's flat setup is +0.003 ns on a divider path (the sign-off reads +0.241 ns with the engines' views).
- The clock step's leaf growth (3.5% and 0.5%) and its 0.010 ns pin correction come from development builds; the trial pass corrects what they miss, but only in steps the balance can take.
- The top's own cells draw about 1 mW more than in 3.0 at 115 MHz, in the clock buffers of the new balance.
- The outputs bench allows ``asc_innov_data`` to change at the one reset edge where the RTL loads a word that is never presented; the interface document does not yet name that edge.
- The 3.0 rows of runs/signoff.csv for the tops are replaced by 3.1's; the engines' rows are rewritten with the same figures.
- Not run: the kit's density rules and metal fill, the unit benches on netlists, and the extra benches in ``--release`` runs and gate-level runs, which the sign-off does not do.
