dev-3.0: clock gating, first builds of both grades
====================================================

Release 3.0 gates the clocks of the register groups that load seldom, in both grades, in release 2.1's die, outline and pins.
This record covers the development builds on ``main`` (this session's commits 9676c2d to 1119c87 and the documents after them).
It is not a release run: no clean ``make signoff`` of 3.0 was started, and no level of 3.0 is signed off yet.
The release run came later and is recorded in runs/release-3.0.rst, where all four levels are signed off; the items under Not done below were done there, but for those that it lists as not run.

RTL
---

Every gate is an instance of ``ktp_clock_gate`` (the kit's ``sg13g2_slgcp_1``), its test enable is ``scan_en || test_mode`` of its level, and its enable is the group's own load condition in the same cycle.
There is no block-wide stop.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - unit
     - gates
     - groups behind them
   * - channel receivers and senders (both levels)
     - 5 / 1 each
     - input word (enable: the port's valid), each of the four buffer entries, the sender's beat register
   * - engine
     - 71 new, 103 in all
     - pick, issue and the eight pipeline stages (each on the valid of the stage before), branch fields, frame tag, constants, thread state (one gate a thread), track flags and classes, operand selection and compare, the multiply-add's five stages, outbox holding registers, bank address and read capture registers
   * - top
     - 152 in all
     - distributor (60), collector (26), divider (27), noise table (27), registers (9), bridge (1) and the APB slave on ``pclk`` (2), with the SRAM wrappers' address, write data and read capture

Groups under about 4 bits, valids, counters with a reset, synchronizers and reset sequencers run every cycle.
The registers that loaded every cycle and now load on a valid are read only in the cycles that their valid marks, because each reader is qualified by the same valid.
One visible difference: the APB read data of a noise-table write transfer is now the last word read from the table, where release 2.1 gave the macro's output of that cycle. PRDATA is undefined on a write in APB, and the bench reads it only on reads.

Checks run on the RTL, each passing:

- ``make unit`` (all nine unit benches), and ``make unit-gated``: the collector, the first gated unit, in both simulators, synthesized alone with 20 gates and proved equal to its RTL.
- The locked bench on the RTL through the sign-off (``--only design,bench``): frame cycles 6,805, as in release 2.1.
- ``make check-xprop-rtl``: no control output unknown after reset.
- Each top unit synthesized alone and proved equal to its RTL with the scan enable held low (dist, noise, divsqrt, collect, regs, bridge, apb).

Layout
------

Three causes were found and fixed in the development builds:

- The top's tree builder left every gate's output net unbuffered, because the top names its leaf nets (slews up to 7.4 ns, flop spread 1.3 ns). The gates' trees are now built first and the leaf trees balance against them.
- The gated engine synthesizes smaller, so the 115 MHz outline shrank and every pin moved. Release 2.0's outline cell area and strip height now hold at both grades.
- The engine's bank clock buffer at 115 MHz put the bank pins 0.05 to 0.12 ns after the flop mean behind the deeper trees. It is gone at both grades.

The flow also takes its wire values from a fit to the sign-off's extraction (runs/flow-rc.rst), and the 130 MHz top repairs with no setup margin.

Figures of the development builds (flow finish unless noted):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - item
     - engine 115
     - top 115
     - engine 130
     - top 130
   * - setup, slow (flow)
     - +0.831
     - +0.410
     - +0.145
     - +0.095
   * - setup, sign-off ``slack``
     - +0.885
     - not run on the last build
     - +0.175
     - +0.226
   * - hold, fast (flow / sign-off)
     - +0.053 / +0.040
     - +0.086 / not run
     - +0.075 / +0.097
     - +0.070 / +0.103
   * - flop spread slow / fast, ns
     - 0.148 / 0.070
     - 0.179 / 0.094
     - 0.143 / 0.083
     - 0.207 / 0.077
   * - utilization
     - 53.2%
     - not read
     - 53.5%
     - not read

Flat (``check-insertion`` on the builds before the outline fix at 115 MHz, and on the final 130 MHz builds): insertion 2.528 / 1.063 ns and skew 0.272 / 0.142 ns at 115 MHz, 2.227 / 0.932 ns and 0.268 / 0.116 ns at 130 MHz, slow / fast.
The engine-to-top offset was at most 0.019 ns and the bank pins 0.156 ns (115 MHz) and 0.184 ns (130 MHz) before their flop mean.
``check-pins`` against release 2.1's views passes at both grades (every pin of both levels and both die boxes), as does ``check-spares`` at 115 MHz (32 groups at each level).
The release 2.1 views compared were built from 3926853, whose build inputs are those of 3bca473 (only documents, pictures and a unit bench differ).

Sign-off runs of the development builds (whole runs, four at a time):

- ``ktp_engine`` and ``ktp_engine_130``: every check passed but ``record`` (30 of 31), which compares with release 2.1's rows and must be recorded anew for 3.0. Mutants passed at both; the survivors are gate enables stuck at 1, which leave the function unchanged, and one constant in the operand choice.
- ``ktp_top_130``: ``drc``, ``lvs``, ``power``, ``ir`` and ``levels`` stopped because the engine's run had not yet written its report (the runs were started together), ``faults`` failed on the RTL fault patch, which no longer applied (rebased since), and on ``check-pins``, which then compared the grade with a 115 MHz build of the old outline (fixed since). Mutants passed with survivors 16, 18 and 28.
- ``ktp_top``: the same ordering errors, and ``faults`` on the spare check, which failed on the smaller 115 MHz strip (fixed since).
- ``ktp_engine`` again on its final build (release 2.0's outline): 30 passed, only ``record`` failing, setup +0.885 ns, hold +0.040 ns, 13.26 mW on the whole workload against release 2.1's 27.23 mW.
- ``ktp_top`` was not signed off again on its final build before this record: its run was started and then stopped with the session.

Power
-----

Windows and method are those of runs/power-2.1.rst. At 130 MHz, development build:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 2.1
     - development 3.0
     - change
   * - engine, frame window
     - 37.249 mW
     - 19.233 mW
     - -48%
   * - engine, idle window
     - 28.297 mW
     - 2.405 mW
     - -92%
   * - engine, whole run
     - 34.21 mW
     - 14.99 mW
     - -56%
   * - top's own cells, frame window
     - 48.436 mW
     - 8.12 mW
     - -83%
   * - block, frame window
     - 197.431 mW
     - 85.05 mW
     - -57%
   * - top's own cells, idle window
     - 52.831 mW
     - 5.85 mW
     - -89%
   * - block, idle window
     - 166.017 mW
     - 15.47 mW
     - -91%
   * - top, whole run (block)
     - 184.88 mW
     - 67.55 mW
     - -63%

The top's own figures are each top run's power (68.104 mW in frames, 65.828 mW idle, 67.547 mW whole) less four engines at the engine's whole-run 14.99 mW, which the sign-off adds, and the block adds four engines of the same window.
Against the specification's targets at 130 MHz (29.80, 29.06 and 49.36 mW at most) all three are met on this build.
The 115 MHz windows were not measured on the final builds.

Not done
--------

- The release run (``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` from a fresh clone), the ``--release`` runs, the rehearsal on 3.0's top and the recording of its rows.
- ``make compare-release`` against release 2.1's netlists. The APB read data of a table write differs from release 2.1, so a full comparison is expected to differ at ``apb_prdata`` unless that point is left out.
- ``make check-paths`` with the new gate enable class on 3.0's builds, and the mutants of the new enables beyond the sign-off's draw.
- The window runs at 115 MHz.
