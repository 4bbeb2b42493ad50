ECO patches
===========

The patches here rehearse a metal-only ECO on the released top.
They are a test of the procedure and ship in no release: the top that ``make signoff`` builds and hands over has none of them.
Each patch names itself a rehearsal in its first line.

make copies ``rtl``, ``tb``, ``tests``, ``model``, ``doc``, ``designs`` and ``design.json`` to ``build/ktp_top_eco/source``, applies every patch below with ``patch -p1`` in name order, and writes the copy's design description with its paths (``build/ktp_top_eco/design.json``).
The copy is synthesized onto the spare cells' functions only, and its netlist is the ECO's synthesized netlist in ``signoff/ktp_top_eco.toml``.
With ``GRADE=130`` the same patches are rehearsed on the 130 MHz grade's top: the copy and the ECO's layout are in ``build/ktp_top_130_eco``, the copy is synthesized at the grade's period and constraints, its design description carries that period, and ``signoff/ktp_top_130_eco.toml`` holds it to the grade's limits with ``build/ktp_top_130/final.def`` as the frozen start.

.. list-table::
   :header-rows: 1

   * - patch
     - changes
   * - ``rehearsal_rtl.patch``
     - ``ktp_regs``: ``IRQ[1]`` frame missed, a sticky flag set when a frame finishes while frame done is still set and cleared by writing 1 to it
   * - ``rehearsal_bench.patch``
     - the bench's checks of ``IRQ[1]``
   * - ``rehearsal_doc.patch``
     - the interface specification's text for ``IRQ[1]``

The layout side is ``flow/ktp_top/eco.tcl`` with the steps in ``flow/common/eco.tcl``.
It starts from the released top's final database and keeps every cell, fill included.
The points that differ from the routed top are found by the equivalence checker, and ``scripts/eco_cones.py`` builds the patch from the copy's netlist, reusing every routed net whose function the patch needs.
Each gate of the patch is then mapped onto the nearest free spare of the same function, and the new register onto a spare flop of its clock, which keeps its place in the scan chain and on the clock tree.
The spare's ties are cut, its pins are connected, and only the nets whose pins changed are routed again.
A repair round may connect further free spares (delay cells ahead of fast-corner hold misses, buffers for loads beyond the fanout limit, diodes for antennas).
The timer keeps the extracted parasitics of every net and refuses a new pin on one of them, so the pins of a net that a repair changes first move to a new net, which is routed and extracted with the other changed nets.
The step stops, naming the gate, where no free spare of the needed function lies within two grid steps.
The ECO's report lists every spare used and the clock nets whose wires the router moved.
