Hefeia-KTP verification plan
============================

Hefeia-KTP is verified at the top level against a bit-exact reference model, by a self-checking testbench written from the interface specification by an engineer other than the RTL's author.
The engines are tested where they stand, inside ``ktp_top``, and every copy is exercised.
Unit benches for the multiply-add, the divider, the distributor, the collector and the APB slave come first, and their notes are titled Unit tests.

Reference model
---------------

The model computes every FP32 result with the number rules at the head of the interface specification: ``ktp_fp_fma`` as a fused multiply-add rounded once, ``ktp_fp_div`` and ``ktp_fp_sqrt`` correctly rounded, subnormals flushed to zero on input and output, and one quiet NaN.
It interprets the same micro-program as the engines, from the header that the ROM generator writes together with the ROM, so it runs the same operations in the same order.
For each case in ``tests/cases/`` it writes the expected reports and innovations, which the bench compares bit for bit.
Only the order of innovations and reports between engines is free, as the interface specification allows, so the bench compares them per engine.

The model and the vector generators are compiled with ``-O2 -ffp-contract=off``, because a contracted float expression changes the expected results.

Bench runs
----------

The bench has twelve runs of under 40 s in total.
It runs in the simulator and in Verilator, which sign-off uses.
The bank wrapper's assertions (no read and write on one address in one cycle, at most one write per port per cycle) and the channel receivers' overflow assertion are on in every run, and any failed assertion fails the run.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - what it checks
   * - workload
     - back-to-back full 128-track frames with the associator at full rate and ``obj_ready`` high, every report and innovation against the model, ``FIGURE frame_cycles``, the steady interval between frames, and the switching activity for power
   * - divider_single
     - frames with one updated track at a time, so every divide and square root finds the divider idle, and ``FIGURE div_round_trip_cycles`` from ``DIV_TRIP``
   * - coasting
     - a frame in which every track coasts, 128 whole reports with no beats of two tracks mixed
   * - one_engine
     - traffic for one engine only, with measurements that arrive after the fetch, so threads retry on "not yet" while the other engines stay idle
   * - init_drop
     - tracks initialized from their first measurement and dropped, and plain measurements for inactive tracks ignored
   * - lost_trailer_duplicate
     - a header closing a frame without a trailer, a second measurement for one track, words with no open frame, and the three error counters
   * - gate_zero_class
     - clutter beyond the gate, a class with zero noise (det(S) = 0), and a NaN measurement, each leaving the track as predicted with outcome 2
   * - random_ready
     - random ``obj_ready`` and ``asc_innov_ready``, with no report or innovation lost or repeated
   * - apb
     - every register's reset value and access, unmapped addresses, ``CTRL.hold`` and ``STATUS.idle``, noise-table writes between and during frames, ``FRAME_CYCLES``, ``DIV_TRIP``, the interrupt, and access during a core reset
   * - reset_core
     - ``rst_n`` alone at its minimum length in mid-traffic, in each cycle of an SRAM write and of a bridge transfer, with an access in the first cycle after it ends
   * - reset_apb
     - ``presetn`` alone at its minimum length in mid-traffic and in each cycle of a bridge transfer, with the core running on and an access in the first cycle after it ends
   * - reset_both
     - both resets together at their minimum lengths from a random start state, followed by a full frame

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - figure
     - limit
     - how it is taken
   * - ``frame_cycles``
     - 8,000
     - workload, the worst ``FRAME_CYCLES`` value, counted from the header's first hand-over to an engine to that frame's last report on ``obj_*``
   * - ``div_round_trip_cycles``
     - 20
     - divider_single, ``DIV_TRIP`` after the run

The workload also measures, at the ports, the interval between the last reports of successive frames once the frames run back to back, and fails if it exceeds 8,000 cycles.
The bench prints each figure as a line ``FIGURE name N``.

Coverage and mutants
--------------------

CI runs sign-off's lock, design and bench groups on every landing.
Mutants are run from the first landing whose testbench passes, and a surviving mutant leads to a better test.
Coverage is judged from RTL freeze on.
CI also runs the flow through global placement of ``ktp_engine``, proves the last netlist of that flow equal to the RTL, and runs the early sign-off check on every level.

Own scripts
-----------

Sign-off does not measure everything that the specification sets, so short scripts of the project cover the rest.
Each failing script stands in the pending list with its figure until it passes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - script
     - check
   * - scan shift
     - shifts a pattern through each of the 20 chains of the stitched netlist and compares it at ``scan_out`` after the chain's length
   * - four-state reset
     - a short four-state simulation of the netlist from unknown state, in which no control output (valid, ready, ``apb_pready``, ``apb_pslverr``, ``apb_irq``) is unknown after reset
   * - flat timing
     - both levels read flat with their parasitics at the slow and fast corners, for the 0.6 ns skew limit over every flop and SRAM clock pin, the 5.1 ns insertion limit, the engine-to-top offset, and setup and hold across the engine boundary
   * - hold-buffer area
     - the area of the cells that hold repair inserted, at most 8% of the standard-cell area at each level
   * - floorplan check (CI)
     - engine utilization of 52%, channel widths of at most 40 um, keep-outs, pin sides, macro orientation, scan chains and routing layers, on the placed design and the flow's settings
   * - insertion-delay table
     - the arrival at every engine clock port and SRAM clock pin at both corners, for the hand-off

