# Hefeia-KTP

Hefeia-KTP is the Kalman track processor of an automotive radar companion chip, in IHP SG13G2 at 115 MHz.
It keeps 128 tracks in a six-state constant-acceleration model and runs an FP32 predict and a two-coordinate position update for every track in each radar frame.
Four copies of one hardened track engine (`ktp_engine`, 32 tracks each, eight hardware threads, a pipelined FP32 multiply-add and two 512x32 two-port SRAM banks) sit in the corners of the top level (`ktp_top`), whose middle strip holds the shared divide and square-root unit, the measurement distributor with its 512x64 buffer, the 256x32 noise-parameter table, the object-list collector and the APB registers.

![Routed top level: four engines in the corners, the strip with the measurement buffer (west) and the noise table (east)](doc/images/ktp_top.png)

**Status.** Both levels are built from one netlist and one engine layout to GDS, and the whole `signoff` run of each level ends SIGNOFF PASS (runs engine r04 and top r4, see runs/), with every own check passing on the same final netlists. These runs were made stage by stage on one build of the scripts and RTL of this commit; a single `make signoff` from a clean checkout has not yet been run end to end. The RTL is frozen at commit 6679c5f.

## Targets and results

Figures name the run that made them: the runs in runs/, the bench runs of tb/, and the project's own checks (`make checks`, doc/checks.rst). Slack is at the slow corner (1.08 V, 125 C) with 5% derate and 0.25 ns setup uncertainty, hold at the fast corner (1.32 V, -40 C), both with extracted parasitics.

| target | limit | measured | source |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) | setup +0.799 ns engine, +0.992 ns top; flat across both levels +0.716 ns | sign-off engine r04, top r4; `check-insertion` |
| hold at the fast corner | met | +0.106 ns engine, +0.098 ns top; flat +0.097 ns | sign-off engine r04, top r4; `check-insertion` |
| APB clock | 50 MHz, asynchronous | met, crossings bounded and synchronized | sign-off top r4 |
| scan shift | 20 MHz | met (hold +0.044 ns engine, +0.098 ns top); all 20 chains shift intact | sign-off; `check-scan` |
| associator, object-list, APB ports | 5.6, 3.3 and 9 ns | met, port-register skew 0.034 ns | sign-off top r4 |
| outline | near 3:2 | 3,339.36 x 2,218.86 um (1.50:1) | `check-floorplan-top` |
| engine utilization | 52% | 54.4% routed (53.0% placed) | sign-off engine r04, run r01 |
| channels between engines | at most 40 um | 39.84 um | run r01, `check-floorplan` |
| routing layers | engines Metal1 to Metal5, top to TopMetal1, TopMetal2 for power | as limited | sign-off (routing) |
| static IR drop | 3% per rail, 1.5% per level | 0.025% engine, 0.13% top, fed at the TopMetal2 strap ends | sign-off engine r04, top r4 |
| clock skew, flat, every flop and SRAM clock pin | 0.6 ns | 0.166 ns slow, 0.069 ns fast | `check-insertion` |
| insertion delay from the block's clock port | 5.1 ns | 2.153 ns slow, 0.863 ns fast | `check-insertion`, table in doc/insertion_delay.rst |
| hold buffers | under 8% of cell area per level | 1.20% engine, 0.74% top | `check-holdarea` |
| frame time | 128 tracks within 8,000 cycles | 6,805 cycles (worst of four back-to-back frames) | bench `+test=workload` |
| divider round trip | at most 20 cycles | 13 cycles | bench `+test=divider_single` |
| DRC, LVS, antennas | clean | clean on both levels; the kit's stricter antenna deck on the merged top GDS of run top r3 showed no marker | sign-off; runs/top-clock-route.rst |
| no unknown control output after reset | none | none on RTL and on the final netlists | `check-xprop` |
| engine size | 17,000 cells estimated | 20,981 cells at `THREADS` = 8 | sign-off engine r04 |
| top size | 11,000 cells estimated | 28,151 cells of its own, divider included | sign-off top r4 |

The engine came out above the 17,000-cell estimate at the smallest accepted thread count, so `THREADS` stays at 8 and the planned size is corrected to the measured one.
Of the top's own cells, about 11,400 are the boundary receivers that the channel rule needs and about 8,900 the divider.

## Sign-off

`signoff` is the project's sign-off command, and only its SIGNOFF PASS counts.
Open items stand in `signoff/pending`, which is empty at this commit.

- Engine: SIGNOFF PASS (29 passed, run engine r04), repeated on the committed bench and cases.
- Top: SIGNOFF PASS (30 passed, run top r4), on the layout rebuilt from the committed scripts after its third passing run, so that every scan chain ends on a flop known after reset.
- Mutants survive at three places, none reachable at the ports (tb/README.rst, section Known survivors).

## Building

The project needs the IHP SG13G2 PDK (`PDK_ROOT`), the OpenROAD flow scripts' platform files (`FLOW_HOME`), the tools listed in [tools/README.rst](tools/README.rst), and the sign-off command `signoff`.

| command | what it does |
|---|---|
| `make ci` | the test command: unit benches and the model's tests, bench, mutants and coverage of both levels on the RTL, the engine through placement, the floorplan and scan checks, the equivalence proof of the placed engine netlist, and early sign-off of both levels (about 6 minutes) |
| `make signoff` | every level to GDS and hand-off views, the whole sign-off run of each level, then the own checks on the final netlists |
| `make place`, `make finish-engine`, `make finish-top`, `make views` | the flow stages one by one |

`build/` holds every generated file and is never committed. Hand-off views are written under `build/ktp_engine/` (GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF, SDC) and `build/ktp_top/`.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan, clocking and budgets.
- [doc/interface.rst](doc/interface.rst): ports, formats, resets and registers.
- [doc/engine.rst](doc/engine.rst): the engine's program and operation format.
- [doc/design_review.rst](doc/design_review.rst): the review table.
- [doc/integration.rst](doc/integration.rst) and [doc/insertion_delay.rst](doc/insertion_delay.rst): notes and the insertion-delay table for chip integration.
- [doc/verification.rst](doc/verification.rst) and [doc/checks.rst](doc/checks.rst): the verification plan and the project's own checks.
- [runs/README.rst](runs/README.rst): the table of runs and their records.
