Project checks
==============

Sign-off judges the bench, timing, layout and the decks, but it does not shift the scan chains, look for unknown outputs after reset, time the two levels flat, measure the hold buffers and the top outline against our own targets, or hold the spare cells to the specification.
We cover these with nine checks, written as short scripts in ``scripts/xcheck/`` and one bench, ``tb/xcheck_tb.sv``.
Each script ends with a line that starts with ``PASS`` or ``FAIL`` and exits non-zero on a failure.
A missing input, an unreadable report, a crash or a simulation without a verdict is a failure.

The make targets are defined in the make include of ``tools/`` and in the Makefile, and write everything under ``build/checks/``, or ``build/checks_130/`` for the 130 MHz grade (``GRADE=130``).

.. list-table::
   :header-rows: 1

   * - target
     - reads
     - limit
   * - ``check-xprop``
     - RTL, then the netlists of both levels
     - no unknown control output after reset
   * - ``check-scan``
     - stitched netlists of both levels
     - every chain shifts intact, in exactly its length
   * - ``check-holdarea``
     - DEF of each level after hold repair
     - hold cells under 8% of the standard-cell area
   * - ``check-floorplan-top``
     - DEF of the top and of the engine, engine abstract
     - outline near 3:2, engine footprints equal to the engine layout
   * - ``check-insertion``
     - routed netlists and parasitics of both levels, top constraints of both modes
     - skew within 0.6 ns, insertion at most 5.1 ns, engine-to-top offset within its share, SRAM clock pins from 0 to their share early, no negative or missing flat slack in either mode, both corners
   * - ``check-port-view``
     - routed netlists and parasitics of both levels, the top's abstract and timing views
     - every port figure present in both, differences tabled
   * - ``check-spares``
     - final DEF and netlist and placed DEF of each level, the specification
     - the mix, group count, clocks and distance bound of the specification, ties and open outputs, no spare moved since placement
   * - ``check-paths``
     - routed netlists and parasitics of both levels, top constraints of both modes
     - every timed endpoint in exactly one path class, worst setup and hold of each class reported at both corners
   * - ``check-pins``
     - abstracts of a grade and of the 115 MHz levels
     - the same macro size, pins, layers, shapes and places at both levels

``make checks`` runs the first eight, and ``make final-checks`` adds ``check-pins`` for a grade.

Unknown outputs after reset
---------------------------

The bench starts ``ktp_top`` with every register and memory word unknown, with both clocks running at their functional periods (``clk`` 8.695 ns, ``pclk`` 20 ns, out of phase).
``rst_n`` and ``presetn`` are asserted from time zero for exactly the minimum lengths of the interface specification (section Clocks and resets), counted in edges of both clocks, and each is released on a falling edge of its own clock.
After both have ended, the associator and object-list ports stay idle for 240 ``clk`` cycles while nine APB reads are made, among them ``ID``, ``CORE_STATUS``, ``STATUS``, ``ERR_COUNT``, an unmapped address and one noise-table word.

The check fails if any of these outputs is unknown or floating in any sampled cycle:

- ``asc_meas_ready``, ``asc_innov_valid``, ``obj_valid`` and every bit of ``scan_out``, sampled once per ``clk`` cycle
- ``apb_pready``, ``apb_pslverr`` and ``apb_irq``, sampled once per ``pclk`` cycle

Outputs are sampled on the falling edge so that cell models that switch in the same time step as the clock cannot race the sampling.
A completed register read must also return known data. The noise-table word is excluded, because the SRAM contents are undefined after power-up.
An assertion of the design that fires in the run fails the check as well.

The RTL run uses the kit's models for the SRAM macros and the clock-gate cell.
The netlist run reads the top and engine netlists named by ``XCHECK_NETLISTS`` (by default the stitched netlists after placement) with the kit's cell models, without timing.

.. code-block:: sh

   make check-xprop
   make check-xprop-netlist XCHECK_NETLISTS="build/ktp_top/synth/ktp_top.v build/ktp_engine/synth/ktp_engine.v"

Scan shift
----------

