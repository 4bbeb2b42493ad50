Hefeia-KTP design specification
===============================

Hefeia-KTP is the Kalman track processor of the radar companion chip, built in IHP SG13G2 for a 115 MHz core clock (8.695 ns).
It keeps 128 tracks in a six-state constant-acceleration model and, every radar frame, predicts each track and updates it with a two-coordinate position measurement in FP32.
The design has two levels.
Four copies of one hardened track engine, ``ktp_engine``, own 32 tracks each and sit in the corners of ``ktp_top``, which holds the shared units in a strip across the middle of the die.

The ports, word formats, resets and registers are fixed in the interface specification, and the engine's micro-program in the engine description.
The sizes and budgets below are derived from the kit's Liberty and LEF views.
Figures marked as estimates rest on the plan's cell counts and will be replaced by measured ones as the layout runs come in.

Data flow
---------

Each frame starts with a header word from the associator that carries the frame tag and the frame interval dt.
One measurement word follows for each detected track, and a trailer closes the frame.
The distributor (``ktp_dist``) writes each measurement as two 64-bit words into the 512x64 measurement buffer, indexed by track and frame parity, so that the associator can fill frame N+1 while the engines finish frame N.
Track id [6:5] selects the engine and id [4:0] its local track.

The distributor hands a header to an engine over that engine's frame channel only after the engine has finished the previous frame.
The engine then runs its start-up program, which derives dt^2/2 and the Q polynomials into its frame-constant registers, and its threads take the local tracks in order.
A thread predicts its track, fetches the measurement, and then updates, coasts, initializes or drops the track.
The distributor answers a fetch at once with the measurement, with "none" once the trailer has come, or with "not yet", after which the thread asks again.

An update runs in this order: innovation y, its covariance S, det(S), 1/det(S) from the divider, S^-1, d^2 = y' S^-1 y, d = sqrt(d^2) from the divider, the gate test, and only then the gain, the state and the covariance.
The update is taken only if det(S) > 0 and d is within the class gate.
Both tests are false for a NaN, so a bad measurement or class leaves the track as predicted.
The innovation goes back to the associator through the return arbiter, and every active track sends one 256-bit report through the collector (``ktp_collect``) to the object-list buffer.

The rules for overlapping, lost and duplicate frame words are in the interface specification, section Frame rules.

Engine
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - function
   * - threads
     - ``THREADS`` hardware threads, 8 in this design and at most 12, each with one track in flight, four 32-bit working registers (clock-gated), a program counter and a track pointer
   * - scheduler
     - issues one ready operation a cycle, round robin over the threads
   * - sequencer
     - 256-word micro-program ROM with the start-up and track programs
   * - multiply-add
     - FP32 fused a*b+c with sign controls, five stages, one operation a cycle
   * - frame constants
     - dt, dt^2/2 and the Q polynomials in flops, written at each frame start
   * - banks
     - two ``RM_IHPSG13_2P_512x32_c2_bm_bist``, port A reads operands, port B takes multiply-add results and nothing else
   * - track metadata
     - class and active flag of the 32 tracks, in flops
   * - channel ends
     - ``ktp_chan_send`` and ``ktp_chan_recv`` on every engine port, registered at both ends

A thread has one operation in flight.
At most 7 cycles pass from the edge that samples an operation's read addresses to the edge that writes its result, and the thread's next read comes no earlier than the edge after that write.
Each thread therefore issues at most once every 8 cycles, and the multiply-add can be busy every cycle only with 8 or more threads.
If the engine comes out above its planned size at ``THREADS`` = 8, the planned size is corrected and ``THREADS`` stays at 8.

The multiply-add sustains one operation a cycle only if every issue slot of at least one full turn of the eight threads carries a multiply-add, which is 8 consecutive cycles, because each thread issues once in a turn.
A frame average does not show this rate, since the one issue slot also carries loads, divider requests, branches and reports, so the average counts the program's share of multiply-adds rather than the unit's rate.
The engine's unit bench therefore measures the longest run of consecutive cycles in which the multiply-add takes an operation, and fails below 8 cycles.
The track program allows such runs, because the predict and the update of the state and covariance contain stretches of 60 and 78 multiply-adds with no other operation between them.

Every bank word belongs to exactly one thread, so no read and write meet on one address in one cycle.
The bank wrapper asserts this in every bench run. Each port has one write source, the multiply-add's result, so at most one write per port per cycle holds by construction.

The bank wrapper registers the macro's address and enables, but its write data ``B_DIN`` comes straight from the multiply-add's result register, with no logic in between.
A data register in the wrapper would have put the write at the same edge as the thread's next read, one cycle beyond the 7-cycle rule.
The write enable flop is cleared synchronously by the reset sequence, so a reset still never writes a wrong word.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - function
   * - ``ktp_dist``
     - associator input skid buffer, 512x64 measurement buffer (``RM_IHPSG13_1P_512x64_c2_bm_bist``), present bits, the engines' fetches, frame hand-over and the innovation return arbiter
   * - ``ktp_divsqrt``
     - one shared FP32 divide and square-root unit, radix 4 with two digits a cycle, one operation at a time, round robin over the four engines
   * - ``ktp_noise``
     - 256x32 noise-parameter table (``RM_IHPSG13_1P_256x32_c2_bm_bist``), shared by the engines and the APB bridge through one arbiter
   * - ``ktp_collect``
     - assembles four 64-bit beats into a 256-bit report and drives ``obj_*`` from flops
   * - ``ktp_apb``, ``ktp_apb_bridge``
     - APB slave and registers in the ``pclk`` domain and the request/acknowledge bridge into the core domain
   * - ``ktp_reset_seq``, ``ktp_reset_sync``
     - core reset sequence and the APB reset synchronizer
   * - wrappers
     - ``ktp_sram_*``, ``ktp_clock_gate``, ``ktp_sync``

