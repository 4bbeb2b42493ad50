# Before the clock tree, hold and pulse-width limits are not judged.
check_run {placement power_grid clocked timed}
