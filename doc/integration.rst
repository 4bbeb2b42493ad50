Hefeia-KTP integration notes
============================

Hefeia-KTP is delivered as one hard block, ``ktp_top``, that contains four placed copies of the hardened track engine ``ktp_engine``.
The block is 3,329.76 x 2,211.30 um, with the associator on its west edge, the object-list buffer on its east edge, the APB and clocks at the middle of its north edge, and the test ports at the middle of its south edge.
What the block does at its ports is in the interface specification, and its floorplan and clock plan are in the design specification.

Speed grades
------------

The block comes in two grades built from the same RTL.
Both have the same die, pin names, layers, pin shapes and places, and the same function, so the chip floorplan takes either without a change.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - 115 MHz grade (release 3.1; before it releases 3.0 and 2.0)
     - 130 MHz grade (release 3.1; before it releases 3.0 and 2.1)
   * - levels, as signed off
     - ``ktp_top`` with four ``ktp_engine``
     - ``ktp_top_130`` with four ``ktp_engine_130``
   * - views
     - ``build/ktp_top/views/``, ``build/ktp_engine/views/``
     - ``build/ktp_top_130/views/``, ``build/ktp_engine_130/views/``
   * - ``clk`` period
     - 8.695 ns
     - 7.692 ns
   * - frame of 6,805 cycles (128 tracks)
     - 59.2 us
     - 52.3 us
   * - the specification's 8,000 cycles
     - 69.6 us
     - 61.5 us
   * - divider round trip, 13 cycles
     - 113 ns
     - 100 ns

The cells keep the names ``ktp_top`` and ``ktp_engine`` in both grades, so a chip takes every view of one grade and never mixes them. The 130 MHz top's GDS holds the 130 MHz engine.
The associator's 5.6 ns, the object list's 3.3 ns and the APB's 9 ns are the same in both grades, and ``pclk`` and scan shift run at the same rates.
The figures below are the 115 MHz grade's, and the 130 MHz grade's are in the records of runs ``release-3.1``, ``release-3.0`` and ``release-2.1`` (see the runs table).

Release 3.1
-----------

Release 3.1 rebuilds both tops from release 3.0's RTL around release 3.0's engines, whose views are unchanged byte for byte, in the same die, outline, macro places and pins (``make check-pins`` against release 3.0's views at both grades).
A chip takes it in place of 3.0 without a change to its floorplan, but its test patterns must be generated again, because the scan chains changed (section Scan and test).
Its figures, from run ``release-3.1``, replace those of section Release 3.0 wherever they differ.

- The 19 core chains hold 1,247 or 1,248 flops: chains 0 to 15 run through an engine and then through a segment of top flops to the port. A pattern takes 62.4 us at 20 MHz.
- Insertion from ``clk``, slow / fast: 2.616 / 1.106 ns at 115 MHz and 2.260 / 0.957 ns at 130 MHz; engine clock ports 1.170 to 1.175 / 0.477 to 0.480 ns (115 MHz); flat skew 0.170 / 0.084 ns and 0.309 / 0.143 ns. The engines' flops now arrive within 0.03 ns of the top's at both grades and corners.
- Mean clock arrival at the top's registers, slow / fast: ``clk`` 2.303 / 0.972 ns and ``pclk`` 1.225 / 0.494 ns at 115 MHz, ``clk`` 1.957 / 0.821 ns and ``pclk`` 1.207 / 0.487 ns at 130 MHz (the sign-off's figures).
- Static IR drop: 0.060% top at 115 MHz and 0.070% at 130 MHz; the engines' are release 3.0's.
- Power: the top's own cells draw 8.35 mW (115 MHz) and 8.33 mW (130 MHz) in the frame window and 6.33 and 6.05 mW idle; the block draws 75.23 and 85.26 mW in frames and 14.33 and 15.67 mW idle (runs/release-3.1.rst). The engines' figures are release 3.0's.

Release 3.0
-----------

