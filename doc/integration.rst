Hefeia-KTP integration notes
============================

Hefeia-KTP is delivered as one hard block, ``ktp_top``, that contains four placed copies of the hardened track engine ``ktp_engine``.
The block is 3,339.36 x 2,218.86 um, with the associator on its west edge, the object-list buffer on its east edge, the APB and clocks at the middle of its north edge, and the test ports at the middle of its south edge.
What the block does at its ports is in the interface specification, and its floorplan and clock plan are in the design specification.

Ports and budgets
-----------------

Every input of the associator and object-list interfaces goes straight into a flop, and every output leaves a flop.
Budgets are the time the outside may take, in each direction, out of the clock period.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 14 14 26

   * - interface
     - edge
     - clock
     - input delay
     - output delay
     - counted from
   * - ``asc_*``
     - west
     - ``clk``
     - 5.6 ns
     - 5.6 ns
     - mean ``clk`` arrival
   * - ``obj_*``
     - east
     - ``clk``
     - 3.3 ns
     - 3.3 ns
     - mean ``clk`` arrival
   * - ``apb_*``
     - north
     - ``pclk``
     - 9.0 ns
     - 9.0 ns
     - mean ``pclk`` arrival
   * - ``scan_in``, ``scan_out``
     - south
     - both, shift
     - 10.0 ns
     - 10.0 ns
     - mean ``clk`` arrival
   * - ``rst_n``, ``presetn``
     - north
     - none
     - asynchronous
     -
     - synchronized inside
   * - ``scan_en``, ``test_mode``
     - south
     - none
     - static in each mode
     -
     - held low in functional mode

The minimum input and output delay of every functional port is 0 ns.
The design assumes a driver of ``sg13g2_buf_4`` strength and 10 fF of load on each port.

The engine is handed over with its own budgets, which the top's strip wiring must meet.
Every channel port of ``ktp_engine`` has an input and output delay of 5.217 ns (60% of the period) and a minimum of 0 ns, counted from the mean ``clk`` arrival at the engine's registers, which leaves the engine 3.478 ns.
Its ``rst_n`` is bounded to one period as an asynchronous input, because the engine synchronizes it again.
The derivation is in the design specification, section Engine ports.

Clock arrival at the neighbours
-------------------------------

The port budgets count from the mean arrival of the clock at the block's own port registers, not from the clock port.
At the slow corner that arrival is about 3.5 ns after the edge at ``clk``, which is more than the 2.845 ns that the associator budget leaves inside the block.
The associator's and the object-list buffer's flops that meet these ports must therefore be clocked at the same arrival as the block's port registers, at both the slow and the fast corner, and the APB master's flops at the mean ``pclk`` arrival.

The hand-off Liberty views time each port from the clock port with the block's insertion included, so chip-level timing with these views shows whether the neighbours' clocks meet this requirement.
The arrivals themselves are listed in the insertion-delay table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - arrival at the port registers
     - slow
     - fast
     - status
   * - ``clk``, mean
     - 2.11 ns
     - 0.84 ns
     - measured flat on the final layout (budget 3.5 ns at the slow corner)
   * - ``pclk``, mean
     - no budget
     - no budget
     - not measured

Clocks
------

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

The block's insertion delay from ``clk`` must stay within the specification's 5.1 ns.
The clock enters on TopMetal1 at the north channel mouth and must be driven from there.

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

Insertion-delay table
~~~~~~~~~~~~~~~~~~~~~

The table lists, for each corner, the arrival measured from the ``clk`` port of the top at each of these pins:

- the clock port of ``u_engine0`` to ``u_engine3``, with the engine's own latency to its flops and the resulting mean flop arrival,
- the clock pins of the eight bank macros (``A_CLK`` and ``B_CLK`` of two banks in each engine),
- the clock pins of the measurement buffer and the noise table,
- the mean arrival at the top's own flops.

The budget is 1.5 ns from the ``clk`` port to each engine clock port and 2.0 ns inside each engine at the slow corner, so that every flop sees about 3.5 ns.
SRAM clock pins arrive between 0.1 ns before the mean of their level and the mean itself.
All four engines come from one layout, so their internal latencies are equal, and the table differs between them only in the top's part.
The table is in the insertion-delay table document, made by ``make check-insertion`` on the final layout: the engine clock ports arrive at 1.005 to 1.018 ns (slow) and 0.389 to 0.394 ns (fast), every SRAM clock pin within 2.2 ns (slow), and the flat skew over every flop and SRAM clock pin is 0.166 ns (slow) and 0.069 ns (fast).

Supply and IR drop
------------------

The block has one supply, ``VDD`` and ``VSS``, on TopMetal2 straps that run east to west over the whole die.
They are fed from both their west and their east ends, and the chip grid must connect to both ends.
The engines join their TopMetal1 supply pins to these straps, and the SRAMs' ``VDDARRAY!`` is joined to ``VDD``.
TopMetal2 is used for supply only, and chip-level signals must not cross the block.

The specification's static IR-drop limit is 3% of the supply on each rail, measured from the block's supply pins.
It is shared equally between the levels, 1.5% in the top's grid and 1.5% in each engine's.
The drop outside the block is not part of this budget.
Sign-off measured 0.025% in the engine and 0.13% in the top with the top's grid fed at the strap ends (engine r04 and top r3 runs).

Scan and test
-------------

The block has 20 scan chains, and no chain mixes clock domains or levels.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - chains
     - clock
     - flops
   * - 0 to 15
     - ``clk``
     - engine n holds chains 4n to 4n+3
   * - 16 to 18
     - ``clk``
     - the top's core-domain flops
   * - 19
     - ``pclk``
     - the APB slave's flops

Scan shift runs with ``scan_en`` and ``test_mode`` both high and both clocks at 20 MHz.
In test mode the reset synchronizers and clock gates are bypassed so that scan controls every flop, and every SRAM enable is held off.
The SRAMs' BIST ports are tied inactive, so the macros are not tested through them.
The RTL ties the top's own ``scan_out`` bits low. The layout stitches the chains and ends each one on a flop whose value is known after reset.

The scan ports are timed like the functional ports, from the mean clock arrival at the chain's end flops, with 10 ns for the tester in each direction of the 50 ns shift period.
The tester's own edge must therefore be aligned to that arrival, which the hand-off timing models give at each corner.
The engines' chains hold about 1,040 flops each, the top's three ``clk`` chains about 2,300 and its ``pclk`` chain 87, as traced by ``make check-scan``.
