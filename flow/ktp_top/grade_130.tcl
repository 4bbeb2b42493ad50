# PORT BUFFERS
# As in the grade's engine, the clock step's repair moved loads of presetn back onto
# the port net around the buffer that placement repair had given it. Every port net
# with one buffer is held from the clock step.
set keep_port_nets 1

# REPAIR
# Release 2.1 repaired at a 0.2 ns setup margin here, to cover the gap between the
# router's estimate and the sign-off's slow corner. The estimate now takes its
# resistance from values fitted to the sign-off's extraction, so repair aims at zero.
set setup_margin 0.0
