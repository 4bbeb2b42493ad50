source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/arrivals.tcl

# DESIGN
read_libraries $macros
read_db $build/clock.odb
set ::clock_tree_built 1
read_sdc $constraints
set_parasitic_model
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -]

# GLOBAL ROUTE
# A third of each layer is held back for the detailed router, which then finds
# its way into the cell pins on the 0.48 by 0.42 um grid in far fewer passes.
set_global_routing_layer_adjustment [join $signal_layers -] 0.3
global_route -congestion_report_file $build/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_step global_route
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental

# ANTENNAS
# Diodes go in on the global routes, so that the detailed router sees them as
# ordinary pins.
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
check_placement
global_connect

# DETAILED ROUTE
run_hook route
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] -verbose 1
finish_route
set antennas [check_antennas -report_file $build/reports/route_antennas.rpt]
puts "antennas: $antennas nets"

# CHECKS
check_constraints
global_connect
check_supplies {VDD VSS}

extract_parasitics -for_timing
report_step route
report_clock_arrivals route
save_step route
