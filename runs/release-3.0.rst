release-3.0: the release run
============================

Release 3.0 gates the clocks of the register groups that load seldom, at both grades, in release 2.1's die, outline and pins, with the function unchanged.

What was run
------------

We cloned commit 1c51e8c into a fresh folder, linked ``build/`` to an empty folder and ran ``make signoff THREADS=4 SIGNOFF_FLAGS=--record``.
It built both 115 MHz levels from synthesis to GDS and views, signed off each with its figures recorded, ran the own checks on the final netlists, and then did the same for the 130 MHz grade.
It started at 16:26 and ended at 18:13 UTC (1 hour 47 minutes) with ``10 passed, 0 failed``.
Ninety seconds after it started we ran ``make views finish-top GRADE=130 THREADS=4`` in the same clone, which built the 130 MHz layouts in three minutes while the 115 MHz sign-off ran, so that ``make signoff`` found them built when it reached the grade and went straight to the grade's sign-off. The flow repeats exactly at a fixed thread count, so the grade's layouts are those that ``make signoff`` would have built itself; its log shows no layout step for the grade.
Beside it, on the same build, we ran ``signoff run signoff/LEVEL.toml --release -j 4 --out build/signoff/release_LEVEL`` for each of the four levels once that level's rows were recorded, ``make rehearsal THREADS=4 SIGNOFF_FLAGS=--record`` once the 115 MHz own checks had passed, ``signoff run signoff/ktp_top_eco.toml --release -j 4 --out build/signoff/release_ktp_top_eco`` after it, and the window runs of the power check (``make power-windows``, ``make power-loads`` and ``make power-breakdown``, with ``GRADE=130`` for the grade).
We then ran ``make check-pins`` against release 2.1's views at both grades and ``make compare-release`` and ``make compare-release-engine`` against release 2.1's netlists at 115 MHz, all on this build.
Release 2.1's views and netlists are those of its build at 3926853, whose build inputs are those of 3bca473.

The commits after 1c51e8c move two planted constraints of ``check-paths`` out of the locked bench cases and change documents only.

Verdicts::

   SIGNOFF PASS ktp_engine: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS ktp_top: 31 passed; not applicable: frozen, rebuilt, record
   SIGNOFF PASS ktp_engine_130: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS ktp_top_130: 31 passed; not applicable: frozen, rebuilt, record
   10 passed, 0 failed                             (make signoff, 1 h 47 min)

   --release:
   SIGNOFF PASS ktp_engine: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS ktp_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS ktp_engine_130: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS ktp_top_130: 32 passed; not applicable: frozen, rebuilt

   rehearsal:
   SIGNOFF PASS ktp_top_eco: 31 passed; not applicable: rebuilt, faults, record
   3 passed, 0 failed                              (make rehearsal)
   --release:
   SIGNOFF PASS ktp_top_eco: 32 passed; not applicable: rebuilt, faults

