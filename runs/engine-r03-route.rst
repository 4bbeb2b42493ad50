Engine r03: routing, fill, GDS and views
========================================

The engine was routed on Metal1 to Metal5 with ``make route-engine``, filled and streamed with ``make finish-engine``, and its views written with ``make views``.
Global routing holds back 0.3 of every layer for the detailed router.
Antenna diodes go in on the global routes, and the detailed router cures what is left with jumpers.
Fill is plain ``sg13g2_fill_*`` cells, placed after routing.

Each stage of the engine's back end takes under 20 s on 8 threads, so the first layout was judged by sign-off's timing and layout groups rather than by the flow's own reports.

Findings and fixes
------------------

The first pass through make stopped in detailed routing, although routing had finished clean::

   [ERROR DRT-9890] No step holds DCCURRENTDENSITY (Metal1 Via1 ... TopMetal2). See report_lef_rules.
   [ERROR LPN-0300] flow/ktp_engine/route.tcl line 38, detailed_route: --no-guess stops here.

The router lists the technology LEF's density, current and enclosure preferences, which no routing step enforces.
DRC and the drop analysis judge them, so the route step's hook lets this message pass and nothing else.

The first sign-off run of the timing and layout groups failed two items::

   FAIL  electrical   fail port_buffers: 117 ports meet logic with no buffer or pad between: dreq_data[0], ...
   ERROR power        the bench does not build: ... Cannot find file containing module: 'RM_IHPSG13_1P_256x32_c2_bm_bist'

The channel outputs left their send registers with no buffer, and the port buffers of r01 had been removed by repair.
The clock step now puts a buffer on every input and output port before the tree (426 cells), so each pin sees one cell ahead of its register.
Hold repair resized some input buffers to delay cells, which still count as the port's buffer.
The engine's power comes from the top's bench, which also instantiates the top's two SRAMs, so the engine's sign-off configuration now names them as macros.

Figures
-------

Sign-off figures are from its timing and layout groups on the final layout, with the slow corner at 12% more wire capacitance than nominal and the fast one at 12% less.

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - with port buffers
   * - setup WNS / TNS, slow (ns)
     - +0.816 / 0
     - +0.799 / 0
   * - hold WNS, fast, functional (ns)
     - +0.083
     - +0.106
   * - hold WNS, fast, scan shift (ns)
     - +0.010 (``rst_n`` to ``u_reset.first_stage``)
     - +0.044
   * - global route overflow
     - 0
     - 0 (1,340 tracks on 930 gcell edges after the first routes)
   * - router violations
     - 0
     - 0
   * - DRC (kit deck)
     - pass
     - pass (engine r04)
   * - LVS
     - pass
     - pass (engine r04)
   * - port buffers
     - 117 ports without one
     - pass
   * - cell area (um2)
     - 451,150
     - 453,642
   * - utilization (cells and banks over the core)
     - 54.2%
     - 54.4%
   * - flop clock skew, sign-off figure (ns)
     - 0.139
     - 0.123
   * - clock latency, slow / fast (ns)
     - 1.154 / 0.484
     - 1.132 / 0.477
   * - port register skew, slow (ns)
     - 0.066
     - 0.040
   * - power / static drop
     - not built
     - 27.97 mW / 0.025%
   * - hold repair and delay cells, share of cell area
     - 1.24%
     - 1.20%

The engine's own report on the final parasitics (``reports/final.clock``) gives a flop spread of 0.134 ns at the slow corner and 0.051 ns at the fast one, against the specification's engine share of 0.25 ns, and bank clock pins 0.049 to 0.059 ns (slow) and 0.021 to 0.023 ns (fast) ahead of the flop mean.

Views
-----

Each corner's Liberty view is written in its own session from the final database and that corner's SPEF, with constraints that leave out the port drivers.
The clock-to-output of ``dreq_valid`` into the smallest load is 1.79 ns in the slow view, 1.08 ns in the typical one and 0.71 ns in the fast one, so the fast view carries fast delays.

Not checked in this run: the function, logic and project groups, and the flat timing with the top.