Floorplan
---------

Engine outline
~~~~~~~~~~~~~~

The engine's width is fixed by its two banks, placed side by side along the north edge of the core, and by the pin stretch on its south edge.
Its height follows from the cell area at the target utilization of 52%, counted as standard cells and macros over the core:

.. math::

   A_{core} = \frac{N_{cells}\,a_{cell} + 2\,A_{bank}}{0.52}, \qquad
   H = h_{row} \left\lceil \frac{A_{core}}{(W - 2 m_x)\,h_{row}} \right\rceil + 2 m_y

The floorplan script evaluates this from the synthesized cell area with scan flops.
Until a netlist exists we use the plan's estimate of 17,000 cells.
The average cell area is an estimate, with about one cell in five a scan flop (``sg13g2_sdfrbpq_1``, 63.5 um2) and the rest at 8.5 um2 on average, a little above a two-input NAND (7.3 um2).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - quantity
     - value
     - source
   * - cells at ``THREADS`` = 8, N
     - 17,000
     - estimate
   * - average cell area, a
     - 19.5 um2
     - estimate
   * - cell area
     - 331,500 um2
     - derived
   * - bank, 685.49 x 219.77 um
     - 150,650 um2
     - LEF
   * - core area at 52%
     - 1,216,900 um2
     - derived
   * - width W, core margins m_x = 10.08 um
     - 1,520.00 um
     - banks and pins
   * - core height, 215 rows of 3.78 um
     - 812.70 um
     - derived
   * - height H, core margins m_y = 11.34 um
     - 835.38 um
     - derived
   * - utilization after rounding to rows
     - 51.9%
     - derived

Each square micron of average cell area moves the engine height by about 22 um and the die height by about 44 um.

Die
~~~

The die holds the four engines in its corners, a strip of 390 um across the middle and two vertical channels of 40 um between the west and east engines.
Every engine borders the strip, so no engine signal crosses another engine.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - quantity
     - value (estimate)
   * - width, 2 x 1,520 + 40
     - 3,080.00 um
   * - height, 2 x 835.38 + 390
     - 2,060.76 um
   * - aspect ratio
     - 1.495
   * - channel width
     - 40 um, the specification's limit
   * - channel length
     - 835.38 um

The strip height is set by the aspect ratio rather than by area.
The top's estimated 11,000 cells (about 214,500 um2) and its two macros fill about a third of the strip.
The channels carry routing and supply straps only, and a placement blockage keeps cells out of them.

Placement
~~~~~~~~~

Coordinates are the lower-left corner in die coordinates, for the estimated engine height.

.. list-table::
   :header-rows: 1
   :widths: 30 22 14 34

   * - instance
     - origin (um)
     - orientation
     - note
   * - ``u_engine2``
     - (0, 0)
     - FS
     - south-west
   * - ``u_engine3``
     - (1,560, 0)
     - S
     - south-east
   * - ``u_engine0``
     - (0, 1,225.38)
     - N
     - north-west
   * - ``u_engine1``
     - (1,560, 1,225.38)
     - FN
     - north-east
   * - measurement buffer, 784.48 x 191.34 um
     - (80, 1,014.04)
     - N
     - under the outer part of ``u_engine0``
   * - noise table, 416.64 x 118.78 um
     - (2,220, 1,086.60)
     - N
     - under the outer part of ``u_engine1``

The orientations turn every engine's pin group towards the die centre and its banks towards the die edge.
Both top macros sit 20 um below the south edge of the engine above them with their pins facing south into the strip.
Each top macro keeps 20 um from every engine edge, and the top's rows are cut under that keep-out.
The measurement buffer ends at x = 864.48 um, 35.5 um short of the pin stretch of ``u_engine0`` (x = 900 to 1,520 um), and the noise table starts 40 um east of the pin stretch of ``u_engine1`` (x = 1,560 to 2,180 um).

Inside the engine both banks are placed with R0 against the north edge of the core, bank 0 at the west end and bank 1 at the east end, 128.86 um apart.
The read-capture flops sit along the bank pins, the multiply-add between the two banks' pin rows, and the threads and sequencer below them.
The banks keep a 10 um halo in which no rows are placed.

The strip holds, from west to east, the associator flops and skid buffer in an 80 um column at the west edge and under the measurement buffer, the distributor, the divider at the centre between the four engine pin groups, the APB slave and bridge at the foot of the north channel, the noise table, the collector, and the object-list flops at the east edge.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - level
     - edge
     - pins
   * - ``ktp_top``
     - west, inside the strip
     - ``asc_*`` (180)
   * - ``ktp_top``
     - east, inside the strip
     - ``obj_*`` (258)
   * - ``ktp_top``
     - north, mouth of the north channel (x = 1,520 to 1,560 um)
     - ``apb_*`` (82), ``rst_n`` and ``presetn`` on Metal2 and Metal4, ``clk`` and ``pclk`` on TopMetal1
   * - ``ktp_top``
     - south, mouth of the south channel
     - ``scan_en``, ``test_mode``, ``scan_in[19:0]``, ``scan_out[19:0]`` (42)
   * - ``ktp_engine``
     - south, x = 910 to 1,510 um
     - 428 pins on Metal2 and Metal4, and ``clk`` on Metal4 at x = 1,140 um
   * - ``ktp_engine``
     - TopMetal1 grid
     - ``VDD``, ``VSS``

