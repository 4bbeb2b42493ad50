# Hefeia-KTP

Hefeia-KTP is the Kalman track processor of an automotive radar companion chip, in IHP SG13G2 at 115 MHz.
It keeps 128 tracks in a six-state constant-acceleration model and runs an FP32 predict and a two-coordinate position update for every track in each radar frame.
Four copies of one hardened track engine (`ktp_engine`, 32 tracks each, eight hardware threads, a pipelined FP32 multiply-add and two 512x32 two-port SRAM banks) sit in the corners of the top level (`ktp_top`), whose middle strip holds the shared divide and square-root unit, the measurement distributor with its 512x64 buffer, the 256x32 noise-parameter table, the object-list collector and the APB registers.

![Placed top level: four engines in the corners, the strip with the measurement buffer (west) and the noise table (east)](doc/images/ktp_top_place.png)

**Status: not signed off.** Both levels are synthesized from the full RTL and placed on the designed floorplan. Clock trees, routing, GDS and the sign-off runs are the next work, and every open item is listed in `signoff/pending` once a whole run has been made.

## Targets and results

Figures name the run that made them (runs/, and the bench runs of `tb/`). Slack is at the slow corner (1.08 V, 125 C) with 5% derate and 0.25 ns setup uncertainty.

| target | limit | measured | source | state |
|---|---|---|---|---|
| core clock | 115 MHz (8.695 ns) | WNS +0.978 ns engine, +0.631 ns top, TNS 0, after placement with ideal clocks | run r01 | open until routed |
| APB clock | 50 MHz, asynchronous | constrained, crossings bounded | run r01 | open until routed |
| scan shift | 20 MHz | shift mode constrained, 20 chains shift intact in simulation | `make check-scan` | open until routed |
| frame time | 128 tracks within 8,000 cycles | 6,559 cycles (worst frame of four) | bench `+test=workload` | met in RTL simulation |
| divider round trip | at most 20 cycles | 13 cycles | bench `+test=divider_single` | met in RTL simulation |
| associator ports | 5.6 ns in and out | met after placement | run r01 | open until routed |
| object-list ports | 3.3 ns in and out | met after placement | run r01 | open until routed |
| APB ports | 9 ns in and out | met after placement | run r01 | open until routed |
| outline | near 3:2 | 3,339.36 x 2,218.86 um (1.50:1) | run r01 | met |
| engine utilization | 52% | 53.0% | run r01 | met |
| channels between engines | at most 40 um | 39.84 um | run r01 | met |
| routing layers | engines Metal1 to Metal5, top to TopMetal1, TopMetal2 for power | set in the flow | run r01 | open until routed |
| static IR drop | 3% per rail (1.5% per level) | not measured | | open |
| clock skew, flat | 0.6 ns | not measured (no clock tree yet) | | open |
| insertion delay | 5.1 ns | not measured (no clock tree yet) | | open |
| hold buffers | under 8% of cell area per level | not measured (no hold repair yet) | | open |
| engine size | 17,000 cells estimated | 21,362 cells at `THREADS` = 8 | run r01 | planned size corrected |
| top size | 11,000 cells estimated | 30,534 cells of its own, divider included | run r01 | planned size corrected |

At the first synthesis the engine came out at 21,362 cells, above the 17,000 estimate at the smallest accepted thread count, so `THREADS` stays at 8 and the planned size is corrected to the measured one.
The top's own logic is 30,534 cells, of which about 11,400 are the sixteen boundary receivers that the channel rule needs and about 8,900 the divider.

## Building

The project needs the IHP SG13G2 PDK (`PDK_ROOT`), the OpenROAD flow scripts' platform files (`FLOW_HOME`), the tools listed in [tools/README.rst](tools/README.rst), and the sign-off command `signoff`, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: the flow through placement of the engine, the floorplan and scan checks, the equivalence proof of the placed engine netlist, and early sign-off of both levels |
| `make place` | both levels from RTL to placed, scan-stitched databases under `build/` |
| `make -C model test` | the reference model's own tests and the regeneration of the test cases |

`build/` holds every generated file and is never committed.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan, clocking and budgets.
- [doc/interface.rst](doc/interface.rst): ports, formats, resets and registers.
- [doc/engine.rst](doc/engine.rst): the engine's program and operation format.
- [doc/design_review.rst](doc/design_review.rst): the review table.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [doc/verification.rst](doc/verification.rst) and [doc/checks.rst](doc/checks.rst): the verification plan and the project's own checks.
- [runs/README.rst](runs/README.rst): the table of runs and their records.
