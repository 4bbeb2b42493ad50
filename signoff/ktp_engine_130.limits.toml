# Hefeia-KTP track engine, 130 MHz grade: the specification's limits for the hardened partition
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                  # ceiling: twice the estimate of 17,000 cells at THREADS = 8

[limits]
ir_drop_pct = 1.5              # the engine's share of the 3% static drop; the top level takes the rest

[routing]
top_layer = "Metal5"           # engine signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # engine grid on Metal5 and TopMetal1

# Core clock 130 MHz in functional mode, scan shift at 20 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.692

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]  # hold, setup

# The grade keeps the engine footprint of the 115 MHz design, so the two are interchangeable
[[goal]]
figure = "die_area_um2"
max = 1450000