In the engine, the divider, parameter, report, innovation, status and scan pins lie east of the clock pin, nearest the die centre, and the reset, test-mode, frame and fetch pins west of it.

North channel mouth
~~~~~~~~~~~~~~~~~~~

The APB slave sits at the foot of the north channel, so the APB, reset and clock nets run the full 835 um of the channel.
This pin and track plan answers finding R14 of the design review.
The channel has 83 vertical tracks on each of Metal2 and Metal4 (0.48 um pitch) and 12 on TopMetal1 (3.28 um pitch).
The pins are placed on the track that their net uses down the channel.

.. list-table::
   :header-rows: 1
   :widths: 16 16 44 24

   * - layer
     - tracks
     - nets
     - use of tracks
   * - Metal2
     - 83
     - ``apb_paddr[11:0]``, ``apb_pwdata[31:0]`` (44)
     - 53%
   * - Metal4
     - 83
     - ``apb_prdata[31:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``, ``rst_n``, ``presetn`` (40)
     - 48%
   * - TopMetal1
     - 12
     - ``clk``, ``pclk``, each with a free track on both sides
     - 2 used, 4 kept free

With a layer adjustment of 0.3 in global routing, 58 tracks a layer remain usable in the channel, so Metal2 runs at 76% and Metal4 at 69%.
The south channel carries the 42 test nets, 25% of its Metal2 and Metal4 tracks.

Clocks
------

Tree
~~~~

``clk`` enters at the north mouth of the channel between ``u_engine0`` and ``u_engine1`` and runs down the channel on TopMetal1 to the root buffer at the strip centre (x = 1,540 um).
From the root an H-tree runs 400 um west and east to taps at x = 1,140 and 1,940 um, and each tap drives one north and one south engine clock pin, 195 um above and below it, and the strip's local leaf trees.
Each engine's tree is built in the engine's own run from its clock pin.
Both levels use the same buffer cells, so that the two corners scale their delays alike.

``pclk`` has a small tree of its own in the APB region.
In scan shift both clocks run at 20 MHz, and no chain mixes clock domains.

Skew
~~~~

The flat skew limit of 0.6 ns covers every flop and SRAM clock pin of both levels.
It is split into four shares that together equal the limit at each corner (design review, R11).
Both grades use one split, because they share the outline, the engine's tree structure, the top's tree and the balance that sets the engine pins.
No share is wider than release 3.0's at 130 MHz.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 10 44

   * - share
     - both grades
     - 3.0, 115 MHz
     - 3.0, 130 MHz
     - measured, slow, 115 / 130 MHz (run offset-3.1)
   * - engine flop spread
     - 0.15 ns
     - 0.15 ns
     - 0.15 ns
     - 0.145 / 0.142 ns (the engine's sign-off clock skew)
   * - top flop spread
     - 0.22 ns
     - 0.19 ns
     - 0.22 ns
     - 0.167 / 0.200 ns (the top's sign-off clock skew)
   * - engine-to-top offset
     - 0.03 ns
     - 0.08 ns
     - 0.03 ns
     - 0.004 / 0.003 ns (flat)
   * - SRAM clock pins early
     - 0.20 ns
     - 0.18 ns
     - 0.20 ns
     - 0.153 ns (the measurement buffer) / 0.184 ns (engine banks), flat
   * - total
     - 0.60 ns
     - 0.60 ns
     - 0.60 ns
     - flat skew 0.249 / 0.268 ns

The shares follow from the trees:

- Engine flop spread. The engine's gated tree comes from its own run, and release 3.0's engine is kept at both grades. Its routed spread is 0.145 ns, so the share is 0.15 ns.
- Top flop spread. The leaf trees and the trees behind the clock gates are each bounded at 0.1 ns on the tree builder's estimate, so a flop behind a gate and a free flop can differ by 0.2 ns. The two halves are balanced to within 0.01 ns, and 0.01 ns is left for routing.
- Engine-to-top offset. The balance in the clock step sizes its delay buffers and engine drivers until its own reading is within about 0.01 ns at both corners (section Engine pin arrival). It takes the leaf trees 3.5% longer after routing at the slow corner, where the flow's and the sign-off's extractions read 2.4 to 4.9% for the mean of the two halves, so at about 1.4 ns of leaf latency its error stays within 0.02 ns. Where the estimate already puts the engines within half a delay buffer, no delay buffer is added, and only the engine drivers can be sized. At 130 MHz the balance then stops 0.026 ns late on its reading, and the larger growth there (4.9%) takes it back to 0.003 ns. That case is the tight point of the split.
- SRAM clock pins early. The engine banks have no clock buffer of their own and are clocked from the engine's tree up to 0.184 ns before its flops at 130 MHz, where their read path needs the advance. The top's two SRAM pins are aimed 0.04 ns ahead of the top's flops, and each is moved by one buffer size at most, so 0.20 ns covers both levels.

At the fast corner every term scales down with the cell delays, so the same split holds there. The fast figures are in the run record offset-3.1.

The offset is the difference between the mean late arrival at an engine's flops and at the top's flops, as flat timing reads it.
SRAM clock pins arrive between their share before the mean of their own level and the mean itself. No gate sits on an SRAM clock pin, and the engine banks have no clock buffer of their own at either grade.
The advance helps hold at the macro inputs and costs nothing on the read path.

Insertion delay
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - segment
     - slow
     - fast (estimate)
   * - ``clk`` port to engine clock pin
     - 1.5 ns at most
     - 0.8 ns
   * - engine clock pin to engine flops
     - 2.0 ns at most
     - 1.1 ns
   * - total, against the specification's 5.1 ns
     - 3.5 ns
     - 1.9 ns
   * - margin
     - 1.6 ns
     - 3.2 ns

The fast column scales the slow one by the ratio of the buffer delays at the two corners (``sg13g2_buf_4``, 0.09 ns against 0.16 ns into 5 fF).
The top's own flops and SRAM pins are balanced to the same arrival as the engine flops, so their insertion is also about 3.5 ns at the slow corner.

Engine pin arrival
~~~~~~~~~~~~~~~~~~

Each routed engine gives its latency L(c, s), the mean late arrival at its flops measured from its clock pin, at each corner c and pin slew s.
The top's clock step reads it from the engine's netlist and extraction, one session a corner, because the engine's timing model carries only its earliest and latest flop.
The model also lumps the engine's clock net at the pin (0.11 pF), which makes the top's driver read 0.010 ns slower at the slow corner than with the extraction behind the pin, and the step takes that much off.

The step then places each engine clock pin so that its late arrival A(c) + L(c, s) meets M(c), the mean late arrival at the top's own flops, at both corners.
The leaf trees read longer once routed and extracted than on the step's placement estimate, while the engine branch and the engines keep their delay:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - leaf root to flop mean, routed against the estimate
     - slow
     - fast
   * - flow's extraction (``check-insertion``)
     - +3.7 to +5.2%
     - +0.4 to +1.6%
   * - sign-off's extraction
     - +1.9 to +3.7%
     - -0.9 to +0.4%
   * - taken by the balance
     - +3.5%
     - +0.5%

Delay buffers (``sg13g2_buf_2``, 0.11 ns at the slow corner) go one at a time ahead of a leaf root or an engine driver until both halves and both engine pairs are within half a buffer.
The delay buffers and engine drivers are then sized, one cell at a time, to the size that leaves the smallest worst offset or half difference over both corners.
The flat timing script measures the offset at both corners, and ``make clock-terms`` sets the arrivals along both branches of the tree side by side for the step's estimate, the router's estimate, the flow's extraction and the sign-off's.

Scan chains
-----------

Shift time per pattern is set by the longest chain, so the core clock's flops of both levels are spread evenly over its 19 chains.
Each engine has 4,196 scan flops on four chains of its own (1,048 to 1,050 flops, traced in its routed netlist), and the top has 6,926 scan flops on ``clk`` and 89 on ``pclk``.
The core clock's 23,710 flops over 19 chains give a mean of 1,247.9.

- Chains 0 to 15 run through an engine chain and then through a segment of the top's own flops, stitched behind the engine's ``scan_out`` pin and ending at the top's ``scan_out`` port. Each segment takes the mean less its engine chain (198 to 200 flops).
- Chains 16 to 18 share the top's remaining 3,742 flops (1,247 or 1,248 each).
- Chain 19 holds the 89 ``pclk`` flops of the APB slave.
- The longest core chain may be at most 5% above the mean (1,310 flops). ``check-scan`` counts it in the final netlists.

A segment's flops are the top flops nearest its engine pin, walked nearest first from that pin, and the segment ends on a flop whose value is known after reset.
The engine's ``scan_in`` pins stay on the top's ports as in the RTL, so the equivalence of the engine pins is not touched, and only the top's ``scan_out`` ports are rewired.

A chain may now cross from an engine into the top.
Both levels are clocked by ``clk``, so no chain mixes clock domains, but the crossing launches in the engine's tree and captures in the top's, two trees built in different runs.
Its hold margin is the engine's clock-to-scan-output delay less the top's clock lead, and the flat shift timing of release 3.1 shows it to be large (0.85 ns at the slow corner and 0.24 ns at the fast corner at 115 MHz, ``check-paths``), so no lockup latch is used.
The crossings are a path class of their own in ``check-paths``, judged at both corners.

Pattern generation must treat chains 0 to 15 as one chain each: the engine's flops in the engine's own order, then the segment's flops.
A pattern set written for the engine alone covers only the first part of such a chain, and patterns written for release 3.0, whose engine chains ended at the ports, do not fit.

Timing budgets
--------------

SRAM read
~~~~~~~~~

Read data goes from the macro straight into a scan flop next to its pins.
The clock-to-output figures are read from the slow Liberty at 0.1 ns clock slew and 5 fF load, derated by 5%, and the scan flop's setup (``sg13g2_sdfrbpq_1``, D pin) is 0.34 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - macro
     - clock to output
     - with derate
     - left of 8.695 - 0.25 - 0.34 ns
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 6.60 ns
     - 6.93 ns
     - 1.17 ns
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 6.46 ns
     - 6.79 ns
     - 1.32 ns
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 5.18 ns
     - 5.44 ns
     - 2.67 ns

The 1.17 ns left on the banks covers the wire to the capture flop and the clock-path derate, so no logic may sit between a macro output and its first flop.

SRAM hold
~~~~~~~~~

The macros' hold times are largest at the slow corner.
Every timed macro input (address, enables and write data, 54 pins a bank) gets one ``sg13g2_dlygate4sd3_1`` placed by the flow, and the byte masks are tied because every write is a full word.
The table takes the launching scan flop's clock-to-output (0.34 ns slow, 0.16 ns fast), the delay cell (0.61 ns slow, 0.28 ns fast), the 5% early derate on that data path and the 0.05 ns hold uncertainty.
Macro hold times are read at 0.1 ns clock slew and 0.07 ns data slew, the delay cell's output slew.
No SRAM clock advance is counted, because it is a bound and not a guarantee.
The slack columns are for one delay cell, and the last column gives the cells after the fix below.

.. list-table::
   :header-rows: 1
   :widths: 34 14 13 13 13 13

   * - macro input
     - hold, slow
     - slack, slow
     - hold, fast
     - slack, fast
     - cells, fixed
   * - bank ``B_DIN``
     - 1.01 ns
     - -0.16 ns
     - 0.36 ns
     - +0.01 ns
     - 2
   * - bank ``*_ADDR``
     - 0.73 ns
     - +0.12 ns
     - 0.30 ns
     - +0.06 ns
     - 1
   * - bank ``*_MEN``, ``B_WEN``, ``A_REN``
     - 0.44 ns
     - +0.41 ns
     - 0.20 ns
     - +0.17 ns
     - 1
   * - measurement buffer ``A_DIN``
     - 1.02 ns
     - -0.17 ns
     - 0.38 ns
     - -0.01 ns
     - 2
   * - noise table ``A_DIN``
     - 0.88 ns
     - -0.03 ns
     - 0.32 ns
     - +0.05 ns
     - 2

One delay cell does not hold the write data at the slow corner (design review, R12 and R22).
Every timed write-data pin therefore gets a second, shorter delay cell (``sg13g2_dlygate4sd1_1``, 0.24 ns slow and 0.11 ns fast), which brings the worst slack to +0.06 ns at the slow corner and +0.10 ns at the fast one.
The write-data setup times are negative (-0.8 ns at the slow corner), so the added delay costs nothing on the write path.
Per engine the SRAM delay cells take 108 x 16.3 + 64 x 14.5 = 2,690 um2, 0.8% of the estimated cell area, and in the top 3,340 um2, 1.6%.

Engine ports
~~~~~~~~~~~~

Every engine port is a registered channel end with at most one buffer between pin and flop.
Port delays count from the mean clock arrival at the registers (``at_mean_arrival`` in the constraints), at both levels.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - side
     - budget
     - path
   * - engine, 40% of 8.695 ns
     - 3.478 ns
     - flop, at most one buffer, pin
   * - top, the rest
     - 5.217 ns
     - pin, strip wire of up to 1.6 mm, flop

The engine's own check also subtracts the 0.25 ns setup uncertainty from its side, so the flat path keeps 0.25 ns in hand.
The longest strip route, from an engine's pin group to a unit under the far engine, is about 1.6 mm.
With the flow's wire model (2.07 ohm/um, 0.173 fF/um) such a route has 277 fF and 3.3 kOhm, about 0.35 ns of wire delay, and an ``sg13g2_buf_8`` drives it in 0.29 ns at the slow corner.
With the launching flop's 0.35 ns and the derate the top side uses about 1.0 ns of its 5.2 ns (estimate).
The engine side uses about 0.7 ns of its 3.5 ns.
Hold at the boundary is discussed under Hold buffers.

Top ports
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 44

   * - interface
     - outside
     - inside
     - note
   * - associator
     - 5.6 ns
     - 2.845 ns
     - flops in the 80 um column at the west edge
   * - object list
     - 3.3 ns
     - 5.145 ns
     - flops at the east edge
   * - APB, on ``pclk``
     - 9.0 ns
     - 10.75 ns
     - flops at the foot of the north channel
   * - scan shift, both clocks
     - 10.0 ns
     - 39.75 ns
     - from the mean clock arrival

The inside figure is the period less the outside budget and the 0.25 ns setup uncertainty.
It counts from the mean clock arrival at the port registers, for the scan ports as for the functional ones.
An associator output uses about 0.35 ns of clock-to-output and up to 0.3 ns of buffer and pin wire, so about 2.2 ns of the 2.845 ns stays unused.

Divider round trip
------------------

The specification's limit is 20 cycles from an engine's request register to the result in the thread's working register, without contention.
Counting edges from the one that loads the engine's request beat register, with the channel rule of the interface specification (section Engine ports) and the divider as built:

.. list-table::
   :header-rows: 1
   :widths: 14 52 17 17

   * - edge
     - register loaded
     - this design
     - plan
   * - 0
     - engine request beat register (``ktp_chan_send``)
     - 0
     - 0
   * - 1
     - top input flop (``ktp_chan_recv``)
     - 1
     - 1
   * - 2
     - top four-entry buffer
     - 1
     - 0
   * - 3
     - operands unpacked into the divider at grant
     - 1
     - 1
   * - 4 to 9
     - six steps of two radix-4 digits
     - 6
     - 7
   * - 10
     - rounded result into the response beat register
     - 1
     - 2
   * - 11
     - engine input flop
     - 1
     - 1
   * - 12
     - engine four-entry buffer
     - 1
     - 0
   * - 13
     - thread's working register
     - 1
     - 1
   * - total
     -
     - 13
     - 13

The channel modules add a buffer register at each receiver, two cycles in all.
The divider takes them back by unpacking into its start register, by running six steps (24 quotient bits after the leading one), and by rounding straight into the response beat register.
With the plan's own divider stages and the channel rule the trip would be 15 cycles.
The count assumes that the engine writes the working register from the head of its receive buffer at the next edge.
The margin is 7 cycles.
The divider is busy for 7 cycles an operation (grant to response), 1,792 cycles for the 256 operations of a frame.

Frame cycles
------------

This is a derivation from the plan's figures, to be replaced by the cycle model's estimate and then by the workload run's measurement.
The plan budgets at most 190 issue slots for an updated track, and the engine description counts 173, so 17 slots a track are left for loads whose round trip exceeds the 8-cycle turn (the divider alone takes 2 x (13 - 8) = 10).

A thread issues at most once every 8 cycles, so a track takes at least 190 x 8 = 1,520 cycles, and n tracks in flight take 190 x max(8, n) cycles.
Tracks are taken whole, so the 32 tracks of an engine run in rounds of ``THREADS`` and the last round can be partly empty.
The four engines run the same program, so their divide requests bunch at the first 1/det(S) of a frame, where 4 x ``THREADS`` requests queue at 7 cycles each.
We charge that queue twice per frame at its full length, once for the first burst and once for the staggered finish that it leaves at the end of the frame, and take no credit for threads that keep issuing while it drains.
The parameter reads bunch the same way at one read a cycle.

.. math::

   F = 80 + 190 \sum_{r} \max(8, n_r) + 2 \cdot 28\,T + 4\,T + 20

Here 80 cycles are the start-up program (engine description, section Programs), n_r the tracks of round r, T = ``THREADS``, and 20 cycles the frame hand-over and the last report's way through the collector.

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 14 14 14

   * - ``THREADS``
     - rounds
     - issue cycles
     - divider
     - other
     - frame
   * - 8
     - 8, 8, 8, 8
     - 6,080
     - 448
     - 132
     - 6,660
   * - 9
     - 9, 9, 9, 5
     - 6,650
     - 504
     - 136
     - 7,290
   * - 10
     - 10, 10, 10, 2
     - 7,220
     - 560
     - 140
     - 7,920
   * - 11
     - 11, 11, 10
     - 6,080
     - 616
     - 144
     - 6,840
   * - 12
     - 12, 12, 8
     - 6,080
     - 672
     - 148
     - 6,900

Every value stays under the specification's 8,000 cycles, but 10 threads leave only 80 cycles.
A partly empty last round costs most, so 9 and 10 threads are slower than 8, and 8 threads give the shortest frame.
The figure counts from the header's first hand-over to an engine to that frame's last report on ``obj_*``, as the ``FRAME_CYCLES`` register does.

Power
-----

The static IR-drop limit of 3% a rail is shared equally between the levels, 1.5% each (18 mV of the 1.2 V nominal supply), because the drops add.

- Engine: Metal1 rails, Metal5 horizontal straps (also across the banks, whose supply pins run upright on Metal4), TopMetal1 vertical straps, and its supply pins on TopMetal1. ``VDDARRAY!`` is joined to ``VDD``.
- Top: rails and Metal5 and TopMetal1 straps over the strip, and TopMetal2 horizontal straps over the whole die, joined to the engines' TopMetal1 pins. The supplies enter at the west and east ends of the TopMetal2 straps.

Clock gating
~~~~~~~~~~~~

In release 2.1 about 85% of the block's power was the clock network and the flops' clock pins, and most of it went to registers that load seldom (runs/power-2.1.rst).
A clocked flop that holds its value draws about 4.3 uW at 115 MHz, a gated one almost nothing, and a gate clocked every cycle about 1.8 uW.
Every register group of 4 bits or more with idle cycles therefore loads through a gate whose enable is its own load condition, taken in the same cycle from its input's valid or request.
Below 4 bits the gate, its clock pin and one more branch of the tree cost about what they save.
There is no block-wide stop, so the block wakes on its first input.

The targets are stated on the workload's frame window (first header to last report) and idle window (after the last report), measured by the sign-off's own power check on release 2.1 and 3.0 alike:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - target
     - rule
     - 115 MHz
     - 130 MHz
   * - engine, frame window
     - at least 20% below 2.1 (29.72 / 37.25 mW)
     - 23.78 mW at most
     - 29.80 mW at most
   * - top's own cells, frame window
     - at least 40% below 2.1 (42.75 / 48.44 mW)
     - 25.65 mW at most
     - 29.06 mW at most
   * - block, idle window
     - at most a quarter of 2.1's block in frames (161.64 / 197.43 mW)
     - 40.41 mW at most
     - 49.36 mW at most

The block's window figure is the top's own cells in that window plus four engines in the same window.
Release 3.0 draws 16.72 / 19.23 mW an engine and 7.38 / 8.13 mW in the top's own cells in the frame window, and the block 13.36 / 15.47 mW when idle, at 115 / 130 MHz (run release-3.0), so every target is met at both grades.

Hold buffers
------------

Hold buffers must stay under 8% of the standard-cell area at each level.
A project script counts them from the cells that hold repair inserts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item (estimate)
     - engine
     - top
   * - cell area
     - 331,500 um2
     - 214,500 um2
   * - 8% limit
     - 26,520 um2
     - 17,160 um2
   * - SRAM delay cells
     - 2,690 um2
     - 3,340 um2
   * - scan-in delay in shift mode
     - 0
     - 2,290 um2
   * - left for other repair
     - 23,830 um2
     - 11,530 um2

The scan-in figure assumes about 1.9 ns of insertion at the fast corner, covered by seven ``sg13g2_dlygate4sd3_1`` on each of the 20 scan inputs.
The top also repairs hold on the 1,668 functional nets between the engines and the strip, which launch and capture on trees from different runs.
The 11,530 um2 left pays for about 700 delay cells, so at most about 40% of those nets may need one.
The strip wire itself adds delay on most of them, and the shares of the skew split bound how much the two trees can differ.
The flat timing run at the fast corner gives the real count.

Spare cells
-----------

Both levels carry groups of spare cells, so that a fault found after the base layers are fixed can be mended in the metal layers alone.
A group holds what a small fix needs, its own repair included: logic for the change, buffers for a load beyond the fanout limit of 8, a delay cell for a fast-corner hold miss, antenna diodes, and a scan flop for a new register.

.. list-table::
   :header-rows: 1

   * - cell
     - in a group
     - for
   * - ``sg13g2_inv_1``
     - 2
     - inversion, and the inverter pair of a buffer
   * - ``sg13g2_nand2_1``
     - 2
     - logic
   * - ``sg13g2_nor2_1``
     - 2
     - logic
   * - ``sg13g2_a21oi_1``
     - 1
     - AND-OR inverting logic
   * - ``sg13g2_o21ai_1``
     - 1
     - OR-AND inverting logic
   * - ``sg13g2_mux2_1``
     - 1
     - selection
   * - ``sg13g2_xnor2_1``
     - 1
     - comparison and parity
   * - ``sg13g2_buf_2``
     - 2
     - fanout, slew and capacitance repair
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold repair
   * - ``sg13g2_antennanp``
     - 2
     - antenna repair
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a new register
   * - ``sg13g2_tielo``
     - 4
     - the group's inputs, at most 7 each
   * - ``sg13g2_tiehi``
     - 1
     - the flop's reset

A group is 21 cells in two adjacent rows, 30.72 um and 31.68 um long, and takes 235.9 um2.
Every gate input, the delay cell's and the diodes' included, goes to one of the group's own tie cells, and every gate output is left open, so a fix only cuts a tie and adds metal.
The flop is a scan reset flop on the clock of its region, with its data tied low and its reset tied inactive.
The scan stitch takes it like any other flop, so its output drives only the next scan input, and the clock tree takes it as a balanced sink, so a new register changes no clock wire.
Names begin with ``spare_`` and the group's number, such as ``spare_07_nand1``.

.. list-table::
   :header-rows: 1

   * - level
     - area
     - groups
     - on ``clk``
     - on ``pclk``
     - share of cell area
   * - engine
     - the whole core, west and south-west included
     - 32
     - 32
     - 0
     - 1.6%
   * - top
     - the strip
     - 32
     - 30
     - 2, in the APB region
     - 1.1%

The groups stand on a grid of points at most 220 um apart in x and y, half a step inside the area.
A point that falls on a macro takes the nearest pair of free rows beside it, so the cells along an SRAM keep their spares close.
In the top the grid points inside the APB region are replaced by two groups on ``pclk`` at a quarter and three quarters of its width.
The flow creates the groups after the first global placement and before the scan stitch, on the nearest free pair of rows, and fixes them in place.
The gates and ties are dont_touch, while the flops are left free of dont_touch so that the clock tree builder can connect them.

The pitch follows from the wire that a fix may add.
With the grid above, no cell is more than 260 um (Manhattan) from the nearest group: half a step in each direction, plus the spread of a group's cells about its centre and the groups moved off the SRAMs.
A fix that takes a net to a spare gate and back adds at most twice that, 520 um, which at about 0.2 fF/um (an estimate for Metal2 to Metal4 with their neighbours) is 104 fF.
At the slow corner a ``sg13g2_nand2_1`` drives that in about 0.45 ns more than an unloaded output (4.3 ps/fF from its Liberty table), and a ``sg13g2_a21oi_1`` in about 0.95 ns (9 ps/fF).
A fix of two gates of the first kind therefore costs up to about 0.9 ns of setup.
Most register paths have several nanoseconds to spare, while on the few paths within 1 ns of the limit a fix must take the nearest spares or a faster gate.
The added wire only slows a path, so it cannot cause a hold miss by itself, and where a fix shortens a path the group's delay cell adds about 0.7 ns at the slow corner.
A net that gains a load past the fanout limit of 8 is split with the group's buffers.
The 104 fF stays far below the 300 fF capacitance limit of the smallest spare gate.
An ECO maps a gate onto a spare within two grid steps (440 um) and refuses a patch that the spares there cannot implement.
The spares take about 1 to 2% of each level's routed cell area, as the table shows, and the engine's outline stays as it was.
Utilization is given with and without the spares in the release records.

RTL freeze and measured sizes
-----------------------------

The RTL is frozen at commit 6679c5f. From then on an RTL change needs a reason from a report, a review or a failing test.
The one change since is the ``FRAME_CYCLES`` rule for two frames that end in one cycle, made by an ECO in release 1.1 for review row R23 and taken into the RTL in release 2.0 (commit 189984f).

The sizes above that rest on the plan's estimates are replaced by these measured ones:

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - measured
     - run
   * - engine cells at ``THREADS`` = 8
     - 17,000
     - 20,981 after synthesis, 24,658 placed with scan, tree and repair
     - release-1.0
   * - top's own cells, divider included
     - 11,000
     - 28,151 after synthesis
     - release-1.0
   * - engine outline
     - 1,520 x 835 um
     - 1,644.96 x 876.96 um, 52.9% placed and 54.4% routed
     - release-1.0
   * - die
     - 3,080 x 2,061 um
     - 3,329.76 x 2,211.30 um (1.506:1), strip 457.38 um, channels 39.84 um
     - release-1.0
   * - engine clock latency, slow / fast
     - 2.0 ns budget
     - 1.132 / 0.477 ns
     - release-1.0
   * - engine flop skew
     - 0.25 ns share
     - 0.123 ns
     - release-1.0

The first placement (run r01) came before the last RTL change ahead of the freeze, which took every channel input straight into one flop. It counted 21,362 and 30,534 cells after synthesis, on an engine outline of 1,649.76 um and a die of 3,339.36 x 2,218.86 um.
The engine stays at ``THREADS`` = 8 because it is above its planned size there, and the planned sizes are corrected to the measured ones.

130 MHz grade
-------------

The 130 MHz grade is a second product built from the same RTL, in the same engine outline, die, pins and layers, so that a chip can take either grade without a change to its floorplan.
Its levels are ``ktp_engine_130`` and ``ktp_top_130``.
Only the core period changes, to 7.692 ns.
The clock uncertainty, the associator, object-list and APB budgets in nanoseconds, scan shift at 20 MHz, the IR shares, the cell ceilings, the throughput goals in cycles and the die areas stay as above.
The grade's engine is sized from release 2.0's engine cells (418,290 um2 with scan), which gives exactly its outline of 1,644.96 x 876.96 um and its pin places, and the top takes release 2.0's strip of 457.38 um, so the die is again 3,329.76 x 2,211.30 um.

SRAM read at 7.692 ns
~~~~~~~~~~~~~~~~~~~~~

The read path is budgeted as in section SRAM read, with the same derated clock-to-output figures and the scan flop's 0.34 ns setup.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - macro
     - with derate
     - left of 7.692 - 0.25 - 0.34 ns
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (banks)
     - 6.93 ns
     - 0.17 ns
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (measurement buffer)
     - 6.79 ns
     - 0.31 ns
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (noise table)
     - 5.44 ns
     - 1.66 ns

Release 2.0's layout shows what the 0.17 ns of a bank must cover: two inverters and their wire from the data pin to the capture flop (0.13 to 0.16 ns), and the derate on the clock paths below their common point (about 0.06 ns net of the pessimism credit).
That is about 0.2 ns, so a bank clock pin that arrives with its flops leaves the path short by about 0.03 ns.
Timed flat with the grade's constraints, release 2.0's layout keeps +0.035 ns on the bank read path with its banks 0.04 to 0.1 ns early, which agrees (run grade-130-gap).

The banks are therefore clocked early on purpose.
The engine's tree already brings the bank clock pins in about 0.15 ns before the flop mean at the slow corner and 0.05 ns at the fast corner, and the grade leaves out the small buffer that release 2.0 puts ahead of each bank clock pin to hold them within 0.1 ns.
The advance is bounded at both ends:

- At least 0.05 ns at the slow corner, so that the read path keeps 0.05 ns or more with the derate above.
- At most 0.22 ns, the grade's SRAM share of the skew split below. The advance costs the same time on the paths into the macro inputs, which keep over 4 ns (4.39 ns at the slow corner in release 2.0's layout under the grade's constraints), and it adds to the hold margin at those inputs, so the SRAM delay cells of section SRAM hold stay as they are.

The measurement buffer keeps 0.31 ns, which covers its wire and derate (release 2.0's layout keeps +0.205 ns under the grade's constraints), and the noise table keeps 1.66 ns.
Neither needs an advance, so the top's tree places their clock pins as in release 2.0, up to 0.1 ns before the top's flop mean.

Skew split at the grade
~~~~~~~~~~~~~~~~~~~~~~~

The flat limit stays 0.6 ns at each corner.
The shares are re-derived from release 2.0's measured spreads, and the SRAM share grows to hold the bank advance.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - share
     - slow
     - fast
     - release 2.0 measured, slow / fast
   * - engine flop spread
     - 0.20 ns
     - 0.20 ns
     - 0.189 ns (the engine's sign-off clock skew) / 0.054 ns (its tree report)
   * - top flop spread
     - 0.10 ns
     - 0.10 ns
     - 0.077 ns (the top's sign-off clock skew)
   * - engine-to-top offset
     - 0.08 ns
     - 0.08 ns
     - 0.015 to 0.033 / 0 to 0.007 ns
   * - SRAM clock pins early
     - 0.22 ns
     - 0.22 ns
     - 0.041 to 0.095 ns
   * - total
     - 0.60 ns
     - 0.60 ns
     - flat skew 0.242 / 0.101 ns

The flat check holds the offset and SRAM shares at the grade (``check-insertion`` with ``GRADE=130``), and the skew limit itself at 0.6 ns.
Release 3.0 replaces this split with the one in section Skew, at both grades.

Ports at the grade
~~~~~~~~~~~~~~~~~~

The engine keeps its split of 40% inside and 60% outside, which at 7.692 ns gives 3.077 ns to the engine side and 4.615 ns to the strip.
The engine side uses about 0.7 ns and the strip side about 1.0 ns (section Engine ports), so both keep more than 2 ns.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 44

   * - interface
     - outside
     - inside
     - note
   * - associator
     - 5.6 ns
     - 1.842 ns
     - about 0.65 ns used, so about 1.2 ns stays unused
   * - object list
     - 3.3 ns
     - 4.142 ns
     -
   * - APB, on ``pclk``
     - 9.0 ns
     - 10.75 ns
     - unchanged
   * - scan shift, both clocks
     - 10.0 ns
     - 39.75 ns
     - unchanged
   * - scan data in functional mode, ``clk``
     - 4.615 ns
     - 2.827 ns
     - the engine crossing share, as at 115 MHz

Insertion and frame time
~~~~~~~~~~~~~~~~~~~~~~~~

The grade builds its trees with the same cells and rules, so the insertion delay stays near release 2.0's 2.135 ns at the slow corner and 0.852 ns at the fast corner, against the limit of 5.1 ns.
The banks' earlier pins shorten the insertion to them and add nothing to it.
A frame of 6,805 cycles (section Frame cycles) takes 59.2 us at 115 MHz and 52.3 us at 130 MHz, and the limit of 8,000 cycles is 69.6 us and 61.5 us.
