Hefeia-KTP track engine program
===============================

Each ``ktp_engine`` runs its tracks from one micro-program held in a 256-word ROM (``ktp_ucode_rom``).
The program has three parts: a start-up program that computes the frame constants, a predict that every active track runs, and an update, initialization or drop that follows the track's measurement fetch.
Every operation is one ROM word, and one issued operation is one issue slot.
The ROM is generated, together with the C header that the reference model interprets, by ``model/ucode.py``, which also checks every operation against the rules below.

Threads and issue
-----------------

An engine has ``THREADS`` hardware threads (8 to 12).
A thread holds one track at a time, four 32-bit working registers (``W0`` to ``W3``), a program counter, its local track number, an outcome code and the status, flags and class of its last measurement fetch.

The pipeline must keep this contract:

- One operation is issued per cycle, taken round robin over the ready threads.
- A thread has at most one operation in flight. It is ready again only after that operation has retired.
- At most 7 cycles pass from the clock edge that samples an operation's bank read addresses to the edge that writes its result. The thread's next read is sampled no earlier than the edge after that write. A thread therefore issues at most once every 8 cycles, and with 8 or more threads the multiply-add can be busy in every cycle.
- A load (measurement fetch, parameter read, divide or square root) retires when its response has been written into the working register. The thread's next read comes no earlier than the edge after that write.
- A branch, report beat, innovation send and end of track follow the same 8-cycle turn as a multiply-add. A branch's new program counter is in place before the thread's next issue.
- An operation that needs a channel (fetch, parameter read, divider, report, innovation) is not ready while that channel's sender has no room.

Every bank word belongs to one thread (its own track or its own scratch), and a thread reads again only after its write, so no read and write meet on one address in one cycle.
Port B is written only by the multiply-add, which retires at most one result per cycle, so each port B sees at most one write per cycle.

Memory map
----------

Each engine has two banks (bank 0 and bank 1) of 512 words of 32 bits.
Port A of a bank reads operands and port B writes multiply-add results.
Each bank is split into a track region and a scratch region:

.. list-table::
   :header-rows: 1

   * - region
     - bank addresses
     - address of offset k
   * - track t (0 to 31)
     - 0 to 447
     - 14 t + k, k from 0 to 13
   * - scratch of thread n (0 to 11)
     - 448 to 507
     - 448 + 5 n + k, k from 0 to 4

Addresses 508 to 511 are unused.
At ``THREADS`` = 12 the banks hold 32 x 27 track words and 12 x 10 scratch words, 984 of the 1,024.

A track's 27 words are the state in the order px, vx, ax, py, vy, ay and the upper triangle of its covariance P (21 words, P[i][j] with i <= j).
They are placed so that the two stored operands of every operation lie in different banks:

.. list-table::
   :header-rows: 1

   * - offset
     - bank 0
     - bank 1
   * - 0
     - vx
     - px
   * - 1
     - py
     - ax
   * - 2
     - ay
     - vy
   * - 3
     - P01
     - P00
   * - 4
     - P03
     - P02
   * - 5
     - P11
     - P04
   * - 6
     - P14
     - P05
   * - 7
     - P22
     - P12
   * - 8
     - P23
     - P13
   * - 9
     - P25
     - P15
   * - 10
     - P34
     - P24
   * - 11
     - P35
     - P33
   * - 12
     - P44
     - P45
   * - 13
     - P55
     - unused

Each thread's scratch holds the inverse of S in both banks, so that a covariance word of either bank can meet it, and the update's temporaries:

.. list-table::
   :header-rows: 1

   * - offset
     - bank 0
     - bank 1
   * - 0
     - Sinv[0][0]
     - Sinv[0][0]
   * - 1
     - Sinv[0][1]
     - Sinv[0][1]
   * - 2
     - Sinv[1][1]
     - Sinv[1][1]
   * - 3
     - innovation x, later a temporary
     - det(S), later a temporary
   * - 4
     - innovation y, later a temporary
     - temporary

A bank memory is undefined after power-up and is not cleared by reset.
A track's words are valid only after the track has been initialized, which writes all 27 of them.

Track metadata
--------------

Each engine holds, in flops, a 4-bit class and an active flag for each of its 32 tracks.
Both are cleared by reset.
They are written only by the ``meta`` field of an operation (see Operation word), at issue.
The outcome code of the report is held per thread and set by the ``outcome`` field.

