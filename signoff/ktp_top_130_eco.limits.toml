# Hefeia-KTP top level, 130 MHz grade, after a functional ECO: the specification's limits, the same as the grade's top
kind = "block"
kit = "ihp-sg13g2"
cells = 22000                  # ceiling: twice the estimate of 11,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5              # the top level's share of the 3% static drop; each engine takes the rest

[routing]
top_layer = "TopMetal1"        # the top routes signals up to TopMetal1
top_supply_layer = "TopMetal2" # TopMetal2 is kept for power

# Core clock 130 MHz and APB clock 50 MHz, asynchronous, in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.692

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0

# Scan shift at 20 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]  # hold, setup

# Associator on the west edge: its compare tree is the same logic as at 115 MHz, so its 5.6 ns stands
[[timing.port]]
name = ["asc_*"]
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

# Object-list buffer on the east edge: its 3.3 ns stands, as the associator's
[[timing.port]]
name = ["obj_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# APB on the north edge, on pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Tester budget in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads of the neighbouring blocks
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput: a 128-track frame within 8,000 cycles on every engine
[[goal]]
figure = "bench_frame_cycles"
max = 8000

# Divide or square-root round trip without contention
[[goal]]
figure = "bench_div_round_trip_cycles"
max = 20

# The grade keeps the outline of the 115 MHz design, so the two are interchangeable
[[goal]]
figure = "die_area_um2"
max = 7420000