Release 3.0 is release 2.1 with clock gates, in the same die, outline, macro places and pins at both grades (``make check-pins`` against release 2.1's views), so a chip takes it in place of 2.0 or 2.1 without a change to its floorplan.
Its figures, from run ``release-3.0``, replace those of the sections below wherever they differ; the sections below keep release 2.0's figures where this section gives none, and the port budgets, clock definitions, supplies, resets, scan, views and abstracts are unchanged.

- The clock gates sit inside the hardened views: 103 in each engine and 152 in the top, each a ``sg13g2_slgcp_1`` behind the wrapper ``ktp_clock_gate``. No port was added, nothing of them shows at the pins, and ``scan_en`` or ``test_mode`` high opens every gate, so scan shift clocks every flop. There is no block-wide stop: each register group is clocked in the cycles in which it loads, and the block wakes on its first input.
- The timing models carry the gated trees' latencies; the gates' enable checks are inside the views and met at both corners (flat +1.014 / +0.277 ns setup, +0.300 / +0.286 ns hold at 115 / 130 MHz, doc/path_classes.rst).
- Insertion from ``clk``, slow / fast: 2.423 / 1.026 ns at 115 MHz and 2.227 / 0.932 ns at 130 MHz (limit 5.1 ns); engine clock ports 0.894 to 0.903 / 0.360 to 0.365 ns (115 MHz); flat skew 0.253 / 0.126 ns and 0.268 / 0.116 ns. The tables are doc/insertion_delay.rst and doc/insertion_delay_130.rst.
- Mean clock arrival at the top's registers, slow / fast: ``clk`` 2.105 / 0.886 ns and ``pclk`` 1.223 / 0.493 ns at 115 MHz, ``clk`` 1.941 / 0.812 ns and ``pclk`` 1.063 / 0.429 ns at 130 MHz (the sign-off's figures, from which the port budgets count). The port timing of the top's views against the layout is in doc/port_timing.rst and doc/port_timing_130.rst: the views ask for up to 19 ps (115 MHz) and 20 ps (130 MHz) less input hold on the APB inputs than the layout does, so chip timing should keep that margin.
- Static IR drop: 0.022% engine and 0.062% top at 115 MHz, 0.021% and 0.064% at 130 MHz, against 1.5% a level.
- The APB read data of a noise-table write transfer is the last word read from the table, as in release 2.1 with the kit's memory model; APB leaves it undefined.

Power of each view and window, by the sign-off's own power check on the locked bench's workload (mW). The top's sign-off adds each engine at its whole-run figure; the block of a window is the top's own cells plus four engines of that window.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - view
     - 115 MHz whole
     - 115 MHz frames
     - 115 MHz idle
     - 130 MHz whole
     - 130 MHz frames
     - 130 MHz idle
   * - ``ktp_engine``, one
     - 13.26
     - 16.72
     - 2.00
     - 14.99
     - 19.23
     - 2.41
   * - ``ktp_top``, its own cells
     - 6.92
     - 7.38
     - 5.36
     - 7.57
     - 8.13
     - 5.85
   * - the block (top with four engines)
     - 59.97
     - 74.26
     - 13.36
     - 67.55
     - 85.06
     - 15.47
   * - release 2.1's block, for comparison
     - 151.34
     - 161.64
     - 134.18
     - 184.88
     - 197.43
     - 166.02

The frame window runs from the first frame header to the last report, the idle window from the last report to the end of the workload (runs/power-2.1.rst). The idle figure is the block with its clock running and no frame in flight.

Budgets and clocks for integration
----------------------------------

The figures in this section come from the release run ``release-2.0`` (see the runs table), which rebuilt both levels from a clean checkout, except the clock-to-output arcs of the timing models, which are release-1.0's; section Release 3.0 gives release 3.0's figures where they differ.

Port budgets
~~~~~~~~~~~~

