# OUTLINE
# Sized from release 2.0's engine cells with scan (418,290 um2), which gives its
# outline of 1,644.96 x 876.96 um and its pin places, so that both grades fit one
# top floorplan.
set outline_cell_area 418290.0

# PORT BUFFERS
# At 7.692 ns placement repair buffered rst_n, buffer_ports then left it alone, and
# the clock step's repair moved the synchronizer's D onto the port net, which cut its
# scan-shift hold to 4 ps. Every port net with one buffer is held from the clock step.
set keep_port_nets 1

# BANK CLOCK
# The bank read path leaves too little at 7.692 ns with the banks clocked at the flop
# mean. Without the buffer ahead of their clock pins the banks keep the tree's own
# advance, about 0.15 ns before the flop mean at the slow corner.
set bank_clock_buffer ""
