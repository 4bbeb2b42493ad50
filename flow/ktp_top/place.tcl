source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/../common/spares.tcl
source [file dirname [info script]]/scan.tcl

# DESIGN
read_libraries $macros $engine_lefs $engine_liberty
read_db $build/floorplan.odb
read_sdc $constraints
set_parasitic_model
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -]

# FIRST PLACEMENT
# A quick wire-length placement gives the flops their places for the chain order.
global_placement -density $place_density -random_seed $place_seed -skip_io

# SPARE CELLS
# A grid over the strip on clk, with two groups on pclk in the APB foot in place of
# the grid points that fall there.
set core [[ord::get_db_block] getCoreArea]
set engine_height [ord::dbu_to_microns [[[ord::get_db] findMaster $engine_master] getHeight]]
set strip_bottom [expr {$engine_height + $engine_keep_out}]
set strip_top [expr {[ord::dbu_to_microns [$core yMax]] - $engine_height - $engine_keep_out}]
set foot [lindex [[[ord::get_db_block] findRegion apb_foot] getBoundaries] 0]
set foot_box [lmap value [list [$foot xMin] [$foot yMin] [$foot xMax] [$foot yMax]] { ord::dbu_to_microns $value }]
lassign $foot_box foot_left foot_bottom foot_right foot_top
set points {}
foreach point [spare_points [ord::dbu_to_microns [$core xMin]] $strip_bottom [ord::dbu_to_microns [$core xMax]] $strip_top \
  $spare_pitch $spare_pitch] {
  lassign $point x y
  if {$x < $foot_left || $x > $foot_right || $y < $foot_bottom || $y > $foot_top} {
    lappend points $point
  }
}
set foot_y [expr {($foot_bottom + $foot_top) / 2}]
foreach share {0.25 0.75} {
  lappend points [list [expr {$foot_left + $share * ($foot_right - $foot_left)}] $foot_y]
}
place_spare_grid $points [list clk pclk $foot_box] scan_en

# SCAN CHAINS
set engine_lengths [engine_chain_lengths $engine_scan_chains]
set segments {}
foreach engine [lsort [lmap inst [instances_of $engine_master] { $inst getName }]] {
  for {set chain 0} {$chain < 4} {incr chain} {
    lappend segments [list [llength $segments] $engine $chain]
  }
}
puts "scan: segments behind the engine chains hold [stitch_engine_segments clk $segments $engine_lengths \
  [llength [dict get $scan_chains clk]]] flops"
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