Every input of the associator and object-list interfaces goes straight into a flop, and every output leaves a flop.
A budget is the time that the outside may take, in each direction, out of the clock period.
Every budget counts from the mean clock arrival at the level's own port registers, not from the clock port, and every minimum input and output delay is 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 10 12 12 12

   * - level
     - ports
     - mode
     - clock
     - input delay
     - output delay
     - period
   * - ``ktp_top``
     - ``asc_*`` (west)
     - functional
     - ``clk``
     - 5.6 ns
     - 5.6 ns
     - 8.695 ns
   * - ``ktp_top``
     - ``obj_*`` (east)
     - functional
     - ``clk``
     - 3.3 ns
     - 3.3 ns
     - 8.695 ns
   * - ``ktp_top``
     - ``apb_*`` (north)
     - functional
     - ``pclk``
     - 9.0 ns
     - 9.0 ns
     - 20.0 ns
   * - ``ktp_top``
     - ``scan_in``, ``scan_out`` (south)
     - functional, idle
     - ``clk``
     - 5.217 ns
     - 5.217 ns
     - 8.695 ns
   * - ``ktp_top``
     - every port but the clocks and test pins
     - scan shift
     - ``clk``, ``pclk``
     - 10.0 ns
     - 10.0 ns
     - 50 ns
   * - ``ktp_engine``
     - every channel port (``frm_*``, ``mreq_*``, ``mrsp_*``, ``preq_*``, ``prsp_*``, ``dreq_*``, ``drsp_*``, ``inov_*``, ``rpt_*``, ``sts_*``) and ``scan_in``, ``scan_out``
     - functional
     - ``clk``
     - 5.217 ns
     - 5.217 ns
     - 8.695 ns
   * - ``ktp_engine``
     - every port but the clock
     - scan shift
     - ``clk``
     - 10.0 ns
     - 10.0 ns
     - 50 ns

``rst_n`` and ``presetn`` are asynchronous and synchronized inside, and ``scan_en`` and ``test_mode`` are static in each mode.
The engine's 5.217 ns are 60% of the period, taken by the top's strip wiring, which leaves the engine 3.478 ns (design specification, section Engine ports).
The design assumes a driver of ``sg13g2_buf_4`` strength and 10 fF of load on each port.

The mean arrival at the port registers, measured flat on the final layout of both levels with extracted parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - arrival from the clock port
     - slow
     - fast
     - spread of the registers
   * - ``clk``, the top's flops
     - 2.021 ns
     - 0.801 ns
     - 0.242 / 0.101 ns over every flop and SRAM clock pin of both levels
   * - ``clk``, each engine's flops
     - 1.988 to 2.006 ns
     - 0.794 to 0.801 ns
     - included above
   * - ``pclk``, the APB slave's flops
     - 0.856 ns
     - 0.328 ns
     - 0.021 / 0.006 ns over 89 flops, two of them spares

Neighbours' clocks
~~~~~~~~~~~~~~~~~~

At the slow corner the top's flops see ``clk`` about 2.1 ns after the clock port, so the associator's 5.6 ns and the object list's 3.3 ns can hold only if the neighbours' own flops are clocked at that arrival too.
The associator's and the object-list buffer's flops that meet these ports must therefore be clocked at the mean ``clk`` arrival above, and the APB master's flops at the mean ``pclk`` arrival, at both the slow and the fast corner.
The scan tester's edge must be aligned the same way.

The hand-off timing models time each port arc from the block's clock port with the block's own insertion inside, so chip timing with these models and the neighbours' real clock trees shows whether the requirement is met. A neighbour clocked earlier or later than the arrival above takes the difference out of the budget of one direction.
We compared the top's models with the routed design by timing the same ports both ways at each corner (``make check-port-view``, in the document Port timing of the top against its view).
The largest difference of each interface in release-2.0, view less layout, over input setup, input hold and the late and early clock-to-output:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - interface
     - slow
     - fast
   * - ``asc_*``
     - +0.003 ns (clock-to-output, late)
     - +0.002 ns (clock-to-output, late)
   * - ``obj_*``
     - 0.002 ns or less in every figure
     - 0.001 ns or less in every figure
   * - ``apb_*``
     - +0.028 ns (input setup), -0.021 ns (input hold)
     - +0.021 ns (input setup), -0.013 ns (input hold)

