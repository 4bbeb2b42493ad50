# OUTLINE
# Release 2.0's engine outline, so that both grades fit one top floorplan.
set fixed_outline {1644.96 876.96}

# BANK CLOCK
# The bank read path leaves too little at 7.692 ns with the banks clocked at the flop
# mean. Without the buffer ahead of their clock pins the banks keep the tree's own
# advance, about 0.17 ns before the flop mean at the slow corner.
set bank_clock_buffer ""
