# CLOCK
# A unit synthesized alone for its equivalence check, at the core period.
create_clock -name clk -period 8.696 [get_ports clk]
