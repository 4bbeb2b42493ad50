top: sign-off runs
==================

The whole sign-off run of ``ktp_top`` was made on the layout of the last run in the record of the top's clock trees and routing, which merges the engine's GDS of the engine's own passing run.
Each run took about 35 minutes on six cores, 29 of them in DRC.

First run
---------

The first whole run started before the engine had a whole run of its own and before the testbench fixes had landed::

   FAIL  structure    5 of 6 items passed
           fail unread_input: 48 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], asc_meas_data[112], ...
   FAIL  bench        13 of 16 items passed
   FAIL  gatesim      0 of 24 items passed
   FAIL  levels       0 of 1 items passed
           fail ktp_engine: build/signoff/ktp_engine.decks/report.json says PARTIAL
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for ktp_top: run once with --record, and commit it
   SIGNOFF FAIL ktp_top (not signed off): 25 passed; failed: bench, coverage, gatesim, structure, levels, record

The 48 inputs read nothing by the interface specification, which ignores ``apb_paddr[1:0]`` and the measurement word's unlisted bits [95:64] and [125:112].
They are now listed in the top's configuration with that reason.
The bench, coverage and gate-level failures were assertions in reset runs and in the first cycle from a random start. They went away with the testbench change that holds the design's assertions off until the power-on reset has acted.
The levels check had found only a partial run of the engine.

The first run fed the supply nets over their whole TopMetal2 straps and read an IR drop of 0.03%.
The configuration now names the west and east ends of every strap as the only sources, as the specification's power plan has it. With each engine counted at its own run's 27.97 mW the top's drop is 0.13%, well inside its 1.5% share.

Second run
----------

The second run recorded its figures in the runs table of sign-off figures.
Every check passed on its own items. The run still ended in FAIL, because four rows of the pending list (bench, coverage, gatesim, levels) had nothing left to fail under them and were removed only during the run::

   PASS  drc          3 of 3 items passed, 1721 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row ktp_top:levels: remove the row
   SIGNOFF FAIL ktp_top (not signed off): 26 passed; failed: bench, coverage, gatesim, levels; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack, slow
     - +0.812 ns
     - +0.812 ns
   * - hold slack, fast
     - +0.105 ns
     - +0.105 ns
   * - top flop skew, slow
     - 0.065 ns
     - 0.065 ns
   * - clock latency, slow
     - 1.783 ns
     - 1.783 ns
   * - port register skew
     - 0.037 ns
     - 0.037 ns
   * - clock slew at the flops, typical
     - 72 ps
     - 72 ps
   * - power
     - 42.2 mW, engines not counted
     - 154.1 mW, engines at 27.97 mW each
   * - IR drop, worst rail
     - 0.03% (0.37 mV), fed over the whole straps
     - 0.13% (1.58 mV), fed at the strap ends
   * - router violations, DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - failed checks
     - bench, coverage, gatesim, structure, levels, record
     - four stale pending rows

Third run
---------

The third run came after the engine's own whole run had passed, on the same engine GDS (same checksum), with the pending list empty::

   SIGNOFF PASS ktp_top: 31 passed; not applicable: frozen, rebuilt, faults

Its figures equal the second run's: setup +0.812 ns at the slow corner, hold +0.105 ns at the fast corner, top flop skew 0.065 ns, clock latency 1.783 ns, port register skew 0.037 ns, 154.1 mW and 0.13% IR drop, no router violation, no DRC marker, LVS clean.

Not run: the kit's density rules, and no metal fill is drawn.

Fourth run, on the rebuilt top
------------------------------

The four-state check then found ``scan_out[18:17]`` unknown after reset on the third run's netlist, because two of the top's chains ended on flops without a reset.
The stitching that ends every chain on a flop known after reset was already committed, but the third run's layout predated it.
We rebuilt the top with ``make finish-top`` from the committed scripts and ran the whole sign-off again with ``--record``::

   SIGNOFF PASS ktp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - third run
     - fourth run
   * - setup slack, slow
     - +0.812 ns
     - +0.992 ns
   * - hold slack, fast
     - +0.105 ns
     - +0.098 ns
   * - top flop skew, slow
     - 0.065 ns
     - 0.073 ns
   * - clock latency, slow
     - 1.783 ns
     - 1.969 ns
   * - IR drop, worst rail
     - 0.13%
     - 0.13%
   * - unknown control outputs after reset (own check)
     - ``scan_out[18:17]``
     - none

The own checks on this layout all pass: flat skew 0.166 ns (slow) and 0.069 ns (fast), insertion 2.153 and 0.863 ns, flat setup +0.716 ns and hold +0.097 ns, hold cells 0.74% of the top's cell area.