The script reads the stitched netlists of both levels and the cells' Liberty view, joins the engines into the top, and traces every chain backwards from ``scan_out[n]`` to ``scan_in[n]``.
It passes through buffers, inverters and delay cells, counts each scan flop reached through its scan data pin, and notes whether the chain inverts.
The chain lengths therefore come from the netlist. A chain that ends on a constant, reaches another port or a cell that is neither, loops, shares a flop with another chain, or mixes clocks fails the trace.
The trace also reports how many of the scan flops are on a chain.
The core chains must come out even: the longest chain on ``clk`` may be at most 5% above the mean of the 19, or the check fails.
The same trace, run on the engine's routed netlist alone, gives the engine chain lengths from which the top's place step sizes its segments (``build/ktp_engine/scan_chains.txt``).

The bench then sets ``test_mode`` and ``scan_en`` high with both resets inactive, runs both clocks at the shift period of 50 ns, and drives a different pseudo-random stream into every chain on its own clock.
Each chain passes when the 96 bits after the chain has filled arrive at ``scan_out`` exactly as many shifts after they entered as the chain has flops, with none unknown.
For a chain that fails, the bench reports after how many shifts the stream arrives, if at all.

.. code-block:: sh

   make check-scan

Hold-buffer area
----------------

The specification limits hold buffers to 8% of the standard-cell area at each level.
The script reads the components of each level's DEF and the LEF sizes.
It counts as hold cells every instance that hold repair inserted (its names are ``hold`` followed by a number) and every delay cell (``sg13g2_dlygate*``), including those that the flow places on the SRAM inputs.
The spare cells (``spare_*``), the spare delay cells included, are listed on a line of their own and not counted, since no hold repair put them there.
The standard-cell area is that of every cell of LEF class ``CORE``, so fill, decap and antenna cells, SRAMs and hardened engines are left out of both sums.

The stage is set by ``HOLDAREA_STAGE`` (by default ``route``). Both ``build/ktp_engine/STAGE.def`` and ``build/ktp_top/STAGE.def`` must exist.

.. code-block:: sh

   make check-holdarea HOLDAREA_STAGE=route

Top outline
-----------

The CI floorplan check holds the placed design to the engine utilization, channel widths, engine orientations and corners, keep-outs and pin sides.
This check covers the rest of the outline:

- the die's aspect ratio. The specification asks for a rectangle near 3:2, and we take near as within 5% of 1.5 (1.425 to 1.575).
- each engine footprint. The top places the engines from their abstract, while utilization is judged on the engine's own layout, so the abstract, the engine DEF's die and all four placed footprints must be the same rectangle, none turned by 90 degrees and none outside the die.

.. code-block:: sh

   make check-floorplan-top FLOORPLAN_STAGE=place

Insertion delay and flat skew
-----------------------------

The specification limits the core clock skew to 0.6 ns across every flop and SRAM clock pin, measured flat, and the insertion delay to 5.1 ns from the block's clock port.
The timing script links the routed top with the routed engine netlist in every engine instance, reads the top's parasitics and the engine's under each instance path, and applies the top's functional constraints with propagated clocks.
It runs once for each corner, slow and fast, with only that corner loaded, because arrivals mix corners when both are.
A clock net without parasitics fails the run, since its delay would read as zero.

For every flop and SRAM clock pin on ``clk`` the script takes the late and early arrival of the rising edge, less the arrival at the ``clk`` port.
The insertion delay is the latest late arrival. The skew is the spread of the late arrivals, and of the early arrivals, and the larger of the two is judged.
Both include the 5% derate of the constraints.
The engine clock port figure is the late arrival at the cells that the engine's ``clk`` port net reaches inside the engine, which after the tree is built is the root buffer of the engine's tree.

The table lists each engine clock port and each of the 18 SRAM clock pins at both corners, and it is written to ``build/checks/insertion/insertion.rst``.
The stage is set by ``INSERTION_STAGE`` (by default ``final``). The inputs are ``STAGE.v``, ``STAGE_slow.spef`` and ``STAGE_fast.spef`` of both levels.

.. code-block:: sh

   make check-insertion INSERTION_STAGE=final

The same sessions also report flat setup and hold over both levels, the worst setup and hold of the paths between each engine and the divider, distributor, noise table and collector, and each engine's offset from the top's mean flop arrival.
The offset must stay within its share of the skew split either way, and each SRAM clock pin must arrive between its share before its own level's mean flop arrival and that mean, at both corners.
The shares are those of the design specification, section Skew, which are the same at both grades.
The Makefile passes them for each grade, and a session without them fails.
The ``pclk`` rows give the mean arrival at the APB slave's flops, midway between early and late, their spread and the insertion from the ``pclk`` port. They are reported, not judged.

