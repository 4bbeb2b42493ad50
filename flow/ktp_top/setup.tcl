source [file dirname [info script]]/../common/procs.tcl

# BLOCK
# A speed grade (FLOW_GRADE, empty for 115 MHz) has its own level name, build folder
# and functional constraints, reads the engine of its own grade, and has a settings
# file that follows this one.
set grade [expr {[info exists ::env(FLOW_GRADE)] ? $::env(FLOW_GRADE) : ""}]
set level ktp_top[expr {$grade eq "" ? "" : "_$grade"}]
set block_name ktp_top
set build build/$level
# The clock step's trial pass runs the clock, route and finish steps in a folder of
# its own (TOP_BUILD), from the same placement.
if {[info exists ::env(TOP_BUILD)]} {
  set build $::env(TOP_BUILD)
}
set netlist $build/synth/ktp_top.v
set constraints constraints/${level}_func.sdc
set buffer_master RM_IHPSG13_1P_512x64_c2_bm_bist
set table_master RM_IHPSG13_1P_256x32_c2_bm_bist
set macros [list $buffer_master $table_master]

# HARDENED ENGINE
set engine_master ktp_engine
set engine_views build/ktp_engine[expr {$grade eq "" ? "" : "_$grade"}]/views
set engine_lefs [list $engine_views/ktp_engine.lef]
set engine_liberty [dict create slow $engine_views/ktp_engine_slow.lib fast $engine_views/ktp_engine_fast.lib]
set engine_scan_chains [file dirname $engine_views]/scan_chains.txt ;# traced in the engine's routed netlist

# OUTLINE
# Four engines in the corners, a strip across the middle for the top's own logic,
# and plain channels between the engines of each half. The engine outline is on the
# row and site grid, and the strip is a whole number of rows, so the core is the die.
set strip_height 390.0 ;# least height, grown to hold the cells
set strip_utilization 0.60
set channel_width 39.84
set engine_keep_out 20.0

# Release 2.0's strip height, which with its engine outline gives release 2.0's die
# at both grades. The gated logic alone would need less.
set fixed_strip_height 457.38

# Each engine's pin group faces the die centre and its banks face the die edge.
set engine_places {
  u_engine0 north west N
  u_engine1 north east FN
  u_engine2 south west FS
  u_engine3 south east S
}
set engine_pin_stretch 620.0

# APB FOOT
set apb_foot_instances {u_apb.* u_bridge.* u_apb_reset_sync.*}
set apb_foot_width 300.0
set apb_foot_height 120.0

# ROUTING
set signal_layers {Metal1 TopMetal1}
set supply_layer TopMetal2

# PINS
# The associator enters on the west edge and the object list leaves on the east
# edge, both inside the strip. APB, resets and clocks use the north channel mouth,
# the test pins the south one. Clock trunks come down the channel on TopMetal1.
set west_pins {asc_meas_valid asc_meas_ready asc_meas_data* asc_innov_valid asc_innov_ready asc_innov_data*}
set east_pins {obj_valid obj_ready obj_data*}
set north_pins {rst_n presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr apb_irq}
set north_clocks {clk pclk}
set south_pins {scan_en test_mode scan_in* scan_out*}
set strip_pin_layers {Metal3 Metal5}
set channel_pin_layers {Metal2 Metal4}
set clock_pin_layer TopMetal1

# SCAN
set scan_chains {clk {16 17 18} pclk {19}}

set spare_pitch 220.0 ;# spare groups at most this far apart

# PORT BUFFERS
# Whether repair may rebuffer the net between a port and its buffer.
set keep_port_nets 0

# REPAIR
# Setup margin of the repair steps. The finish stage extracts the slow corner with
# 12% more capacitance than these steps see.
set setup_margin 0.0

# GRADE SETTINGS
if {$grade ne ""} {
  source [file dirname [info script]]/grade_$grade.tcl
}
