# Hefeia-KTP

Hefeia-KTP is the Kalman track processor of an automotive radar companion chip, in IHP SG13G2 at 115 MHz.
It keeps 128 tracks in a six-state constant-acceleration model and runs an FP32 predict and a two-coordinate position update for every track in each radar frame.
Four copies of one hardened track engine (`ktp_engine`, 32 tracks each, eight hardware threads, a pipelined FP32 multiply-add and two 512x32 two-port SRAM banks) sit in the corners of the top level (`ktp_top`), whose middle strip holds the shared divide and square-root unit, the measurement distributor with its 512x64 buffer, the 256x32 noise-parameter table, the object-list collector and the APB registers.

<img src="doc/images/ktp_top.png" alt="Routed top level: four engines in the corners, the strip with the measurement buffer (west) and the noise table (east)" width="480">

**Status.** Release 1.1. The block handed over is `ktp_top_eco`: release 1.0's top with review row R23 (`FRAME_CYCLES` when two frames end in one cycle) fixed by an ECO on its routed database, around the release 1.0 engine. Every figure below comes from the release run `release-1.1` unless its source says otherwise: one `make signoff THREADS=4 SIGNOFF_FLAGS=--record` from a clean checkout of commit 7a1cde5 with an empty `build/`, which rebuilds and signs off release 1.0 and then the ECO'd top, followed by `signoff run --release` of the engine and of the ECO'd top on that build (runs/release-1.1.rst). All three configurations end SIGNOFF PASS in the whole run, `[frozen]` passing for the ECO'd top, and the engine and the ECO'd top also under the release bars. Every own check passes on the ECO'd top. The figures of the rebuilt engine and release 1.0 top equal release-1.0's, and where a figure of the ECO'd top equals release 1.0's the table says so. The RTL of `main` is still release 1.0's (frozen at commit 6679c5f); the change is held as patches in `eco/`.

## Targets and results

Slack is at the slow corner (1.08 V, 125 C) with 5% derate and 0.25 ns setup uncertainty, hold at the fast corner (1.32 V, -40 C) with 0.05 ns hold uncertainty, both with extracted parasitics. "Sign-off" is the whole `signoff` run of the level in `release-1.1`, and `check-*` are the project's own checks of the same run on the ECO'd top (doc/checks.rst). "Top" below is the ECO'd top `ktp_top_eco`; "1.0" marks a figure that equals release 1.0's.

