# Planted fault for make check-paths: one clock gate of the noise table loses its
# enable check (a false path to its enable pin), so it is neither checked nor held
# constant, and the check must fail on the count.
source constraints/ktp_top_func.sdc
set_false_path -to [get_pins u_noise.u_table.u_read_data_gate.u_cell/GATE]
