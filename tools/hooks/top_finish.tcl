check_run -allow {DRT-9890 STA-9764 ANT-9312} {placement power_grid routed route_violations antennas clocked setup hold}
