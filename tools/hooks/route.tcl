# Sourced ahead of detailed routing. The router names the technology LEF's density,
# current and enclosure preferences, which no routing step holds: DRC and the
# drop analysis judge them.
check_run -allow {DRT-9890} {placement power_grid routed route_violations antennas clocked timed setup hold}
