# Hefeia-KTP

Hefeia-KTP is the Kalman track processor of an automotive radar companion chip, in IHP SG13G2 at 115 MHz.
It keeps 128 tracks in a six-state constant-acceleration model and runs an FP32 predict and a two-coordinate position update for every track in each radar frame.
Four copies of one hardened track engine (`ktp_engine`, 32 tracks each, eight hardware threads, a pipelined FP32 multiply-add and two 512x32 two-port SRAM banks) sit in the corners of the top level (`ktp_top`), whose middle strip holds the shared divide and square-root unit, the measurement distributor with its 512x64 buffer, the 256x32 noise-parameter table, the object-list collector and the APB registers.

<img src="doc/images/ktp_top.png" alt="Routed top level: four engines in the corners, the strip with the measurement buffer (west) and the noise table (east)" width="480">

**Status.** Release 2.0. The blocks handed over are `ktp_engine` and `ktp_top`, built from `main`: the RTL now carries release 1.1's `FRAME_CYCLES` fix (review row R23), and both levels hold 32 groups of spare cells for metal-only fixes. Every figure below comes from the release run `release-2.0` unless its source says otherwise: one `make signoff THREADS=4 SIGNOFF_FLAGS=--record` from a clean checkout of commit 877bd07 with an empty `build/`, then, on that build at commit af71166 (scripts and documents only), the own checks again and `signoff run --release` of both levels, and the metal-only ECO rehearsal `make rehearsal` at 91d9401 (runs/release-2.0.rst). Both levels end SIGNOFF PASS in the whole run and under the release bars, every own check passes, and the top proves equal to release 1.1's ECO'd netlist.

## Releases

| release | what it hands over | rebuilt by | run record |
|---|---|---|---|
| 1.0 | `ktp_engine` and `ktp_top` | `make signoff THREADS=4` at commit 35ef1a2, whose first part rebuilds release 1.0 with release-1.0's figures | runs/release-1.0.rst |
| 1.1 | `ktp_top_eco`: release 1.0's top with R23 fixed by an ECO, around the release 1.0 engine | the same `make signoff` at 35ef1a2, whose second part is the ECO | runs/release-1.1.rst |
| 2.0 | `ktp_engine` and `ktp_top` with R23 in the RTL and spare cells at both levels | `make signoff THREADS=4` at 877bd07 or later | runs/release-2.0.rst |

Release 1.1's commit, 7a1cde5, differs from 35ef1a2 only in documents, pictures and the run-figures script. The lock gained no file after 35ef1a2, so both older releases still pass the lock check from that commit.

## Targets and results

Slack is at the slow corner (1.08 V, 125 C) with 5% derate and 0.25 ns setup uncertainty, hold at the fast corner (1.32 V, -40 C) with 0.05 ns hold uncertainty, both with extracted parasitics. "Sign-off" is the whole `signoff` run of the level in `release-2.0`, and `check-*` are the project's own checks of the same run (doc/checks.rst). Release 1.1's figure is given in parentheses where it differs.

