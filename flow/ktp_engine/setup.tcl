source [file dirname [info script]]/../common/procs.tcl

# BLOCK
# A speed grade (FLOW_GRADE, empty for 115 MHz) has its own level name, build folder
# and functional constraints, and a settings file that follows this one.
set grade [expr {[info exists ::env(FLOW_GRADE)] ? $::env(FLOW_GRADE) : ""}]
set level ktp_engine[expr {$grade eq "" ? "" : "_$grade"}]
set block_name ktp_engine
set build build/$level
set netlist $build/synth/ktp_engine.v
set constraints constraints/${level}_func.sdc
set bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
set macros [list $bank_master]

# OUTLINE
# The width is chosen so that four engines, the top's strip and the two channels
# make a die of 3:2, and never drops below what both banks side by side and the pin
# stretch need. The height follows from the cell area with scan flops at the target
# utilization of standard cells and macros over the core.
set min_die_width 1520.16
set die_aspect 1.5
set top_strip 461.0 ;# the top's strip as last placed
set top_channel 39.84
set core_margin_x 10.08
set core_margin_y 11.34
set target_utilization 0.52

# Sized from release 2.0's engine cells with scan (418,290 um2), which gives its
# outline of 1,644.96 x 876.96 um and its pin places at both grades.
set outline_cell_area 418290.0

# ROUTING
set signal_layers {Metal1 Metal5}
set pin_layers {Metal2 Metal4}
set supply_pin_layer TopMetal1

# PINS
# Every pin lies on the south edge within 620 um of the east end. The divider
# channel takes the east end, nearest the die centre, and the clock sits 380 um
# from it with the fetch and frame channels west of it.
set pin_stretch 620.0
set pin_edge_clearance 10.0
set clock_pin_from_east 380.0
set pins_east_of_clock {
  dreq_* drsp_* preq_* prsp_* sts_* rpt_* inov_* scan_*
}
set pins_west_of_clock {
  rst_n test_mode frm_* mreq_* mrsp_*
}

# SCAN
set scan_chains {clk {0 1 2 3}}

# PORT BUFFERS
# Whether repair may rebuffer the net between a port and its buffer.
set keep_port_nets 0

# BANK CLOCK
# The buffer ahead of each bank clock pin that holds the pin within 0.1 ns of the flop
# mean; empty for none. Behind the clock gates the flops sit deep enough that the
# bank pins need no buffer at either grade.
set bank_clock_buffer ""

set spare_pitch 220.0 ;# spare groups at most this far apart

# GRADE SETTINGS
if {$grade ne ""} {
  source [file dirname [info script]]/grade_$grade.tcl
}
