check_run -allow {DRT-9890} {placement power_grid routed route_violations antennas clocked timed setup hold}