| target | limit | measured in release-1.1 | source |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) | setup +0.799 ns engine (1.0), +0.785 ns top (+0.911 ns in 1.0); flat across both levels +0.514 ns, on the new `FRAME_CYCLES` compare (+0.577 ns in 1.0) | sign-off; `check-insertion` |
| hold, both corners | met | +0.106 ns engine functional, +0.044 ns engine scan shift (1.0), +0.086 ns top (1.0); flat +0.072 ns in both modes (+0.071 ns in 1.0) | sign-off; `check-insertion` |
| uncertainty | 0.25 ns setup, 0.05 ns hold | in the constraints of every mode and level | sign-off (sdc, slack) |
| APB clock | 50 MHz, asynchronous | met; every crossing synchronized or qualified | sign-off (crossings) |
| scan shift | 20 MHz | met; chains 0 to 15 across the engine edges +0.275 ns hold (fast; +0.274 ns in 1.0); all 20 chains shift intact | sign-off; `check-insertion`, `check-scan` |
| modes | functional and scan shift, SRAM BIST ports tied inactive | both modes signed off, BIST ports tied | sign-off |
| associator, object-list, APB ports | 5.6, 3.3 and 9 ns | met, counted from the mean arrival at the port registers (`clk` 2.111 / 0.840 ns, `pclk` 0.826 / 0.319 ns, slow / fast); port-register skew 0.031 ns (all 1.0) | sign-off; `check-insertion` |
| outline | near 3:2 | 3,329.76 x 2,211.30 um (1.506:1), 7,363,098 um2 against the 7,420,000 um2 goal (1.0, kept by the ECO) | sign-off (goals, frozen); `check-floorplan-top` |
| engine utilization | 52% | 52.9% placed, 54.4% routed; 1,442,564 um2 against the 1,450,000 um2 goal | sign-off; `check-floorplan` |
| channels between engines | at most 40 um | 39.84 um | `check-floorplan` |
| routing layers | engines Metal1 to Metal5, top to TopMetal1, TopMetal2 for power | as limited | sign-off (routing) |
| static IR drop | 3% per rail, 1.5% per level | 0.025% engine, 0.126% top, fed at the TopMetal2 strap ends | sign-off (ir) |
| clock skew, flat, every flop and SRAM clock pin | 0.6 ns | 0.161 ns slow, 0.066 ns fast (1.0) | `check-insertion` |
| skew split: engine-to-top offset, SRAM clock pins | within 0.1 ns; 0 to 0.1 ns early | -0.047 to -0.057 ns slow (engine 3 from -0.046 in 1.0), -0.013 to -0.018 ns fast (1.0); every SRAM clock pin 0.009 to 0.066 ns early (1.0) | `check-insertion` |
| insertion delay from the block's clock port | 5.1 ns | 2.149 ns slow, 0.861 ns fast (1.0) | `check-insertion`, doc/insertion_delay.rst |
| hold buffers | under 8% of cell area per level | 1.20% engine, 0.74% top (1.0) | `check-holdarea` |
| frame time | 128 tracks within 8,000 cycles | 6,805 cycles (worst of four back-to-back frames; 1.0) | bench `+test=workload` |
| `FRAME_CYCLES` when two frames end in one cycle (review row R23) | the later frame's time as last, the larger as worst | fixed in the ECO'd top; init_drop with two such frame pairs fails on release 1.0's RTL and passes on the patch, and so does the registers' unit bench | bench `+test=init_drop` of `ktp_top_eco`; `make unit-eco` |
| multiply-add rate | one a cycle per engine | 569 consecutive cycles with a multiply-add issued (bar 8, one turn of the eight threads); 15,720 of 20,294 busy cycles carry one; the unit takes a new operation every cycle (`ktp_fma_tb`) | `make unit` (`ktp_engine_tb`, workload run), on the release 1.0 RTL |
| divider round trip | at most 20 cycles | 13 cycles | bench `+test=divider_single` |
| DRC, LVS, antennas | clean | clean at every level; the kit's antenna deck in its stricter form on the merged GDS of the ECO'd top: no marker | sign-off; runs/release-1.1.rst |
| no unknown control output after reset | none | none on the RTL and the final netlists | `check-xprop` |
| four engines from one netlist and one layout | yes | one engine GDS and netlist, placed four times | `check-floorplan-top`, sign-off (levels) |
| engine size | 17,000 cells estimated | 20,981 cells at `THREADS` = 8 | sign-off |
| top size | 11,000 cells estimated | 28,292 cells of its own in the patched copy's netlist, divider included (28,151 in 1.0) | sign-off |
| ECO footprint | release 1.0's placement, clock tree, pins, pin order and outline kept | 281 cells added, 178 removed, none resized or moved, 678 nets rerouted; the engine clock ports and SRAM clock pins within 1 ps of 1.0; 7 clock leaf nets with wires moved by the router, and 111 of 23,544 register clock pins moved by more than 1 ps, at most 25.2 ps (slow) | sign-off (frozen, goals); `final-checks-eco`, doc/eco_insertion.rst |

The engine came out above the 17,000-cell estimate at the smallest accepted thread count, so `THREADS` stays at 8 and the planned size is corrected to the measured one.
Of the top's own cells, about 11,400 are the boundary receivers that the channel rule needs and about 8,900 the divider.

## Sign-off

`signoff` is the project's sign-off command, and only its SIGNOFF PASS counts.

In release-1.1:

- `ktp_engine`: SIGNOFF PASS in the whole run of `make signoff` (30 passed; the record check writes instead of comparing when `--record` is given) and under `--release` (31 passed), with release-1.0's figures.
- `ktp_top` (release 1.0, rebuilt): SIGNOFF PASS in the whole run (31 passed), with release-1.0's figures.
- `ktp_top_eco`: SIGNOFF PASS in the whole run (31 passed), frozen check and 8 of 8 goals passing. SIGNOFF PASS under `--release` (32 passed).
- `signoff/pending` is empty: no item of any level is open.
- Each of the project's own checks has a planted fault in the release 1.0 configurations, and every whole run caught all eight (doc/checks.rst, section Planted faults). The ECO's configuration plants none, since its own checks are the same scripts, run again on the ECO'd top.
- Mutants: 29 of 30 at the engine and the rebuilt top, 28 of 30 at the ECO'd top (bar 26), and every control mutant. The ECO'd top's second survivor is the divider's rounding overflow, a proof that takes 16 to 44 s against its 38 s limit and ran beside CI (tb/README.rst, section Mutants).

## Open items and what was not run

