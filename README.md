# Hefeia-KTP

Hefeia-KTP is the Kalman track processor of an automotive radar companion chip, in IHP SG13G2 at 115 MHz, and at 130 MHz in a second grade.
It keeps 128 tracks in a six-state constant-acceleration model and runs an FP32 predict and a two-coordinate position update for every track in each radar frame.
Four copies of one hardened track engine (`ktp_engine`, 32 tracks each, eight hardware threads, a pipelined FP32 multiply-add and two 512x32 two-port SRAM banks) sit in the corners of the top level (`ktp_top`), whose middle strip holds the shared divide and square-root unit, the measurement distributor with its 512x64 buffer, the 256x32 noise-parameter table, the object-list collector and the APB registers.

<img src="doc/images/ktp_top.png" alt="Routed top level: four engines in the corners, the strip with the measurement buffer (west) and the noise table (east)" width="480">

**Status.** Release 2.1 is the released state, rebuilt by commit 3bca473. `main` now holds the development of release 3.0 (clock gating in both grades, runs/dev-3.0.rst), which is not released and not signed off: its first builds keep release 2.1's die and pins at both grades, and its 130 MHz engine draws 19.2 mW in the workload's frames against 37.2 mW, but the release run has not been made. The rest of this page describes release 2.1. Two grades are handed over, built from the same RTL on `main` into the same die, pins and function: the 115 MHz grade, `ktp_engine` and `ktp_top`, which is release 2.0 rebuilt bit for bit, and the 130 MHz grade, `ktp_engine_130` and `ktp_top_130`. Every figure below comes from the release run `release-2.1` unless its source says otherwise: one `make signoff THREADS=4 GRADE_SIGNOFF_FLAGS=--record` from a clean checkout of commit 3926853 with an empty `build/`, which recorded the grade's rows and compared the 115 MHz levels with release-2.0's, then `signoff run --release` of all four levels (runs/release-2.1.rst). All four levels end SIGNOFF PASS in the whole run and under the release bars, and every own check passes.

## Releases

| release | what it hands over | rebuilt by | run record |
|---|---|---|---|
| 1.0 | `ktp_engine` and `ktp_top` | `make signoff THREADS=4` at commit 35ef1a2, whose first part rebuilds release 1.0 with release-1.0's figures; against today's lock, the lock check run alone at that commit fails on four files | runs/release-1.0.rst |
| 1.1 | `ktp_top_eco`: release 1.0's top with R23 fixed by an ECO, around the release 1.0 engine | the same `make signoff` at 35ef1a2, whose second part is the ECO | runs/release-1.1.rst |
| 2.0 | `ktp_engine` and `ktp_top` with R23 in the RTL and spare cells at both levels | `make signoff THREADS=4` at 3926853 to 3bca473, whose 115 MHz levels are release 2.0's, bit for bit; against today's lock, the lock check run alone at 8da5b9a fails on two files | runs/release-2.0.rst |
| 2.1 | the 130 MHz grade `ktp_engine_130` and `ktp_top_130`, beside release 2.0 | `make signoff THREADS=4` at 3926853 to 3bca473, or `make grade-130` for the grade alone | runs/release-2.1.rst |
| 3.0, in development | clock gating at both grades, in release 2.1's die and pins | not released; `main` after 3bca473 | runs/dev-3.0.rst, runs/power-2.1.rst |

The lock now holds the grade's two limits files and the testbench. `signoff run --only lock` fails at 8da5b9a on `signoff/ktp_engine_130.limits.toml` and `signoff/ktp_top_130.limits.toml` (2 of 67 locked files missing), and at 35ef1a2 on those two and on `tb/ktp_tb.sv` and `tests/unit/ktp_apb_tb.sv` (4 of 67), and on nothing else. Each was run with the configurations of both levels, and no other check ran in them. Release 1.1's commit, 7a1cde5, differs from 35ef1a2 only in documents, pictures and the run-figures script.

## Targets and results

