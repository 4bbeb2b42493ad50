Hefeia-KTP interface
====================

Hefeia-KTP is seen from outside as one block, ``ktp_top``, with a 128-bit measurement input and a 48-bit innovation output towards the associator, a 256-bit report output towards the object-list buffer, an APB slave, two clocks and two resets.
This document specifies what is seen at those ports, at the ports of the hardened engine ``ktp_engine``, and in the registers.
Every number that the testbench needs is given here once.

Floating-point values are IEEE 754 binary32 (FP32).
Every arithmetic result is rounded to nearest even.
Subnormal inputs are read as zero of the same sign, and a result whose magnitude, rounded as by C ``fmaf``, ``/`` or ``sqrtf``, lies below 2^-126 is delivered as zero of the same sign.
Every NaN result is delivered as the quiet NaN ``0x7FC00000``.
The reported states and d follow a textbook Kalman filter in double precision to within FP32 rounding, which grows with a track's length: over the first 150 frames of a track, each state within 5e-4 of the larger of its value and its standard deviation, and d within 4e-3 of the larger of its value and 1e-3 (largest seen on 512 tracks: 4.3e-4 and 3.9e-3, run accuracy-3.1 in the runs table).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 115 MHz (8.695 ns) in functional mode, 20 MHz in scan shift
   * - ``pclk``
     - in
     - APB clock, 50 MHz (20.0 ns), asynchronous to ``clk``
   * - ``rst_n``
     - in
     - core reset, active low
   * - ``presetn``
     - in
     - APB reset, active low

``rst_n`` is sampled by ``clk``, for both its assertion and its release.
Its synchronizer first turns off every SRAM enable, one ``clk`` cycle later resets the rest of the core logic, and releases both in the opposite order (``ktp_reset_seq``).
The core logic is therefore never reset while an SRAM write could still be captured, and a reset that falls in the setup window of a write cannot corrupt a stored word.
``presetn`` is asserted asynchronously and released through a two-stage synchronizer on ``pclk``.
The APB slave leaves reset at the second rising ``pclk`` edge after ``presetn`` rises, so ``apb_pready`` is low at the first three edges.

