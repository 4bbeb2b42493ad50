# PORT BUFFERS
# At 7.692 ns placement repair buffered rst_n, buffer_ports then left it alone, and
# the clock step's repair moved the synchronizer's D onto the port net, which cut its
# scan-shift hold to 4 ps. Every port net with one buffer is held from the clock step.
set keep_port_nets 1