Frame constants
---------------

The frame constants are registers shared by the engine's threads and selected by the 4-bit ``fc`` field.
Index 0 is loaded with the header's dt when the engine accepts a frame (``frm_valid`` and ``frm_ready``).
Indices 1 to 5 are written by the start-up program.
Indices 8 to 12 hold fixed values that the start-up program needs, because the other operand sources hold only 0 and 1. The remaining indices read as +0.

.. list-table::
   :header-rows: 1

   * - index
     - content
     - written by
   * - 0
     - dt
     - frame acceptance
   * - 1
     - dt^2/2
     - start-up
   * - 2
     - dt^5/20
     - start-up
   * - 3
     - dt^4/8
     - start-up
   * - 4
     - dt^3/6
     - start-up
   * - 5
     - dt^3/3
     - start-up
   * - 6, 7
     - +0 (``0x00000000``)
     - fixed
   * - 8
     - 0.5 (``0x3F000000``)
     - fixed
   * - 9
     - 1/3 (``0x3EAAAAAB``)
     - fixed
   * - 10
     - 1/6 (``0x3E2AAAAB``)
     - fixed
   * - 11
     - 1/8 (``0x3E000000``)
     - fixed
   * - 12
     - 1/20 (``0x3D4CCCCD``)
     - fixed
   * - 13 to 15
     - +0
     - fixed

The process noise is a constant-acceleration model driven by white jerk noise of density q, for each axis:

.. math::

   Q = q \begin{pmatrix} dt^5/20 & dt^4/8 & dt^3/6 \\ dt^4/8 & dt^3/3 & dt^2/2 \\ dt^3/6 & dt^2/2 & dt \end{pmatrix}

The polynomials of Q[0][0], Q[0][1], Q[0][2], Q[1][1], Q[1][2] and Q[2][2] are indices 2, 3, 4, 5, 1 and 0, and q is read per track from its class.
The start-up program forms the powers of dt by repeated multiplication and scales them by the rounded constants of indices 9 to 12, so a polynomial can differ from the correctly rounded quotient by a few units in the last place.

Operation word
--------------

The ROM is 256 words of 64 bits, addressed by an 8-bit program counter.
The start-up program begins at address 0 and the track program at address 16.
Fields that an operation does not use are zero, and a word of all zeros is a multiply-add with no destination.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - use
   * - [63:60]
     - ``op``
     - operation kind
   * - [59:56]
     - ``src_a``
     - source of a
   * - [55:52]
     - ``src_b``
     - source of b
   * - [51:48]
     - ``src_c``
     - source of c
   * - [47:44]
     - ``fc``
     - frame-constant index for every source that selects ``FC``
   * - [43:39]
     - ``rd0``
     - bank 0 port A address: [4] region (0 track, 1 scratch), [3:0] offset
   * - [38:34]
     - ``rd1``
     - bank 1 port A address, same format
   * - [33]
     - ``neg_p``
     - negate the product a*b
   * - [32]
     - ``neg_c``
     - negate the addend c
   * - [31:29]
     - ``dst``
     - destination kind
   * - [28:24]
     - ``dst_addr``
     - bank address (region and offset), working register [1:0] or frame-constant index [3:0]
   * - [23:19]
     - ``cond``
     - branch condition: [4] invert, [3:0] predicate
   * - [18:11]
     - ``target``
     - branch target address
   * - [10:7]
     - ``aux``
     - noise-table word (``PREAD``), beat number in [1:0] (``REPORT``), update taken in [0] (``INNOV``)
   * - [6:3]
     - ``outcome``
     - [3] set the thread's outcome code to [2:0] at issue
   * - [2:1]
     - ``meta``
     - track metadata write at issue: 0 none, 1 activate, 2 deactivate
   * - [0]
     - reserved
     - zero

Operand sources (``src_a``, ``src_b``, ``src_c``):

.. list-table::
   :header-rows: 1

   * - code
     - name
     - value
   * - 0
     - ``ZERO``
     - +0
   * - 1
     - ``ONE``
     - +1
   * - 2
     - ``B0``
     - bank 0 port A, word at ``rd0``
   * - 3
     - ``B1``
     - bank 1 port A, word at ``rd1``
   * - 4 to 7
     - ``W0`` to ``W3``
     - the thread's working register
   * - 8
     - ``FC``
     - frame constant at ``fc``
   * - 9
     - ``META``
     - report metadata word, for ``src_b`` of report beat 3 only