Minimum reset lengths:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum asserted length
     - what it must clear
   * - ``rst_n``
     - 16 ``clk`` cycles with ``clk`` running, and 4 ``pclk`` cycles
     - synchronizer (2), enable-off stage (2), core pipelines, the core-in-reset flag into ``pclk`` (2 ``pclk`` cycles and the flag's own flop)
   * - ``presetn``
     - 4 ``pclk`` cycles and 8 ``clk`` cycles
     - synchronizer (2 ``pclk``), the APB-in-reset flag into ``clk`` (2 ``clk``), the bridge handshake in flight

``pclk`` may stop between APB transfers; each reset's minimum length counts running ``pclk`` cycles.

A reset of ``rst_n`` alone:

- clears every engine, the divider, the distributor with its present bits, the collector and the core-side registers. The measurement buffer and noise-table contents are kept, but every track becomes inactive, so stored measurements are never used again.
- the ports keep working until the fourth ``clk`` edge after ``rst_n`` falls, when the logic reset takes effect. From then until the second ``clk`` edge after the release has passed the synchronizer, ``asc_meas_ready``, ``asc_innov_valid`` and ``obj_valid`` are low. Every measurement accepted before the logic reset is discarded with the present bits, and a beat in flight on ``obj_*`` or ``asc_innov_*`` is lost.
- an APB access to a core-side register or to the noise table that starts while ``CORE_STATUS`` shows the core in reset completes within 4 ``pclk`` cycles with ``apb_pslverr`` high. One that is waiting for the core when ``rst_n`` falls completes within 4 ``pclk`` cycles of the fall. It can end without an error only if the core finished it before the logic reset took effect, so a response without an error means that the access was done. A table write that had already reached the SRAM wrapper when the reset came may still take effect, also with ``apb_pslverr`` high, but a word is never written in part, and any other write has no effect. APB-side registers (``CORE_STATUS`` and ``ID``) answer normally.

A reset of ``presetn`` alone:

- clears the APB slave and the interrupt output. ``apb_pready`` is low while ``presetn`` is low.
- a core-side write that was handed to the core before ``presetn`` fell completes in full, and one that was not is dropped. A word is never written in part.
- the write that completes uses the address and data of its own transfer. What ``apb_paddr``, ``apb_pwrite`` and ``apb_pwdata`` carry after ``presetn`` falls, with ``apb_psel`` low, never reaches the core, so no other word or register changes.
- the core keeps running. Frames, reports and innovations continue.

After either reset ends, an access may start in the first cycle. The APB slave inserts wait states until any handshake left from before the reset has closed.

Associator interface (west edge)
--------------------------------

Both directions use AMBA-style valid and ready: a beat is transferred at a rising ``clk`` edge where both are high, and a valid beat is held unchanged until it is transferred.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``asc_meas_valid``
     - in
     - measurement word valid
   * - ``asc_meas_ready``
     - out
     - from a flop
   * - ``asc_meas_data[127:0]``
     - in
     - header, measurement or trailer word
   * - ``asc_innov_valid``
     - out
     - innovation valid, from a flop
   * - ``asc_innov_ready``
     - in
     - innovation ready
   * - ``asc_innov_data[47:0]``
     - out
     - innovation, from flops

Word kinds, selected by bits [127:126]:

.. list-table::
   :header-rows: 1

   * - kind
     - [127:126]
     - fields
   * - header
     - ``01``
     - frame tag [111:96] (16 bits), frame interval dt [31:0] (FP32, seconds)
   * - measurement
     - ``10``
     - drop [109], init [108], class [107:104], track id [102:96], y [63:32] (FP32), x [31:0] (FP32)
   * - trailer
     - ``11``
     - frame tag [111:96]
   * - reserved
     - ``00``
     - accepted and ignored, counted in ``ERR_COUNT.format``

Bits not listed are ignored.
Track id [6:5] selects the engine and [4:0] the engine's local track.

Innovation word ``asc_innov_data``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31:0]
     - normalized innovation d = sqrt(y' S^-1 y), FP32
   * - [38:32]
     - track id
   * - [39]
     - update taken (det(S) > 0 and d within the class gate)
   * - [47:40]
     - frame tag [7:0]

One innovation is sent for every measurement that reaches an update, whether or not the update is taken.
A measurement with init or drop set, or a track that coasts, sends none.
Innovations of different engines leave in the order that the return arbiter grants them (round robin), so their order is free.
Within one engine they leave in the order of their updates.

Object-list interface (east edge)
---------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``obj_valid``
     - out
     - report valid, from a flop
   * - ``obj_ready``
     - in
     - report ready
   * - ``obj_data[255:0]``
     - out
     - track report, from flops

Report word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31:0]
     - position x
   * - [63:32]
     - velocity x
   * - [95:64]
     - acceleration x
   * - [127:96]
     - position y
   * - [159:128]
     - velocity y
   * - [191:160]
     - acceleration y
   * - [223:192]
     - variance of position x, P[0][0]
   * - [230:224]
     - track id
   * - [231]
     - zero
   * - [234:232]
     - outcome: 0 coasted, 1 updated, 2 rejected (gate or det(S)), 3 initialized, 4 dropped
   * - [235]
     - zero
   * - [239:236]
     - class
   * - [255:240]
     - frame tag

Every track that is active at the start of its predict, or is initialized in the frame, sends exactly one report per frame.
A dropped track sends its last report with outcome 4 and is inactive from then on.
Reports of one engine leave in the order of their completion, and reports of different engines interleave only at whole reports, in the collector's round-robin order.

Frame rules
-----------

