source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/../common/spares.tcl

# DESIGN
read_libraries $macros
read_db $build/floorplan.odb
read_sdc $constraints
set_parasitic_model
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -]

# FIRST PLACEMENT
# A quick wire-length placement gives the flops their places for the chain order.
global_placement -density $place_density -random_seed $place_seed -skip_io

# SPARE CELLS
# Spread over the whole core, west and south-west included, all on clk.
set core [[ord::get_db_block] getCoreArea]
place_spare_grid [spare_points [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
  [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]] $spare_pitch $spare_pitch] {clk} scan_en

# SCAN CHAINS
dict for {clock chains} $scan_chains {
  puts "scan: chains on $clock hold [stitch_scan_chains $clock $chains] flops"
}

# TIMING-DRIVEN PLACEMENT
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

# CHECKS
check_constraints
check_macros
global_connect
check_supplies {VDD VSS}

estimate_parasitics -placement
report_step place
save_step place
run_hook place