The associator and object-list ports agree within 4 ps.
The APB inputs differ most, because their port nets are long and the model gives each one as a single pin capacitance.
There the model asks for up to 28 ps more input setup than the layout (slow corner), which is safe, and up to 21 ps less input hold, which is not, so chip timing should keep 21 ps of extra hold margin on the APB inputs.
The models carry no derate, so chip timing must apply the 5% derate of the block's constraints to them as well.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - port
     - functional mode
     - scan shift
   * - ``clk``
     - 115 MHz (8.695 ns)
     - 20 MHz (50 ns)
   * - ``pclk``
     - 50 MHz (20.0 ns), asynchronous to ``clk``
     - 20 MHz (50 ns)

Both clocks enter on TopMetal1 at the north channel mouth and must be driven from there.
The block's insertion delay from ``clk`` must stay within the specification's 5.1 ns.

Insertion delay
~~~~~~~~~~~~~~~

The insertion-delay table gives the arrival from the top's ``clk`` port at each engine clock port and each SRAM clock pin at both corners, and the ``pclk`` figures.
It is written by ``scripts/xcheck/insertion_table.py`` (``make check-insertion``) from the final netlists and parasitics of both levels.
In summary:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - pins
     - slow
     - fast
     - window
   * - engine clock ports
     - 0.840 to 0.853 ns
     - 0.315 to 0.321 ns
     -
   * - engine bank clock pins
     - 1.893 to 1.920 ns
     - 0.752 to 0.769 ns
     - 0.086 to 0.095 ns (slow), 0.032 to 0.042 ns (fast) ahead of the engine's flops
   * - measurement buffer ``A_CLK``
     - 1.963 ns
     - 0.780 ns
     - 0.058 / 0.021 ns ahead of the top's flops
   * - noise table ``A_CLK``
     - 1.980 ns
     - 0.789 ns
     - 0.041 / 0.012 ns ahead of the top's flops
   * - latest flop or SRAM clock pin (insertion)
     - 2.135 ns
     - 0.852 ns
     - limit 5.1 ns

All four engines come from one layout, so their own latencies are equal and the table differs between them only in the top's part.
From its clock port, the engine's flops see the clock 1.15 ns (slow) and 0.48 ns (fast) later on average, and its bank clock pins 1.05 to 1.07 ns and 0.44 to 0.45 ns later.
The engine's own sign-off, with its port driven by an ``sg13g2_buf_4``, reads a latency of 1.119 ns (slow) and 0.493 ns (fast), which its timing views carry.
Each engine's mean flop arrival lies 0.015 to 0.033 ns (slow) and 0.000 to 0.007 ns (fast) before the top's, inside the 0.1 ns offset share of the skew split.
The top's clock step balances late arrivals with the engine's mean latency from its extraction and with the leaf trees' growth after routing (design specification, section Engine pin arrival).

Supply and IR drop
~~~~~~~~~~~~~~~~~~

The block has one supply, ``VDD`` and ``VSS``, on TopMetal2 straps that run east to west over the whole die, 6 um wide at a 60 um pitch.
The chip grid must feed every strap at both its west and its east end, where the abstract has the strap ends as pins.
The engines join their TopMetal1 supply pins to these straps, and the SRAMs' ``VDDARRAY!`` is joined to ``VDD``.
TopMetal2 is used for supply only, and chip-level signals must not cross the block.

The specification's static IR-drop limit is 3% of the supply on each rail, from the block's supply pins, shared equally between the levels:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - level
     - share
     - measured in the release run
   * - ``ktp_top`` grid
     - 1.5%
     - 0.125%, fed at the west and east strap ends only, with each engine at its own run's power
   * - ``ktp_engine`` grid
     - 1.5%
     - 0.033%, fed over its TopMetal1 straps
   * - outside the block
     - not part of the budget
     - the chip's own grid and bumps