- A frame is a header, any number of measurements and a trailer. A trailer closes the open frame whatever its tag.
- The distributor holds at most one pending header. It passes header N+1 to an engine only after that engine has reported frame N done. Only then does the engine rewrite its frame constants.
- When header N+2 has been taken, ``asc_meas_ready`` falls (because it comes from a flop, at most one more word is taken behind the header) and stays low until all four engines have finished frame N. The buffer half of frame N is then released and its present bits cleared.
- A header that arrives while the previous frame has had no trailer closes that frame as if its trailer had come, and ``ERR_COUNT.trailer`` counts it.
- A second measurement for one track in one frame is dropped and ``ERR_COUNT.duplicate`` counts it. The first one stands.
- A measurement or trailer that arrives with no open frame is dropped and ``ERR_COUNT.format`` counts it.
- While ``CTRL.hold`` is set, a header is accepted into the pending slot but passed to no engine. ``STATUS.idle`` is high when no engine has a frame in progress and no header is pending or held.

Measurement flags
-----------------

.. list-table::
   :header-rows: 1

   * - track before the frame
     - measurement
     - result
     - report outcome
   * - active
     - none by the trailer
     - predicted state kept
     - 0 coasted
   * - active
     - plain
     - update, taken only if det(S) > 0 and d <= gate (both false for NaN)
     - 1 updated or 2 rejected
   * - active or inactive
     - init set, drop clear
     - state and covariance written from the measurement and the class's noise words, class stored, track active
     - 3 initialized
   * - active
     - drop set (init ignored)
     - predicted state reported, track inactive afterwards
     - 4 dropped
   * - inactive
     - none, plain, or drop
     - ignored
     - no report

The class field of a measurement is used only by an init. Every later noise-table read of the track uses the class stored then.
An initialized track has px = x, py = y, all other states zero, and P = diag(r_x, initial velocity variance, initial acceleration variance, r_y, initial velocity variance, initial acceleration variance).
The multiply-add writes each of these words, the state and the variances from the table alike, as v * 1 + 0, so -0 and subnormal values give +0 and a NaN gives ``0x7FC00000``.
When det(S) <= 0 or either test meets a NaN, d is sent as the arithmetic gives it (0x7FC00000 for det(S) = 0), with the update-taken bit clear.

APB and test ports
------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``
     - in
     - APB request, on ``pclk``
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - APB response, from flops on ``pclk``
   * - ``apb_irq``
     - out
     - interrupt, from a flop on ``pclk``
   * - ``scan_en``, ``test_mode``
     - in
     - scan shift enable and test mode, both low in functional mode
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - chains 0 to 15 pass through the engines (engine n has chains 4n to 4n+3), chains 16 to 18 are the top's ``clk`` chains and chain 19 its ``pclk`` chain

In test mode the reset synchronizers and clock gates are bypassed so that scan controls every flop.
``scan_out`` is tied low until the chains are stitched.

Data outputs between transfers
------------------------------

The data outputs ``asc_innov_data``, ``obj_data`` and ``apb_prdata`` come from registers behind clock gates, which are clocked only at an edge that loads a new word.
In every other cycle each of them keeps its value, whatever its valid or transfer does.
The rules below hold for each of them in every cycle of functional mode (``scan_en`` and ``test_mode`` low) from power-up on.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - output
     - changes only at
     - keeps its value
     - before its first load
   * - ``asc_innov_data``
     - a ``clk`` edge that ends a cycle in which ``asc_innov_valid`` was low or a beat was transferred, and after which ``asc_innov_valid`` is high, and at the fourth ``clk`` edge after ``rst_n`` falls, where the logic reset takes effect, at which it can load a word that is then never presented
     - in every cycle with ``asc_innov_valid`` low, where it shows the last word loaded, and while a beat waits for ``asc_innov_ready``
     - unknown from power-up, and not cleared by ``rst_n``
   * - ``obj_data``
     - a ``clk`` edge that ends a cycle in which ``obj_valid`` was low or a report was transferred, and after which ``obj_valid`` is high, and at the fourth ``clk`` edge after ``rst_n`` falls, where the logic reset takes effect, at which it can load a word that is then never presented
     - in every cycle with ``obj_valid`` low, where it shows the last word loaded, and while a report waits for ``obj_ready``
     - unknown from power-up, and not cleared by ``rst_n``
   * - ``apb_prdata``
     - the ``pclk`` edge at which ``apb_pready`` rises with ``apb_pslverr`` low, for reads and writes alike
     - in idle, setup and wait cycles, and at a completion with ``apb_pslverr`` high
     - 0 from the fall of ``presetn`` until the first completion without an error

