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

Gate enables stuck at 1
~~~~~~~~~~~~~~~~~~~~~~~

A clock gate whose enable is stuck at 1 clocks its register in every cycle.
Where that register drives a data output, the rules of the interface specification, section Data outputs between transfers, make the fault visible, because the output must keep its value between transfers.
The two enables that the review of release 3.0 named are planted as RTL faults in ``tests/faults/``, each holding the gate's enable at 1:

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - enable
     - patch
     - what shows at the ports
   * - distributor, innovation output register (``u_innov_data_gate``)
     - ``open_innov_data_gate_rtl.patch``
     - ``asc_innov_data`` takes the arbiter's head word in cycles with ``asc_innov_valid`` low, and a beat that waits for ``asc_innov_ready`` changes
   * - APB slave, request registers (``u_request_gate``)
     - ``open_request_gate_rtl.patch``
     - the registers follow the bus after ``presetn`` falls, so a table write that the core has taken, but that has not yet reached the table, writes the later bus address and data

The outputs bench (``make bench-outputs``, described in the Output testbench notes) fails on each patch at both grades, and passes on the RTL as it stands:

- innovation patch: ``asc_innov_data changed from 02c63f474b84 to xxXxxxxxxxxx with valid 0 after valid 1, ready 1`` (115 MHz, cycle 7008). The locked bench also fails random_ready on it in the four-state simulator (``repeated innovation of track 4 in frame 1``).
- request patch: ``decoy word after presetn at 48.1 ns: noise word 206 reads 702a45f2, expected 493250c9`` at 115 MHz, and the same check at 41.6 ns at 130 MHz. The bench's ``presetn`` sweep puts a decoy address and data on the bus at the fall, and the faulty registers take them within one ``pclk`` cycle after the request rises, before the table grants the write. The locked bench's reset_apb keeps the bus unchanged during ``presetn`` and cannot see this fault.

Before that bench existed, a copy of the locked bench with a monitor of the three data outputs and a sweep of ``presetn`` in 0.5 ns steps gave the same picture: the request patch wrote the decoy data at 24 of 120 offsets (45.5 ns and 48.5 to 59.5 ns from the setup phase).

The third enable of that review, ``read_delayed`` of the noise table's read capture (mutant 18 of the 3.0 draw), has no planted fault, because with the kit's memory model its stuck-at-1 changes no output, and a planted fault must turn a passing run into a failing one.
The trace below follows one table read granted in cycle 0 with address A, where W is the word of the read before it.
A value in cycle n is the one after the edge that starts cycle n.

.. list-table::
   :header-rows: 1
   :widths: 10 42 24 24

   * - cycle
     - wrapper and memory model
     - capture as built
     - capture, enable at 1
   * - 0
     - the arbiter grants the read, request high, write low
     - W
     - W
   * - 1
     - ``read_q`` high, ``write_q`` low, ``address_q`` A. The model's output register still holds W
     - W (``read_delayed`` low)
     - W, reloaded from the output
   * - 2
     - the model saw its memory and read enables high and write enable low, and loaded word A (D) into its output register. ``read_delayed`` high
     - W
     - W, reloaded from cycle 1's output
   * - 3
     - the reader (engine answer or bridge) samples ``read_data``
     - D
     - D
   * - 4 until the next read's cycle 2
     - the output register keeps D. A write in between has ``read_q`` low, and the model writes its array without touching its output register
     - D
     - D, reloaded

