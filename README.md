# Hefeia-KTP

Hefeia-KTP is the Kalman track processor of an automotive radar companion chip, in IHP SG13G2 at 115 MHz, and at 130 MHz in a second grade.
It keeps 128 tracks in a six-state constant-acceleration model and runs an FP32 predict and a two-coordinate position update for every track in each radar frame.
Four copies of one hardened track engine (`ktp_engine`, 32 tracks each, eight hardware threads, a pipelined FP32 multiply-add and two 512x32 two-port SRAM banks) sit in the corners of the top level (`ktp_top`), whose middle strip holds the shared divide and square-root unit, the measurement distributor with its 512x64 buffer, the 256x32 noise-parameter table, the object-list collector and the APB registers.

<img src="doc/images/ktp_top.png" alt="Routed top level: four engines in the corners, the strip with the measurement buffer (west) and the noise table (east)" width="480">

**Status.** Release 3.1 is the released state, built from commit 236a6d7. It rebuilds both tops from release 3.0's RTL around release 3.0's engines, byte for byte, in the same die, outline and pins: the 19 core scan chains now hold 1,247 or 1,248 flops each, so a pattern shifts in 62.4 us at 20 MHz in place of 115.5 us; the engine-to-top clock offset is within 0.03 ns at both grades and corners, closed at its cause in the top's clock step; the top's gate-enabled outputs have a bench of their own; and the metal-only ECO is rehearsed on both grades' tops. Two grades are handed over, built from the same RTL into the same die, pins and function: the 115 MHz grade, `ktp_engine` and `ktp_top`, and the 130 MHz grade, `ktp_engine_130` and `ktp_top_130`. Every figure below comes from the release run `release-3.1` unless its source says otherwise: one `make signoff THREADS=4 SIGNOFF_FLAGS=--record` from a clean checkout of commit 236a6d7 with an empty `build/`, which built every level itself and recorded the rows of all four levels, then `signoff run --release` of all four levels, both ECO rehearsals with their rows recorded and under `--release`, and the power check over the workload's frame and idle windows (runs/release-3.1.rst). All four levels end SIGNOFF PASS in the whole run and under the release bars, every own check of the four levels passes, and every requirement target is met at both grades. Both rehearsals end SIGNOFF PASS, but the 130 MHz rehearsal's own offset check misses its 0.03 ns share by less than a picosecond, so `make rehearsal GRADE=130` ends with one failed step (see Open items). Release 3.0 stays buildable at commit 94c69b5, and releases 2.0 and 2.1 at 3bca473.

## Releases

| release | what it hands over | rebuilt by | run record |
|---|---|---|---|
| 1.0 | `ktp_engine` and `ktp_top` | `make signoff THREADS=4` at commit 35ef1a2, whose first part rebuilds release 1.0 with release-1.0's figures; against today's lock, the lock check run alone at that commit fails on five files | runs/release-1.0.rst |
| 1.1 | `ktp_top_eco`: release 1.0's top with R23 fixed by an ECO, around the release 1.0 engine | the same `make signoff` at 35ef1a2, whose second part is the ECO | runs/release-1.1.rst |
| 2.0 | `ktp_engine` and `ktp_top` with R23 in the RTL and spare cells at both levels | `make signoff THREADS=4` at 3926853 to 3bca473, whose 115 MHz levels are release 2.0's, bit for bit; against today's lock, the lock check run alone at 8da5b9a fails on three files, and at 3926853 and 3bca473 on one | runs/release-2.0.rst |
| 2.1 | the 130 MHz grade `ktp_engine_130` and `ktp_top_130`, beside release 2.0 | `make signoff THREADS=4` at 3926853 to 3bca473, or `make grade-130` for the grade alone | runs/release-2.1.rst |
| 3.0 | `ktp_engine`, `ktp_top`, `ktp_engine_130` and `ktp_top_130` with clock gating, in release 2.1's die and pins, and the rehearsal `ktp_top_eco` on its top | `make signoff THREADS=4` at 1c51e8c, or at 94c69b5, whose commits after it move two planted constraints and change documents only; against today's lock, the lock check run alone at either fails on one file | runs/release-3.0.rst, runs/power-3.0.rst (development: runs/dev-3.0.rst, runs/power-2.1.rst) |
| 3.1 | both tops rebuilt around release 3.0's engines: balanced scan chains, the engine-to-top offset closed, tests of the gated outputs, and the rehearsals `ktp_top_eco` and `ktp_top_130_eco` | `make signoff THREADS=4` at 236a6d7, then `make rehearsal` and `make rehearsal GRADE=130` with the Makefile of 31f8f17; the later commits change that ECO rule and documents only | runs/release-3.1.rst, runs/power-3.1.rst (development: runs/offset-3.1.rst, runs/rehearsal-130.rst, runs/loads-3.0.rst) |