Note that ``rst_n`` clears ``asc_innov_valid`` and ``obj_valid`` but not the data registers, so the data outputs keep the last word loaded, which can be one lost to the reset, until the next one is presented.
On a read, ``apb_prdata`` carries the register or table word. On a write its value is not defined, but it still changes only at that write's completion.
In scan shift or test mode every gate is open, and after a scan the outputs show what the chains left until their next load.

Engine ports (``ktp_engine``)
-----------------------------

Every input of the engine goes into a flop, and every output leaves one.
The channels across the engine boundary use registered valid and ready, both ends in flops, with this rule: the sender may drive valid high in a cycle only if its own registered copy of the receiver's ready was high at the edge that started that cycle, and every cycle with valid high is one beat.
The receiver takes each beat into an input flop, which loads in every cycle, and then into a buffer of four entries. Its ready flop is computed from its own flops only, and is high only while the buffer is empty after that edge. This leaves room for the four beats that can still arrive after ready falls: the one in the input flop, the one on the wires, and two launched on the sender's delayed copy of ready.
The sender-side and receiver-side logic are ``ktp_chan_send`` and ``ktp_chan_recv``, used on both levels.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - direction
     - description
   * - clock, reset
     - ``clk``, ``rst_n``
     - in
     - ``rst_n`` comes from the top's reset sequence and is synchronized again inside the engine
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - four chains, ``scan_out`` tied low until stitched
   * - frame
     - ``frm_valid``, ``frm_ready``, ``frm_tag[15:0]``, ``frm_dt[31:0]``
     - in, out, in, in
     - frame header
   * - measurement fetch
     - ``mreq_valid``, ``mreq_ready``, ``mreq_thread[3:0]``, ``mreq_track[4:0]``
     - out, in, out, out
     - fetch of the local track's measurement for the current frame
   * - measurement response
     - ``mrsp_valid``, ``mrsp_ready``, ``mrsp_thread[3:0]``, ``mrsp_data[71:0]``
     - in, out, in, in
     - status [71:70] (0 not yet, 1 none, 2 present), drop [69], init [68], class [67:64], y [63:32], x [31:0]
   * - parameter read
     - ``preq_valid``, ``preq_ready``, ``preq_thread[3:0]``, ``preq_addr[7:0]``
     - out, in, out, out
     - noise-table word {class, word}
   * - parameter response
     - ``prsp_valid``, ``prsp_ready``, ``prsp_thread[3:0]``, ``prsp_data[31:0]``
     - in, out, in, in
     - table word
   * - divider request
     - ``dreq_valid``, ``dreq_ready``, ``dreq_thread[3:0]``, ``dreq_data[64:0]``
     - out, in, out, out
     - op [64] (0 divide a/b, 1 square root of a), b [63:32], a [31:0]
   * - divider response
     - ``drsp_valid``, ``drsp_ready``, ``drsp_thread[3:0]``, ``drsp_data[31:0]``
     - in, out, in, in
     - result
   * - innovation
     - ``inov_valid``, ``inov_ready``, ``inov_data[45:0]``
     - out, in, out
     - frame tag [45:38], update taken [37], local track [36:32], d [31:0]
   * - report
     - ``rpt_valid``, ``rpt_ready``, ``rpt_data[63:0]``, ``rpt_last``
     - out, in, out, out
     - four beats per report, beat k carries report bits [64k+63:64k], ``rpt_last`` on beat 3
   * - status
     - ``sts_busy``, ``sts_done``
     - out
     - busy from frame acceptance until every track of the frame has ended and its last report beat has been sent, done for one cycle when busy falls, in the first cycle with busy low

