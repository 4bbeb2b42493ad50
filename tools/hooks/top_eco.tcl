# Sourced ahead of detailed routing. The router names the technology LEF's density,
# current and enclosure preferences, which DRC and the drop analysis judge. The
# timer counts the inputs that drive nothing as unconstrained ends, and the antenna
# check names the engine inputs, whose abstract has no gate area: diodes beside
# them stand in for it.
check_run -allow {DRT-9890 STA-9764 ANT-9312} {placement power_grid routed route_violations antennas clocked setup hold}