Scan and test
~~~~~~~~~~~~~

The block has 20 scan chains. No chain mixes clock domains, and each ends on a flop whose value is known after reset.
The lengths are those traced by ``make check-scan`` in the final netlists of release 3.1 (run release-3.1), the same at both grades:

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 42

   * - chains
     - clock
     - flops
     - holds
   * - 0 to 15
     - ``clk``
     - 1,248 each
     - the engine chain (1,048 to 1,050 flops; engine n holds chains 4n to 4n+3), then a segment of 198 to 200 top flops behind the engine's ``scan_out`` pin
   * - 16 to 18
     - ``clk``
     - 1,247, 1,247 and 1,248
     - the top's remaining core-domain flops
   * - 19
     - ``pclk``
     - 89
     - the APB slave's flops

At 20 MHz the longest chain takes 1,248 shifts of 50 ns, 62.4 us to load one pattern while the previous one is unloaded.
In release 3.0 the engine chains ended at the ports and the top's three chains held 2,308 to 2,309 flops (115.5 us a pattern).
Patterns generated for release 3.0 do not fit release 3.1, and a pattern set written for the engine alone covers only the first part of chains 0 to 15.
The scan ports are timed like the functional ports, with 10 ns for the tester in each direction of the 50 ns shift period.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - pin
     - functional
     - scan shift
     - scan capture
   * - ``test_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0

In test mode the reset synchronizers and clock gates are bypassed so that scan controls every flop, and every SRAM enable is held off.
The SRAMs' BIST ports are tied inactive, so the macros are not tested through them.
The RTL ties the top's own ``scan_out`` bits low and wires bits 0 to 15 from the engines, and the layout stitches the chains and the segments.

Metal fill and density
~~~~~~~~~~~~~~~~~~~~~~

Neither level has metal fill, and the kit's density rules were not run at block level.
The rules are judged over windows that reach across the block's edge, and the fill must be made together with the chip's own, so both belong to chip assembly.
The chip must fill the block's whole area, the engines included, on every layer up to TopMetal2 before its density check, keep the fill out of the SRAM macros, whose layouts are complete, and then time the block again with the fill's coupling.


Resets
------

``rst_n`` resets the core and ``presetn`` the APB slave.
Both are active low and may be driven asynchronously, because ``rst_n`` is sampled on ``clk`` for both edges and ``presetn`` is released through a synchronizer on ``pclk``.
Either reset can be applied alone, and what each does alone is given in the interface specification, section Clocks and resets.

The minimum lengths are those of that section: ``rst_n`` for 16 ``clk`` cycles with ``clk`` running and 4 ``pclk`` cycles, and ``presetn`` for 4 ``pclk`` cycles and 8 ``clk`` cycles.
A shorter reset is not guaranteed to clear the synchronizers, pipelines and handshakes listed there.
In test mode both resets come straight from their ports.

Hand-off views
--------------

``make views`` builds the views of both levels from the committed sources, and ``make signoff`` builds them as its first step.
``make views GRADE=130`` builds those of the 130 MHz grade, under ``build/ktp_top_130/views/`` and ``build/ktp_engine_130/views/`` with the same file names, and ``make signoff`` builds both grades.
Each level's views are in one folder under ``build/``.
The layout, netlist, parasitics and functional constraints are copies of the finish stage's files, and the abstracts and timing models are written from the final database.