A bank is read at ``rd0`` or ``rd1`` whenever one of the sources selects it.
Two sources that select the same bank receive the same word.

Destinations (``dst``):

.. list-table::
   :header-rows: 1

   * - code
     - name
     - written
   * - 0
     - ``NONE``
     - nothing
   * - 1
     - ``W``
     - working register ``dst_addr[1:0]``
   * - 2
     - ``B0``
     - bank 0 port B at ``dst_addr``
   * - 3
     - ``B1``
     - bank 1 port B at ``dst_addr``
   * - 4
     - ``FC``
     - frame constant ``dst_addr[3:0]``, 1 to 5 only

Operation kinds (``op``):

.. list-table::
   :header-rows: 1

   * - code
     - name
     - action
   * - 0
     - ``FMA``
     - result = (-1)^neg_p a*b + (-1)^neg_c c, rounded once, written to ``dst``
   * - 1
     - ``MFETCH``
     - fetch the track's measurement. The response writes x into ``W0`` and y into ``W1``, and the status, drop, init and class into the thread. With status "not yet" or "none" the working registers are unchanged
   * - 2
     - ``PREAD``
     - read noise-table word {track class, ``aux``} into working register ``dst_addr[1:0]``
   * - 3
     - ``DIV``
     - divider request a/b, result into working register ``dst_addr[1:0]``
   * - 4
     - ``SQRT``
     - divider request sqrt(a), result into working register ``dst_addr[1:0]``
   * - 5
     - ``BRANCH``
     - if the condition holds, the next program counter is ``target``, otherwise the next word
   * - 6
     - ``REPORT``
     - send report beat ``aux[1:0]`` with a in bits [31:0] and b in bits [63:32]. ``rpt_last`` is set on beat 3
   * - 7
     - ``INNOV``
     - send an innovation with d = a and update taken = ``aux[0]``
   * - 8
     - ``END``
     - the thread's job is finished (see Programs)

Codes 9 to 15 are not used.