The engine of ``id[6:5]`` = n is ``u_engineN``, and the top adds the engine number to the local track of ``inov_data`` and of the report.
A thread has at most one request outstanding on each channel, and the top answers every request, so a response always finds room.
Responses can arrive in any order between threads, and each carries its thread.

Divider
-------

``ktp_divsqrt`` takes one request at a time from a round-robin arbiter over the four engines' request buffers.
It returns a/b or sqrt(a), rounded to nearest even, with these special results:

.. list-table::
   :header-rows: 1

   * - operands
     - result
   * - any NaN operand
     - ``0x7FC00000``
   * - 0/0, Inf/Inf
     - ``0x7FC00000``
   * - x/0, x finite and not zero
     - infinity, sign of a XOR sign of b
   * - x/Inf, x finite
     - zero, sign of a XOR sign of b
   * - Inf/x, x finite
     - infinity, sign of a XOR sign of b
   * - sqrt of +0 or -0
     - the same zero
   * - sqrt of a negative number other than -0, including -Inf
     - ``0x7FC00000``
   * - sqrt(+Inf)
     - +Inf

Subnormal operands count as zeros here too.
Without contention, a request goes from the engine's request register to the result in the thread's working register in at most 20 ``clk`` cycles.
When several engines request in one cycle, the arbiter serves them in round-robin order starting after the engine served last, and each waits for the ones ahead of it.
``DIV_TRIP`` records the longest round trip of a request that found the unit idle: no operation running or waiting to send, all four request buffers empty, and no other engine's request entering in the same cycle. It is counted at the divider, from the edge at which the request enters its buffer to the edge at which the response register loads, plus 5 for the fixed crossing edges before and after (request register to buffer, response register to working register). It saturates at 255 and only ``rst_n`` clears it.

APB registers
-------------

The APB slave follows AMBA APB3 with ``apb_pready`` and ``apb_pslverr``.
Addresses are byte addresses and every register is one 32-bit word. ``apb_paddr[1:0]`` is ignored.
An address not listed completes with ``apb_pslverr`` high and no effect.
A write to a read-only register or field completes without error and has no effect, and bits not listed read as zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO, APB side
     - 0x4B545001
     - fixed identification word
   * - 0x004
     - ``CORE_STATUS``
     - RO, APB side
     - 0x00000001 while the core is in reset
     - [0] core in reset
   * - 0x008
     - ``CTRL``
     - RW
     - 0
     - [0] hold: keep the next header out of the engines, [1] interrupt enable
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x00000001
     - [0] idle, [1] header held, [7:4] engine busy (one bit per engine)
   * - 0x010
     - ``IRQ``
     - RW1C
     - 0
     - [0] frame done, set when the last engine finishes a frame
   * - 0x014
     - ``FRAME_COUNT``
     - RO
     - 0
     - [31:0] frames finished by all four engines
   * - 0x018
     - ``FRAME_CYCLES``
     - RO
     - 0
     - [15:0] cycles of the last finished frame, [31:16] worst since reset, counted from the header's first hand-over to an engine, 2 ``clk`` cycles after the edge that transfers the header on ``asc_meas_*`` when the engines are idle and ``CTRL.hold`` is clear, to the edge that transfers that frame's last report on ``obj_*`` (a frame without a report ends when the last engine finishes it), each saturating at 0xFFFF
   * - 0x01C
     - ``DIV_TRIP``
     - RO
     - 0
     - [7:0] longest uncontended divider round trip in cycles
   * - 0x020
     - ``ERR_COUNT``
     - RW1C per byte (a written byte of all ones clears that counter, and any other value leaves it)
     - 0
     - [7:0] trailer (frames closed by a header), [15:8] duplicate, [23:16] format, each saturating at 255
   * - 0x400 to 0x7FC
     - ``NOISE[256]``
     - RW
     - SRAM, undefined after power-up
     - noise-table word class * 16 + word at 0x400 + 4 * (class * 16 + word)