.. list-table::
   :header-rows: 1
   :widths: 16 20 32 32

   * - view
     - corner or mode
     - ``ktp_top``
     - ``ktp_engine``
   * - GDS
     -
     - ``build/ktp_top/views/ktp_top.gds``, merged with the four engines and the SRAMs
     - ``build/ktp_engine/views/ktp_engine.gds``
   * - LEF abstract
     -
     - ``build/ktp_top/views/ktp_top.lef``
     - ``build/ktp_engine/views/ktp_engine.lef``
   * - Liberty
     - slow, 1.08 V, 125 C
     - ``build/ktp_top/views/ktp_top_slow.lib``
     - ``build/ktp_engine/views/ktp_engine_slow.lib``
   * - Liberty
     - typical, 1.20 V, 25 C
     - ``build/ktp_top/views/ktp_top_typ.lib``
     - ``build/ktp_engine/views/ktp_engine_typ.lib``
   * - Liberty
     - fast, 1.32 V, -40 C
     - ``build/ktp_top/views/ktp_top_fast.lib``
     - ``build/ktp_engine/views/ktp_engine_fast.lib``
   * - netlist with scan
     -
     - ``build/ktp_top/views/ktp_top.v``
     - ``build/ktp_engine/views/ktp_engine.v``
   * - SPEF
     - slow
     - ``build/ktp_top/views/ktp_top_slow.spef``
     - ``build/ktp_engine/views/ktp_engine_slow.spef``
   * - SPEF
     - fast
     - ``build/ktp_top/views/ktp_top_fast.spef``
     - ``build/ktp_engine/views/ktp_engine_fast.spef``
   * - SDC
     - functional
     - ``build/ktp_top/views/ktp_top_func.sdc``
     - ``build/ktp_engine/views/ktp_engine_func.sdc``
   * - SDC
     - scan shift
     - ``build/ktp_top/views/ktp_top_shift.sdc``
     - ``build/ktp_engine/views/ktp_engine_shift.sdc``
   * - insertion-delay table
     - slow and fast
     - ``build/checks/insertion/insertion.rst``, both levels
     -

Spare cells
~~~~~~~~~~~

From release 2.0 both levels carry spare cells, so that a fault found after the base layers are fixed can be mended in the metal layers alone (the specification, section Spare cells).
They are ordinary instances named ``spare_NN_*`` in the netlists, DEFs and GDS of both levels, their gate inputs on tie cells and their outputs open.
The spare flops are scan flops in the chains and sinks of the clock trees, so the scan chains hold 32 more flops at each level than the logic needs.
The views treat the spares like any other cell, and they add no port.

A metal-only fix of the top follows the rehearsal (``make rehearsal``, eco/), which keeps every cell, fill included, and the clock tree, pins and outline, so the abstract and the chip floorplan do not change.
The rehearsal's own views under ``build/ktp_top_eco/views/`` are a test of the procedure and are not handed over.

Timing models
~~~~~~~~~~~~~

Each timing model is written in a session that has only its own corner loaded, because with several corners loaded the fast model takes the slow delays.
The models are written from the functional constraints without the port driving cells, so that no driver is counted into the arcs.
At the top, the exceptions between ``clk`` and ``pclk`` are left out too, since the model writer takes no exception with ``-to``.
They bound only paths between the bridge's registers, which a model does not contain, and models written with and without them were the same files.

The top's model at each corner is timed with the libraries of that corner:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - corner
     - standard cells
     - SRAMs
     - engine
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - ``ktp_engine_slow.lib``
   * - typical
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - ``ktp_engine_typ.lib``
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - ``ktp_engine_fast.lib``

The PDK has no SRAM view at -40 C, so the fast models of both levels time the SRAMs at -55 C, 15 C colder than the rest of the corner.
The engine's models read the same SRAM views at each corner.

The build holds the typical and fast models of the top to the slow one.
Each of the three clock-to-output arcs below must be at most 90% of its slow value, which a model that took the slow delays would fail.
The values are the late delays at the smallest slew and load, and the engine's arc was read from its views by hand.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - arc
     - slow
     - typical
     - fast
   * - ``ktp_top``, ``clk`` to ``asc_innov_valid``
     - 2.416 ns
     - 1.487 ns
     - 0.977 ns
   * - ``ktp_top``, ``clk`` to ``obj_valid``
     - 2.364 ns
     - 1.463 ns
     - 0.966 ns
   * - ``ktp_top``, ``pclk`` to ``apb_pready``
     - 2.314 ns
     - 1.383 ns
     - 0.855 ns
   * - ``ktp_engine``, ``clk`` to ``sts_done``
     - 1.767 ns
     - 1.079 ns
     - 0.699 ns