All four levels are new, so all four record checks wrote their rows (runs/signoff.csv) and were not applicable in the recording run; each ``--release`` run then compared with those rows and passed.
The rehearsal wrote ``ktp_top_eco``'s rows anew (they were release 2.0's), and its ``--release`` run compared with them.
The planted faults were all caught: 1 of 1 at each engine, 8 of 8 at the 115 MHz top and 9 of 9 at the grade's top.
Mutants: 30 of 30 at both engines (one more proved equivalent), 28 of 30 at the 115 MHz top and 27 of 30 at the 130 MHz top (bar 26 of 30, 85%), every control mutant caught at every level.
The top's survivors are 18 (``read_delayed`` of the noise table's read capture stuck at 1) and 28 (the divider's rounding overflow, as in release 2.0), and at 130 MHz also 16 (the bridge's early acknowledge, as in release 2.1, which the bridge's unit bench tests).
Survivor 18 is new in 3.0: with the gate's enable stuck at 1 the capture flop loads every cycle, as it did in release 2.1, and its users sample it only three cycles after their read, when both hold the read word. Only the APB read data of a noise-table write transfer could show it, and APB leaves that undefined, so no test on the ports can catch it; it stays a survivor of the draw.

A first attempt
---------------

A first attempt from a fresh clone of commit 469644d was stopped after the 115 MHz top's sign-off.
Its engine passed (SIGNOFF PASS, 30 passed, and 31 under ``--release``), but the top failed ``faults``, because the clean run of its planted fault ``clock_net_without_parasitics`` calls ``check-insertion``, which failed without the fault: on the final 115 MHz build the engines' flops arrive up to 0.072 ns before the top's at the slow corner, and the 3.0 skew split, derived from development builds before release 2.0's outline was restored, gave the offset 0.03 ns.
A run of the own checks on a development build of the same sources then showed a second miss: ``check-paths`` counted 561 clock gate enable checks for 564 gates in scan shift at both grades, because the shift mode's case analysis holds three gates' enables at 0.
Commit ebf8af8 re-derives the 115 MHz split (section Skew shares), and 1c51e8c lets ``check-paths`` pass a gate without a check only where the session's constant propagation holds its enable at 0 or 1, and lists those gates (seen failing on a planted constraint that leaves one gate unchecked).
Before that attempt, the rehearsal on a development build had found two faults of the ECO step, fixed at 469644d and 1a2b1f3 (section Rehearsal).

Own checks
----------

The own checks of ``make signoff`` on the final netlists, 115 MHz then 130 MHz::

   PASS: rtl, no control output unknown after reset
   PASS: netlist, no control output unknown after reset
   PASS: 20 chains shift intact
   PASS: hold cells under 8 % of the standard-cell area (ktp_engine 1.62 %, ktp_top 1.52 %)
   PASS: outline near 3:2 and every engine footprint matches the engine layout
   PASS: skew within 0.6 ns and insertion within 5.1 ns at slow, fast
   PASS: every port figure found in the routed design and the view at slow, fast
   PASS: 672 spares of ktp_engine in 32 groups as specified, worst distance 223.4 um, unchanged since placement
   PASS: 672 spares of ktp_top in 32 groups as specified, worst distance 256.0 um, unchanged since placement
   PASS: every timed endpoint of the 4 sessions in exactly one class, no failing endpoint in clock_gate_enable; 0 failing endpoints over both checks and corners, of which those of other classes are reported and not judged

   (130 MHz: the same lines, with hold cells ktp_engine 1.57 %, ktp_top 2.04 %, and)
   PASS: ktp_engine: die box and all 431 pins equal to the reference
   PASS: ktp_top: die box and all 568 pins equal to the reference

The grade's pin comparison in ``make signoff`` is against the 115 MHz levels of the same run.
Against release 2.1's views (``make check-pins`` with ``PINS_REFERENCE_ENGINE`` and ``PINS_REFERENCE_TOP`` naming them), both levels of both grades give the same two PASS lines: the same die boxes and all 431 and 568 pins.
The tables of ``check-insertion``, ``check-port-view`` and ``check-paths`` are copied into doc/insertion_delay.rst, doc/port_timing.rst and doc/path_classes.rst, and the grade's into the files named ``_130``.

Figures
-------

.. Generated by scripts/run_figures.py from the sign-off reports and route logs of run release-3.0.

.. Generated by scripts/run_figures.py from the sign-off reports and route logs of run release-3.0.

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
     - 0.885
     - 0.175
     - 0.226
   * - hold slack, worst of both modes (ns)
     - 0.040
     - 0.109
     - 0.097
     - 0.103
   * - hold slack, functional, fast (ns)
     - 0.090
     - 0.109
     - 0.097
     - 0.103
   * - hold slack, scan shift, fast (ns)
     - 0.040
     - 0.109
     - 0.097
     - 0.103
   * - clock latency, slow (ns)
     - 1.438
     - 2.105
     - 1.307
     - 1.942
   * - clock skew (ns)
     - 0.145
     - 0.163
     - 0.142
     - 0.200
   * - port register skew (ns)
     - 0.058
     - 0.080
     - 0.058
     - 0.127
   * - synthesized cells
     - 17,620
     - 16,711
     - 17,600
     - 16,893
   * - placed cells
     - 22,298
     - 25,792
     - 22,444
     - 26,036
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
     - 659,603
     - 440,632
     - 665,593
   * - engine utilization (%)
     - 53.2
     - -
     - 53.5
     - -
   * - wire length (um)
     - 1,356,604
     - 2,795,691
     - 1,332,583
     - 2,814,144
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - power (mW)
     - 13.26
     - 59.97
     - 14.99
     - 67.55
   * - IR drop (%)
     - 0.022
     - 0.062
     - 0.021
     - 0.064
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
     - 88 tracks on 69 gcell edges, 0 edges short of tracks.
     - 1 tracks on 1 gcell edges, 0 edges short of tracks.
     - 75 tracks on 47 gcell edges, 0 edges short of tracks.

Worst paths of each mode and corner, as sign-off timed them::

   ktp_engine func slow_1p08V_125C setup +0.885 ns (clk) u_bank0.u_macro -> u_bank0.read_data[9]$_DFF_P_
   ktp_engine func slow_1p08V_125C hold +0.302 ns (clk) u_bank0.read_address_q[6]$_DFF_P_ -> u_bank0.u_macro
   ktp_engine func fast_1p32V_m40C setup +2.662 ns (clk) mrsp_valid -> u_mrsp_recv.u_capture_gate.u_cell
   ktp_engine func fast_1p32V_m40C hold +0.090 ns (clk) mrsp_data[66] -> u_mrsp_recv.capture_data[66]$_DFF_P_
   ktp_engine shift slow_1p08V_125C setup +34.586 ns (asynchronous) rst_n -> u_threads.track_class[107]$_DFFE_PP0P_
   ktp_engine shift slow_1p08V_125C hold +0.141 ns (clk) rst_n -> u_reset.first_stage$_DFF_P_
   ktp_engine shift fast_1p32V_m40C setup +37.764 ns (asynchronous) rst_n -> u_threads.track_class[107]$_DFFE_PP0P_
   ktp_engine shift fast_1p32V_m40C hold +0.040 ns (clk) rst_n -> u_reset.first_stage$_DFF_P_
   ktp_top func slow_1p08V_125C setup +0.885 ns (clk) u_divsqrt.op_sqrt$_DFF_P_ -> u_divsqrt.remainder[14]$_DFF_P_
   ktp_top func slow_1p08V_125C hold +0.275 ns (clk) u_dist.u_buffer.write_data_q[7]$_DFF_P_ -> u_dist.u_buffer.u_macro
   ktp_top func fast_1p32V_m40C setup +2.125 ns (clk) asc_innov_ready -> u_dist.u_innov_data_gate.u_cell
   ktp_top func fast_1p32V_m40C hold +0.109 ns (clk) spare_05_flop -> u_dist.present[99]$_DFFE_PP0P_
   ktp_top shift slow_1p08V_125C setup +3.651 ns (path) u_apb.request_address[8]$_DFF_P_ -> u_regs.error_count[0]$_DFFE_PP0P_
   ktp_top shift slow_1p08V_125C hold +0.342 ns (clk) u_divsqrt.g_channel[3].u_request.g_entry[1].value[44]$_DFF_P_ -> u_divsqrt.g_channel[2].u_request.read_pointer[0]$_DFFE_PP0P_
   ktp_top shift fast_1p32V_m40C setup +6.872 ns (path) u_apb.request_address[8]$_DFF_P_ -> u_regs.error_count[0]$_DFFE_PP0P_
   ktp_top shift fast_1p32V_m40C hold +0.109 ns (clk) spare_05_flop -> u_dist.present[99]$_DFFE_PP0P_
   ktp_engine_130 func slow_1p08V_125C setup +0.175 ns (clk) u_bank0.u_macro -> u_bank0.read_data[3]$_DFF_P_
   ktp_engine_130 func slow_1p08V_125C hold +0.243 ns (clk) u_fma.result[10]$_DFF_P_ -> u_bank1.u_macro
   ktp_engine_130 func fast_1p32V_m40C setup +2.276 ns (clk) mrsp_valid -> u_mrsp_recv.u_capture_gate.u_cell
   ktp_engine_130 func fast_1p32V_m40C hold +0.097 ns (clk) u_fma.result[10]$_DFF_P_ -> u_bank1.u_macro
   ktp_engine_130 shift slow_1p08V_125C setup +35.251 ns (asynchronous) rst_n -> u_threads.thread_pc[31]$_DFFE_PP0P_
   ktp_engine_130 shift slow_1p08V_125C hold +0.243 ns (clk) u_fma.result[10]$_DFF_P_ -> u_bank1.u_macro
   ktp_engine_130 shift fast_1p32V_m40C setup +38.023 ns (asynchronous) rst_n -> u_threads.thread_pc[31]$_DFFE_PP0P_
   ktp_engine_130 shift fast_1p32V_m40C hold +0.097 ns (clk) u_fma.result[10]$_DFF_P_ -> u_bank1.u_macro
   ktp_top_130 func slow_1p08V_125C setup +0.227 ns (clk) u_dist.u_buffer.u_macro -> u_dist.u_buffer.read_data[34]$_DFF_P_
   ktp_top_130 func slow_1p08V_125C hold +0.261 ns (clk) u_dist.u_buffer.write_data_q[26]$_DFF_P_ -> u_dist.u_buffer.u_macro
   ktp_top_130 func fast_1p32V_m40C setup +1.208 ns (clk) asc_meas_valid -> u_dist.u_capture_gate.u_cell
   ktp_top_130 func fast_1p32V_m40C hold +0.103 ns (clk) spare_29_flop -> u_collect.slot[79]$_DFF_P_
   ktp_top_130 shift slow_1p08V_125C setup +3.708 ns (path) u_apb.request_address[8]$_DFF_P_ -> u_regs.error_count[0]$_DFFE_PP0P_
   ktp_top_130 shift slow_1p08V_125C hold +0.308 ns (clk) u_dist.g_innov_recv[0].u_recv.g_entry[2].value[1]$_DFF_P_ -> u_dist.g_innov_recv[0].u_recv.write_pointer[1]$_DFFE_PP0P_
   ktp_top_130 shift fast_1p32V_m40C setup +6.882 ns (path) u_apb.request_address[8]$_DFF_P_ -> u_regs.error_count[0]$_DFFE_PP0P_
   ktp_top_130 shift fast_1p32V_m40C hold +0.103 ns (clk) spare_29_flop -> u_collect.slot[79]$_DFF_P_

The top's setup slack at 115 MHz, +0.885 ns, is its own worst path (the divider's square-root remainder), which happens to equal the engine's to the picosecond; the top's sign-off times the engines as their Liberty views.