Releases 1.1 and 2.0
--------------------

Release 1.1 closed review row R23 by an ECO of ``ktp_regs``, held with its tests as patches.
Release 2.0 takes that change into ``main``: the RTL of ``ktp_regs``, the bench's init_drop frame pairs, the registers' unit bench and the interface text.

- The init_drop run has two frame pairs whose timers stop in one cycle: an engine reports in frame N but not in N+1, ``obj_ready`` holds N's last report back, and N+1 finishes in the cycle that the report leaves. After each pair the run reads ``FRAME_CYCLES`` and ``FRAME_COUNT`` and checks both fields against the bench's own frame times, within 32 cycles. The run count stays at twelve.
- ``ktp_apb_tb`` stops both frame timers in one cycle four times, with the later frame in either half, either frame the longer, and once neither time above the worst so far.
- On the RTL of release 1.0, init_drop fails with ``BENCH FAIL: 2 errors, first: frame pair 1: FRAME_CYCLES worst 1950 is more than 32 cycles from the bench's 5608``, and ``ktp_apb_tb`` fails all four checks of the same cycle.
- ``FRAME_COUNT`` gets no check of its own in the new case: it counts the distributor's frame ends, and no two of these fall in one cycle, so such a check could not fail (review row R23).

Metal-only ECO rehearsal
------------------------

The rehearsal of the metal-only ECO adds ``IRQ[1]`` (frame missed) to a copy of the sources, with its RTL, bench and interface text as patches in ``eco/``.
It ships in no release, but its bench, mutants and coverage run in ``make ci`` on the patched copy (``signoff/ktp_top_eco.toml``), so the procedure is tested with a change that the bench can see.

- The bench patch reads both bits of ``IRQ`` wherever the bench reads ``IRQ``: 0 after every reset, frame missed set once two frames end without a clear (apb, reset_apb, init_drop and reset_core), a write of 2 clearing only frame missed and a write of 1 only frame done, and ``apb_irq`` following frame done alone.
- reset_core sweeps a write of 1 and a write of 3 across the end of an empty frame, one cycle a trial, until one lands in the cycle that the frame ends, where frame missed must be set.
- On ``main``'s RTL the patched bench fails init_drop, apb, reset_core and reset_apb, for example ``BENCH FAIL: 2 errors, first: IRQ after frames: read 00000001 at 010, expected 00000003 (mask 00000003)``.
- Seven single faults of the patched RTL were tried once in a copy (clear on the wrong bit, set without frame done, clear winning over set, no set in the finishing cycle, no reset, ``apb_irq`` from frame missed, bits swapped), and every one failed at least one run.
- The sweep rests on an empty frame ending about 415 cycles after its trailer. If the engines' timing moved past the sweep's window, the run would fail, not pass.
- The registers' unit bench has no check of frame missed.

The 130 MHz grade
-----------------

The grade runs the same locked bench, cases and unit benches on the same RTL, with ``clk`` at 7.692 ns in the bench (the grade's design file gives the period).
At that period one top mutant survives that the 115 MHz run catches: with ``!table_target`` stuck at 1 in the bridge's acknowledge, a noise-table access through the APB is acknowledged at its start, and the bench's table answers before the acknowledge reaches ``pclk``.
Because the bench is locked, the better test is a unit bench of the bridge (``ktp_bridge_tb``, section APB bridge of the unit bench notes), which holds the table's answer back for 0 to 60 cycles at both periods and fails on that mutant at every delay and both periods.

Results
-------

Every bench run passes in sign-off's simulator on the RTL, and signoff's bench, gate-level, coverage and mutant checks pass at both levels in the release run ``release-2.0``: ``frame_cycles`` is 6,805 and ``div_round_trip_cycles`` 13.
Line coverage is 99.7% at the top and 100% in the engine.
29 of 30 mutants are caught at the engine and 28 of 30 at the top, with every control mutant caught, in the whole run and under ``--release``. The top's second survivor is the divider's rounding overflow, whose proof was not decided in time on the loaded machine; release 1.0's runs caught it. The survivors are listed in the testbench notes with the reason that no port shows them.
The rehearsal's configuration scored 28 of 30 on its patched RTL, with the same survivors.
In release-2.1 the 115 MHz levels gave the same results, and the 130 MHz grade 29 of 30 at the engine and 27 of 30 at the top (bar 26), with the bridge's early acknowledge as the third survivor.
Every own script passes on the final netlists of both levels and of the rehearsed top.

Not run: the unit benches on netlists, the kit's density rules, and metal fill.