- Review row R23 is closed in the ECO'd top only. `main`'s RTL, and so the `ktp_top` that `make signoff` rebuilds as release 1.0, keeps the fault, and the interface specification's rule for two frames that end in one cycle stands only in the patched copy and in the release notes.
- The ECO moved the wires of 7 clock leaf nets of the east tree beside the patched registers, and the new wires there load the clock wires: 111 register clock pins arrive up to 25.2 ps later or earlier at the slow corner (66 by up to 8.4 ps at the fast one). Flat skew, insertion and every flat slack stay met, and no engine clock port or SRAM clock pin moved (runs/release-1.1.rst, section Clock arrivals and hold after the ECO).
- The ECO copies each changed input's whole fan-in cone from the patched netlist and shares no existing gate, so it adds 281 cells where a hand edit would add fewer.
- One mutant of the top (the divider's rounding overflow) is proved equivalent in 16 to 44 s against the proof's 38 s limit. In the top's `--release` run, on a loaded machine, it was not decided in time and counted as a survivor, so that run scored 28 of 30, still above the bar of 26. The two whole runs in `make signoff` (clean-b and release-1.0) scored 29 of 30 with the same survivor.
- The top's timing model asks for up to 20 ps less input hold on the APB inputs than the layout does (doc/port_timing.rst), so chip timing should keep that margin.
- Not run: the kit's density rules and metal fill at any level, which the integration notes leave to chip assembly, and the unit benches on netlists.

## Building

The project needs the IHP SG13G2 PDK (`PDK_ROOT`), the OpenROAD flow scripts' platform files (`FLOW_HOME`), the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst) with their versions, OpenROAD and KLayout for pictures and the GDS merge, and the sign-off command `signoff`.
CI (`.ci/run`) installs `make`, `gcc`, `libc6-dev`, `python3` and `python3-docutils` from the distribution's packages and then runs `make ci`. These are the only packages the project installs, each was available, and nothing stands in for a missing one.

| command | what it does |
|---|---|
| `make ci` | the test command: unit benches and the model's tests, the patched registers' unit bench, bench, mutants and coverage of both levels and of the ECO's patched copy on the RTL, the engine through placement, the floorplan and scan checks, the equivalence proof of the placed engine netlist, and early sign-off of both levels (about 8 minutes) |
| `make signoff` | both release 1.0 levels to GDS and hand-off views, the whole sign-off run of each and the own checks on their final netlists, then the ECO of release 1.1 on the rebuilt top, its views, its whole sign-off run and the own checks on it; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv, `SIGNOFF_FLAGS=--release` applies the release bars. Seen taking 49 to 68 minutes for the release 1.0 part alone (clean-a, clean-b, release-1.0 and one later clean run), and 73 to 74 minutes in full with the ECO (release-1.1 and its attempt at 02041dc), at `THREADS=4` |
| `make views` | the hand-off views under `build/ktp_engine/views/`, `build/ktp_top/views/` and, for the ECO'd top, `build/ktp_top_eco/views/`: GDS, LEF, Liberty at slow, typical and fast, netlist with scan, SPEF at slow and fast, SDC of both modes |
| `make place`, `make finish-engine`, `make finish-top`, `make checks`, `make images` | flow stages, own checks and pictures one by one |
| `make eco-source`, `make synth-eco`, `make eco-top`, `make finish-eco`, `make unit-eco`, `make final-checks-eco`, `make images-eco` | the ECO's steps one by one: the patched copy, its synthesis, the ECO on the routed top, its finish, the patched unit bench, the own checks with the clock comparison, and the pictures of the change |

`build/` holds every generated file and is never committed.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan, clocking and budgets.
- [doc/interface.rst](doc/interface.rst): ports, formats, resets, registers and the outcome of concurrent requests.
- [doc/engine.rst](doc/engine.rst): the engine's program and operation format.
- [doc/design_review.rst](doc/design_review.rst): the review table.
- [doc/integration.rst](doc/integration.rst), [doc/insertion_delay.rst](doc/insertion_delay.rst) and [doc/port_timing.rst](doc/port_timing.rst): notes, budgets, views, the insertion-delay table and the port timing of the top's view for chip integration.
- [doc/verification.rst](doc/verification.rst) and [doc/checks.rst](doc/checks.rst): the verification plan and the project's own checks.
- [doc/release.rst](doc/release.rst): release notes.
- [eco/README.rst](eco/README.rst) and [doc/eco_insertion.rst](doc/eco_insertion.rst): the patches of release 1.1, and the ECO'd top's clock arrivals against release 1.0's.
- [runs/README.rst](runs/README.rst): the table of runs and their records.