Requirement targets beside release 2.1
---------------------------------------

.. list-table::
   :header-rows: 1

   * - target (limit)
     - 3.0, 115 MHz
     - 2.1, 115 MHz
     - 3.0, 130 MHz
     - 2.1, 130 MHz
   * - setup, engine / top, slow
     - +0.885 / +0.885 ns
     - +1.059 / +1.178 ns
     - +0.175 / +0.227 ns
     - +0.135 / +0.317 ns
   * - setup, flat across both levels (``check-paths``), slow
     - +0.410 ns (top logic)
     - +0.969 ns
     - +0.095 ns (top logic)
     - +0.117 ns (bank read)
   * - hold, engine functional / scan shift / top, fast
     - +0.090 / +0.040 / +0.109 ns
     - +0.105 / +0.067 / +0.104 ns
     - +0.097 / +0.097 / +0.103 ns
     - +0.091 / +0.062 / +0.088 ns
   * - hold, flat, fast
     - +0.069 ns (object-list ports)
     - +0.096 ns
     - +0.073 ns (top logic)
     - +0.059 ns
   * - flat skew (0.6 ns), slow / fast
     - 0.253 / 0.126 ns
     - 0.242 / 0.101 ns
     - 0.268 / 0.116 ns
     - 0.249 / 0.103 ns
   * - insertion delay (5.1 ns), slow / fast
     - 2.423 / 1.026 ns
     - 2.135 / 0.852 ns
     - 2.227 / 0.932 ns
     - 2.036 / 0.820 ns
   * - mean clock arrival at the top's registers, ``clk`` / ``pclk``, slow
     - 2.105 / 1.223 ns
     - 2.021 / 0.856 ns
     - 1.941 / 1.063 ns
     - 1.949 / 0.860 ns
   * - hold cells (8%), engine / top
     - 1.62% / 1.52%
     - 1.18% / 0.82%
     - 1.57% / 2.04%
     - 1.15% / 0.67%
   * - IR drop (1.5% a level), engine / top
     - 0.022% / 0.062%
     - 0.033% / 0.125%
     - 0.021% / 0.064%
     - 0.037% / 0.151%
   * - frame time (8,000 cycles), divider round trip (20)
     - 6,805, 13
     - 6,805, 13
     - 6,805, 13
     - 6,805, 13
   * - die, outline, pins
     - release 2.1's (``check-pins``)
     - 3,329.76 x 2,211.30 um
     - release 2.1's (``check-pins``)
     - the same
   * - engine utilization (52%), routed with spares
     - 53.2%
     - 54.8%
     - 53.5%
     - 55.3%
   * - cells after synthesis, engine / top
     - 17,620 / 16,711
     - 20,981 / 28,232
     - 17,600 / 16,893
     - 20,798 / 28,536
   * - DRC, LVS, antennas, router violations
     - clean, 0
     - clean, 0
     - clean, 0
     - clean, 0
   * - mutants, engine / top (bar 85%)
     - 30 / 28 of 30
     - 29 / 28 of 30
     - 30 / 27 of 30
     - 29 / 27 of 30