A second session at each corner times both levels flat in scan shift with the top's shift constraints.
Chains 0 to 15 run from the top's scan ports into the engines and out again into the top's segment behind each engine, so the script also reports the setup and hold of each of these chains where it crosses an engine edge, which neither level's own run covers.
A negative slack in either mode fails the check, and so does a figure for which the timer finds no path, since each engine has paths to and from each of those units in both checks.

Port timing against the top's view
----------------------------------

Chip timing reads the top as its Liberty view.
``make check-port-view`` times the associator, object-list and APB ports of the routed design, flat with parasitics, and of the top's timing view placed alone, at each corner, both with the functional constraints, zero port delay and no uncertainty.
It tables the worst input setup and hold and the late and early clock-to-output of each interface, the view's figure beside the routed one, their difference and the largest difference.
It fails if a view, a corner or a figure is missing. No limit is set on the difference.

.. code-block:: sh

   make check-port-view

Spare cells
-----------

The specification (section Spare cells) gives the mix of a group, the number of groups of each level and how many are on each clock, the shape of a group and the largest distance from a cell to the nearest group.
``scripts/xcheck/spares.py`` reads these from the specification itself, so a changed figure there changes the check, and a section, table row or sentence that it cannot read fails it.
It reads each level's final DEF and final netlist, the cells' LEF and Liberty views, and the placed DEF, the stage at which the flow creates the spares.
Spares are the instances named ``spare_NN_SUFFIX``, where ``NN`` is the group.
It prints one ``pass`` or ``FAIL`` line for each of these:

- the count of every kind among the spares is the number of groups times the count in a group, the netlist holds the same spares as the DEF, and every group holds the whole mix.
- every group stands in two adjacent rows, as two lines of the lengths that the specification gives, one above the other.
- for every kind, the largest Manhattan distance from a logic cell to the nearest spare of that kind, centre to centre, is within the bound. Logic cells are the cells of LEF class ``CORE`` that are neither spares nor tie cells, so fill, decap and antenna cells, SRAMs and engines are left out. The line names the worst cell and its place.
- every gate input, the delay cell's and the diodes' included, is driven by a tie-low cell of its own group, and every gate output has no net or a net without loads.
- the flop's data input is on a tie-low cell and its reset on the tie-high cell of its own group, its scan enable comes from ``scan_en`` through buffers or an even number of inverters, and its output reaches only scan data inputs or a ``scan_out`` port, through buffers, delay cells or inverters.
- the flops' clocks, traced back through the tree to a port, are on ``clk`` and ``pclk`` in the numbers of the specification. In the top the groups on ``pclk`` must lie wholly inside the APB slave's region of the DEF and no other group in it.
- every spare has the same master, place and orientation in the final DEF as in the placed DEF, and none is missing or added.

Each level ends with a line that starts with ``PASS`` or ``FAIL``, and the full reports are written to ``build/checks/spares/ktp_engine.txt`` and ``ktp_top.txt``.
The stage is set by ``SPARES_STAGE`` (by default ``final``).

.. code-block:: sh

   make check-spares

The ECO'd top has no placement of its own, so its spares are compared with the released top's placed DEF (``SPARES_PLACED_TOP``).
``SPARES_USED`` names a list of the spares that the ECO used, one name a line, with blank lines and lines that start with ``#`` ignored.
The listed spares are exempt from the tie and open-output rules, a used flop still keeps its clock and scan enable, and every listed spare is still counted and held to its place. A name in the list that is not a spare fails the check.
``make final-checks-eco`` names the list that the ECO step writes, ``build/ktp_top_eco/reports/spares_used.txt`` (``build/ktp_top_130_eco/`` in the 130 MHz grade). The list applies to the top only.

The planted fault moves ``spare_07_nand1`` of the top's final DEF by one site, and the check prints

.. code-block:: text

   FAIL  spares unchanged since placement: 672 placed, 0 missing, 0 added, 0 resized, 1 moved (spare_07_nand1), 0 turned