The multiply-add reads a, b and c after flushing subnormals to zero, and its result follows the number rules at the head of the interface specification (as ``ktp_fp_fma`` in the reference model).
The metadata word of report beat 3 is {frame tag [15:0], class [3:0], 0, outcome [2:0], 0, 2'b00, local track [4:0]}, which becomes bits [255:224] of the report once the top has put the engine number into the two zero bits above the local track.

Branch predicates (``cond[3:0]``), inverted when ``cond[4]`` is set:

.. list-table::
   :header-rows: 1

   * - code
     - name
     - true when
   * - 0
     - ``TRUE``
     - always
   * - 1
     - ``WAIT``
     - the last fetch answered "not yet"
   * - 2
     - ``NONE``
     - the last fetch answered "none"
   * - 3
     - ``PLAIN``
     - the last fetch answered "present" with drop and init clear
   * - 4
     - ``INIT``
     - "present" with init set and drop clear
   * - 5
     - ``DROP``
     - "present" with drop set
   * - 6
     - ``ACTIVE``
     - the active flag of the thread's track is set
   * - 7
     - ``POS``
     - a > +0
   * - 8
     - ``LE``
     - a <= b

``POS`` and ``LE`` flush subnormal inputs to zero, treat +0 and -0 as equal, and are false when an input is a NaN.
The reject branches use them inverted, so a NaN rejects the update.

Metadata writes (``meta``): activate sets the track's active flag and loads its class from the thread's last fetch, and deactivate clears the active flag.
The ``outcome`` and ``meta`` fields act when the operation issues, except on a ``BRANCH``, where they act only if the branch is taken.
A ``PREAD`` issued after an activate reads with the new class.

Programs
--------

When the engine accepts a frame, thread 0 starts the start-up program at address 0 and the other threads wait.
The start-up program ends with ``END``.
Once it has retired, every thread takes a track.
A thread that takes a track starts at address 16 with the next local track not yet taken, in order from track 0, and a thread whose ``END`` retires takes the next one in the same way.
A thread that finds no track left stays idle until the next frame.
The frame is done (``sts_done``) when every track's ``END`` has retired and its report has left the engine.

The track program runs these steps:

- An inactive track skips the predict and only fetches. A plain measurement or a drop for it is ignored, and it sends no report.
- An active track reads q of its class and predicts its state and covariance.
- The thread fetches the measurement and, while the answer is "not yet", fetches again.
- "None" leaves the track as predicted (outcome 0, coasted).
- A drop reports the predicted track with outcome 4 and clears the active flag.
- An init sets the class and active flag and writes the track from the measurement (outcome 3).
- A plain measurement runs the update (outcome 1 taken, 2 rejected) and sends its innovation.
- A drop takes precedence over an init in the same measurement, and an init of an active track starts it again from the measurement.
- The class field of a measurement is used only by an init. Every later read of the noise table uses the class stored then.
- Every track that was active or was initialized sends one report and ends.

The start-up program squares dt and multiplies up to dt^5, scaling each power into its frame constant.
Its 10 words run on one thread, so a frame starts with about 80 cycles before the first track.

The predict works in place.
The state takes two multiply-adds per position and one per velocity.
Each 3 x 3 block M of P becomes F M F' in place, row by row from the block's entry [0][0]. A new entry depends only on old entries below it and to its right, so every word is read before it is overwritten.
Each diagonal block adds q times its polynomial as the last term of each of its six words.
Each block takes 18 multiply-adds, and the predict 60.

The update follows the order that the gate needs:

#. Innovation y = z - H x into scratch, S = H P H' + R in ``W2`` and ``W3``, det(S) into scratch.
#. 1/det(S) from the divider, and Sinv into scratch, written twice.
#. u = Sinv y in ``W1`` and ``W2``, d^2 = y' u, and d = sqrt(d^2) from the divider.
#. The gate word is read. The update is rejected unless det(S) > 0 and d <= gate, and the innovation is sent with the result.
#. The state becomes x + P H' u, which equals x + K y, while P is still the predicted one.
#. For rows 1, 2, 4 and 5, the gain row K[i] = [P[i][0], P[i][3]] Sinv is formed in ``W0`` and ``W1``, and every word P[i][j] of those rows with j in the same set becomes P[i][j] - K[i][0] P[0][j] - K[i][1] P[3][j].
#. The multipliers 1 - K[0][0], -K[0][1], -K[3][0] and 1 - K[3][1] are formed from the old P[0][0], P[0][3] and P[3][3].
#. Each column j of rows 0 and 3 is rewritten from its old pair P[0][j] and P[3][j], column 0 first and column 3 last, through two scratch temporaries.

Rows 0 and 3 go last because every other new word reads them, and within them each pair is read in full before either word is written.

Slots and loads per track, as counted by the generator:

.. list-table::
   :header-rows: 1

   * - path
     - issue slots
     - loads
   * - start-up program (once per frame)
     - 10
     - 0
   * - updated
     - 173
     - 7
   * - rejected by the gate or det(S)
     - 96
     - 7
   * - coasted
     - 71
     - 2
   * - dropped
     - 72
     - 2
   * - initialized from inactive
     - 41
     - 5
   * - inactive, no measurement
     - 5
     - 1
   * - each "not yet" answer
     - 3
     - 1

The updated track uses 156 multiply-adds, 7 loads (q, r_x, r_y, the gate, the fetch and two divider requests), 4 branches, the innovation, 4 report beats and ``END``.

Frame cycles
------------

The figures below are an estimate from the reference model's schedule model, not a measurement of the RTL.
The model replays the operations that each track issued in the workload case and schedules them with these assumptions:

- Each operation other than a load occupies its thread for 8 cycles, and an engine issues at most one operation per cycle, round robin over its ready threads.
- The start-up program takes 80 cycles, and the header reaches the engines 3 cycles after its acceptance.
- A fetch reaches the measurement buffer 3 cycles after issue, holds it for 2 cycles and returns in 5. A parameter read reaches the table in 3 cycles, holds it for 1 and returns in 5.
- A divider request reaches the unit 1 cycle after issue, holds it for 9 cycles and returns in 3, which is the 13-cycle round trip without contention. The four engines share the unit in order of arrival.
  The RTL holds the unit for 7 cycles an operation and shares it round robin, so the model's divider is the slower of the two.
- All four engines start the frame in the same cycle, which is the case in which their divider requests bunch, and every measurement is in the buffer before its fetch.
- A frame ends 5 cycles after the issue of its last report beat, when that report is on ``obj_*``.

.. list-table::
   :header-rows: 1

   * - ``THREADS``
     - 8
     - 9
     - 10
     - 11
     - 12
   * - update frame of 128 tracks (worst of three)
     - 6,538
     - 6,725
     - 6,854
     - 6,237
     - 6,357
   * - initializing frame
     - 1,707
     - 1,672
     - 1,675
     - 1,579
     - 1,600
   * - frame in which every track coasts
     - 2,592
     - 2,681
     - 2,784
     - 2,536
     - 2,528

An engine issues up to 32 x 173 = 5,536 slots in an update frame, so at ``THREADS`` = 8 it issues in about 85% of the cycles.
The rest is the start-up program, loads that a thread waits on, the divider queue when the engines bunch and the last tracks of a frame, which run with fewer threads than the turn needs.
Because tracks are taken whole, 9 and 10 threads finish in four rounds like 8 but share the issue slot among more threads, and are slower than 8.
11 and 12 threads need three rounds.
Every figure is within the 8,000-cycle frame of the specification.

Rules
-----

The generator checks every word against these rules and refuses to write a ROM that breaks one:

- The stored operands of one operation lie in different banks: a bank is read at one address per operation.
- A bank port B is written only by ``FMA``. ``PREAD``, ``DIV`` and ``SQRT`` write only a working register, and ``MFETCH`` writes ``W0`` and ``W1``.
- Frame constants are written only by the start-up program, at indices 1 to 5.
- A track offset is at most 13 and a scratch offset at most 4. A word is read from a bank only at its own placement.
- ``META`` appears only as ``src_b`` of report beat 3.
- A report's four beats are consecutive words, in beat order, so the thread holds the report channel from its first beat to its last and reports never interleave.
- A working register or scratch word is read only after it has been written on every path that reaches the read.
- Within the predict and within the update, a track word is not read after it has been overwritten, except the two words of the x-y block (P05 and P15) whose final values are written early and read back as intermediate results.
- Run in double precision on random tracks, the predict and update agree with the textbook filter to 1e-9.
- A branch target lies inside the ROM, and fields that the operation does not use are zero.

Reference model and cases
-------------------------

The reference model (``model/ktp_model.c``) is bit-exact at the ports of ``ktp_top``.
It applies the frame rules of the interface specification to an associator stream, runs every track of a finished frame through the ROM words of ``model/ucode_rom.h`` with the project's FP32 multiply-add, divide and square root, and writes the expected reports and innovations.
Its results do not depend on ``THREADS`` or on timing, because a thread's scratch never carries a value from one track to the next and a "not yet" answer only delays a fetch.
A stream must end with its last frame closed, because the reports of a frame that stays open depend on timing, and the model refuses a stream that does not.

The model is built and checked by these commands:

.. code-block:: sh

   make -C model                            # ROM, header and build/model/ktp_model
   python3 model/ucode.py --listing         # the ROM with labels and operations
   make -C model test                       # program checks, then the cases against the committed files
   python3 tests/cases/gen_cases.py         # rewrite tests/cases
   python3 tests/cases/gen_cases.py --cycles  # also print the frame cycle estimate

The build uses ``cc -O2 -ffp-contract=off -std=c99``, so that no multiply and add are contracted outside ``ktp_fp_fma``.

Each case in ``tests/cases/`` has these files, all readable by ``$readmemh``:

.. list-table::
   :header-rows: 1

   * - file
     - lines
   * - ``stream.hex``
     - associator words in order, 32 hex digits
   * - ``noise.hex``
     - 256 noise-table words, 8 hex digits, to be written before the first header
   * - ``reports.hex``
     - expected reports, 64 hex digits, sorted by frame and then by track id
   * - ``innovations.hex``
     - expected innovations, 12 hex digits, sorted by frame and then by track id
   * - ``summary.hex``
     - number of stream words, reports, innovations, the final ``ERR_COUNT`` and ``FRAME_COUNT``

Unused noise-table words (7 to 15 of each class) hold a signalling NaN, so that a read of a wrong word shows in the results.

The generator also runs a textbook Kalman filter in double precision on every case and holds the model to it, except for the tracks that are built to reach arithmetic corners (deep cancellation, special operands and the last two frames of gate_zero_class), which are compared with the model alone.
A state must agree to 1e-4 of the larger of its value and its standard deviation, and d to 1e-4 of its value, and the outcome of every report and innovation must match.
On the workload the largest differences are 4.2e-5 for the state and 7.1e-5 for d, which come from FP32 rounding in the innovation z - px and in the covariance update after the large initial variances.