| target | limit | measured in release-2.0 (release 1.1) | source |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) | setup +1.059 ns engine (+0.799), +1.178 ns top (+0.785); flat across both levels +0.969 ns (+0.514) | sign-off; `check-insertion` |
| hold, both corners | met | +0.105 ns engine functional (+0.106), +0.067 ns engine scan shift (+0.044), +0.104 ns top (+0.086); flat +0.096 ns (+0.072) | sign-off; `check-insertion` |
| uncertainty | 0.25 ns setup, 0.05 ns hold | in the constraints of every mode and level | sign-off (sdc, slack) |
| APB clock | 50 MHz, asynchronous | met; every crossing synchronized or qualified | sign-off (crossings) |
| scan shift | 20 MHz | met; chains 0 to 15 across the engine edges +0.259 ns hold (fast; +0.275); all 20 chains shift intact, spare flops included | sign-off; `check-insertion`, `check-scan` |
| modes | functional and scan shift, SRAM BIST ports tied inactive | both modes signed off, BIST ports tied | sign-off |
| associator, object-list, APB ports | 5.6, 3.3 and 9 ns | met, counted from the mean arrival at the port registers (`clk` 2.021 / 0.801 ns, `pclk` 0.856 / 0.328 ns, slow / fast); port-register skew 0.031 ns | sign-off; `check-insertion` |
| outline | near 3:2 | 3,329.76 x 2,211.30 um (1.506:1), 7,363,098 um2 against the 7,420,000 um2 goal | sign-off (goals); `check-floorplan-top` |
| engine utilization | 52% | 53.5% placed, 54.8% routed with the spares (53.0% and 54.2% without; 52.9% and 54.4% in 1.1); 1,442,564 um2 against the 1,450,000 um2 goal | sign-off; `check-floorplan` |
| channels between engines | at most 40 um | 39.84 um | `check-floorplan` |
| routing layers | engines Metal1 to Metal5, top to TopMetal1, TopMetal2 for power | as limited | sign-off (routing) |
| static IR drop | 3% per rail, 1.5% per level | 0.033% engine (0.025%), 0.125% top (0.126%), fed at the TopMetal2 strap ends | sign-off (ir) |
| clock skew, flat, every flop and SRAM clock pin | 0.6 ns | 0.242 ns slow (0.161), 0.101 ns fast (0.066) | `check-insertion` |
| skew split: engine-to-top offset, SRAM clock pins | within 0.1 ns; 0 to 0.1 ns early | -0.015 to -0.033 ns slow, 0.000 to -0.007 ns fast; every SRAM clock pin 0.041 to 0.095 ns early (slow) | `check-insertion` |
| insertion delay from the block's clock port | 5.1 ns | 2.135 ns slow (2.149), 0.852 ns fast (0.861) | `check-insertion`, doc/insertion_delay.rst |
| hold buffers | under 8% of cell area per level | 1.18% engine (1.20%), 0.82% top (0.74%), counting what hold repair inserted and never the spare delay cells | `check-holdarea` |
| frame time | 128 tracks within 8,000 cycles | 6,805 cycles (worst of four back-to-back frames) | bench `+test=workload` |
| `FRAME_CYCLES` when two frames end in one cycle (review row R23) | the later frame's time as last, the larger as worst | in the RTL; init_drop with two such frame pairs fails on release 1.0's RTL and passes, and so does the registers' unit bench | bench `+test=init_drop`; `make unit` |
| multiply-add rate | one a cycle per engine | 569 consecutive cycles with a multiply-add issued (bar 8, one turn of the eight threads); 15,720 of 20,294 busy cycles carry one; the unit takes a new operation every cycle (`ktp_fma_tb`) | `make unit` (`ktp_engine_tb`, workload run) in CI at 877bd07 |
| divider round trip | at most 20 cycles | 13 cycles | bench `+test=divider_single` |
| DRC, LVS, antennas | clean | clean at both levels; the kit's antenna deck in its stricter form on the merged GDS of the top: no marker | sign-off; runs/release-2.0.rst |
| no unknown control output after reset | none | none on the RTL and the final netlists | `check-xprop` |
| four engines from one netlist and one layout | yes | one engine GDS and netlist, placed four times | `check-floorplan-top`, sign-off (levels) |
| engine size | 17,000 cells estimated | 20,981 cells at `THREADS` = 8 | sign-off |
| top size | 11,000 cells estimated | 28,232 cells of its own after synthesis, divider included | sign-off |
| spare cells | the specification's mix, count and spacing | 32 groups (672 cells) at each level, 2 of the top's on `pclk`; every logic cell within 223.4 um (engine) and 256.0 um (top) of a spare of each kind, against 260 um; none moved or resized since placement | `check-spares` |
| function kept from release 1.1 | every point equal | the top's final netlist equal to release 1.1's ECO'd netlist, with scan, diodes and spares left out; the engines were black boxes in this comparison, so it covers the top's own logic | `make compare-release` |
| metal-only ECO rehearsal | base layers, placement, clock tree, pins and outline kept | a patch of 9 gates and one register (`IRQ[1]` frame missed) mapped onto 10 spares; no cell added, removed, resized or moved, base layers unchanged, 40 nets rerouted, no clock wire moved; SIGNOFF PASS; register clock pins within 2.4 ps of 2.0's (slow), all from the extraction of unmoved clock nets beside the new wires | `make rehearsal` (sign-off of `ktp_top_eco`, `final-checks-eco`) |

The engine came out above the 17,000-cell estimate at the smallest accepted thread count, so `THREADS` stays at 8 and the planned size is corrected to the measured one.
Of the top's own cells, about 11,400 are the boundary receivers that the channel rule needs and about 8,900 the divider.

## Sign-off

`signoff` is the project's sign-off command, and only its SIGNOFF PASS counts.

In release-2.0:

- `ktp_engine`: SIGNOFF PASS in the whole run of `make signoff` (30 passed; the record check writes instead of comparing when `--record` is given) and under `--release` (31 passed).
- `ktp_top`: SIGNOFF PASS in the whole run (31 passed) and under `--release` (32 passed).
- `ktp_top_eco`, the metal-only ECO rehearsal: SIGNOFF PASS in its whole run (31 passed), frozen with base layers and 7 of 7 goals passing, at commit 91d9401 on the release build. The first attempt at af71166 failed the goal of no removed cell, since the step had left a spare tie cell unconnected (runs/release-2.0.rst, section First attempt).
- `signoff/pending` is empty: no item of any level is open.
- Each of the project's own checks has a planted fault in the configurations, the new spare check included, and the top's whole run caught all eight of its faults and the engine's its one (doc/checks.rst, section Planted faults).
- Mutants: 29 of 30 at the engine, 28 of 30 at the top (bar 26), every control mutant. The top's second survivor is the divider's rounding overflow, a proof that takes 16 to 44 s against its 38 s limit and was not decided in time on the loaded machine (tb/README.rst, section Mutants).