It was also seen to fail on a netlist with ``spare_07_nand1.B`` tied to group 8's tie cell (``every gate input on a tielo of its own group (832 inputs, 1 not: spare_07_nand1.B on spare_08_tielo0)``), on a used list with a name that is not a spare, and on a specification with a table row or the distance sentence changed.

The ECO'd top
-------------

The metal-only ECO rehearsal changes the released top (ECO patches), so ``make final-checks-eco`` runs the same checks on the ECO'd top.
It first runs the registers' unit bench on the patched copy (``make unit-eco``), then ``make checks`` with the ECO's final netlist in place of the top's, the patched copy's RTL for the four-state run, the list of spares that the ECO used for the spare check, and ``build/checks_eco/`` as its folder.
The engine is read as released, since no engine ECO runs.
With ``GRADE=130`` the same steps run on the grade's ECO'd top against the grade's engine, with the grade's constraints and skew shares, and write ``build/checks_130_eco/``.

``scripts/xcheck/insertion_diff.py`` then compares the flat timing sessions of the released top of the same grade (``build/checks/insertion/`` or ``build/checks_130/insertion/``, which ``make final-checks`` writes) with those of the ECO'd top (``build/checks_eco/insertion/`` or ``build/checks_130_eco/insertion/``).
It writes one row for each engine clock port and SRAM clock pin, the flat skew, the insertion delay, the ``pclk`` figures, the mean top flop arrival, each engine's offset and the worst flat slacks of both modes, at each corner, with both values and their difference, to ``difference.rst`` in the ECO's insertion folder.
The released top's column is headed by its release, which ``ECO_START_RELEASE`` gives (3.1 by default), and the script fails without one.
It lists every clock pin that moved by more than 1 ps, each of which needs a reason from the patch.
The flat timing script also writes the late and early arrival and the clock net of every sink (``CORNER_sinks.txt``), so the comparison adds a second table: for each clock net, how many flop and SRAM clock pins moved by more than 1 ps and the largest move.
It sets no other limit, since the limits are judged by the checks themselves, and it fails if either run names other pins, sinks or figures, has a line it cannot read, lacks a file, or lacks one of the flat timing figures with a number.
It was seen to fail on an ECO folder with one SRAM clock pin removed from the fast arrivals, on one with the slow scan-shift timing removed, on one with a sink line removed, on one with a sink line that has an extra word, on sessions without the flat hold figure, and on an empty release name.

Flat timing by path class
-------------------------

``check-paths`` times both levels flat in the same way as the insertion check, one session for each corner and mode, and sorts every timed endpoint into one path class by its worst path at that corner.
The classes are the bank read, the measurement-buffer and noise-table read, the SRAM inputs, engine logic, engine to divider, divider to engine, the other crossings between the engines and the strip, the associator, object-list and APB ports, the top's own logic, and in scan shift, with the shift constraints, the crossings from an engine's last flop into the top's segment behind it, and the rest of scan shift.
For each class and check the table gives the worst slack, the number of endpoints and of failing ones, and the worst path, whose report is written beside the table (``build/checks/paths/paths.rst``).
Endpoints are also counted from every pin's own slack, apart from the path search, and the two counts and slacks must agree.

The check fails on an endpoint that falls in no class or in two, on a class without a path, on a count that does not add up and on any missing or unreadable session.
Slack is judged here in two classes, the clock gate enables and the scan crossings out of the engines, where a failing endpoint fails the check. Elsewhere slack is judged by the insertion check and the sign-off, so a negative slack in another class is counted and tabled, not failed.
A gate without an enable check must have its enable held constant by the mode's case analysis, and the table lists those gates.
An endpoint counts in the class of its worst path, so a path of one class that is hidden behind a worse path of another at the same endpoint does not show.
The check was seen to fail on a top netlist with the object-list valid output fed from an associator input (an endpoint in two classes), on one with an engine's divider response input fed from another engine's request (an endpoint in no class), on constraints that made the object-list ports false paths (an empty class), and on session files with a missing end line, a missing class or session, counts that do not add up and a line with an extra word.

Pins of a grade
---------------

