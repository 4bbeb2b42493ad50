Engine r02: clock tree, bank delay cells and hold repair
========================================================

The engine was taken from its placed database through the clock tree and hold repair with ``make clock-engine``.
The tree is built from the engine's clock pin with clusters of at most 8 sinks, a skew bound of 0.2 ns and buffers only (``sg13g2_buf_2`` to ``sg13g2_buf_16``).
Before the tree, one ``sg13g2_dlygate4sd3_1`` is placed beside each of the 54 timed inputs of each bank, and an ``sg13g2_dlygate4sd1_1`` ahead of it on each write-data pin, 172 cells in all.

Bank clock pins
---------------

The first tree balanced the bank clock pins like any other sink, and the banks have no insertion delay of their own in their Liberty.
At the slow corner they arrived earlier than the specification's bound of 0.1 ns before the flop mean::

   slow u_bank0.u_macro/A_CLK 0.940, -0.112 from the flop mean
   slow u_bank1.u_macro/A_CLK 0.932, -0.120 from the flop mean
   fast u_bank0.u_macro/A_CLK 0.473, -0.024 from the flop mean

The step now puts one ``sg13g2_buf_1`` ahead of each bank clock pin after the tree and before timing repair.
Its delay is about 0.09 ns at the slow corner and 0.035 ns at the fast one.

.. list-table::
   :header-rows: 1

   * - bank clock pins against the flop mean
     - slow
     - fast
   * - first tree, placement estimate
     - -0.112 to -0.120 ns
     - -0.024 to -0.030 ns
   * - with the buffer, placement estimate
     - -0.038 to -0.044 ns
     - -0.019 to +0.004 ns
   * - routed, extracted (slow with 12% more capacitance, fast with 12% less)
     - -0.049 to -0.059 ns
     - -0.021 to -0.023 ns

On the placement estimate the buffer made bank 0's pins 4 ps late at the fast corner.
That lateness does not survive extraction, and in the routed engine every bank pin lies inside the bound at both corners.

Scan chain ends
---------------

The four-state reset check on the placed netlists found ``scan_out`` unknown in all 239 sampled cycles after reset::

   unknown scan_out at 148.832 ns: 000000000000xxxxxxxxxxxxxxxxxxxx

Each engine chain ended on a datapath flop without a reset (``u_fma.result[8]``, ``u_fma.magnitude_3[16]``, ``u_fma.total_2[7]``, ``u_bank1.read_data[21]``).
The stitching now ends every chain on a flop whose value is known after reset.
Unknown values are spread from flops without a reset, from macro outputs and from data inputs, and a band without a known flop takes the nearest one of another band.
The engine chains now end on ``u_frm_recv.write_pointer[1]`` and ``[0]``, ``u_mrsp_recv.count[2]`` and ``u_dreq.u_send.ready_seen``, with 1,038, 1,041, 1,039 and 1,040 flops.
With the routed engine the engine bits of ``scan_out`` (bits 0 to 15 at the top) were known in every cycle, and the scan shift check passed on all 20 chains.
Bits 16 to 19 belong to the top's own chains.
At the top every engine output counted as unknown at first, which left two of its clock chains without a known flop (17 and 18 stayed unknown).
The stitching now also takes the handshake outputs of macros as known, and a trial stitch of the top's floorplan then ended all four of its chains on flops with a reset (``capture_valid`` and ``write_pointer`` of two receivers, and the APB reset synchronizer's second stage).
The top must be placed again to take these ends.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - placement (r01)
     - after the tree and repair
   * - WNS / TNS, slow (ns)
     - +0.926 / 0 (ideal clocks)
     - +0.551 / 0
   * - hold WNS, fast (ns)
     - -0.233 (ideal clocks)
     - +0.100
   * - flop latency, slow (ns)
     -
     - 1.098 to 1.208, spread 0.110
   * - flop latency, fast (ns)
     -
     - 0.491 to 0.575, spread 0.084
   * - flops behind the 32 clock gates against the others, slow (ns)
     -
     - 1.178 against 1.140
   * - clock buffers
     -
     - 640
   * - hold repair cells and delay cells, share of cell area
     -
     - 1.17% (44 repair cells, 322 delay cells)
   * - design area (um2)
     - 737,792
     - 754,514

Hold is repaired at both corners with a margin of 0.1 ns.
Setup and hold above are the flow's own estimates on placed wires, so they are not sign-off figures.
The worst setup path is a bank read into its capture flop (``u_bank0.u_macro/A_DOUT[0]`` to ``u_bank0.read_data[0]``), where 7.02 ns of clock-to-output leave 0.55 ns.
The 426 port buffers that the step adds (see engine r03) are counted in these figures.
