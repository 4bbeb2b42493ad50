source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/scan.tcl

# DESIGN
read_libraries $macros $engine_lefs $engine_liberty
read_verilog $netlist
link_design $block_name
read_sdc $constraints
set_parasitic_model
set_dont_use $dont_use

# OUTLINE
set engines [instances_of $engine_master]
if {[llength $engines] != 4} {
  error "expected four engines, found [llength $engines]"
}
set engine [[ord::get_db] findMaster $engine_master]
set engine_width [ord::dbu_to_microns [$engine getWidth]]
set engine_height [ord::dbu_to_microns [$engine getHeight]]
set die_width [expr {2 * $engine_width + $channel_width}]
set strip_cells [expr {([scan_cell_area] + [macro_area] - 4 * $engine_width * $engine_height) / $strip_utilization}]
set strip_needed [expr {$strip_cells / $die_width + 2 * $engine_keep_out}]
set strip_height [expr {ceil(max($strip_height, $strip_needed) / $row_height) * $row_height}]
# A grade that must fit another grade's floorplan takes its strip as given.
if {[info exists fixed_strip_height]} {
  set strip_height $fixed_strip_height
}
set die_height [expr {2 * $engine_height + $strip_height}]
set strip_bottom $engine_height
set strip_top [expr {$engine_height + $strip_height}]
puts "outline: engines [format %.2f $engine_width] x [format %.2f $engine_height] um,\
  strip [format %.2f $strip_height] um for [format %.0f $strip_cells] um2, die [format %.2f $die_width] x [format %.2f $die_height] um"
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
make_block_tracks

# ENGINES
set east_x [expr {$engine_width + $channel_width}]
foreach {name row column orientation} $engine_places {
  set x [expr {$column eq "west" ? 0.0 : $east_x}]
  set y [expr {$row eq "south" ? 0.0 : $strip_top}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# SHARED MEMORIES
# The measurement buffer hangs under the outer part of u_engine0 and the noise table
# under the outer part of u_engine1, each 20 um below the engine edge and clear of
# the engine's pin stretch, with pins facing south into the strip.
set buffer [instances_of $buffer_master]
set table [instances_of $table_master]
if {[llength $buffer] != 1 || [llength $table] != 1} {
  error "expected one measurement buffer and one noise table"
}
set edge_column 60.0
set buffer_master_db [[lindex $buffer 0] getMaster]
set table_master_db [[lindex $table 0] getMaster]
set buffer_y [expr {$strip_top - $engine_keep_out - [ord::dbu_to_microns [$buffer_master_db getHeight]]}]
set table_x [expr {$die_width - $edge_column - [ord::dbu_to_microns [$table_master_db getWidth]]}]
set table_y [expr {$strip_top - $engine_keep_out - [ord::dbu_to_microns [$table_master_db getHeight]]}]
place_macro -macro_name [[lindex $buffer 0] getName] -location [list $edge_column [snap $buffer_y 0.005]] \
  -orientation R0 -exact
place_macro -macro_name [[lindex $table 0] getName] -location [list [snap $table_x 0.005] [snap $table_y 0.005]] \
  -orientation R0 -exact
foreach memory [concat $buffer $table] {
  $memory setPlacementStatus FIRM
}

# The engine keep-out also empties the channels between the engines.
cut_rows -halo_width_x $engine_keep_out -halo_width_y $engine_keep_out

# PINS
set strip_from [expr {$strip_bottom + 10.0}]
set strip_to [expr {$strip_top - 10.0}]
place_pin_row [ports_matching $west_pins] west $strip_to $strip_from $strip_pin_layers
place_pin_row [ports_matching $east_pins] east $strip_to $strip_from $strip_pin_layers

# North mouth: APB and reset pins stacked on Metal2 and Metal4 every second track
# across the channel, and the two clock trunks on TopMetal1 tracks at its middle.
set mouth_from [expr {$engine_width + $site_width / 2}]
set mouth_last [place_pin_stack [ports_matching $north_pins] north $mouth_from [expr {2 * $site_width}] $channel_pin_layers]
if {$mouth_last > $engine_width + $channel_width} {
  error "pin plan: the north mouth overflows"
}
set mouth_middle [expr {$engine_width + $channel_width / 2}]
set clock_pitch 3.28
foreach clock $north_clocks offset {-1 1} {
  place_pin -pin_name $clock -layer $clock_pin_layer \
    -location [list [expr {$mouth_middle + $offset * $clock_pitch}] $die_height] -force_to_die_boundary
}

place_pin_stack [ports_matching $south_pins] south [expr {$mouth_from + $site_width}] [expr {2 * $site_width}] $channel_pin_layers
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin plan leaves [$bterm getName] unplaced"
  }
}

# SCAN SWAP
puts "scan: [swap_scan_flops scan_en] flops swapped"

# APB FOOT
# The APB slave and its bridge are held to a region at the foot of the north
# channel, under the mouth that brings in their pins and clock. It is drawn after
# the scan swap, which replaces the flops.
set block [ord::get_db_block]
set foot [odb::dbRegion_create $block apb_foot]
$foot setRegionType INCLUSIVE
set foot_middle [expr {$engine_width + $channel_width / 2}]
set foot_top [expr {$strip_top - $engine_keep_out}]
odb::dbBox_create $foot [ord::microns_to_dbu [expr {$foot_middle - $apb_foot_width / 2}]] \
  [ord::microns_to_dbu [expr {$foot_top - $apb_foot_height}]] \
  [ord::microns_to_dbu [expr {$foot_middle + $apb_foot_width / 2}]] [ord::microns_to_dbu $foot_top]
set foot_count 0
foreach inst [$block getInsts] {
  foreach pattern $apb_foot_instances {
    if {[string match $pattern [$inst getName]]} {
      $foot addInst $inst
      incr foot_count
      break
    }
  }
}
if {!$foot_count} {
  error "no instance matches the APB foot region"
}
puts "apb foot: $foot_count cells"

# GRID
source [file dirname [info script]]/pdn.tcl
check_supplies {VDD VSS}
check_macros

set_routing_layers -signal [join $signal_layers -]
save_step floorplan
run_hook floorplan