The lock now holds the three limits files of the grade and its rehearsal and the testbench, 68 files. `signoff run --only lock`, run alone with the configurations of both levels (same result for each), fails at 35ef1a2 and 7a1cde5 on the limits of `ktp_engine_130`, `ktp_top_130` and `ktp_top_130_eco`, on `tb/ktp_tb.sv` and on `tests/unit/ktp_apb_tb.sv` (5 of 68 locked files missing or changed), at 8da5b9a on the three limits files (3 of 68), and at 3926853, 3bca473, 1c51e8c and 94c69b5 on the limits of `ktp_top_130_eco` alone (1 of 68), and on nothing else; at 236a6d7 it passes. Release 1.1's commit, 7a1cde5, differs from 35ef1a2 only in documents, pictures and the run-figures script.

## Targets and results

Slack is at the slow corner (1.08 V, 125 C) with 5% derate and 0.25 ns setup uncertainty, hold at the fast corner (1.32 V, -40 C) with 0.05 ns hold uncertainty, both with extracted parasitics. "Sign-off" is the whole `signoff` run of the level in `release-3.1`, and `check-*` are the project's own checks of the same run (doc/checks.rst). The engines are release 3.0's, so their figures are release 3.0's as well. Release 3.0's figures beside these are in runs/release-3.1.rst, and release 2.1's in runs/release-3.0.rst.

