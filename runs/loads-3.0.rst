loads-3.0: load columns on release 3.0's clock gates
====================================================

Release 3.0 clocks every register group of 4 bits or more that has idle cycles through a clock gate whose enable is the group's own load condition, 103 gates in the engine and 152 in the top.
The load columns of power-3.0 still came from the monitor of release 2.1, whose conditions were written out by hand for 2.1's RTL.
Where 3.0 moved a group from every cycle onto its valid, such as the receivers' ``capture_data``, the column said 100%, and the groups that 2.1 did not monitor had no figure.

Fix
---

The monitor in ``tests/power/`` now reads the enable input of the gates themselves by hierarchical name, one monitor for each gate or row of gates, and prints a line for every register group that the gate clocks.
A group behind several gates (the thread state, the working registers, the late pipeline stages) is counted over all of them.
The power breakdown gives a monitor bound into the level's own module (the engine's pipeline and issue registers) the register name alone, and it now fails on a monitor that counted no clock edge.

What was run
------------

- ``make power-loads`` and ``make power-loads GRADE=130`` at 9ea8319. Both benches pass and print 541 load lines.
- The monitored groups were matched against the gated flop groups of the 130 MHz final netlists, with the breakdown's own netlist reader: 109 of 109 in the engine and 63 of 63 in the top, and no monitored group that is not behind a gate.
- ``scripts/power_breakdown.py`` on the 130 MHz engine's whole sign-off run (SIGNOFF PASS, 31 passed, in the same clone), without the window runs. Every row behind a clock gate with 8 or more flops has both load columns.

The first run bound the APB slave's monitors to ``clk``, which does not reach ``ktp_apb`` (its clock is ``pclk``). They counted no edge, and the breakdown stopped with

.. code-block:: text

   FAIL: build/windows/loads.log: the monitor of u_apb.apb_prdata, u_apb.request_address, u_apb.request_write, u_apb.request_write_data counted no clock edge

Results
-------

Share of clock edges at which each group's gate passes the clock, at 115 MHz, over the whole workload and over the frame window (41,336 to 242,831 ns).
Only the groups of the power-3.0 tables whose figure changed are listed.
The other 20 engine groups and 29 top groups keep their figures, because 2.1's condition was already the gate's enable.

.. list-table::
   :header-rows: 1

   * - level
     - group
     - 2.1's conditions, whole / frame (%)
     - 3.0's gate enables, whole / frame (%)
   * - ``ktp_engine``
     - ``u_drsp_recv``, ``u_mrsp_recv``, ``u_prsp_recv``, ``u_frm_recv``: ``capture_data``
     - 100 / 100 each
     - 0.65 / 0.83, 0.43 / 0.55, 1.73 / 2.21, 0.01 / 0.02
   * - ``ktp_engine``
     - ``u_threads``: ``thread_pc``, ``thread_track``, ``thread_outcome``, ``thread_status``, ``thread_register``, ``fetch_class``
     - 7.63 / 9.73 to 0.05 / 0.07
     - 22.45 / 28.61 each
   * - ``ktp_engine``
     - ``u_threads.track_class``
     - 0.00 / 0.00
     - 0.11 / 0.14
   * - ``ktp_top``
     - receivers' ``capture_data`` (collector, fetch, innovation, divider requests, noise reads)
     - 100 / 100 each
     - 1.73 / 2.21, 0.44 / 0.56, 0.33 / 0.41, 0.65 / 0.83, 1.73 / 2.21
   * - ``ktp_top``
     - ``u_dist.capture_word``, ``u_dist.skid_word``
     - 66.07 / 56.91
     - 1.76 / 2.24
   * - ``ktp_top``
     - ``u_dist.asc_innov_data``, ``u_dist.innov_skid_data``
     - 100 / 100
     - 1.30 / 1.66
   * - ``ktp_top``
     - ``u_dist.present``
     - 0.01 / 0.02
     - 0.87 / 1.11
   * - ``ktp_top``
     - ``u_regs.timer``
     - 40.47 / 51.56
     - 40.48 / 51.56

The thread state is clocked at every event that names its thread, not only at the events that change each field, so its figure rises.
The distributor's capture and skid words were counted on the ready flag alone, and their gates also need a valid measurement (``asc_meas_valid``, ``capture_valid``).
The 130 MHz grade gives the same picture (thread state 21.99 / 28.61, capture and skid words 1.72 / 2.24).

Groups that carry a figure for the first time include the issue and pick registers (69.79 / 88.95), the pipeline stages and operand registers (60.29 / 76.85), the multiply-add stages (53.23 / 67.84), ``track_active`` (58.76 / 74.90), the bank read data (35.00 / 44.61 and 35.42 / 45.15), and in the top the divider's trip counter (12.40 / 15.81), the noise table's read data (6.93 / 8.84) and the APB slave's registers (2.06 / 0.00 on ``pclk``).
The collector's ``reports_in`` and ``reports_out`` load on an enable, not behind a gate, so they lose their figure.

Not run
-------

``make power-breakdown`` was not run at either grade.
It needs the whole sign-off runs of both levels and the eight window runs of ``make power-windows``, and only the 130 MHz engine's whole run was made in this clone.
The power figures of power-3.0 therefore stand, and only its load columns are replaced by the figures above.
The monitor reads each gate's enable and not its test enable, which the bench holds low throughout the workload.
