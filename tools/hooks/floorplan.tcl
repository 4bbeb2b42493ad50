# The run ends on the grid's connectivity. Timing waits for placement.
check_run power_grid