The two captures hold the same word in every cycle, for back-to-back reads too, so nothing downstream differs.
In four-state simulation both start unknown, and the open gate copies one unknown into the other.
Only a two-state start with random values (Verilator's random reset in reset_core, reset_apb and reset_both) gives the two flops different values until the first table read. That value can reach the ports only as ``apb_prdata`` of a table write, which the interface leaves undefined.
Sign-off's proof cuts the macro out, so its output is free there and the proof cannot decide the mutant, which stays a survivor of the draw.
The trace rests on the kit's behavioural model. Whether the macro itself keeps its output through a write was not checked.

The same trace settles the APB read data of a noise-table write transfer.
The bridge takes the capture's word in the write's grant cycle. In 3.0 that is the word of the last read granted three or more cycles before, and release 2.1's capture, which loaded every cycle, held the model's output one edge late, which is the same word.
So the read data of a table write did not change in 3.0, and the "one visible difference" in the run record dev-3.0 (section RTL) does not exist with the kit's model.

Draws with further seeds
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's mutants check was run on this release's RTL at both tops with seeds 2, 3 and 4, and 5 at 130 MHz (``signoff run CONFIG --only mutants --seed N -j 4``), one run at a time.
The seed-2 and seed-3 draws of ``ktp_top`` ran the locked bench alone. The later draws also ran the APB address-map bench (``tests/outputs/ktp_apb_map_tb.sv``), which is an ``[[extra_bench]]`` at both grades. None ran the outputs bench.
The bars are 26 of 30 over all modules and 14 of 20 in control logic.

.. list-table::
   :header-rows: 1
   :widths: 16 8 30 16 16 14

   * - level
     - seed
     - run folder
     - all
     - control
     - result
   * - ``ktp_top``
     - 2
     - ``build/mutants_top_s2``
     - 24 of 30
     - 20 of 20
     - FAIL
   * - ``ktp_top``
     - 3
     - ``build/mutants_top_s3``
     - 27 of 30
     - 15 of 20
     - PASS
   * - ``ktp_top``
     - 4
     - ``build/mutants_top_s4``
     - 30 of 30
     - 19 of 20
     - PASS
   * - ``ktp_top_130``
     - 2
     - ``build/mutants_top130_s2``
     - 26 of 30 (25 by the locked bench)
     - 20 of 20
     - PASS
   * - ``ktp_top_130``
     - 3
     - ``build/mutants_top130_s3``
     - 27 of 30
     - 15 of 20
     - PASS
   * - ``ktp_top_130``
     - 4
     - ``build/mutants_top130_s4``
     - not run
     - not run
     - ERROR
   * - ``ktp_top_130``
     - 5
     - ``build/mutants_top130_s5``
     - 24 of 30
     - 17 of 20
     - FAIL

The seed-4 draw at 130 MHz stopped before any mutant, because its run of reset_apb with no mutant on failed (``report with unknown frame tag c1ec``, then ``repeated report of track 96 in frame 0``).
That run is deterministic for its binary. Of ten other Verilator seeds on the same binary, eight pass and two fail with ``ERR_COUNT: read 00ad39c4 at 020, expected 00000000`` (seed 12) and ``read 001ba5d3`` (seed 16).
The likely cause is the random start of the two-state runs. ``logic_rst_q`` in the reset sequence has no reset of its own, and when it starts at 0 the core reset never falls, so a flop with an asynchronous reset whose clock gate stays closed through the reset (``ERR_COUNT`` behind ``u_error_gate``) keeps its start value. Silicon and the four-state simulator clear such a flop on the reset level.
Each draw builds its own binary with its own start values, so whether a draw meets this depends on its seed. It was not traced further, and the RTL and the locked bench stay as they are in this release. Seed 5 was run at 130 MHz in its place.

A unit bench that catches a mutant does not count in the draw, because sign-off runs only the top's benches.
Each unit bench run below was made on a copy of the RTL with the mutant's change written by hand, and each unit bench passes on the RTL as it stands.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - draw
     - survivor
     - answer
   * - seed 2, mutant 3
     - ``ktp_divsqrt_digit`` line 32, ``subtrahend_3_extra[24]`` of the first digit stuck at 0
     - None. The divider's unit bench passes on it (104,177 operations), and the proof did not finish, so it may be redundant in the first digit.
   * - seed 2, mutant 5
     - ``ktp_apb`` line 66, ``apb_paddr[9]`` stuck at 0 in the APB-side decode, so 0x200 and 0x204 answer as ``ID`` and ``CORE_STATUS``
     - The address-map bench (``first pass: unlisted address 00000200 answered without an error``), counted in the 130 MHz seed-2 draw.
   * - seed 2, mutant 18
     - ``ktp_collect`` line 206, the load of ``end_index`` inverted
     - ``ktp_collect_tb`` (``frame 0 shows no wait with 27 of its reports out``). No top bench.
   * - seed 2, mutant 19
     - ``ktp_regs`` line 156, ``report_seen`` never set, so ``FRAME_CYCLES`` takes the stop time instead of the last report's time
     - ``ktp_apb_tb`` (``FRAME_CYCLES reads 00780078, expected about 90 cycles in both fields``). At 130 MHz the locked bench's init_drop catches it, and at 115 MHz no top run does.
   * - seed 2, mutant 26
     - ``ktp_divsqrt_round`` line 37, ``exponent == 0`` stuck at 0, so a result in [2^-127, 2^-126) that rounds up to 2^-126 is flushed
     - ``ktp_divsqrt_tb`` (3,822 errors in 104,177 operations). No top bench.
   * - seed 2, mutant 30
     - ``ktp_top`` line 64, ``scan_en`` stuck at 0 in the clock gates' test enable
     - None. The net reaches only clock-gate test pins, and it differs only with ``scan_en`` high and ``test_mode`` low, which no mode uses, because scan shift holds ``test_mode`` high. This is sign-off's set-aside class for a gate's test pin with ``scan_en`` held by ``[[inserted]]``, but its analysis did not classify it.
   * - seed 3, mutant 2
     - ``ktp_fma`` line 48, ``c_exp == 8'hFF`` stuck at 0 in ``c_inf`` (engine 1)
     - ``ktp_fma_tb`` (293 errors in 250,000 vectors). No top bench.
   * - seed 3, mutant 3
     - ``ktp_dist`` line 202, the present bit set with a measurement's first word
     - None. ``ktp_dist_tb`` passes. A fetch that looks up between the two words of its track would return half a measurement, and no run aims at that cycle (interface specification, section Concurrent requests). A test must sweep one track's measurement across every cycle of that track's fetch retries and check the report against the model.
   * - seed 3, mutant 14
     - ``ktp_noise`` line 89, ``stage_bridge`` never reset
     - None needed. Every use of ``stage_bridge`` is qualified by ``stage_valid``, which is reset, so no output can show it.
   * - seed 3, mutant 90 (control)
     - ``ktp_chan_recv`` line 82, entry 1 of the table's read-request buffer for engine 0 loaded on every push
     - None. It shows only when engine 0 has two or more table reads waiting in that buffer, which no bench forces.
   * - seed 3, mutant 92 (control)
     - ``ktp_collect`` line 202, every report that leaves counted for every engine
     - ``ktp_collect_tb`` (``a frame still shows waiting at the end``). No top bench.
   * - seed 3, mutant 97 (control)
     - ``ktp_engine_threads`` line 149, the retire or load condition stuck at 0 in the logic of ``thread_pc`` (engine 2)
     - Not analysed.
   * - seed 3, mutant 98 (control)
     - ``ktp_reset_seq`` line 34, ``!test_mode`` stuck at 1 in a bank's memory enable (engine 1)
     - None. It differs only with ``test_mode`` high, where the interface specifies nothing but scan.
   * - seed 3, mutant 105 (control)
     - ``ktp_engine`` line 470, bank 1 read whenever operand b could use it (engine 3)
     - None. The extra reads look unused by every operand, which is sign-off's set-aside class for RAM reads that no output uses, but its analysis did not classify it and this was not checked further.
   * - seed 4, mutant 96 (control)
     - ``ktp_chan_recv`` line 82, entry 2 of engine 2's table-response buffer loaded on every push
     - None. It shows only when two table responses wait in that buffer at once, which needs a second read of the same engine answered before the first response is taken, and no bench forces that.
   * - seed 5 (130 MHz), mutant 2
     - ``ktp_divsqrt`` line 257, ``arrival[3]`` stuck at 0 in the single-arrival test of ``DIV_TRIP``
     - Not analysed.
   * - seed 5 (130 MHz), mutant 6
     - ``ktp_engine_operands`` line 125, ``a_zero`` stuck at 1 in the sign of operand a (engine 1)
     - Not analysed.
   * - seed 5 (130 MHz), mutant 9
     - ``ktp_engine_threads`` line 187, bit 0 of ``META_DEACTIVATE`` inverted (engine 2)
     - Not analysed.
   * - seed 5 (130 MHz), mutant 10
     - ``ktp_sram_2p512x32`` line 28, ``memory_enable`` stuck at 1 in bank 0's write strobe (engine 2)
     - Not analysed. It can only show when ``rst_n`` meets a bank write of engine 2.
   * - seed 5 (130 MHz), mutant 15
     - a clock gate's test enable stuck at 1 at the frame sender of engine 3 in the distributor
     - Not analysed. The gate is then always open, and the header word is read only with its valid.
   * - seed 5 (130 MHz), mutant 19
     - ``ktp_chan_send`` line 46, ``ready_seen`` stuck at 1 in the gate enable of the distributor's reply sender to engine 1
     - Not analysed.
   * - seed 5 (130 MHz), mutant 92 (control)
     - ``ktp_engine_threads`` line 217, the track compare of ``activate`` stuck at 0 for track 28 (engine 3)
     - Not analysed.
   * - seed 5 (130 MHz), mutant 95 (control)
     - ``ktp_dist`` line 224, ``error_duplicate`` never reset
     - None needed. Without its reset the flop takes ``count_duplicate``, which the reset holds low, at the first ``clk`` edge of the reset, and ``ERR_COUNT`` stays in reset for longer.
   * - seed 5 (130 MHz), mutant 109 (control)
     - ``ktp_engine`` line 502, ``decoded.aux[1:0] == 2'd0`` stuck at 1 in ``report_owner`` (engine 3)
     - Not analysed.

The 130 MHz draws with seeds 2 and 3 left the same survivors as the 115 MHz draws of those seeds, less 5 (caught there by the address-map bench) and 19 (caught there by init_drop).
The seed-2 draw of ``ktp_top`` was run again on a merge of these benches outside the repository, with the locked bench, the address-map bench and the outputs bench. It gave 25 of 30 and 20 of 20: the address-map bench caught 5, the outputs bench caught no further mutant, and the draw still misses the bar of 26.
The seed-5 draw at 130 MHz misses it by two as well.
Both misses stay open. The survivors that a top bench could catch next are 19 (``FRAME_CYCLES`` at 115 MHz), 18 (the collector's frame end), 26 (a divide that rounds up to 2^-126) and 3 of seed 3 (a fetch between the two words of a measurement).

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
