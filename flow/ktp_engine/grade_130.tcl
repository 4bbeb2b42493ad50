# OUTLINE
# Sized from release 2.0's engine cells with scan (418,290 um2), which gives its
# outline of 1,644.96 x 876.96 um and its pin places, so that both grades fit one
# top floorplan.
set outline_cell_area 418290.0

# PORT BUFFERS
# At 7.692 ns repair rebuffered rst_n around its port buffer, which left the port
# meeting logic directly and cut its scan-shift hold to 4 ps. The port nets are held.
set keep_port_nets 1

# BANK CLOCK
# The bank read path leaves too little at 7.692 ns with the banks clocked at the flop
# mean. Without the buffer ahead of their clock pins the banks keep the tree's own
# advance, about 0.15 ns before the flop mean at the slow corner.
set bank_clock_buffer ""