``apb_irq`` is ``IRQ[0]`` and ``CTRL[1]``, from a flop in the ``pclk`` domain.

The times of two frames can be recorded in the same cycle.
This happens when an engine reports in frame N but not in N+1, ``obj_ready`` holds back N's last report, and every engine has finished N+1 before that report leaves.
``FRAME_CYCLES[15:0]`` then takes the time of N+1, the frame that started later, and ``FRAME_CYCLES[31:16]`` takes the larger of the two times if it exceeds the worst so far.
``FRAME_COUNT`` counts both frames, because no two frames are finished by all four engines in the same cycle.

Noise table, per class (words 7 to 15 are stored and read back but not used by the engines):

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 0
     - q, acceleration noise density for both axes
   * - 1
     - r_x, measurement variance of x
   * - 2
     - r_y, measurement variance of y
   * - 3
     - gate, the largest d for which the update is taken
   * - 4
     - initial velocity variance
   * - 5
     - initial acceleration variance
   * - 6
     - reserved, zero

The engines read the table word by word while they run, so software should change it only between frames: set ``CTRL.hold``, wait until ``STATUS`` shows no engine busy and either idle or a header held, write, and clear ``CTRL.hold``.
Note that waiting for ``STATUS.idle`` alone is not enough, because a header that arrives while ``CTRL.hold`` is set stays pending and keeps idle low until the hold is cleared.
A word written during a frame is seen by every read that reaches the table after the write, and a track that read the old value earlier in the same frame keeps it for that frame. Tracks of one frame can therefore see a mixture of old and new words.
An APB access to the table waits for the engines' reads through the same arbiter, and the arbiter alternates between the APB side and the engines, so neither can hold the other off for more than one read.

Concurrent requests
-------------------

The engines, the associator and the APB bridge share the noise table, the divider, the measurement buffer, the collector and the innovation return, and software and the core can change a register in the same cycle.
The table gives the outcome wherever two requests can meet on one address or resource, or states that the order is free.
Every arbiter among the four engines is round robin and starts after the engine it served last, so engine 0 goes first after ``rst_n``.