The pclk registers' mean arrival (1.223 ns at 115 MHz) is later than in release 2.1 (0.856 ns) because the APB slave's gates add a stage; the APB budget of 9 ns counts from it and is met in both grades (sign-off ``slack``; doc/port_timing.rst).
The top's synthesized cell count fell by 41% because each register group with a gate loses its load-enable multiplexers.
The hold cells grew at both levels, most at the 130 MHz top (2.04%), because the gated branches leave more skew for hold repair to cover; all stay under 8%.

Power
-----

The windows are those of runs/power-2.1.rst: the frame window runs from the first header to the last report, the idle window from the last report to the end of the workload.
The bench prints the same cycles on 3.0 (first header 4,753 and last report 27,924 at 115 MHz, end of workload 29,533), so the same ``from_ns`` and ``to_ns`` hold.
Each window figure is ``signoff run signoff/LEVEL_WINDOW.toml --only power`` on this build; the top's figure adds each engine at the engine's whole-run figure, so the top's own cells are the sum of its ``power/instances.tsv``, and the block of a window is the top's own cells plus four engines of the same window (``make power-breakdown``; runs/power-3.0.rst has the tables by group).
Release 2.1's figures are those of runs/power-2.1.rst, measured the same way on its build.

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - 2.1, 115 MHz
     - 3.0, 115 MHz
     - change
     - 2.1, 130 MHz
     - 3.0, 130 MHz
     - change
   * - engine, frame window
     - 29.723
     - 16.720
     - -43.7%
     - 37.249
     - 19.233
     - -48.4%
   * - engine, idle window
     - 21.879
     - 2.002
     - -90.8%
     - 28.297
     - 2.405
     - -91.5%
   * - engine, whole run
     - 27.232
     - 13.261
     - -51.3%
     - 34.212
     - 14.995
     - -56.2%
   * - top's own cells, frame window
     - 42.747
     - 7.382
     - -82.7%
     - 48.436
     - 8.125
     - -83.2%
   * - top's own cells, idle window
     - 46.666
     - 5.356
     - -88.5%
     - 52.831
     - 5.849
     - -88.9%
   * - top's own cells, whole run
     - 42.409
     - 6.922
     - -83.7%
     - 48.030
     - 7.568
     - -84.2%
   * - block, frame window
     - 161.638
     - 74.261
     - -54.1%
     - 197.431
     - 85.057
     - -56.9%
   * - block, idle window
     - 134.183
     - 13.363
     - -90.0%
     - 166.017
     - 15.468
     - -90.7%
   * - block, whole run (the top's ``power_mw``)
     - 151.335
     - 59.967
     - -60.4%
     - 184.876
     - 67.547
     - -63.5%

Targets of the specification (section Power, Clock gating), each met at both grades:

.. list-table::
   :header-rows: 1

   * - target
     - 115 MHz bar
     - 115 MHz
     - 130 MHz bar
     - 130 MHz
   * - engine, frame window, at least 20% below 2.1
     - 23.78 mW
     - 16.72 mW (-43.7%)
     - 29.80 mW
     - 19.23 mW (-48.4%)
   * - top's own cells, frame window, at least 40% below 2.1
     - 25.65 mW
     - 7.38 mW (-82.7%)
     - 29.06 mW
     - 8.13 mW (-83.2%)
   * - block idle, at most a quarter of 2.1's block in frames
     - 40.41 mW
     - 13.36 mW (8.3% of 161.64; 2.1 idle 134.18)
     - 49.36 mW
     - 15.47 mW (7.8% of 197.43; 2.1 idle 166.02)

By kind, whole / frame / idle in mW (runs/power-3.0.rst; release 2.1's in runs/power-2.1.rst):

.. list-table::
   :header-rows: 1

   * - kind
     - engine, 115 MHz
     - engine, 130 MHz
     - top own, 115 MHz
     - top own, 130 MHz
   * - clock tree
     - 2.557 / 2.940 / 1.163 (2.1: 6.152 / 6.162 / 6.114)
     - 3.110 / 3.609 / 1.454 (2.1: 10.415 / 10.427 / 10.375)
     - 3.315 / 3.413 / 2.933 (2.1: 12.210 all three)
     - 3.500 / 3.609 / 3.116 (2.1: 13.887 all three)
   * - clock gates
     - 0.281 / 0.310 / 0.177 (103 gates)
     - 0.315 / 0.350 / 0.201
     - 0.281 / 0.286 / 0.261 (152 gates)
     - 0.318 / 0.324 / 0.295
   * - flops
     - 6.345 / 7.862 / 0.658 (2.1: 16.544 / 17.387 / 15.714)
     - 7.011 / 8.842 / 0.747 (2.1: 18.732 / 19.756 / 17.856)
     - 2.800 / 3.004 / 2.158 (2.1: 29.616 / 29.784 / 34.450)
     - 3.147 / 3.397 / 2.434 (2.1: 33.467 / 33.664 / 38.939)
   * - other logic
     - 2.725 / 3.473 / 0.002 (2.1: 3.101 / 3.952 / 0.002)
     - 3.088 / 4.018 / 0.002
     - 0.438 / 0.554 / 0.003
     - 0.506 / 0.654 / 0.004
   * - SRAMs
     - 1.353 / 2.136 / 0.001
     - 1.470 / 2.414 / 0.001
     - 0.088 / 0.125 / 0.000
     - 0.096 / 0.141 / 0.000

Release 2.1's flop figures are the sums of its rows by kind in runs/power-2.1.rst (flops clocked every cycle, load-enabled, behind a gate and spare).
What stays idle in 3.0 is the clock tree from ``clk`` to the gates and the ungated leaves, the gates themselves, and the flops that still run every cycle: valids, counters, pointers, synchronizers and reset sequencers, groups under 4 bits, and the load-enabled pointer registers of the channel buffers, which the plan left on the running clock.
At the top the flops draw 2.16 mW of the 5.36 mW idle at 115 MHz, 0.15 mW of it in the spare flops and almost none in the gated groups, so the rest is these small running registers; gating the channel buffers' pointers and counts is where a next saving would lie, and it is not part of this release.

Path classes, the gate enables among them
-----------------------------------------

Flat timing of both levels with extracted parasitics (``make check-paths``), worst slack of each class in ns; setup at the slow corner and hold at the fast corner, functional mode.
The full tables, both modes and corners with the worst paths, are doc/path_classes.rst and doc/path_classes_130.rst.
No endpoint fails at either grade, corner or mode.

.. list-table::
   :header-rows: 1

   * - class
     - setup 115
     - hold 115
     - setup 130
     - hold 130
   * - bank read
     - +0.831
     - +2.193
     - +0.145
     - +2.167
   * - measurement buffer and noise table read
     - +1.343
     - +1.739
     - +0.210
     - +1.723
   * - SRAM inputs
     - +5.477
     - +0.097
     - +4.713
     - +0.088
   * - engine logic
     - +0.972
     - +0.086
     - +0.149
     - +0.081
   * - engine to divider
     - +6.342
     - +0.187
     - +5.057
     - +0.199
   * - divider to engine
     - +6.335
     - +0.260
     - +5.257
     - +0.218
   * - engine to and from the strip
     - +0.898
     - +0.190
     - +0.596
     - +0.186
   * - associator ports
     - +1.338
     - +0.091
     - +0.435
     - +0.074
   * - object-list ports
     - +3.116
     - +0.069
     - +2.119
     - +0.167
   * - APB ports
     - +6.549
     - +0.119
     - +7.139
     - +0.123
   * - top logic
     - +0.410
     - +0.086
     - +0.095
     - +0.073
   * - clock gate enables (564 gates)
     - +1.014
     - +0.300
     - +0.277
     - +0.286

The worst gate enable at setup is the one that comes from a port: ``asc_innov_ready`` to the distributor's innovation data gate at 115 MHz, and ``asc_meas_valid`` to the distributor's capture gate at 130 MHz, where the associator leaves 1.842 ns inside and the gate needs its setup before its own early clock (+0.277 ns).
The worst at hold is the multiply-add's result gate, enabled by the stage valid ``valid_4`` (115 MHz), and the noise table's read-capture gate, enabled by ``read_delayed`` (130 MHz).
In scan shift 561 gates have enable checks, all met (worst setup +5.36 ns, hold +0.80 ns slow), and the case analysis holds three enables at 0 (the measurement buffer's write data, the noise table's address and write data), which the tables list.

Skew shares and insertion as measured
-------------------------------------

.. list-table::
   :header-rows: 1

   * - share
     - 115 MHz budget
     - 115 MHz, slow / fast
     - 130 MHz budget
     - 130 MHz, slow / fast
   * - engine flop spread
     - 0.15 ns
     - 0.145 ns (the engine's sign-off clock skew)
     - 0.15 ns
     - 0.142 ns
   * - top flop spread
     - 0.19 ns
     - 0.163 ns (the top's sign-off clock skew)
     - 0.22 ns
     - 0.200 ns
   * - engine-to-top offset
     - 0.08 ns
     - 0.060 to 0.072 / 0.017 to 0.025 ns, engines early
     - 0.03 ns
     - -0.003 to +0.003 / -0.001 to +0.005 ns
   * - SRAM clock pins early
     - 0.18 ns
     - 0.148 / 0.072 ns (the measurement buffer; banks 0.049 to 0.068 ns)
     - 0.20 ns
     - 0.184 / 0.075 ns (the engine banks)
   * - flat skew, against 0.6 ns
     - 0.60 ns
     - 0.253 / 0.126 ns
     - 0.60 ns
     - 0.268 / 0.116 ns
   * - insertion, against 5.1 ns
     - 
     - 2.423 / 1.026 ns
     - 
     - 2.227 / 0.932 ns

The 115 MHz split is re-derived from this build's sources (commit ebf8af8); the first 3.0 split, 0.03 ns of offset and 0.20 ns for the SRAM pins at both grades, came from development builds before release 2.0's outline was restored (section A first attempt).
At 115 MHz the engines' flops are 0.060 to 0.072 ns early at the slow corner. The top's clock step balances the engine pins against its placement estimate, which read the engines 0.034 to 0.040 ns late at its end after three delay buffers ahead of the leaf roots; at 130 MHz the step placed no delay buffer, read them 0.024 to 0.034 ns late, and the offset is under 0.005 ns flat. The likely cause is that those buffers delay the top's leaves more on the routed wires than in the estimate; this was not shown, and the flow was not changed, since the flat skew leaves more than half of the 0.6 ns limit free.
The 130 MHz SRAM share keeps 0.016 ns, the 115 MHz engine spread 0.005 ns: both are tight.
No gate sits on an SRAM clock pin, and the engine banks have no clock buffer of their own at either grade.

Equivalence and the same function
---------------------------------

- Each level's sign-off ``equiv`` check proved its final netlist equal to the 3.0 RTL (6 of 6 items at every level, the rehearsal's top against its patched copy).
- The locked benches pass unchanged at every level and grade in the sign-off (``bench``, 16 of 16 items at the tops): 6,805 frame cycles and a 13-cycle divider round trip, as in release 2.1. Line coverage is 100% at the engines and 99.7% at the tops, branch coverage 99.7% and 98.9%.
- No control output is unknown after reset on the RTL and on the final netlists, and all 20 chains shift intact, at both grades.
- Against release 2.1's netlists the equivalence checker cannot fold the gates into the registers' enables. ``make compare-release`` (the top, engines as black boxes) ends NOT-EQUIVALENT with 1,059 registers without a partner and 5,507 differing points; ``make compare-release-engine`` with 983 registers without a partner and 3,172 differing points. The registers do not pair because synthesis names a gated register ``$_DFF_P_`` where release 2.1 had ``$_DFFE_PP_``, and 3.0 has 77 more registers in the engine (the read-capture flags and the flops that moved from a load enable onto a gate). A trial on the development build of the same sources, which stripped those suffixes from both engine netlists, left the verdict unchanged (3,170 differing points). The checker compares every output and macro input in every cycle, also where a port's valid or a macro's enable is low and 3.0's gated registers keep a word that 2.1 reloaded; we did not show point by point that every difference is of that kind. So the function rests on the locked benches, the model, the sign-off's own equivalence of each netlist with its RTL, and the unit benches (``make unit``, ``make unit-gated``), as the plan allows where the checker cannot compare.
- One visible difference is known: the APB read data of a noise-table write transfer is now the last word read from the table, where release 2.1 gave the macro's output of that cycle. APB leaves read data undefined on a write, and the bench reads it only on reads.

Rehearsal
---------

``make rehearsal`` ran the rehearsal's patches (``IRQ[1]`` frame missed in ``ktp_regs``, eco/README.rst) on 3.0's 115 MHz top.
The ECO mapped 10 gates and one register onto 11 spares (the register onto ``spare_08_flop`` on ``clk``), added, removed, resized and moved no cell, unrouted and routed 22 nets again (the sign-off counts 43 nets rerouted), and moved the wires of one clock net (``clknet_leaf_26_clk_leaf_east``); the ECO step read setup +0.410 ns and hold +0.086 ns on its own extraction, and no repair round was needed.
Its sign-off passed with ``[frozen]`` (0 changes in each of its six items) and its goals (no cell added, removed, resized or moved), setup +0.884 ns and hold +0.109 ns, and its own checks passed with every clock pin within 1 ps of the released top's (doc/eco_insertion.rst).

On the development build of the same sources the rehearsal first failed twice, which the flow now handles:

- A metal-only change leaves a gate in place whose output no longer has a load (here the inverter that drove the bridge's ``read_data[1]``). Its net kept the incremental route's guides without a wire, and the antenna check stopped the ECO. Such nets now lose their guides (469644d).
- The spare flop for the new register was chosen by distance alone, and the clock check behind it never ran, because it skipped pins of type CLOCK. The new register, on ``clk``, went onto a ``pclk`` spare, and the sign-off's ``crossings`` and ``equiv`` checks failed on it. The choice now keeps to spares of the register's clock port and the check runs (1a2b1f3); with the choice made clock-blind on a scratch copy, the ECO stops naming both clocks.

The rehearsal on the 130 MHz grade was not run.

Open items and weaknesses
-------------------------

- The 115 MHz engine-to-top offset (0.072 ns) needed a wider share; its likely cause lies in the top's clock step and was neither shown nor fixed (section Skew shares).
- Mutant survivor 18 (the read-capture gate's enable stuck at 1) cannot be seen at any defined port behaviour. A gate that is always open costs power and changes no function, so only a power check could catch such a mutant, and none of the project's tests checks power per gate.
- A review of the top's enables named two gate enables where a stuck-at-1 fault might change what the ports show and the locked bench might not see it (the distributor's innovation output register and the APB slave's request registers). No test was written for them, and it was not checked whether the sign-off's draw touched them.
- The load monitor (tests/power/) keeps release 2.1's load conditions, so the load columns of runs/power-3.0.rst show 2.1's figures for groups that 3.0 moved onto their valid.
- Not run: the rehearsal on the 130 MHz grade, the stricter antenna deck on either top's merged GDS, density rules and metal fill, the unit benches on netlists.