| target | limit | 115 MHz grade | 130 MHz grade | source |
|---|---|---|---|---|
| core clock | 115 MHz (8.695 ns), 130 MHz (7.692 ns) | setup +0.885 ns engine, +1.104 ns top; flat across both levels +0.831 ns | setup +0.175 ns engine, +0.241 ns top; flat +0.003 ns (top logic, the divider) | sign-off; `check-paths` |
| hold, both corners | met | +0.090 ns engine functional, +0.040 ns engine scan shift, +0.107 ns top; flat +0.086 ns | +0.097 ns engine (both modes), +0.090 ns top; flat +0.069 ns | sign-off; `check-paths` |
| clock gate enables (setup and hold at each gate's enable pin) | met | 564 gates, +1.023 ns setup (slow), +0.300 ns hold (fast), flat | +0.168 ns setup, +0.306 ns hold, flat | `check-paths` |
| uncertainty | 0.25 ns setup, 0.05 ns hold | in the constraints of every mode and level | the same | sign-off (sdc, slack) |
| APB clock | 50 MHz, asynchronous | met; every crossing synchronized or qualified | the same | sign-off (crossings) |
| scan shift | 20 MHz | met; all 20 chains shift intact, every gate transparent in shift | the same | sign-off; `check-scan` |
| scan chain balance (release 3.1) | longest core chain at most 5% above the mean of the 19 | 1,248 flops against a mean of 1,247.9 (+0.0%); 62.4 us a pattern, from 115.5 us | the same | `check-scan` |
| scan chains leaving an engine, flat in shift | met | hold +0.848 ns slow, +0.244 ns fast; no lockup latch | +0.827 ns, +0.232 ns | `check-paths` |
| modes | functional and scan shift, SRAM BIST ports tied inactive | both modes signed off, BIST ports tied | the same | sign-off |
| associator, object-list, APB ports | 5.6, 3.3 and 9 ns in both grades | met, counted from the mean arrival at the port registers (doc/port_timing.rst) | met (doc/port_timing_130.rst) | sign-off; doc/port_timing.rst |
| outline | near 3:2, the same in both grades and releases | 3,329.76 x 2,211.30 um (1.506:1), 7,363,098 um2 against the 7,420,000 um2 goal; die and all pins equal to release 3.0's | the same, and equal to release 3.0's grade | sign-off (goals); `check-floorplan-top`, `check-pins` |
| engine utilization | 52% | 53.2% routed with the spares | 53.5% | sign-off |
| routing layers | engines Metal1 to Metal5, top to TopMetal1, TopMetal2 for power | as limited | as limited | sign-off (routing) |
| static IR drop | 3% per rail, 1.5% per level | 0.022% engine, 0.060% top | 0.021% engine, 0.070% top | sign-off (ir) |
| clock skew, flat, every flop and SRAM clock pin | 0.6 ns | 0.170 ns slow, 0.084 ns fast | 0.309 ns slow, 0.143 ns fast | `check-insertion` |
| skew split: engine-to-top offset, SRAM clock pins | 0.03 ns, 0 to 0.20 ns early, both grades (3.0: 0.08 ns at 115 MHz) | -0.009 to -0.003 ns (slow), -0.001 to +0.002 ns (fast); SRAM pins up to 0.068 ns early | -0.030 to -0.023 ns (slow), -0.014 to -0.008 ns (fast); bank pins up to 0.184 ns early | `check-insertion` |
| insertion delay from the block's clock port | 5.1 ns | 2.616 ns slow, 1.106 ns fast | 2.260 ns slow, 0.957 ns fast | `check-insertion`, doc/insertion_delay.rst |
| hold buffers | under 8% of cell area per level | 1.62% engine, 2.26% top | 1.57% engine, 1.62% top | `check-holdarea` |
| frame time | 128 tracks within 8,000 cycles | 6,805 cycles, 59.2 us | 6,805 cycles, 52.3 us | bench `+test=workload` |
| divider round trip | at most 20 cycles | 13 cycles | 13 cycles | bench `+test=divider_single` |
| power, engine, frame window (release 3.0) | at least 20% below release 2.1 | 16.72 mW, against 29.72 mW (-43.7%) | 19.23 mW, against 37.25 mW (-48.4%) | sign-off (power) over the window; runs/release-3.0.rst |
| power, the top's own cells, frame window (release 3.0) | at least 40% below release 2.1 | 8.35 mW, against 42.75 mW (-80.5%; 3.0: 7.38 mW) | 8.33 mW, against 48.44 mW (-82.8%; 3.0: 8.13 mW) | the same |
| power, the block idle (release 3.0) | at most a quarter of release 2.1's block in frames (40.41 / 49.36 mW) | 14.33 mW (3.0: 13.36; release 2.1: 134.18 mW idle, 161.64 mW in frames) | 15.67 mW (3.0: 15.47; release 2.1: 166.02 and 197.43 mW) | the same |
| power, the bench's whole workload | reported | 13.26 mW an engine (2.1: 27.23), 7.89 mW the top's own cells (3.0: 6.92, 2.1: 42.41), 60.93 mW the block (2.1: 151.34) | 14.99 mW (2.1: 34.21), 7.77 mW (3.0: 7.57, 2.1: 48.03), 67.75 mW (2.1: 184.88) | sign-off (power) |
| DRC, LVS, antennas | clean | clean at both levels; the strict antenna deck finds nothing on the merged top | the same | sign-off; `make antenna-strict` |
| no unknown control output after reset | none | none on the RTL and the final netlists | the same | `check-xprop` |
| four engines from one netlist and one layout | yes | one engine GDS and netlist, placed four times, its clock gates inside it | the same, with the grade's engine | `check-floorplan-top`, sign-off (levels) |
| cells | 17,000 an engine and 11,000 for the top, estimated | 17,620 and 16,711 after synthesis; 22,298 and 26,319 placed | 17,600 and 16,893 after synthesis; 22,444 and 25,985 placed | sign-off |
| spare cells | the specification's mix, count and spacing | 32 groups (672 cells) at each level, 2 of the top's on `pclk`; every logic cell within 223.4 um (engine) and 256.0 um (top) of a spare of each kind, against 260 um | the same groups and distances | `check-spares` |
| the same function as release 2.1 | every point equal | the locked benches pass unchanged at every level and grade, each final netlist is proved equal to the RTL, and each top's final netlist is proved equal to release 3.0's, scan outputs aside (release 3.0 could not be compared with 2.1's gated-off netlists, see below) | the same | sign-off (bench, equiv); `make compare-release` |
| `FRAME_CYCLES` when two frames end in one cycle (review row R23) | the later frame's time as last, the larger as worst | in the RTL since release 2.0 | the same RTL | bench `+test=init_drop`; `make unit` |
| multiply-add rate | one a cycle per engine | the unit takes a new operation every cycle | the same RTL | `make unit` |
| metal-only ECO rehearsal | base layers, placement, clock tree, pins and outline kept | rehearsed on 3.1's top: 10 gates and one register on 11 spares, no cell added, removed, resized or moved, every clock pin within 1 ps | rehearsed on 3.1's grade top: 9 gates and one register on spares and one spare buffer for fanout, no cell added, removed, resized or moved, SIGNOFF PASS; no engine clock port or SRAM clock pin moved, but the offset check of its own checks fails by less than 1 ps (see below) | `make rehearsal`, `make rehearsal GRADE=130` |

Power is the sign-off's own check on the locked bench's workload. The frame window runs from the first frame header to the last report, the idle window from there to the end of the workload; the block's figure of a window is the top's own cells plus four engines of the same window, since the top's sign-off adds each engine at its whole-run figure (runs/power-2.1.rst). Release 2.1's README and release notes called its block figure, 151.34 mW (184.88 at 130 MHz), "the top's own"; that was wrong, and runs/release-2.1.rst has the correction.
The engine came out above the 17,000-cell estimate at the smallest accepted thread count, so `THREADS` stays at 8 in both grades.
The 130 MHz grade clocks its engine banks up to 0.18 ns early on purpose, because their read path leaves 0.15 ns at 7.692 ns (design specification, section 130 MHz grade).

## Sign-off

`signoff` is the project's sign-off command, and only its SIGNOFF PASS counts.

In release-3.1:

- `ktp_engine`, `ktp_top`, `ktp_engine_130` and `ktp_top_130`: SIGNOFF PASS in the whole run of `make signoff` (30, 31, 30 and 31 passed; the record check writes each level's rows instead of comparing) and under `--release` (31, 32, 31 and 32 passed, the record compared). The engines' layouts, netlists and views are release 3.0's, byte for byte.
- `ktp_top_eco` and `ktp_top_130_eco`, the metal-only ECO rehearsals on 3.1's tops: SIGNOFF PASS in `make rehearsal` and `make rehearsal GRADE=130` (31 and 31 passed, their rows recorded) and under `--release` (32 and 32 passed), with `[frozen]` and their goals.
- `signoff/pending` is empty: no item of any level is open.
- `check-insertion` fails on a flat setup or hold figure, of the whole design or across an engine's edge to the divider, distributor, noise table or collector, that is negative or that the timer does not return (doc/checks.rst, section Insertion delay and flat skew); run insertion-3.1 passed it on release 3.1's layouts of both grades.
- Each of the project's own checks has a planted fault in the configurations (doc/checks.rst, section Planted faults), and the two gate enables named by 3.0's review have planted faults that the outputs bench catches at both tops. The balance rule of `check-scan` and the scan crossing class of `check-paths` were each seen failing on a bad input outside them.
- Mutants of the default draw, with the two extra benches: 30 of 30 at both engines, 28 of 30 at the 115 MHz top and 27 of 30 at the 130 MHz top (bar 85%), every control mutant. Draws with further seeds are in the verification plan; two of them miss the bar (see below).

## Open items and what was not run

- Two of the five further mutant draws at the tops miss the bar of 26 of 30: `ktp_top` with seed 2 (24, and 25 with the two new benches) and `ktp_top_130` with seed 5 (24). Most of their survivors are caught only by the unit benches, which the sign-off does not count, and some have no answer yet; the draw with seed 4 at 130 MHz stopped before any mutant, because its run of the locked bench failed with no mutant on; the likely cause, not traced further, is a random start that leaves the core reset without a falling edge in the simulator (doc/verification.rst, section Coverage and mutants). These draws ran on the RTL before the outputs bench joined, except where said.
- A top mutant survives at both grades in every draw: the noise table's read-capture gate enabled in every cycle (`read_delayed` stuck at 1). With the kit's memory model it changes no output. The model loads its output register only on a read, the wrapper drives the read enable low on every write, and the capture register loads one edge after each read, so an open gate only reloads the word that the capture already holds. Sign-off's proof cuts the macro out and cannot use that behaviour, so the mutant stays a survivor, and no planted fault or port test can show it (the trace is in the verification plan). Whether the real macro holds its output through a write was not checked.
- The APB read data of a noise-table write transfer is the last word read from the table, in 3.0 and 3.1 as in release 2.1, because the kit's model keeps that word at the macro's output through writes. APB leaves it undefined.
- At 130 MHz the engine-to-top offset is -0.030 ns at the slow corner, at the edge of its 0.03 ns share: the clock step has no step finer than a delay buffer or a smaller engine driver (0.05 to 0.12 ns) to act on what its trial pass shows (runs/offset-3.1.rst). Its leaf growth and pin correction are read from development builds.
- The 130 MHz top's flat setup margin is +0.003 ns, on a divider path of the top's logic (doc/path_classes_130.rst); the sign-off, which times the engines by their views, reads +0.241 ns. The flat bank read path keeps +0.145 ns.
- The top's own cells draw about 1 mW more than in 3.0 (8.35 against 7.38 mW in the frame window at 115 MHz), in the clock buffers that the new balance adds; every power target is still met.
- The equivalence checker cannot fold the clock gates into release 2.1's load enables: `make compare-release` and `make compare-release-engine` against release 2.1's netlists end NOT-EQUIVALENT (runs/release-3.0.rst, section Equivalence). Against release 3.0 both tops are proved equal.
- At 130 MHz a top mutant survives that the 115 MHz run catches: with `!table_target` stuck at 1 in the bridge's acknowledge, a noise-table access through the APB is acknowledged at its start. The test of it is a unit bench of the bridge (tests/unit/README.rst).
- The shift constraints are the same in both grades, so scan shift keeps the 115 MHz bounds on the clock crossings and resets in shift mode.
- The 130 MHz rehearsal's own checks fail on one step: after the ECO the router moved five leaf nets of the clock tree, the top's flop mean moved 1 ps later at the slow corner, and `u_engine0`'s offset, already at the edge, reads -0.030 ns just outside its 0.03 ns share (runs/release-3.1.rst, section Rehearsals). Its sign-off passes. The repair with delay cells and diodes has still not run on a real miss; the grade's rehearsal used one spare buffer for fanout.
- The patch script reuses routed nets only where decision diagrams or every input combination prove the same function, and searches only one gate over the old net at a changed point, so it is no general resynthesis.
- One mutant of the top (the divider's rounding overflow) is proved equivalent in 16 to 44 s against the proof's 38 s limit and counts as a survivor on the loaded machine.
- The top's timing model asks for up to 19 ps less input hold on the APB inputs than the layout does in the 115 MHz grade, and 20 ps in the 130 MHz grade (doc/port_timing.rst, doc/port_timing_130.rst), so chip timing should keep that margin.
- Not run: the kit's density rules and metal fill at any level, which the integration notes leave to chip assembly, and the unit benches on netlists. The extra benches are not part of `--release` runs or of the gate-level runs, which run the locked bench.

## Building

The project needs the IHP SG13G2 PDK (`PDK_ROOT`), the OpenROAD flow scripts' platform files (`FLOW_HOME`), the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst) with their versions, OpenROAD and KLayout for pictures and the GDS merge, and the sign-off command `signoff`.
CI (`.ci/run`) installs `make`, `gcc`, `libc6-dev`, `python3` and `python3-docutils` from the distribution's packages and then runs `make ci`. These are the only packages the project installs, each was available, and nothing stands in for a missing one.

| command | what it does |
|---|---|
| `make ci` | the test command: unit benches and the model's tests, the top's outputs and address-map benches, the registers' unit bench on the rehearsal's copy, bench, mutants and coverage of both levels and of the rehearsal's patched copy on the RTL, the engine through placement, the floorplan and scan checks, the equivalence proof of the placed engine netlist, early sign-off of both levels, and the 130 MHz grade's engine through placement and early sign-off of both grade levels (CI passed in fresh clones at 236a6d7 and 6038676 with an empty `HOME`: 11 passed, 0 failed) |
| `make signoff` | every level that ships, the 115 MHz levels first and then the 130 MHz grade's: GDS and hand-off views, the whole sign-off run of each level and the own checks on the final netlists. `SIGNOFF_FLAGS` go to every level and `GRADE_SIGNOFF_FLAGS` to the grade's alone; `--record` writes the rows of runs/signoff.csv, and `--release` applies the release bars |
| `make grade-130`, or any target with `GRADE=130` | the 130 MHz grade alone, under `build/ktp_engine_130/` and `build/ktp_top_130/`, with its checks under `build/checks_130/` |
| `make rehearsal` | after `make signoff`: the metal-only ECO rehearsal on the signed-off top (the patches of eco/ on a copy, synthesis onto the spares' functions, the mapping onto spares), its views, its whole sign-off run and the own checks with the clock comparison. With `GRADE=130` it rehearses on the grade's top, in `build/ktp_top_130_eco/` under `signoff/ktp_top_130_eco.toml`, and compares with `build/checks_130/` |
| `make compare-release RELEASE_NETLIST=FILE`, `make compare-release-engine RELEASE_ENGINE_NETLIST=FILE` | proves the top's, or the engine's, final netlist equal to another release's in functional mode; the top's comparison takes the engines as black boxes |
| `make check-pins GRADE=130` | compares the grade's abstracts with the 115 MHz levels' pin by pin; with `PINS_REFERENCE_ENGINE=LEF PINS_REFERENCE_TOP=LEF`, at either grade, with another build's (required at 115 MHz) |
| `make power-windows`, `make power-loads`, `make power-breakdown` | after `make signoff`: the sign-off's power check of each level over the workload's frame and idle windows (`signoff/LEVEL_frame.toml`, `_idle.toml`), the load shares of the register groups, and the tables by group with the block's sum (runs/power-2.1.rst says how it is summed) |
| `make antenna-strict`, `make bench-outputs`, `make bench-apb-map`, `make clock-terms` | the kit's antenna deck made stricter on the merged top, the two top benches outside the lock, and the clock arrivals of both levels from the clock step's estimate to the extractions |
| `make views` | the hand-off views under `build/ktp_engine/views/` and `build/ktp_top/views/` (with `GRADE=130`, under `build/ktp_engine_130/views/` and `build/ktp_top_130/views/`): GDS, LEF, Liberty at slow, typical and fast, netlist with scan, SPEF at slow and fast, SDC of both modes |
| `make place`, `make finish-engine`, `make finish-top`, `make checks`, `make check-paths`, `make images` | flow stages, own checks and pictures one by one |
| `make eco-source`, `make synth-eco`, `make eco-top`, `make finish-eco`, `make unit-eco`, `make final-checks-eco`, `make images-eco` | the ECO's steps one by one |

`build/` holds every generated file and is never committed.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan, clocking and budgets.
- [doc/interface.rst](doc/interface.rst): ports, formats, resets, registers and the outcome of concurrent requests.
- [doc/engine.rst](doc/engine.rst): the engine's program and operation format.
- [doc/design_review.rst](doc/design_review.rst): the review table.
- [doc/integration.rst](doc/integration.rst), [doc/insertion_delay.rst](doc/insertion_delay.rst) and [doc/port_timing.rst](doc/port_timing.rst): notes, budgets, views, the insertion-delay table and the port timing of the top's view for chip integration, and [doc/insertion_delay_130.rst](doc/insertion_delay_130.rst) and [doc/port_timing_130.rst](doc/port_timing_130.rst) for the 130 MHz grade.
- [doc/verification.rst](doc/verification.rst) and [doc/checks.rst](doc/checks.rst): the verification plan and the project's own checks; [doc/path_classes.rst](doc/path_classes.rst) and [doc/path_classes_130.rst](doc/path_classes_130.rst): the flat timing of every path class, clock gate enables among them, in release 3.1.
- [doc/release.rst](doc/release.rst): release notes.
- [eco/README.rst](eco/README.rst) and [doc/eco_insertion.rst](doc/eco_insertion.rst): the rehearsal's patches, and the rehearsed top's clock arrivals against the released top's, and [doc/eco_insertion_130.rst](doc/eco_insertion_130.rst) for the grade (release 3.1).
- [runs/README.rst](runs/README.rst): the table of runs and their records; runs/release-3.1.rst and runs/power-3.1.rst for this release.