The last column names the bench runs that check the outcome, as the verification plan names them: top-level runs by test name and unit benches by module.
A run that only passes through a case, with no check that a different outcome would fail, is not listed, and "none" means that no run checks the outcome.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - requests that meet
     - outcome
     - checked by
   * - APB write and engine read of one noise-table word
     - The table takes one access a cycle, in the order of the arbiter's grants. A read granted after the write returns the new word, and one granted before it returns the old word. Every read granted after the APB write has completed returns the new word. An engine read whose answer finds the engine's response channel not ready is dropped and read again later, and the engine gets the word of that later read.
     - ``ktp_apb_tb``. All four engines read one word while the APB side writes it 40 times with numbered values, so writes meet reads that wait at the arbiter and reads still in the pipeline. Every answer is checked against the word at its grant and against the last write completed before the read was sent. No top-level run writes a new value to a word that the engines read during a frame, and no run aims at a dropped and repeated read.
   * - APB read and engine reads waiting for the noise table in one cycle
     - The side that was not served last goes first, so each side waits for at most one read of the other. Every answer carries its own word, and an engine's answer also its own thread.
     - apb (APB table reads during frames, each against its word, with the engines' reads checked through the reports) and ``ktp_apb_tb`` (engine reads beside APB traffic, word and thread checked). The bound of one read is not checked.
   * - Reads of several engines at the noise table
     - Each engine has one read in the table at a time. The order between engines is free.
     - Every top-level run, through the reports, and ``ktp_apb_tb``.
   * - Requests of several engines at the divider
     - One operation runs at a time. The arbiter chooses while the unit is idle or in the cycle its result is taken. An engine's own requests are served in their order of arrival, and every result goes to the engine and thread that asked.
     - ``ktp_divsqrt_tb`` (the order of a burst of two requests from every engine, after each engine in turn was served alone, and every result against its thread under random traffic).
   * - Divider result for an engine that is not ready, with other engines waiting
     - The unit holds the result and starts no other operation until the engine takes it, so the other engines wait.
     - ``ktp_divsqrt_tb`` (a stalled response with its longer trip in ``DIV_TRIP``, and every result under random response stalls). That the other engines wait is not checked.
   * - Associator write of a measurement and a fetch of the same track in the same frame
     - The fetch decides in its lookup cycle from the track's present bit, which is set with the measurement's second word. If the bit is set, the fetch reads both words after the write and returns the whole measurement. If it is clear, the answer is "not yet" while the frame is open, and the thread asks again. A write never takes the buffer port in a fetch's lookup and read cycles, so no answer holds part of a measurement.
     - one_engine and ``ktp_dist_tb`` check "not yet" answers and their retries, and every run checks present measurements. No run aims at a lookup in the cycle right after the second word of the same track is written.
   * - Trailer, or a header that closes the frame, and a fetch of that frame
     - Every measurement ahead of the trailer is written before the frame closes. A lookup before the close answers "not yet", and any lookup after it answers "none" for a track without a measurement, so "none" is final.
     - ``ktp_dist_tb`` (every track without a measurement in a closed frame ends with "none"), and coasting, one_engine and lost_trailer_duplicate through the coasted reports.
   * - Associator writes and fetches of other tracks at the measurement buffer
     - A fetch keeps the port in its lookup and read cycles, and the write waits. The input buffer can then fill, and ``asc_meas_ready`` falls for a few cycles. No word is lost.
     - workload (the associator at full rate, every report checked).
   * - Writes of frame N+1 and fetches of frame N
     - They use different halves of the buffer and never meet. The order is free.
     - workload and ``ktp_dist_tb``.
   * - Header N+2 and the buffer half of frame N
     - Header N+2 waits at the head of the input buffer, with at most one word taken behind it, until every engine has finished frame N. Only then are that half's present bits cleared, so no fetch of frame N sees a word of frame N+2.
     - workload (the second word after each header against the last report of frame N) and ``ktp_dist_tb`` (``asc_meas_ready`` low while one engine holds frame N). The distributor also asserts in every run that a header never takes a half that is still in use.
   * - Header N+1 and engines still running frame N
     - Each engine takes header N+1 as soon as it has finished frame N, so engines can run frames N and N+1 at the same time. An engine never sends a report or innovation of an earlier frame after one of a later frame.
     - ``ktp_dist_tb`` (one engine takes frame N+1 while another still holds frame N), and every top-level run checks the frame order of each engine.
   * - ``CTRL.hold`` written while a header is being handed to the engines
     - An engine whose header beat left before or in the cycle of the write runs that frame. The others take the header only after ``CTRL.hold`` is cleared, so a table written in between is seen by part of the frame's engines only. ``STATUS`` shows the header held, and the next header waits at the input with ``asc_meas_ready`` low.
     - ``ktp_dist_tb``. Hold rises in the cycle that engine 0's header beat leaves, while the other engines still run the previous frame, and again in the cycle that engine 1 finishes its previous frame. The bench checks which engines have taken the header, ``header_held`` and ``asc_meas_ready``, and that every engine runs the frame after the release. It drives the hold bit as it leaves the register, so the write one cycle earlier is not simulated, and no top-level run writes ``CTRL.hold`` during a hand-over.
   * - Clearing write to ``ERR_COUNT`` and an error of the same counter in one cycle
     - The counter is cleared first and the error is then counted, so the counter reads 1 and no error is lost.
     - ``ktp_apb_tb`` (errors in the cycle of the clearing write, first for one cleared and one kept counter and then for all three, with each cleared counter read back as 1). lost_trailer_duplicate clears the counters only while no error occurs.
   * - Clearing write to ``IRQ`` in the cycle a frame finishes
     - The frame-done flag stays set, and ``FRAME_COUNT`` counts the frame.
     - ``ktp_apb_tb`` (a frame finishing in the cycle of the clearing write, with ``IRQ``, ``apb_irq`` and ``FRAME_COUNT`` read afterwards). No top-level run aims at that cycle.
   * - Frames N and N+1 recorded in one cycle by ``FRAME_CYCLES``, when an engine reports in N but not in N+1 and ``obj_ready`` holds back N's last report until N+1 has finished
     - ``FRAME_CYCLES[15:0]`` takes the time of N+1, which started later, and ``FRAME_CYCLES[31:16]`` the larger of the two times if it exceeds the worst so far. ``FRAME_COUNT`` counts both frames.
     - init_drop (two such pairs ahead of the case, frame N in a different buffer half in each, with both fields and ``FRAME_COUNT`` read after each pair) and ``ktp_apb_tb`` (both timers stopped in one cycle four times, with the later frame in either half, either frame the longer, and once neither time above the worst so far).
   * - Core-side APB access while ``CORE_STATUS`` shows the core in reset
     - The access never reaches the core and ends with ``apb_pslverr`` high within 4 ``pclk`` cycles. ``ID`` and ``CORE_STATUS`` answer normally.
     - apb (a ``STATUS`` read and a table write inside a long core reset, with the word unchanged afterwards) and ``ktp_apb_tb``.
   * - ``rst_n`` falling during a core-side APB access
     - An access that the core finished before its logic reset can end with or without an error. Any other ends with ``apb_pslverr`` high. A table write that reached the SRAM wrapper is written whole, also under an error, and a response without an error means that the access was done.
     - reset_core (``rst_n`` in each ``clk`` cycle of a table write and of a ``STATUS`` read, with the word old or new, new after a response without an error, and the neighbouring word unchanged) and ``ktp_apb_tb`` (each offset into a waiting table read). Both check the end of the access only against a looser bound than 4 ``pclk`` cycles.
   * - ``presetn`` falling during a core-side write
     - A write that the core has taken completes in full with its own address and data, and one that it has not taken is dropped. APB inputs driven after ``presetn`` falls never reach that write. An access in the first cycle after ``presetn`` waits until the handshake left from before has closed.
     - reset_apb (``presetn`` in each ``pclk`` cycle of a table write, with the word read back in the first cycle after the release and its neighbour) and ``ktp_apb_tb``. The read-back accepts either word, so a read that did not wait for the old handshake could still pass. No run changes ``apb_paddr`` or ``apb_pwdata`` while ``presetn`` is low.
   * - APB access right behind the previous core-side access
     - The access waits until the previous handshake has closed, so two accesses never overlap in the core.
     - apb (256 table writes and 256 reads with no idle cycle between them, every word checked).
   * - Report beats of several engines at the collector
     - The engine granted keeps the collector from its first beat to its last, so reports never mix. The order between engines is free, and the reports of one engine leave in the order that it sent them.
     - ``ktp_collect_tb`` (whole reports, engine number and the order of each engine under random ``obj_ready``) and every top-level run (whole reports against the model).
   * - Innovations of several engines at the return arbiter
     - The order between engines is free, and the innovations of one engine leave in the order of its updates.
     - random_ready (none lost or repeated under random ``asc_innov_ready``), ``ktp_dist_tb`` (engine number in the track id) and every top-level run (frame order of each engine). The order within one frame of one engine is not checked.
   * - Measurement fetches of several engines
     - The distributor serves one fetch at a time. The order is free.
     - Every top-level run, through the reports, and ``ktp_dist_tb``.
   * - Divider, noise-table and measurement responses reaching one engine in one cycle
     - One response a cycle is written to the working registers, the divider's first, then the table's, then the measurement. The others wait in their receive buffers.
     - ``ktp_engine_tb`` with random answer stalls (every report and innovation against the model). The order among them is not checked.
   * - Read and write of one bank address in one cycle, inside an engine
     - This never occurs, because every bank word belongs to one thread (design specification, section Engine).
     - Every run, through the bank wrapper's assertion.