Slack is at the slow corner (1.08 V, 125 C) with 5% derate and 0.25 ns setup uncertainty, hold at the fast corner (1.32 V, -40 C) with 0.05 ns hold uncertainty, both with extracted parasitics. "Sign-off" is the whole `signoff` run of the level in `release-2.1`, and `check-*` are the project's own checks of the same run (doc/checks.rst). The 115 MHz grade's figures equal release-2.0's, since its layouts are the same files.

| target | limit | 115 MHz grade | 130 MHz grade | source |
|---|---|---|---|---|
| core clock | 115 MHz (8.695 ns), 130 MHz (7.692 ns) | setup +1.059 ns engine, +1.178 ns top; flat across both levels +0.969 ns | setup +0.135 ns engine, +0.317 ns top; flat +0.117 ns (bank read) | sign-off; `check-insertion`, `check-paths` |
| hold, both corners | met | +0.105 ns engine functional, +0.067 ns engine scan shift, +0.104 ns top; flat +0.096 ns | +0.091 ns engine functional, +0.062 ns engine scan shift, +0.088 ns top; flat +0.059 ns | sign-off; `check-insertion` |
| uncertainty | 0.25 ns setup, 0.05 ns hold | in the constraints of every mode and level | the same | sign-off (sdc, slack) |
| APB clock | 50 MHz, asynchronous | met; every crossing synchronized or qualified | the same | sign-off (crossings) |
| scan shift | 20 MHz | met; chains 0 to 15 across the engine edges +0.259 ns hold (fast); all 20 chains shift intact | met; crossing hold +0.26 ns (fast); all 20 chains shift intact | sign-off; `check-insertion`, `check-scan` |
| modes | functional and scan shift, SRAM BIST ports tied inactive | both modes signed off, BIST ports tied | the same | sign-off |
| associator, object-list, APB ports | 5.6, 3.3 and 9 ns in both grades | met, counted from the mean arrival at the port registers (`clk` 2.021 / 0.801 ns, `pclk` 0.856 / 0.328 ns, slow / fast) | met (`clk` 1.949 / 0.765 ns, `pclk` 0.860 / 0.330 ns); the associator keeps 1.842 ns inside | sign-off; `check-insertion` |
| outline | near 3:2, the same in both grades | 3,329.76 x 2,211.30 um (1.506:1), 7,363,098 um2 against the 7,420,000 um2 goal | the same die, and every pin equal to the 115 MHz grade's at both levels | sign-off (goals); `check-floorplan-top`, `check-pins` |
| engine utilization | 52% | 53.5% placed, 54.8% routed with the spares (53.0% and 54.2% without); 1,442,564 um2 against the 1,450,000 um2 goal | 53.4% placed, 55.3% routed with the spares (52.9% and 54.8% without); the same outline | sign-off; place step |
| routing layers | engines Metal1 to Metal5, top to TopMetal1, TopMetal2 for power | as limited | as limited | sign-off (routing) |
| static IR drop | 3% per rail, 1.5% per level | 0.033% engine, 0.125% top | 0.037% engine, 0.151% top | sign-off (ir) |
| clock skew, flat, every flop and SRAM clock pin | 0.6 ns | 0.242 ns slow, 0.101 ns fast | 0.249 ns slow, 0.103 ns fast | `check-insertion` |
| skew split: engine-to-top offset, SRAM clock pins | 115 MHz: 0.1 ns, 0 to 0.1 ns early; 130 MHz: 0.08 ns, 0 to 0.22 ns early | -0.015 to -0.033 ns slow, 0.000 to -0.007 ns fast; SRAM pins 0.041 to 0.095 ns early (slow) | -0.006 to +0.001 ns slow, +0.016 to +0.019 ns fast; bank pins 0.140 to 0.156 ns early, the top's SRAMs 0.031 ns (slow) | `check-insertion` |
| insertion delay from the block's clock port | 5.1 ns | 2.135 ns slow, 0.852 ns fast | 2.036 ns slow, 0.820 ns fast | `check-insertion`, doc/insertion_delay.rst |
| hold buffers | under 8% of cell area per level | 1.18% engine, 0.82% top | 1.15% engine, 0.67% top | `check-holdarea` |
| frame time | 128 tracks within 8,000 cycles | 6,805 cycles, 59.2 us | 6,805 cycles, 52.3 us | bench `+test=workload` |
| divider round trip | at most 20 cycles | 13 cycles | 13 cycles | bench `+test=divider_single` |
| power, the bench's workload | none | 27.23 mW an engine, 151.34 mW the block (the top's own cells 42.41 mW and four engines) | 34.21 mW an engine, 184.88 mW the block (the top's own cells 48.03 mW) | sign-off (power) |
| DRC, LVS, antennas | clean | clean at both levels; the kit's antenna deck in its stricter form on the merged GDS of the top: no marker (release-2.0) | clean at both levels | sign-off |
| no unknown control output after reset | none | none on the RTL and the final netlists | the same | `check-xprop` |
| four engines from one netlist and one layout | yes | one engine GDS and netlist, placed four times | the same, with the grade's engine | `check-floorplan-top`, sign-off (levels) |
| cells | 17,000 an engine and 11,000 for the top, estimated | 20,981 and 28,232 after synthesis; 25,284 and 37,085 placed | 20,798 and 28,536 after synthesis; 25,415 and 37,243 placed | sign-off |
| spare cells | the specification's mix, count and spacing | 32 groups (672 cells) at each level, 2 of the top's on `pclk`; every logic cell within 223.4 um (engine) and 256.0 um (top) of a spare of each kind, against 260 um | the same groups and distances | `check-spares` |
| the same function in both grades | every point equal | - | the grade's engine and top equal to release 2.0's, every register paired, scan outputs, diodes and spares left out on both sides; the top's comparison takes the engines as black boxes, and the engine's own covers them | `make compare-release`, `make compare-release-engine` |
| `FRAME_CYCLES` when two frames end in one cycle (review row R23) | the later frame's time as last, the larger as worst | in the RTL since release 2.0 | the same RTL | bench `+test=init_drop`; `make unit` |
| multiply-add rate | one a cycle per engine | 569 consecutive cycles with a multiply-add issued (bar 8); the unit takes a new operation every cycle | the same RTL | `make unit` |
| metal-only ECO rehearsal | base layers, placement, clock tree, pins and outline kept | rehearsed on release 2.0's top (release-2.0): 9 gates and one register on 10 spares, no cell added, removed, resized or moved | not rehearsed on the grade | `make rehearsal` |

The engine came out above the 17,000-cell estimate at the smallest accepted thread count, so `THREADS` stays at 8 in both grades and the planned size is corrected to the measured one.
The 130 MHz grade clocks its engine banks about 0.15 ns early on purpose, because their read path leaves 0.17 ns at 7.692 ns (design specification, section 130 MHz grade).

## Sign-off

`signoff` is the project's sign-off command, and only its SIGNOFF PASS counts.

In release-2.1:

- `ktp_engine` and `ktp_top`: SIGNOFF PASS in the whole run of `make signoff` (31 and 32 passed, the record check compared with release-2.0's rows) and under `--release`.
- `ktp_engine_130` and `ktp_top_130`: SIGNOFF PASS in the whole run (30 and 31 passed; the record check writes the grade's rows instead of comparing) and under `--release`.
- `ktp_top_eco`, the metal-only ECO rehearsal of release 2.0, was not run again in release 2.1, whose 115 MHz top is release 2.0's to the bit (runs/release-2.0.rst).
- `signoff/pending` is empty: no item of any level is open.
- Each of the project's own checks has a planted fault in the configurations, the new pin comparison in the grade's top among them (doc/checks.rst, section Planted faults).
- Mutants: 29 of 30 at both engines, 28 of 30 at the 115 MHz top and 27 of 30 at the 130 MHz top (bar 26), every control mutant. The grade's third survivor is the APB bridge's early acknowledge of a noise-table access, which the locked bench does not see at 7.692 ns (see below).

## Open items and what was not run

- At 130 MHz a top mutant survives that the 115 MHz run catches: with `!table_target` stuck at 1 in the bridge's acknowledge, a noise-table access through the APB is acknowledged at its start. The bench's table answers before the acknowledge crosses to `pclk` at 7.692 ns, and the bench is locked, so the test of it is a unit bench of the bridge (tests/unit/README.rst).
- The grade's setup margins are small where the design says they must be: the bank read path keeps +0.117 ns flat and the square-root remainder path +0.167 ns (runs/release-2.1.rst).
- The shift constraints are the same in both grades, so scan shift keeps the 115 MHz bounds on the clock crossings and resets in shift mode.
- The flat skew rose from 0.161 to 0.242 ns at the slow corner with the spare flops in the trees in release 2.0, and is 0.249 ns in the grade, within 0.6 ns.
- The rehearsal's change needed no repair round, so the repair with spare buffers, delay cells and diodes has not run on a real miss, and no ECO was rehearsed on the grade.
- The patch script reuses routed nets only where decision diagrams or every input combination prove the same function, and searches only one gate over the old net at a changed point, so it is no general resynthesis.
- One mutant of the top (the divider's rounding overflow) is proved equivalent in 16 to 44 s against the proof's 38 s limit and counts as a survivor on the loaded machine.
- The top's timing model asks for up to 21 ps less input hold on the APB inputs than the layout does in the 115 MHz grade, and 17 ps in the 130 MHz grade (doc/port_timing.rst, doc/port_timing_130.rst), so chip timing should keep that margin.
- Not run: the kit's density rules and metal fill at any level, which the integration notes leave to chip assembly, the stricter antenna deck on the grade's top, and the unit benches on netlists.

## Building

The project needs the IHP SG13G2 PDK (`PDK_ROOT`), the OpenROAD flow scripts' platform files (`FLOW_HOME`), the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst) with their versions, OpenROAD and KLayout for pictures and the GDS merge, and the sign-off command `signoff`.
CI (`.ci/run`) installs `make`, `gcc`, `libc6-dev`, `python3` and `python3-docutils` from the distribution's packages and then runs `make ci`. These are the only packages the project installs, each was available, and nothing stands in for a missing one.

| command | what it does |
|---|---|
| `make ci` | the test command: unit benches and the model's tests, the registers' unit bench on the rehearsal's copy, bench, mutants and coverage of both levels and of the rehearsal's patched copy on the RTL, the engine through placement, the floorplan and scan checks, the equivalence proof of the placed engine netlist, early sign-off of both levels, and the 130 MHz grade's engine through placement and early sign-off of both grade levels (13 to 15 minutes beside a release run) |
| `make signoff` | every level that ships, the 115 MHz levels first and then the 130 MHz grade's: GDS and hand-off views, the whole sign-off run of each level and the own checks on the final netlists. `SIGNOFF_FLAGS` go to every level and `GRADE_SIGNOFF_FLAGS` to the grade's alone, so `GRADE_SIGNOFF_FLAGS=--record` writes the grade's rows of runs/signoff.csv; `--release` applies the release bars |
| `make grade-130`, or any target with `GRADE=130` | the 130 MHz grade alone, under `build/ktp_engine_130/` and `build/ktp_top_130/`, with its checks under `build/checks_130/` |
| `make rehearsal` | after `make signoff`: the metal-only ECO rehearsal on the signed-off top (the patches of eco/ on a copy, synthesis onto the spares' functions, the mapping onto spares), its views, its whole sign-off run and the own checks with the clock comparison |
| `make compare-release RELEASE_NETLIST=FILE`, `make compare-release-engine RELEASE_ENGINE_NETLIST=FILE` | proves the top's, or the engine's, final netlist equal to another release's in functional mode; the top's comparison takes the engines as black boxes |
| `make check-pins GRADE=130` | compares the grade's abstracts with the 115 MHz levels' pin by pin |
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
- [doc/verification.rst](doc/verification.rst) and [doc/checks.rst](doc/checks.rst): the verification plan and the project's own checks.
- [doc/release.rst](doc/release.rst): release notes.
- [eco/README.rst](eco/README.rst) and [doc/eco_insertion.rst](doc/eco_insertion.rst): the rehearsal's patches, and the rehearsed top's clock arrivals against release 2.0's.
- [runs/README.rst](runs/README.rst): the table of runs and their records.
