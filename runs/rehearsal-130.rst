rehearsal-130: the metal-only ECO rehearsal on the 130 MHz top
===============================================================

The same patches of eco/ were rehearsed on the 130 MHz grade's routed top, in ``build/ktp_top_130_eco`` under ``signoff/ktp_top_130_eco.toml``, with ``[frozen]`` against ``build/ktp_top_130/final.def`` and the goals of ``ktp_top_eco`` (no cell added, removed, resized or moved).
Until then every rehearsal target was fixed to the 115 MHz grade, so ``make rehearsal GRADE=130`` would have found the 115 MHz rehearsal up to date and signed it off again.

Steps, in one clone with an empty ``build/``:

- ``make views finish-top GRADE=130 THREADS=4`` built both grade levels at b487254. The later commits change no engine or top stage.
- ``make signoff-engine GRADE=130 THREADS=4`` gave SIGNOFF PASS for ``ktp_engine_130`` (31 passed, 15 minutes), because the top's levels check needs the engine's own run.
- ``make check-insertion GRADE=130`` wrote the start's flat timing sessions, ``build/checks_130/insertion/``, which the clock comparison reads.
- ``make rehearsal GRADE=130 THREADS=4``, three times, the last with ``SIGNOFF_FLAGS=--record``.

Attempt 1: the repair round stopped
-----------------------------------

The patch reuses the routed net of ``rebuffer3113`` (``net3113``), which then drives more than 8 loads, so the ECO's first extraction showed one fanout violation and the repair round took ``spare_24_buf0``.
Connecting the spare's input to the extracted net stopped the step:

.. code-block:: text

   eco: setup 0.095 ns, hold 0.070 ns, 0 slew, 0 capacitance and 1 fanout violations
   spare_24_buf0/A joins net net3113, whose parasitics lack it; such wires are cut anew by estimates.
   eco: repair round 1, 1 spares connected, 28 nets unrouted

The router had kept the net's extracted parasitics, and a new pin on such a net would be timed on an estimate, which the flow refuses.
This was the first repair round on a real miss, since the 115 MHz rehearsals never needed one.
Commit af5a5b3 moves every pin of a net that a repair changes to a new net before the spare joins it. The new net has no parasitics, and it is routed and extracted with the other changed nets.
The round then connected the buffer and the second extraction showed no violation.

Attempt 2: the rehearsal's bench failed at the grade's clock
------------------------------------------------------------

The layout passed every layout and timing check, ``frozen`` and the goals, but the patched bench failed ``reset_core`` in the bench, coverage, mutant and gate-level runs:

.. code-block:: text

   BENCH FAIL: 18 errors, first: IRQ[1:0] is 10 at the first trial of a sweep of 00000001 after 185 pclk edges, expected 01

The bench's sweep of an ``IRQ`` write against the end of an empty frame placed the write 185 ``pclk`` edges after the trailer's edge, about 425 clk cycles at 115 MHz but 481 at 130 MHz, so every frame ended before the write.
Commit 0e273ac takes the edge count nearest to 425 clk cycles at the bench's core period (185 at 115 MHz, 163 at 130 MHz) and lets the sweep move the write up to 16 times instead of 8.
In the simulator at 130 MHz both sweeps met the write's cycle at the sixth count (168 edges), in 40 trials each, and at 115 MHz they still meet it at the first count, in 14 and 13 trials.
The record check also failed, because ``runs/signoff.csv`` had no row for the new level yet.

Attempt 3
---------

``make rehearsal GRADE=130 THREADS=4 SIGNOFF_FLAGS=--record`` at 0e273ac ended with ``3 passed, 0 failed``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 139 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS ktp_top_130_eco: 31 passed; not applicable: rebuilt, faults, record
   pins moved by more than 1 ps: 0
   register clock pins moved by more than 1 ps: slow 83 of 23728, at most 2.3 ps; fast 0 of 23728, at most 0.0 ps

The record check wrote the level's first rows, which were then taken out of ``runs/signoff.csv`` again, because the release run records them.
Every own check of the ECO'd top passed (unknown outputs, scan shift, hold area, outline, insertion, port view, spares, path classes), and the registers' unit bench passed on the patched copy.
No engine clock port or SRAM clock pin moved. The 83 register clock pins that moved at the slow corner all hang on the leaf nets of one clock gate's tree (``clknet_leaf_*__01043_``, the divider's channel 3 request entry 2), by at most 2.3 ps, although no clock wire moved.
The flat setup slack in scan shift fell from 3.584 to 3.332 ns at the slow corner, and every other flat figure stayed within 1 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ktp_top_130``
     - ``ktp_top_130_eco``
   * - setup slack, slow (ns)
     - +0.226
     - +0.226
   * - hold slack, fast (ns)
     - +0.103
     - +0.103
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - spares used
     -
     - 11: 9 gates and one register of the patch, one buffer of the repair
   * - nets routed again
     -
     - 42
   * - cell area (um2)
     - 665,593
     - 665,593
   * - power, whole workload (mW)
     - 67.55
     - 67.55

Not run or not kept
-------------------

- The 115 MHz rehearsal's sign-off, because its levels and the 115 MHz engine's own run were not built in this clone. ``make -n`` shows that it still names ``build/ktp_top_eco``, ``signoff/ktp_top_eco.toml``, ``constraints/ktp_top_func.sdc`` and ``build/checks/insertion``.
- ``--release`` for ``ktp_top_130_eco``, and the recorded rows, which are left to the release run.
- ``make images-eco GRADE=130`` ran and drew the used spares' area (1722.0 971.7 2412.72 1288.74 um), but its pictures were not kept in doc/images.
