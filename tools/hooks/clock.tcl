# Placement, grid, clock tree and timing on estimated wires
check_run {placement power_grid clocked timed setup hold}
