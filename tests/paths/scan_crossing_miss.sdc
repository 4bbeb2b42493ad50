# Planted fault for make check-paths: the chains leaving engine 0 are due 0.2 ns
# after the clock edge, which every crossing into the top's segments misses.
source constraints/ktp_top_shift.sdc
set_max_delay 0.2 -through [get_pins u_engine0/scan_out*]
