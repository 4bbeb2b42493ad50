Hefeia-KTP design review
========================

The plan was reviewed against the requirements before design work started.
Each finding was shown with a concrete case worked through the plan, or with a budget recomputed from the kit's macro and cell views.
The table keeps the failing case, its severity, the fix that the specification now carries, and the bench run or layout run that covers it.
Bench runs are those of the verification plan, and layout runs are the named checks of the first full layout pass.

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The multiply-add could not read its addend from a bank. The position predict p + dt v + dt^2/2 a alone needs five stored words through two ports, and 75 of a track's 156 multiply-adds start from a stored addend. With the extra moves a track took 230 to 250 slots, and a frame 8,300 to 8,900 cycles at ``THREADS`` = 8.
     - Each of a, b and c selects bank 0 port A, bank 1 port A, a working register, a frame constant, 0 or 1. The two stored operands of an operation lie in different banks. A track is budgeted at most 190 slots.
     - workload (``frame_cycles``), bank-wrapper assertions in every run
   * - R2
     - medium
     - Frame constants kept in one bank broke the bank split. 20 of a track's 27 words are multiplied by dt or dt^2/2, so 640 words would have had to sit in the other bank of 512.
     - Each engine holds its frame constants in flops.
     - workload, reports compared bit for bit with the model
   * - R3
     - high
     - Frames overlapped. Header N+1 arrives about 265 cycles into frame N, before tracks 8 to 31 have started, and a broadcast dt would have changed under them. Header N+2, about 530 cycles in, overwrote frame N's buffer half. A lost trailer hung the chip, and two measurements of one track gave x from one and y from the other.
     - Frame handshake per engine with one pending header. At header N+2 ``asc_meas_ready`` stays low until frame N is done, and the released half's present bits are cleared. A header closes an open frame and is counted, a duplicate is dropped and counted, and a fetch reads its two words in consecutive cycles.
     - workload (back-to-back frames), lost_trailer_duplicate
   * - R4
     - high
     - The gate was tested after the track had been overwritten, so clutter at d = 6 against a gate of 4 was absorbed. A class with R = 0 and q = 0 gives det(S) = 0, 1/det(S) = Inf and NaN in x and P for good, and "reject if d > gate" is false for a NaN.
     - The update order puts det(S), 1/det(S), d and the gate test before any write. The update is taken only if det(S) > 0 and d is within the gate.
     - gate_zero_class, divider_single (special operands)
   * - R5
     - high
     - Port B had two writers. A measurement response writing port B met another thread's multiply-add result on the same bank, in 150 of 763 load writes of a frame in a cycle model of the plan's figures.
     - Loads write working registers only, and multiply-add results are port B's only writer. The wrapper asserts at most one write per port per cycle.
     - workload with the wrapper assertions
   * - R6
     - high
     - 6 or 7 threads cannot keep the multiply-add busy with an 8-cycle turn. Recounted, 6 threads need 8,750 cycles and 7 threads 9,100. An even split was claimed for any count, yet 10 threads leave a last round of 2 tracks.
     - ``THREADS`` is 8 to 12. An engine above its planned size at 8 threads corrects the plan and keeps 8. The specification derives frame cycles for each count.
     - workload (``frame_cycles`` at the built count)
   * - R7
     - high
     - Report beats of different threads interleaved. In a frame where every track coasts, 123 of 128 assembled reports mixed two tracks.
     - A thread holds the report channel from its first beat to its last, and the collector grants one engine a whole report.
     - coasting, one_engine
   * - R8
     - medium
     - A registered ready at the engine edge dropped or repeated beats. With only engine 0 active, a parameter read was granted in cycles g and g+1, and a second thread took the extra response as its own.
     - Receive buffers with a registered ready. The two-entry form of the plan was replaced after R20.
     - random_ready, one_engine
   * - R9
     - medium
     - Measured in traffic, the divider round trip includes queueing. The engines reach 1/det(S) together, and the same cycle model gave trips of 13, 21, 21, 29 and up to 48 cycles (mean 35.7), although the 20-cycle limit is for no contention.
     - ``DIV_TRIP`` records only requests that found the divider idle with nothing pending. The figure comes from a run with single requests, and the frame derivation counts the queue.
     - divider_single, apb (``DIV_TRIP`` read)
   * - R10
     - low
     - The 8-cycle turn had no slack and was stated from issue to write-back. One more register gives a 9-cycle turn and 7,200 to 7,600 cycles at 8 threads.
     - The rule is stated edge by edge, at most 7 cycles from the edge that samples the read address to the edge that writes the result.
     - wrapper assertions, workload
   * - R11
     - high
     - The skew limit was spent before any balancing. SRAM clocks 0.25 ns early and 0.30 ns of spread in a gated engine tree use 0.55 of the 0.6 ns, with the top's leaf trees, engine pin balance, model error and corner scaling still to come.
     - Split at each corner into engine spread 0.25 ns, top spread 0.15 ns, engine-to-top offset 0.1 ns and SRAM clock pins at most 0.1 ns early.
     - flat timing script, skew at slow and fast
   * - R12
     - medium
     - SRAM hold was budgeted at the fast corner only. At the slow corner write-data hold is 0.91 to 1.02 ns and address hold 0.70 to 0.89 ns, while the early clock and one buffer gave about 0.65 ns.
     - One ``sg13g2_dlygate4sd3_1`` on each timed macro input, placed by the flow, about 0.5% of the engine's cell area. Write data needs more, see R22.
     - sign-off hold slack at slow and fast, hold-buffer area script
   * - R13
     - medium
     - The 512x64 buffer is 784 um wide and did not fit under the 760 um west half of ``u_engine0``. It covered the engine clock pin at mid-edge, which the strip then could not reach.
     - Engine pins lie within 620 um of the inner end of the south edge, with the clock pin at about x = 1,140 um. Top macros keep 20 um from engine edges.
     - floorplan check in CI (keep-outs, pin sides), top placement
   * - R14
     - low
     - 86 nets and the clock trunk ran through the 40 um north channel mouth, about 53% of the vertical tracks over 830 um and about 87% after the usual global-route adjustment.
     - Clock trunks on TopMetal1, APB and reset nets on Metal2 and Metal4 by a pin and track plan.
     - top global-route overflow
   * - R15
     - medium
     - A core reset falling 0.4 ns before the clock edge of an APB table write moves the write enable and address inside their setup window, and a corrupted word survives the reset. ``apb_pready`` stayed low for the whole reset. A variance written in three transfers during a frame could reach a track half old and half new.
     - SRAM controls follow a reset sampled on the clock (now ``ktp_reset_seq``, see R19). While the core is in reset, core-side APB accesses end at once with ``apb_pslverr``. ``CTRL.hold`` keeps the next header out during table updates, and the interface specification states what a write during a frame gives.
     - reset_core (during a table write), apb (access during core reset)
   * - R16
     - low
     - The header carries dt only, and nothing produced dt^2/2 or the Q polynomials. The track class and active flag had no place, since 1,016 of 1,024 bank words were used at ``THREADS`` = 12.
     - An engine start-up program computes the frame constants, and the model follows the same sequence. Class and active flag are held in flops.
     - workload, reports compared bit for bit with the model
   * - R17
     - low
     - ``frame_cycles`` had no defined start or end. A fetch for a measurement that had not arrived could hold the engine's only fetch channel.
     - The figure was defined (and later changed, see R21). The distributor answers "not yet" and the thread asks again.
     - workload, one_engine with late measurements

