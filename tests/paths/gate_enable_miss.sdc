# Planted fault for make check-paths: the enables of engine 0's clock gates are due
# 0.5 ns after the clock, which every one of them misses.
source constraints/ktp_top_func.sdc
set_max_delay 0.5 -to [get_pins u_engine0/u_registers.g_thread*.g_register*.u_gate.u_cell/GATE]