Abstracts
~~~~~~~~~

The top's abstract is 3,329.76 x 2,211.30 um, with 566 signal pins and the supply pins ``VDD`` and ``VSS``.
Every routing layer from Metal1 to TopMetal2 is obstructed over the whole die.

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - pins
     - edge
     - layers
   * - ``asc_*`` (180)
     - west, within the strip
     - Metal3, Metal5
   * - ``obj_*`` (258)
     - east, within the strip
     - Metal3, Metal5
   * - ``apb_*``, ``rst_n``, ``presetn`` (84)
     - north, within the channel mouth
     - Metal2, Metal4
   * - ``clk``, ``pclk``
     - north, within the channel mouth
     - TopMetal1
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (42)
     - south, within the channel mouth
     - Metal2, Metal4
   * - ``VDD`` (36 straps), ``VSS`` (37 straps)
     - west and east ends
     - TopMetal2, 6 um wide at a 60 um pitch

The supply pins also contain the Metal1 rail ends of the strip rows at the west and east edges, as the layout has them.
The ``clk`` and ``pclk`` pins carry the TopMetal1 trunk down the north channel, so their abstract gives a large area ratio on that layer (1,246 and 1,175) together with 2.0 um2 of diode area on each net.
The kit's antenna rule does not apply to a net with a diode of that size, and the top's own antenna check passes, but a chip-level checker that ignores the diode area will flag the two pins.
The chip grid must connect at the TopMetal2 strap ends.

The slow session reads the top's abstract back and holds it to the final DEF.
Every pin must have the DEF's shapes, each signal pin must lie on its planned edge, layers and stretch of that edge, every TopMetal2 strap must reach both edges, and every layer up to TopMetal2 must be obstructed.
The build fails on any difference.

The engine's abstract is 1,644.96 x 876.96 um, with 429 signal pins on Metal2 and Metal4 along its south edge and ``VDD`` and ``VSS`` on 35 TopMetal1 straps each.
It is obstructed from Metal1 to Metal5.
TopMetal1 is left open so that the top's grid can place vias on the engine's supply straps, and the top's signals may cross an engine on that layer.

Netlists, parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The netlists contain the stitched scan chains and the fill cells. The top's netlist instantiates ``ktp_engine`` four times, and the engine's netlist is its own view.
- Each SPEF holds the extracted wires of one level. A flat analysis reads the engine's file once for each instance, with ``read_spef -path``. The slow files carry 12% more capacitance than the nominal extraction and the fast files 12% less.
- The functional constraints of both levels were written by the finish stage from the mode files, with each port delay fixed to the reference pin that the port-budget helper chose on the final layout, so they read without that helper. The shift constraints of both levels are written the same way, each in a session of its own.
- The engine's folder also holds ``raw.lef`` and ``view.sdc``, which its view script leaves there. They are not hand-off views.

Estimates
~~~~~~~~~

Figures that rest on an abstract are estimates:

- the top's own sign-off timing (setup and hold slack, port budgets, clock skew and latency), which reads each engine as its timing model and abstract, so it leaves out paths inside the engines and counts only the top's registers,
- the top's power and IR drop, which take each engine's power from the engine's own run,
- the arcs of the top's models at ``scan_in[15:0]`` and ``scan_out[15:0]``, which pass through the engine's model.

The flat timing, the flat skew and the insertion-delay table read the netlists and parasitics of both levels and rest on no abstract.
No figure rests on a typical-only SRAM view, because every SRAM has slow, typical and fast views.
