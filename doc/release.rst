Hefeia-KTP release notes
========================

Release 3.1
-----------

Release 3.1 rebuilds ``ktp_top`` and ``ktp_top_130`` from release 3.0's RTL around release 3.0's engines, in the same die, outline, macro places and pins, with the function unchanged.
The engines ``ktp_engine`` and ``ktp_engine_130`` are release 3.0's, byte for byte.
All four levels were built from commit 236a6d7 by one ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` from a clean checkout with an empty ``build/``, judged again by ``signoff run --release``, and the metal-only ECO was rehearsed on both new tops (run ``release-3.1`` in the runs table).
Release 3.0 stays buildable at commit 94c69b5.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- Scan shift took 2,309 shifts a pattern, set by the top's three chains, while the engine chains of 1,048 to 1,050 flops stood idle for more than half of it. A segment of 198 to 200 top flops now follows each engine chain from the engine's ``scan_out`` pin to the port, and the top's three chains take the rest, so every core chain holds 1,247 or 1,248 flops and a pattern takes 62.4 us at 20 MHz in place of 115.5 us. Patterns generated for release 3.0 do not fit 3.1 (integration notes, section Scan and test).
- The chains that leave an engine cross from the engine's tree into the top's. They are timed flat in scan shift as a path class of their own, which keeps at least 0.23 ns of hold, so no lockup latch was added.
- The top's clock step balanced the engine pins on its placement estimate with a fixed aim, and at 115 MHz the engines' flops came out up to 0.072 ns early. It now reads late arrivals and the engine's own mean latency, and takes what a trial pass of the clock, route and finish steps shows flat (runs/offset-3.1.rst). The skew split is one derivation for both grades again, with 0.03 ns for the offset (design specification, section Skew).
- The interface document states what each gate-enabled top output does between transfers, and two benches outside the lock check it at both grades; the two gate enables that a review named have planted faults that the outputs bench catches.
- Every rehearsal target follows ``GRADE``, so the 130 MHz top has its own rehearsal, ``ktp_top_130_eco``.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - whole run
     - ``--release``
     - own checks
   * - ``ktp_engine``
     - SIGNOFF PASS, 30 passed, rows recorded
     - SIGNOFF PASS, 31 passed
     - pass
   * - ``ktp_top``
     - SIGNOFF PASS, 31 passed, rows recorded
     - SIGNOFF PASS, 32 passed
     - pass
   * - ``ktp_engine_130``
     - SIGNOFF PASS, 30 passed, rows recorded
     - SIGNOFF PASS, 31 passed
     - pass
   * - ``ktp_top_130``
     - SIGNOFF PASS, 31 passed, rows recorded
     - SIGNOFF PASS, 32 passed
     - pass
   * - ``ktp_top_eco`` (rehearsal)
     - SIGNOFF PASS, 31 passed, rows recorded
     - SIGNOFF PASS, 32 passed
     - pass
   * - ``ktp_top_130_eco`` (rehearsal)
     - SIGNOFF PASS, 31 passed, rows recorded
     - SIGNOFF PASS, 32 passed
     - ``check-insertion`` fails on the offset share (-0.030 ns); the rest pass

Figures against release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 3.0, 115 MHz
     - 3.1, 115 MHz
     - 3.0, 130 MHz
     - 3.1, 130 MHz
   * - top setup, sign-off (ns)
     - +0.885
     - +1.104
     - +0.227
     - +0.241
   * - top hold, sign-off (ns)
     - +0.109
     - +0.107
     - +0.103
     - +0.090
   * - engine-to-top offset, slow, flat (ns)
     - -0.072 to -0.060
     - -0.009 to -0.003
     - -0.003 to +0.003
     - -0.030 to -0.023
   * - flat skew, slow (ns)
     - 0.253
     - 0.170
     - 0.268
     - 0.309
   * - longest core scan chain (flops)
     - 2,309
     - 1,248
     - 2,309
     - 1,248
   * - the top's own cells, frame window (mW)
     - 7.38
     - 8.35
     - 8.13
     - 8.33
   * - block idle (mW)
     - 13.36
     - 14.33
     - 15.47
     - 15.67

Known limits
~~~~~~~~~~~~

- Patterns generated for release 3.0 do not fit 3.1.
- At 130 MHz the offset sits at the edge of its 0.03 ns share and the top's flat setup margin is +0.003 ns.
- Two draws of the mutants check with further seeds miss the bar, and the read-capture mutant of the noise table stays a survivor that no output shows with the kit's memory model.
- The top's own cells draw about 1 mW more than in 3.0 at 115 MHz.

Release 3.0
-----------

Release 3.0 gates the clocks of the register groups that load seldom, in both grades, and hands over ``ktp_engine``, ``ktp_top``, ``ktp_engine_130`` and ``ktp_top_130`` in release 2.1's die, outline, macro places and pins, with the function unchanged, so that a chip can take 3.0 in place of 2.0 or 2.1 without a change to its floorplan.
All four levels were built from commit 1c51e8c by one ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` from a clean checkout with an empty ``build/``, judged again by ``signoff run --release``, and the metal-only ECO was rehearsed on the new top (run ``release-3.0`` in the runs table).
Releases 2.0 and 2.1 stay buildable at commit 3bca473.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- About 85% of release 2.1's power was the clock network and the flops' clock pins, most of it in registers that load seldom, and the block drew nearly as much idle as in frames (runs/power-2.1.rst).
- Every register group of 4 bits or more with idle cycles now loads through a clock gate (``ktp_clock_gate``, the kit's ``sg13g2_slgcp_1``) whose enable is its own load condition in the same cycle, taken from its input's valid or request: 103 gates in the engine and 152 in the top. There is no block-wide stop, so the block wakes on its first input. Each gate's test enable is scan enable or test mode, so every flop shifts in scan shift.
- Registers that loaded every cycle but matter only with their valid (the receivers' capture registers, the pipeline stages of the multiply-add and divider, the SRAM read captures) load on that valid.
- The gates' trees are built first at the top and the leaf trees balance against them; the flow's wire values are fitted to the sign-off's extraction, so the 130 MHz top repairs with no setup margin; the skew split is re-derived at each grade (design specification, section Skew).
- ``make check-paths`` has a class of its own for the gates' enable checks, and the ECO maps a new register only onto a spare flop of its own clock.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - whole run in ``make signoff``
     - ``--release``
     - own checks
   * - ``ktp_engine``
     - SIGNOFF PASS, 30 passed, rows recorded
     - SIGNOFF PASS, 31 passed
     - pass
   * - ``ktp_top``
     - SIGNOFF PASS, 31 passed, rows recorded
     - SIGNOFF PASS, 32 passed
     - pass
   * - ``ktp_engine_130``
     - SIGNOFF PASS, 30 passed, rows recorded
     - SIGNOFF PASS, 31 passed
     - pass
   * - ``ktp_top_130``
     - SIGNOFF PASS, 31 passed, rows recorded
     - SIGNOFF PASS, 32 passed
     - pass
   * - ``ktp_top_eco`` (rehearsal)
     - SIGNOFF PASS, 31 passed, rows recorded
     - SIGNOFF PASS, 32 passed
     - pass

Power
~~~~~

On the locked bench's workload, by the sign-off's own power check, release 3.0 against release 2.1:

.. list-table::
   :header-rows: 1

   * - figure
     - 115 MHz
     - 130 MHz
   * - engine, frame window (target at least 20% lower)
     - 16.72 mW, against 29.72 (-43.7%)
     - 19.23 mW, against 37.25 (-48.4%)
   * - the top's own cells, frame window (target at least 40% lower)
     - 7.38 mW, against 42.75 (-82.7%)
     - 8.13 mW, against 48.44 (-83.2%)
   * - block idle (target at most a quarter of 2.1's block in frames)
     - 13.36 mW, against 161.64 in frames and 134.18 idle
     - 15.47 mW, against 197.43 and 166.02
   * - whole workload: engine / the top's own cells / block
     - 13.26 / 6.92 / 59.97 mW, against 27.23 / 42.41 / 151.34
     - 14.99 / 7.57 / 67.55 mW, against 34.21 / 48.03 / 184.88

The block's figure is the top's own cells plus four engines. Release 2.1's README and run record called its block figure (151.34 and 184.88 mW) the top's own power; that was wrong, and runs/release-2.1.rst has the correction.

Timing, clocks and area
~~~~~~~~~~~~~~~~~~~~~~~

- Setup: +0.885 ns engine and top at 115 MHz (2.1: +1.059 / +1.178), +0.175 / +0.227 ns at 130 MHz (2.1: +0.135 / +0.317); flat +0.410 and +0.095 ns. Hold +0.040 ns (engine scan shift) and +0.109 ns (top) at 115 MHz, +0.097 / +0.103 ns at 130 MHz. The gate enables meet setup by +1.014 / +0.277 ns and hold by +0.300 / +0.286 ns, flat.
- Flat skew 0.253 / 0.268 ns and insertion 2.423 / 2.227 ns at the slow corner, at 115 / 130 MHz. At 115 MHz the engines' flops arrive up to 0.072 ns before the top's, inside the re-derived offset share of 0.08 ns.
- Hold cells 1.62% / 1.52% of the cell area at 115 MHz and 1.57% / 2.04% at 130 MHz (engine / top), against 8%.
- Synthesized cells fell from 20,981 to 17,620 in the engine and from 28,232 to 16,711 in the top, since the gated registers lose their load-enable multiplexers.

For the integrator
~~~~~~~~~~~~~~~~~~

- The die, outline, macro places and all pins of both levels at both grades are equal to release 2.1's (``make check-pins`` against its views).
- The clock gates sit inside the hardened views; nothing of them shows at the pins, and no clock gate or test-enable port was added. ``scan_en`` or ``test_mode`` high opens every gate.
- The insertion delay rose by about 0.3 ns at 115 MHz and 0.2 ns at 130 MHz, and the APB registers' mean arrival by 0.37 ns at 115 MHz; the new tables are doc/insertion_delay.rst and doc/port_timing.rst, and the ``_130`` files for the grade.
- The APB read data of a noise-table write transfer is the last word read from the table, as in release 2.1 with the kit's memory model. APB leaves it undefined.

Open items
~~~~~~~~~~

- The equivalence checker cannot compare the gated netlists with release 2.1's (NOT-EQUIVALENT, registers unpaired by name and differences where a valid is low); the same function rests on the locked benches, the model and each level's own equivalence with its RTL.
- A new top mutant survives at both grades, the noise table's read-capture gate held open, which changes no output with the kit's memory model. Sign-off's proof cuts the macro out and cannot decide it.
- The 115 MHz engine-to-top offset needed a wider share than the first 3.0 split; its likely cause in the top's clock step is not fixed.
- Not run: the rehearsal on the 130 MHz grade, the stricter antenna deck on 3.0's tops, density rules and metal fill, the unit benches on netlists.

Release 2.1
-----------

Release 2.1 adds a 130 MHz grade of the block, ``ktp_engine_130`` and ``ktp_top_130``, built from the same RTL into the same die, pins and function as release 2.0, which keeps shipping beside it.
Both grades were built from commit 3926853 by one ``make signoff THREADS=4 GRADE_SIGNOFF_FLAGS=--record`` from a clean checkout with an empty ``build/``, and judged again on that build by ``signoff run --release`` of all four levels (run ``release-2.1`` in the runs table).
The 115 MHz levels of that run are release 2.0's layouts to the bit, and their record check compared them with release-2.0's rows.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- ``rtl/`` did not change. The grade's constraints differ from the 115 MHz ones in the core period alone (7.692 ns), so the associator's 5.6 ns, the object list's 3.3 ns and the APB's 9 ns stand, and the engine keeps 40% of the period inside.
- Timed flat at 130 MHz, release 2.0's layouts missed by 0.034 ns in the divider's square-root remainder and by 0.025 ns in the multiply-add's normalization, and kept +0.035 ns on the bank read path. The grade synthesizes and repairs both levels to 7.692 ns, and its engine drops the buffer ahead of each bank clock pin, so the banks are clocked about 0.15 ns early and the bank read path keeps 0.12 ns.
- The grade's engine is sized from release 2.0's cells through the same outline steps, and its top takes release 2.0's strip, so both abstracts equal release 2.0's pin for pin.
- The grade's repair holds every net between a port and its one buffer, because at 7.692 ns repair moved the reset synchronizers' inputs back onto ``rst_n`` and ``presetn``. The top's repair aims 0.2 ns above zero, because its finish extracts the slow corner with 12% more capacitance than the route step sees.
- The flat check holds the grade's skew shares (0.08 ns engine-to-top offset, 0 to 0.22 ns early SRAM clock pins), and two own checks are new: the flat timing of every path class, and the pin comparison of the grades.
- ``make compare-release`` now leaves the spares, diodes and scan outputs out of both netlists and says that the engines are black boxes in it, and ``make compare-release-engine`` compares the engines.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - whole run in ``make signoff``
     - ``--release``
     - own checks
   * - ``ktp_engine``
     - SIGNOFF PASS, 31 passed, record compared with release 2.0
     - SIGNOFF PASS, 31 passed
     - pass
   * - ``ktp_top``
     - SIGNOFF PASS, 32 passed, record compared with release 2.0
     - SIGNOFF PASS, 32 passed
     - pass
   * - ``ktp_engine_130``
     - SIGNOFF PASS, 30 passed, its rows recorded
     - SIGNOFF PASS, 31 passed
     - pass
   * - ``ktp_top_130``
     - SIGNOFF PASS, 31 passed, its rows recorded
     - SIGNOFF PASS, 32 passed
     - pass

The 130 MHz grade against release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup slack is +0.135 ns in the grade's engine, +0.317 ns in its top and +0.117 ns flat, against +1.059, +1.178 and +0.969 ns at 115 MHz, and hold is +0.062 ns in the engine (scan shift), +0.088 ns in the top and +0.059 ns flat.
The flat skew is 0.249 ns at the slow corner, with the bank clock pins 0.140 to 0.156 ns before their engines' flop mean and every engine offset within 0.006 ns, and the insertion is 2.036 ns.
The grade's engine uses 55.3% of its outline routed with the spares (54.8% without), and its hold cells are 1.15% of the engine's and 0.67% of the top's cell area.
A frame of 6,805 cycles takes 52.3 us, against 59.2 us at 115 MHz, and an engine takes 34.21 mW on the bench's workload against 27.23 mW.
The full table is in the README and the run record.

Open items
~~~~~~~~~~

- One top mutant survives at 130 MHz that the 115 MHz run catches, the bridge's early acknowledge of a noise-table access, because the locked bench's table answers before the acknowledge reaches ``pclk``. A unit bench of the bridge tests it.
- The grade's shift constraints are the 115 MHz ones, and no ECO was rehearsed on the grade.
- The grade's timing model asks for up to 17 ps less input hold on the APB inputs than its layout does, so chip timing should keep that margin there.
- Not run: density rules and metal fill, the stricter antenna deck on the grade's top, the unit benches on netlists.

Release 2.0
-----------

Release 2.0 hands over ``ktp_engine`` and ``ktp_top`` built from ``main``, with release 1.1's function in the RTL and spare cells at both levels.
It was built from commit 877bd07 by one ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` from a clean checkout with an empty ``build/``, and judged again on that build at commit af71166, which changed only scripts that run after the layout and documents, by the own checks, ``signoff run --release`` of both levels and the metal-only ECO rehearsal (run ``release-2.0`` in the runs table).
Releases 1.0 and 1.1 stay buildable: ``make signoff`` at commit 35ef1a2 rebuilds both, as the README's releases table says.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- The RTL, the bench's init_drop frame pairs, the registers' unit bench and the interface text now carry the ``FRAME_CYCLES`` rule of release 1.1 (review row R23), an RTL change after the freeze for that row. The top's final netlist proves equal to release 1.1's ECO'd netlist (``make compare-release``), with the scan outputs, antenna diodes and spares left out.
- Both levels carry 32 groups of spare cells, so that a fault found after the base layers are fixed can be mended in metal alone. A group holds two inverters, two NAND2, two NOR2, an AND-OR and an OR-AND inverting gate, a 2:1 mux, an XNOR2, two buffers, a hold delay cell, two antenna diodes, a scan reset flop and its ties. The flow places the groups on a grid at most 220 um apart after the first placement and before the scan stitch, so the chains and the clock trees take the spare flops like any other. The specification (section Spare cells) derives the spacing, and a new own check holds both layouts to it.
- The ECO step is now metal-only: it maps each gate of a patch onto a free spare of the same function, and a new register onto a spare flop, cuts the spares' ties and routes only the nets whose pins changed. The patch script reuses every routed net of the same function, proven by decision diagrams, so the rehearsal's patch needs 9 gates and one register.
- The hold-cell share leaves the spare delay cells out.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - whole run in ``make signoff``
     - ``--release``
     - own checks
   * - ``ktp_engine``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
     - pass
   * - ``ktp_top``
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 32 passed
     - pass
   * - ``ktp_top_eco`` (rehearsal, ships nowhere)
     - SIGNOFF PASS, 31 passed, at 91d9401
     - not run
     - pass

Figures against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup slack rose at both levels (engine +1.059 ns from +0.799, top +1.178 ns from +0.785, flat +0.969 ns from +0.514), and hold stays met (flat +0.096 ns).
The flat skew rose from 0.161 to 0.242 ns at the slow corner, with insertion at 2.135 ns, every engine offset within 0.033 ns and every SRAM clock pin 0.041 to 0.095 ns early.
The engine's utilization is 54.8% routed with the spares and 54.2% without, inside the unchanged outline.
Hold cells are 1.18% of the engine's and 0.82% of the top's cell area.
The full table is in the run record.

Rehearsal
~~~~~~~~~

The rehearsal adds ``IRQ[1]`` (frame missed) to a copy of the sources and makes it on the released top in metal alone.
The patch is 9 gates and one register, mapped onto 10 spares of three groups beside ``u_regs``, with 40 nets rerouted and no cell added, removed, resized or moved.
Its whole sign-off passed with ``[frozen]`` base layers, placement, clock tree, pins, pin order and outline, setup +0.825 ns and hold +0.104 ns.
No clock wire moved. At the slow corner the new wires raise the extracted capacitance of the unmoved ``clk_arms`` net by 1.78 fF, so every ``clk`` sink arrives 1.0 to 2.4 ps later; at the fast corner no pin moved by more than 1 ps.
Release 1.1's ECO on every layer had moved 111 register clock pins by up to 25.2 ps.
The first attempt failed the goal of no removed cell, because the step left a spare tie cell unconnected, and commit 91d9401 fixed it.

Open items
~~~~~~~~~~

- The top's timing model asks for up to 21 ps less input hold on the APB inputs than the layout does, so chip timing should keep that margin there.
- The divider's rounding-overflow mutant is proved equivalent too slowly on a loaded machine and counts as a survivor, which leaves the top at 28 of 30 mutants against the bar of 26.
- Not run: density rules and metal fill, the unit benches on netlists.

Release 1.1
-----------

Release 1.1 hands over ``ktp_top_eco``: release 1.0's top with review row R23 fixed by an ECO on its routed database, around the release 1.0 engine.
It was built from commit 7a1cde5 by one ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` from a clean checkout with an empty ``build/``, and judged again on that build by ``signoff run --release`` of the engine and of the ECO'd top (run ``release-1.1`` in the runs table).
The same ``make signoff`` still builds and signs off release 1.0 first, and its figures in that run equal release-1.0's, so the database that the ECO starts from is the released one.

What changed and why
~~~~~~~~~~~~~~~~~~~~

When the frame timers of both measurement-buffer halves stop in one cycle, release 1.0's ``ktp_regs`` records only half 0's time in ``FRAME_CYCLES``, so software that reads it during back-to-back frames loses a frame (review row R23).
This happens when an engine reports in frame N but not in N+1, ``obj_ready`` holds back N's last report, and every engine has finished N+1 before that report leaves.
The interface specification of release 1.1 states the rule:

   ``FRAME_CYCLES[15:0]`` then takes the time of N+1, the frame that started later, and ``FRAME_CYCLES[31:16]`` takes the larger of the two times if it exceeds the worst so far.
   ``FRAME_COUNT`` counts both frames, because no two frames are finished by all four engines in the same cycle.

``FRAME_COUNT`` needed no change: it counts the distributor's frame ends, which never fall in one cycle.

A released block changes by an ECO, so ``main`` keeps release 1.0's RTL, bench, constraints, flow stages and sign-off configurations.
The change is four patches in ``eco/`` (the RTL of ``ktp_regs``, the init_drop bench case, the registers' unit bench and the interface specification), which make applies to a copy of the sources under ``build/ktp_top_eco/source``.
The copy is synthesized, an equivalence job against the rebuilt top's final netlist names the 32 register inputs that differ (``u_regs.cycles_last`` and ``u_regs.cycles_worst``), and ``flow/ktp_top/eco.tcl`` copies their fan-in cones into release 1.0's routed top database, removes the gates that then drive nothing, places the new cells with every start cell locked, repairs only the new cells and the nets whose pins changed, routes only those nets, and extracts.
The released finish and view scripts then run unchanged on the ECO's database.
``signoff/ktp_top_eco.toml`` signs off the result with the top's locked limits, a ``[frozen]`` table on release 1.0's routed top and goals on the ECO's footprint.

Footprint
~~~~~~~~~

- 281 cells added: the 278 gates of the new cones and 3 buffers that the repair put on ``u_regs.timer`` outputs, which the new compares load beyond the kit's fanout limit of 8.
- 178 cells removed: the 175 synthesized gates and 3 repair buffers of the old cones, each listed under ``except``.
- No start cell resized or moved; placement, clock tree, pins, pin order and outline kept (frozen check).
- 678 nets rerouted: the 116 nets whose pins changed, the new nets, and neighbours that the router moved to clear its first pass.
- 7 of 1,429 clock nets, all leaves of the east tree beside the patched registers, have wires that the router moved to keep their non-default spacing from the new wires.

Clocks and hold
~~~~~~~~~~~~~~~

No engine clock port or SRAM clock pin moved by more than 1 ps at either corner, and the flat skew (0.161 ns slow, 0.066 ns fast), insertion delay (2.149 ns, 0.861 ns) and engine-to-top offsets are release 1.0's to the picosecond, but for engine 3's slow offset (-0.046 to -0.047 ns).
At the register clock pins the ECO is not invisible: 111 of 23,544 pins moved by more than 1 ps at the slow corner, at most 25.2 ps, and 66 at the fast corner, at most 8.4 ps, all on 20 leaf nets of the east tree around ``u_regs`` and ``u_noise``, where the new wires add capacitance to the clock wires and 7 of the leaves were rerouted.
Flat setup is +0.514 ns (slow, on the new compare into ``u_regs.cycles_worst[15]``, from +0.577 ns) and flat hold +0.072 ns (fast, from +0.071 ns).
Hold cells stay 1.20% of the engine's and 0.74% of the top's standard-cell area.
The comparison table is Clock arrivals after the ECO, among the documents.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - whole run in ``make signoff``
     - ``--release``
     - own checks
   * - ``ktp_engine``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
     - pass
   * - ``ktp_top`` (release 1.0, rebuilt)
     - SIGNOFF PASS, 31 passed
     - not run in release 1.1
     - pass
   * - ``ktp_top_eco``
     - SIGNOFF PASS, 31 passed, frozen and 8 goals passing
     - SIGNOFF PASS, 32 passed
     - pass

``signoff/pending`` is empty. The kit's antenna deck in its stricter form found no marker on the ECO'd top's merged GDS.

Open items
~~~~~~~~~~

- ``main``'s RTL, and the ``ktp_top`` that ``make signoff`` rebuilds as release 1.0, keep the R23 fault; only ``ktp_top_eco`` and the patched copy have the fix and its interface text.
- The clock arrivals of 111 register pins moved by up to 25.2 ps (above). Two other ways were tried on the development build of commit 97fb4fd and moved more pins (runs/release-1.1.rst, section ECO trials): holding every clock wire fixed while routing (251 pins over 1 ps, with the new wires at 26 places closer to clock wires than their non-default spacing) and padding the new cells by two sites (168 pins, and setup fell to +0.087 ns in the ECO step).
- The ECO copies whole fan-in cones and shares no existing gate, so it adds more cells than a hand edit would.
- The ECO's configuration plants none of the own checks' faults; the checks are the same scripts, planted in the release 1.0 configurations of the same run.
- The open items of release 1.0 below still hold, but for R23 in the ECO'd top.

Not run
~~~~~~~

- The kit's density rules and metal fill, at any level, and the unit benches on netlists, as in release 1.0.

Release 1.0
-----------

Release 1.0 hands Hefeia-KTP to chip integration as the hard block ``ktp_top``, with four placed copies of the hardened track engine ``ktp_engine``, both built from one netlist and one layout.
It was built from commit 01a4f0e by one ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` from a clean checkout with an empty ``build/``, and judged again on that build by ``signoff run --release`` of each level (run ``release-1.0`` in the runs table).
The RTL is frozen at commit 6679c5f.

Contents
~~~~~~~~

- RTL of both levels (``rtl/``), with the SRAM, clock-gate and synchronizer wrappers, and the engine's micro-program generated by ``model/ucode.py``.
- The top-level testbench with its 12 runs, the unit benches and the bit-exact reference model (``tb/``, ``tests/``, ``model/``).
- Constraints of both levels in functional mode and scan shift (``constraints/``).
- The flow from synthesis to GDS, the hand-off views, the project's own checks and the sign-off configurations (``flow/``, ``scripts/``, ``tools/``, ``signoff/``, ``Makefile``).
- The specification, interface specification, engine description, design review, integration notes, insertion-delay and port-timing tables, verification plan and checks (``doc/``), and the run records (``runs/``).

The hand-off views are not committed. ``make views`` (or ``make signoff``) writes them under ``build/ktp_engine/views/`` and ``build/ktp_top/views/``: GDS, LEF abstract, Liberty at slow, typical and fast, netlist with scan, SPEF at slow and fast, and SDC of both modes.
The integration notes list each view with its corner and mode and say which figures are estimates.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - whole run in ``make signoff``
     - ``--release``
     - own checks
   * - ``ktp_engine``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
     - pass
   * - ``ktp_top``
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 32 passed
     - pass

``signoff/pending`` is empty, so no item of either level is open in sign-off.
Every planted fault of the project's own checks was caught in each of these runs, and the kit's antenna deck, run in a stricter form on the merged top GDS, found no marker.
The main figures are in the README's table of targets, and the record of the run has the figures of both levels and the worst setup and hold path of each mode and corner.

Open items
~~~~~~~~~~

- Review row R23 is open: the frame registers take one frame when both buffer halves finish in the same cycle, and no bench run reaches that case. Release 1.1 fixes it in the ECO'd top.
- Two mutants survive, one at each level, because no port can show them (the testbench notes give the reasons). One mutant of the top that the proof decides equivalent takes 16 to 44 s against a 38 s limit. In the top's ``--release`` run it was not decided in time and counted as a survivor, which gave 28 of 30 there against 29 of 30 in the whole run.
- The top's timing model asks for up to 20 ps less input hold on the APB inputs than the layout does, so chip timing should keep that margin there.
- The ``clk`` and ``pclk`` pins of the top's abstract carry a large TopMetal1 area ratio with a diode on each net, which a checker that ignores diode area will flag.

Not run
~~~~~~~

- The kit's density rules and metal fill, at either level. Both belong to chip assembly, and the integration notes say what the chip must do.
- The kit's extra rules, which sign-off's DRC then left out for a design of over 10,000 cells, at both levels. The sign-off command of release 1.1 runs them (862 KLayout rules at each level).
- The unit benches on netlists. The top-level bench runs on the netlists in sign-off's gate-level check.
