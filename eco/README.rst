ECO patches
===========

Release 1.1 changes the released top by an ECO, so the released sources stay as they are and ``make signoff`` still rebuilds release 1.0 first.
The change is held here as patches against the released tree.
make copies ``rtl``, ``tb``, ``tests``, ``model``, ``doc``, ``designs`` and ``design.json`` to ``build/ktp_top_eco/source``, applies every patch below with ``patch -p1`` in name order, and writes the copy's design description with its paths (``build/ktp_top_eco/design.json``).
The copy is synthesized, and its netlist is the ECO's synthesized netlist in ``signoff/ktp_top_eco.toml``.

.. list-table::
   :header-rows: 1

   * - patch
     - changes
   * - ``frame_cycles_rtl.patch``
     - ``ktp_regs``: when both frame timers stop in one cycle, ``FRAME_CYCLES`` takes the later frame's time as the last and the larger of the two as the worst (review row R23)
   * - ``frame_cycles_bench.patch``
     - the init_drop run gets two frame pairs whose timers stop in one cycle, checked against the bench's own frame times, and ``tb/README.rst`` describes them
   * - ``frame_cycles_unit.patch``
     - ``ktp_apb_tb`` stops both timers in one cycle four times (``make unit-eco``)
   * - ``frame_cycles_doc.patch``
     - the interface specification's rule for two frames that end in one cycle

The layout side of the ECO is ``flow/ktp_top/eco.tcl`` with the steps in ``flow/common/eco.tcl``, which an engine ECO can reuse.
It starts from release 1.0's final top database, copies the cones of the changed register inputs from the copy's netlist, removes the gates that then drive nothing, places the new cells with every start cell locked, and routes only the nets whose pins changed.
Where timing, slew, capacitance or fanout is not met after extraction, a repair round works on the new cells and the touched nets only, with every start cell and untouched net held, and reroutes the nets that it changed; in release 1.1 it buffered three timer outputs that the new compares load beyond the fanout limit.
The ECO's report lists the cells added and removed and the clock nets whose wires the router moved.