Second reading
--------------

A second reading of the plan worked four more cases through it against the interface specification, and the SRAM hold budget was recomputed from Liberty.
Every case held for the plan, so each is a fault of the plan that the specification now fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 8 31 28 8 20

   * - id
     - severity
     - failing case
     - fix
     - held for the plan
     - covered by
   * - R18
     - high
     - Port budgets ignored clock insertion. An associator output must leave by 8.695 - 5.6 - 0.25 = 2.845 ns after the port's clock edge, while insertion can reach 3.5 ns at the slow corner. The output flop then launches about 3.85 ns after the edge, 1.0 ns late wherever it is placed. The plan's "about 2.8 ns inside the block" counted from the port.
     - Port delays count from the mean clock arrival at the registers (``at_mean_arrival``). The integration notes require the neighbours' flops to be clocked at that same arrival at both corners, checked with the hand-off timing models. Scan ports in shift mode are timed the same way, with 10 ns each side of a 50 ns period.
     - yes
     - sign-off port budgets and port-register skew, flat timing script
   * - R19
     - medium
     - A core reset falling just before an SRAM write edge. With ``rst_n`` asserted asynchronously, the flops that feed a macro's address and write data are cleared at once, while the macro's clocked control flops still present the write at the coming edge. Address and data then change inside the macro's setup window, and a wrong word is written at an unknown address and survives the reset.
     - ``ktp_reset_seq`` samples ``rst_n`` on the clock for assertion too, turns every SRAM enable off one cycle before the logic is reset, and releases in the opposite order. The minimum reset length covers the sequence, as the interface specification gives in section Clocks and resets.
     - yes
     - reset_core (reset in each cycle of a write), reset_both
   * - R20
     - medium
     - Two-entry receive buffers overflowed. The divider is busy with another engine and three threads of one engine issue divides in consecutive cycles. The receiver's ready flop, the sender's copy of it and the sender's beat register each add a cycle, so three beats are in flight when ready falls. With ready meaning room for two, the third beat meets a full buffer and is lost, its thread waits for ever and the frame never ends.
     - Each receiver has an input flop and a four-entry buffer, and its ready, taken from its own flops, is high only while the buffer is empty, which leaves room for the four beats that can still arrive (interface specification, section Engine ports). ``ktp_chan_recv`` asserts on a beat into a full buffer.
     - yes
     - random_ready, one_engine, workload with the overflow assertion
   * - R21
     - low
     - ``frame_cycles`` counted from the header's acceptance. With frames back to back, header N+1 is accepted into the pending slot about 265 cycles into frame N and waits there until frame N ends, so the figure spans the rest of frame N and all of frame N+1 and reads about 14,000 against 8,000 while the engines keep their rate.
     - The count starts at the header's first hand-over to an engine, as ``FRAME_CYCLES`` does. The workload also checks the steady interval between the last reports of successive frames.
     - yes
     - workload, apb (``FRAME_CYCLES`` read)
   * - R22
     - low
     - One delay cell does not hold SRAM write data at the slow corner. A scan flop (0.34 ns) and ``sg13g2_dlygate4sd3_1`` (0.61 ns) give 0.90 ns after the 5% early derate, against a bank write-data hold of 1.01 ns and 0.05 ns of uncertainty, 0.16 ns short. The measurement buffer is 0.17 ns short, and 0.01 ns at the fast corner.
     - Each timed write-data pin gets a second delay cell (``sg13g2_dlygate4sd1_1``), which leaves +0.06 ns at the slow corner. The SRAM delay cells take 0.8% of the engine's cell area and 1.6% of the top's.
     - yes
     - sign-off hold slack at slow and fast, hold-buffer area script
   * - R23
     - low
     - ``FRAME_CYCLES`` takes one frame when both buffer halves finish in the same cycle. ``ktp_regs`` then records only half 0's time as the last and worst figure. It needs frame N+1 to finish in the cycle that frame N's last report leaves, which happens when an engine reports in frame N but not in N+1 and ``obj_ready`` holds that report back. The finding also named ``FRAME_COUNT``, which does not lose the frame: it counts the distributor's frame ends, and these never fall in one cycle, because an engine takes header N+1 only after its done of frame N, so the half of N+1 stays in use after the half of N is released.
     - Closed in release 1.1 by an ECO of ``ktp_regs``, and in the RTL from release 2.0 on (an RTL change after the freeze, for this row and release 1.1). When both timers stop in one cycle, the last field takes the time of the frame that started later, and the larger of the two times goes into the worst field if it exceeds the worst so far. ``FRAME_COUNT`` is left as it is. Release 1.0's RTL keeps the fault.
     - no
     - init_drop (two frame pairs ahead of the case, which fail on release 1.0's RTL) and ``ktp_apb_tb``; release runs release-1.1 and release-2.0

Release 1.1 change plan
-----------------------

The plan for the ECO of release 1.1 was read against the requirements, the sign-off command's notes and the released project before the work started.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - The plan edited the RTL, the bench and the top's sign-off configuration in place. Main could then no longer rebuild or sign off release 1.0.
     - rtl/, tb/, the flow stages and both release 1.0 configurations stay. eco/ holds the patches, ``flow/ktp_top/eco.tcl`` works on release 1.0's routed top, and ``signoff/ktp_top_eco.toml`` includes its own locked limits and holds ``[frozen]`` and the ECO's goals.
     - ``make signoff`` rebuilds release 1.0 with its figures, then signs off ``ktp_top_eco`` (release-1.1)
   * - E2
     - high
     - A new bench run would be the thirteenth, one more than sign-off allows. A ``FRAME_COUNT`` check in the new case could never fail, since the distributor's frame ends never coincide.
     - The frame pairs join the init_drop run as a test patch. The fix and the interface text are limited to ``FRAME_CYCLES``, and R23's row gives the reason.
     - init_drop fails on release 1.0's RTL and passes on the patch (release-1.1, section The R23 test)
   * - E3
     - medium
     - An engine ECO with no patch would still repair, route and extract, and the router moves neighbours and clock trunks, so the released engine could change.
     - No engine ECO runs in release 1.1. The ECO configuration reads the same release 1.0 engine views as the top, and the rebuilt release 1.0 is shown by its figures.
     - release-1.1: engine and top figures of the rebuilt release 1.0
   * - E4
     - medium
     - The top bench sees only ports, and the engine's issue slot also carries loads, divider requests and reports, so a frame average measures the program's mix, not the multiply-add rate.
     - The engine's unit bench measures the longest run of consecutive multiply-add issues against a bar of 8 cycles that the specification derives.
     - ``make unit`` figure in the README (the engine unit bench's workload run)
   * - E5
     - medium
     - ``[frozen]`` placement allows no start cell moved or removed, yet a repair over the whole top resizes drivers and removes buffers.
     - Repair is restricted to the new cells and the nets that the patch touched, with start cells and untouched nets held, and only the gates that the sweep removes are listed under ``except``.
     - ``frozen`` check of ``ktp_top_eco`` (release-1.1)

Release 2.0 change plan
-----------------------

The plan for release 2.0 (R23 in the RTL, spare cells at both levels, a metal-only ECO rehearsal) was read against the requirements, the sign-off command's notes and the released project before the work started.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - The place stage stitches the chains right after the first global placement, so spare flops made after it are never stitched, and the floorplan check fails on a flop outside every chain. A spare flop with its clock tied off fails the constraint check, and using it later adds a ninth load to a leaf built for eight.
     - Spare flops are scan reset flops on their region's clock, created between the first placement and the stitch, fixed, with data and reset tied. The tree takes them as sinks and the chains as any flop.
     - floorplan and scan checks of both levels and the scan shift check (release-2.0), the rehearsal's ``[frozen]`` clock tree
   * - S2
     - high
     - The metal-only step may add no cell, yet release 1.1's first release attempt failed on three timer outputs at fanout 9 that only added buffers fixed. A tapped net gains a load, a fast-corner hold miss needs a delay cell and an antenna needs a diode, none of which the first mix held.
     - The mix holds two buffers, a hold delay cell and two diodes. A repair round after the mapping connects only free spares. The spacing is derived from fast-corner hold and the fanout limit too.
     - the rehearsal's whole sign-off (electrical, slack, antennas)
   * - S3
     - medium
     - The rehearsal change had no bench or interface side. A register that drives nothing is removed by synthesis, so no spare flop is used, and one that drives an output fails the bench written from the specification.
     - The rehearsal follows the rule for an ECO: RTL, bench and interface patches in eco/, each naming itself a rehearsal, applied by make's copy step. The new flag is read at ``IRQ[1]``, so the bench sees it.
     - the rehearsal's bench and mutants on the patched copy, and its record
   * - S4
     - medium
     - The ECO's locked limits came after release 1.0's commit, so a clone of that commit fails the lock check against today's lock.
     - Releases 1.0 and 1.1 are both rebuilt by ``make signoff`` at 35ef1a2, whose first part reproduces release-1.0's figures. No locked file is added in 2.0.
     - the releases table of the README
   * - S5
     - medium
     - An equivalence of 2.0's top with 1.1's ECO'd netlist cannot pass with the scan outputs compared, because the chains are stitched anew, and the spares drive no compared point.
     - Scan enable and test mode are held at 0, the scan outputs are left out, and no point may differ.
     - the equivalence run in release-2.0

Release 2.1 change plan
-----------------------

The plan for release 2.1 (a 130 MHz grade from the same RTL, in the same outline and pins) was read against the requirements, the sign-off command's notes, the kit's Liberty files and the released project before the work started.
The reading recomputed the grade's budgets: the bank read path keeps 0.17 ns at 7.692 ns after derate, uncertainty and setup, the measurement buffer 0.31 ns and the noise table 1.66 ns, and the associator keeps 1.842 ns inside against about 0.65 ns used.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - high
     - The lock check needs a copy of every locked file. A checkout of 8da5b9a lacks the grade's two limits files, and 35ef1a2 also has an older bench, so rebuilding 2.0 at 8da5b9a, or 1.0 and 1.1 at 35ef1a2, ends SIGNOFF FAIL on the lock.
     - Release 2.0 is rebuilt by ``make signoff`` at the 2.1 commit, whose 115 MHz levels keep release-2.0's figures. The releases table names the files on which each older commit fails the lock check.
     - ``signoff run --only lock`` at 35ef1a2 and 8da5b9a, and the releases table (release-2.1)
   * - G2
     - high
     - A release run with ``--record`` on every level rewrites the 115 MHz rows of the runs table, so the record check never compares them with release 2.0, and a grade change in the flow that moved a 115 MHz slack by up to 2% of the period would pass unseen.
     - A recording run writes only the grade's rows (``GRADE_SIGNOFF_FLAGS=--record``), and the 115 MHz levels run without it, so their record check compares with release-2.0's rows.
     - the record check of ``ktp_engine`` and ``ktp_top`` in release-2.1
   * - G3
     - high
     - ``make compare-release`` reads the engine's Liberty, so every engine is a black box and the grade's engine is never compared. It also drops the spares from the new netlist only, so a netlist with spares on both sides leaves unpaired spare flops.
     - The top's comparison leaves scan outputs, diodes and spares out of both sides and says that the engines are black boxes; ``make compare-release-engine`` compares the engines. Each is seen failing once, and each level's equivalence check proves its netlist against the unchanged RTL.
     - both comparisons and their failing runs in release-2.1
   * - G4
     - medium
     - A miss had no release path. A pending row makes the level SIGNOFF OPEN and ``--release`` fails, and with ``rtl/`` unchanged and 0.17 ns of bank read budget a miss was possible.
     - A target of the grade that three well-founded attempts leave open goes to pending with its figure and cause, and the README and the release notes mark only the grade as not signed off.
     - release-2.1's record and README
   * - G5
     - low
     - The draft cited its review section and the starting rebuild of 2.0 before either was written.
     - Both were written before the work.
     - this section, and the rebuild of release 2.0 at the start of the work (runs/grade-130-gap.rst)

Release 3.0 change plan
-----------------------

The plan for release 3.0 (power recovery by clock gating in both grades, in the same die and pins, with the function unchanged) was read against the requirements, the sign-off command's notes, the kit's Liberty for the gating cell, release 2.1's project and its power reports before the work started.
The status column names the run that shows each fix: the release run ``release-3.0`` (runs/release-3.0.rst), or the development builds (runs/dev-3.0.rst) where only they show it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by, and status
   * - P1
     - high
     - A block-wide stop with no frame in flight stalls the first noise-table write, whose acknowledge waits for the table, and a frame header then meets an unclocked ``capture_data``.
     - No block-wide stop. Each group is clocked when its own load condition holds, taken in the same cycle from its input's valid or request.
     - Shown in release-3.0: the locked benches pass unchanged at all four levels (6,805 frame cycles, 13-cycle divider round trip), and the gate enable class of ``make check-paths`` is met at both corners and grades (564 gates; three held constant in scan shift).
   * - P2
     - high
     - A unit that gains a gate no longer builds under its locked file list, and an open test-enable input makes the gate latch x.
     - The unit rule adds the gate wrapper and the kit's cell model. Every new test-enable input defaults to 0.
     - ``make unit`` and ``make unit-gated`` (the collector under both simulators, synthesis and equivalence), run before the gates spread (dev-3.0), and ``make unit`` again in CI at 788c39a.
   * - P3
     - medium
     - The rehearsal compares with release 2.0's rows and fails its record check on a top of about 26% less power.
     - The release run records the rehearsal and then runs it under ``--release``.
     - Shown in release-3.0: the rehearsal recorded its rows (SIGNOFF PASS, 31 passed) and passed under ``--release`` (32 passed).
   * - P4
     - medium
     - About a fifth of the workload has no frame in flight, so gating idle time alone would meet most of a whole-run target.
     - Targets on the frame window, measured the same way on 2.1 and 3.0, with the whole run beside them.
     - The window runs of release 2.1 (runs/power-2.1.rst) and of release 3.0 (runs/release-3.0.rst, runs/power-3.0.rst) at both grades; every target met.
   * - P5
     - medium
     - A power script of the project's own would copy the sign-off's power check.
     - A second configuration of each level sets the sign-off's own window, and the block sums the top's own cells and four engines of the same window.
     - The eight window configurations and ``make power-windows``, run on both releases (runs/power-2.1.rst, runs/power-3.0.rst).

Release 3.1 change plan
-----------------------

The plan for release 3.1 (scan chains balanced across the levels, the 115 MHz engine-to-top clock offset closed at its cause, tests for the top's gate enables and an ECO rehearsal on the 130 MHz grade, from release 3.0's RTL and engines) was read against the requirements, the sign-off command's notes on logic, function and levels, release 3.0's project and the kit's memory model before the work started.
The status column names the run that shows each fix, the release run ``release-3.1`` (runs/release-3.1.rst) unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by, and status
   * - Q1
     - high
     - A top segment stitched ahead of an engine chain drives the engine's ``scan_in`` pin from a top flop, so 16 engine pin points differ from the RTL and from release 3.0 at each top, and the comparisons fail.
     - Each top segment goes behind its engine chain (the engine's ``scan_out``, the segment, then the port) and ends on a flop known after reset, so every engine pin stays driven as in the RTL. The crossings needed no lockup latch.
     - Shown in release-3.1: ``equiv`` and ``rtl`` pass at both tops, ``make compare-release`` proves both tops equal to release 3.0's netlists with only the scan outputs set aside, and ``check-scan`` traces every chain intact.
   * - Q2
     - high
     - Mutant 18 (the noise table's read capture enable stuck at 1) changes no output with the kit's memory model, so a planted fault of it could never fail a run, and the README's reason for it was wrong.
     - No planted fault for it. Its answer is the written trace, and the README's reason and its "visible difference" were checked against it. The two other named enables have planted faults that the new output bench catches.
     - Both planted faults are caught in release-3.1's whole runs at both tops; the draws with further seeds are in doc/verification.rst, and two of them miss the bar (README, Open items).
   * - Q3
     - high
     - Regenerating the fitted wire model changes a file that every engine stage sources, so the engines could not stay release 3.0's.
     - The engines' inputs, the common flow files among them, stay byte for byte. A change the top needs goes into its own scripts.
     - Shown in release-3.1: the engines' GDS, netlist, LEF and three Liberty files equal release 3.0's build at both grades.
   * - Q4
     - medium
     - Every rehearsal target was fixed to the 115 MHz grade, so a 130 MHz rehearsal would have signed off the 115 MHz one again under the wrong name.
     - Every rehearsal target follows ``GRADE``, the grade's rehearsal builds in its own folder, and each rehearsal records its own rows.
     - Shown in release-3.1: ``ktp_top_130_eco`` SIGNOFF PASS with its rows recorded and under ``--release``; its own offset check misses by under 1 ps (README, Open items).
   * - Q5
     - low
     - With the new locked file the README's counts of missing files at the older commits would be wrong.
     - The lock check is run alone at each commit that the releases table names, and its count is given there.
     - The lock runs at 35ef1a2, 7a1cde5, 3926853, 8da5b9a, 3bca473, 1c51e8c and 94c69b5 (README, section Releases).

Checked and sound
-----------------

These parts of the plan were recomputed and found to hold:

- the measurement buffer's size, two frames of 128 tracks at two words each,
- the bank capacity, with the engine description's map using 984 of 1,024 words at ``THREADS`` = 12,
- the uncontended divider round trip, recounted with the channel modules at 13 cycles against 20,
- the divider load, 256 operations a frame,
- the SRAM read paths, with 1.17 ns left on the banks,
- the port widths, the die and engine outline arithmetic, and the associator, object-list and APB budgets once counted from the mean clock arrival,
- the insertion budget, 3.5 ns against 5.1 ns at the slow corner,
- the equal split of the IR-drop limit between the levels.
