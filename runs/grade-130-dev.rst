grade-130-dev: closing the 130 MHz grade
========================================

We built the grade in ``/work``'s development checkout with ``THREADS=4``, the thread count of the release run, so that each layout repeats there.
Each attempt below changed one cause that the one before had shown.
The figures are the flow's own at the finish stage (slow setup, fast hold, extracted) unless they name a sign-off run.

Attempt 1, the plain grade (e31f779)
------------------------------------

The grade's settings at first were release 2.0's outline, the grade's period in both levels' constraints, and no buffer ahead of the bank clock pins.
Synthesis at 7.692 ns gave 20,800 engine cells against 20,983 at 8.695 ns.
The engine closed at +0.069 ns setup and +0.091 ns hold, with the bank clock pins 0.13 to 0.15 ns before the flop mean (slow) and the multiply-add no longer among the worst paths.
Flat over both levels every path class met at both corners (bank read +0.118 ns, top logic +0.198 ns, engine logic +0.285 ns).

Three faults showed:

- ``check-pins`` found ``scan_out[3]`` of the engine one site (0.48 um) east of release 2.0's. The outline had been given as 1644.96 um, and release 2.0 computes 1644.959999999999 um, so one pin place rounded the other way. The grade now sizes its outline from release 2.0's cell area through the same steps.
- The engine's whole sign-off failed ``power`` and ``ir``, because the bench ran at the 115 MHz period of the design file. The grade's sign-off now reads design files written with its own period.
- It also failed ``port_buffers`` on ``rst_n``, which met the synchronizer's first stage with no buffer, and scan-shift hold from ``rst_n`` was +0.004 ns (release 2.0: +0.067 ns).

Attempts 2 and 3, the reset port (23199b7, 26cedb7)
---------------------------------------------------

The first fix held the nets between the ports and the buffers that ``buffer_ports`` inserts (425 nets), and the engine's sign-off still failed on ``rst_n``.
Placement repair had already given ``rst_n`` a buffer at 7.692 ns, so ``buffer_ports`` left the port alone and the clock step's repair moved the synchronizer's D pin back onto the port net.
The second fix holds every port net that meets one buffer (426 nets).
The engine then closed at +0.117 ns setup and +0.073 ns hold in the flow, and its whole sign-off passed::

   SIGNOFF PASS ktp_engine_130: 30 passed; not applicable: frozen, rebuilt, levels, record
   setup_slack_ns=0.13503 hold_slack_ns=0.062386 power_mw=34.212

The new engine views changed the top's synthesis, and the top's finish stage stopped on its own check::

   Check setup: fail, 1 end(s) miss setup on extracted wires; the worst slack is -0.0202 ns
   u_divsqrt.remainder[13]$_DFFE_PP_/D  required 9.016  arrival 9.036  -0.020

The same path had +0.133 ns in the route step's extraction. The finish stage's slow corner adds 12% to the extracted capacitance, which on this 28-level square-root path costs about 0.15 ns.

Attempt 4, repair margin in the top (c76de53)
---------------------------------------------

The top's repair at the clock and route steps now aims 0.2 ns above zero in the grade.
The route step read +0.317 ns and the finish +0.182 ns, with hold +0.090 ns, 48 gcell edges over the adjusted capacity by 55 tracks (all with free tracks) and no router violation.
Every own check passed, the pin comparison of both levels among them.
The top's whole sign-off passed 30 of 31 checks and failed ``port_buffers`` on ``presetn``, in the same way as ``rst_n`` in the engine::

   SIGNOFF FAIL ktp_top_130 (not signed off): 30 passed; failed: electrical
   fail port_buffers: 1 ports meet logic with no buffer or pad between: presetn
   setup_slack_ns=0.31439 hold_slack_ns=0.080527 power_mw=184.88

A release run had started at this commit. We stopped it after the 115 MHz engine's sign-off had passed (31 passed, its record compared with release 2.0's), because its grade part would have failed the same check.

Attempt 5, the top's port nets (3926853)
----------------------------------------

The top holds its port nets from the clock step, as the engine does.
Its finish read +0.167 ns setup and +0.084 ns hold, with 514 port nets held, and its whole sign-off passed::

   SIGNOFF PASS ktp_top_130: 31 passed; not applicable: frozen, rebuilt, record
   setup_slack_ns=0.31701 hold_slack_ns=0.088392 power_mw=184.88

The release run ``release-2.1`` was started again at this commit.

Not done here: a scripted ECO stage on the routed grade, since no violation was left for one to fix, and any sweep of the repair margin, which was set once from the difference between the two extractions.