A grade must drop into the same floorplan, so ``check-pins`` compares its engine and top abstracts with those of the 115 MHz levels: the macro name, class, size and origin, and every pin's direction, use, ports, layers and rectangles.
A difference is reported by pin, with the move of a shape that only moved, and fails the check, as does an unreadable or empty abstract or one without pins.
Obstructions and antenna figures are not compared, since they follow each grade's own routing.
The target compares the grade named by ``GRADE`` and fails without one. It reads the 115 MHz abstracts as they stand in ``build/``, so ``make signoff`` builds them first.
It was seen to fail on twelve damaged abstracts (a missing or cut-off file, no pins, a missing pin, a changed direction, use, layer, size or origin, and an extra shape), and on the grade's first engine, whose ``scan_out[3]`` stood one site east of release 2.0's because its outline was given as 1644.96 um where release 2.0 computed 1644.959999999999 um.

Release comparison
------------------

``make compare-release`` proves the top's final netlist equal to another release's top netlist (``RELEASE_NETLIST``), and ``make compare-release-engine`` the engine's final netlist to another release's engine (``RELEASE_ENGINE_NETLIST``), in functional mode with ``scan_en`` and ``test_mode`` at 0.
Both sides lose their scan outputs, antenna diodes and spare cells, every register must be paired and every point must agree, and an undecided proof fails.
The top's comparison reads the engine's timing view, so the four engines are black boxes there, compared only at their pins. The engine's own comparison covers their contents.
Each was seen to fail on a release netlist with one gate changed, and on one whose spares were renamed so that they stayed in unpaired.

Planted faults
--------------

Each check has been seen to fail on a bad input.
The sign-off configurations hold these as planted faults, which every whole sign-off run plants in a copy of the project and its build and runs again (``tests/faults/``):

.. list-table::
   :header-rows: 1

   * - check
     - planted fault
   * - ``check-xprop-rtl``
     - the APB error flag loses its reset in the RTL
   * - ``check-xprop-netlist``
     - the same flop's reset pin is tied inactive in the stitched netlist
   * - ``check-scan``
     - a chain cut, and a scan enable stuck low, in the stitched netlist
   * - ``check-holdarea``
     - 2,500 delay cells added to the engine's routed DEF (9.4% of the cell area)
   * - ``check-floorplan-top``
     - one engine turned by 90 degrees in the top's DEF
   * - ``check-insertion``
     - the parasitics of the ``clk`` port net removed from the top's slow SPEF
   * - ``check-floorplan``
     - one bank of the engine mirrored in its DEF
   * - ``check-spares``
     - one spare gate moved by a site in the top's final DEF
   * - ``check-pins``
     - one pin of the grade's top abstract moved by a track (the grade's top configuration)
   * - ``make bench-outputs`` (the outputs bench, both tops)
     - the distributor's innovation output gate, and the APB slave's request gate, held open in every cycle in the RTL

The SRAM clock window of ``check-insertion`` was also seen to fail on the earlier top layout, whose measurement buffer clock arrived 0.010 ns after the mean at the slow corner.
Its flat figures were seen to fail on ``tests/paths/untimed.sdc`` (every path of the functional constraints false) given as ``CHECK_TOP_SDC``: ``0 flat timing figures below zero and 65 without a path`` at each corner.
``check-port-view`` was seen to fail on a view without a section, with a corner missing, or missing altogether, outside the planted faults.
``check-paths`` was seen to fail on ``tests/paths/gate_enable_miss.sdc`` (engine 0's gate enables due 0.5 ns after the clock) and on ``tests/paths/gate_enable_unchecked.sdc`` (one noise-table gate's enable made a false path, so it is neither checked nor held constant: ``563 clock gate enable checks and 0 enables held constant for 564 clock gates``), each given as ``CHECK_TOP_SDC`` outside the planted faults.
Its scan crossing class was seen to fail on ``tests/paths/scan_crossing_miss.sdc`` (the chains leaving engine 0 due 0.2 ns after the clock) given as ``CHECK_SHIFT_SDC``, with 4 failing endpoints at each corner.
The balance rule of ``check-scan`` was seen to fail on release 3.0's final netlists, whose top chains hold 2,309 flops (``FAIL: the longest chain on clk is 85.0% above the mean``).
The ECO's clock check on spare flops (a new register goes only onto a spare flop of its own clock port) was seen to fail once, outside the planted faults, on a scratch copy whose spare choice ignored the clock: the ECO stopped with ``eco_register_0 is clocked by clk, and spare spare_31_flop by pclk``.

``make signoff`` runs every check on the final netlists of both levels.