## Open items and what was not run

- The flat skew rose from 0.161 to 0.242 ns at the slow corner with the spare flops in the trees, still within 0.6 ns.
- In the rehearsal, the new wires raise the extracted capacitance of the unmoved `clk_arms` net by 1.78 fF and of some east leaves by up to 0.30 fF, so 19,645 of 23,702 register clock pins arrive 1.0 to 2.4 ps later at the slow corner (none over 1 ps at the fast one).
- The rehearsal's change needed no repair round, so the repair with spare buffers, delay cells and diodes has not run on a real miss.
- The patch script reuses routed nets only where decision diagrams or every input combination prove the same function, and searches only one gate over the old net at a changed point, so it is no general resynthesis. The new register's reset goes on the root of the reset tree.
- The rehearsal's bench sweep of a clearing write across the end of a frame rests on an empty frame ending about 415 cycles after its trailer, and the registers' unit bench has no check of frame missed (doc/verification.rst).
- One mutant of the top (the divider's rounding overflow) is proved equivalent in 16 to 44 s against the proof's 38 s limit, and counted as a survivor in every 2.0 run on the loaded machine, which left 28 of 30 against the bar of 26.
- The top's timing model asks for up to 21 ps less input hold on the APB inputs than the layout does (doc/port_timing.rst), so chip timing should keep that margin.
- Not run: the kit's density rules and metal fill at any level, which the integration notes leave to chip assembly, and the unit benches on netlists.

## Building

The project needs the IHP SG13G2 PDK (`PDK_ROOT`), the OpenROAD flow scripts' platform files (`FLOW_HOME`), the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst) with their versions, OpenROAD and KLayout for pictures and the GDS merge, and the sign-off command `signoff`.
CI (`.ci/run`) installs `make`, `gcc`, `libc6-dev`, `python3` and `python3-docutils` from the distribution's packages and then runs `make ci`. These are the only packages the project installs, each was available, and nothing stands in for a missing one.

| command | what it does |
|---|---|
| `make ci` | the test command: unit benches and the model's tests, the registers' unit bench on the rehearsal's copy, bench, mutants and coverage of both levels and of the rehearsal's patched copy on the RTL, the engine through placement, the floorplan and scan checks, the equivalence proof of the placed engine netlist, and early sign-off of both levels (8 minutes alone, 20 beside a release run) |
| `make signoff` | both levels to GDS and hand-off views, the whole sign-off run of each and the own checks on their final netlists; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv, `SIGNOFF_FLAGS=--release` applies the release bars. 65 minutes in release-2.0 at `THREADS=4`, beside other runs |
| `make rehearsal` | after `make signoff`: the metal-only ECO rehearsal on the signed-off top (the patches of eco/ on a copy, synthesis onto the spares' functions, the mapping onto spares), its views, its whole sign-off run and the own checks with the clock comparison |
| `make compare-release RELEASE_NETLIST=FILE` | proves the top's final netlist equal to another release's final top netlist in functional mode |
| `make views` | the hand-off views under `build/ktp_engine/views/` and `build/ktp_top/views/`: GDS, LEF, Liberty at slow, typical and fast, netlist with scan, SPEF at slow and fast, SDC of both modes |
| `make place`, `make finish-engine`, `make finish-top`, `make checks`, `make images` | flow stages, own checks and pictures one by one |
| `make eco-source`, `make synth-eco`, `make eco-top`, `make finish-eco`, `make unit-eco`, `make final-checks-eco`, `make images-eco` | the ECO's steps one by one |

`build/` holds every generated file and is never committed.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan, clocking and budgets.
- [doc/interface.rst](doc/interface.rst): ports, formats, resets, registers and the outcome of concurrent requests.
- [doc/engine.rst](doc/engine.rst): the engine's program and operation format.
- [doc/design_review.rst](doc/design_review.rst): the review table.
- [doc/integration.rst](doc/integration.rst), [doc/insertion_delay.rst](doc/insertion_delay.rst) and [doc/port_timing.rst](doc/port_timing.rst): notes, budgets, views, the insertion-delay table and the port timing of the top's view for chip integration.
- [doc/verification.rst](doc/verification.rst) and [doc/checks.rst](doc/checks.rst): the verification plan and the project's own checks.
- [doc/release.rst](doc/release.rst): release notes.
- [eco/README.rst](eco/README.rst) and [doc/eco_insertion.rst](doc/eco_insertion.rst): the rehearsal's patches, and the rehearsed top's clock arrivals against release 2.0's.
- [runs/README.rst](runs/README.rst): the table of runs and their records.
