source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/scan.tcl

# DESIGN
read_libraries $macros
read_verilog $netlist
link_design $block_name
read_sdc $constraints
set_parasitic_model
set_dont_use $dont_use

# OUTLINE
set cell_area [scan_cell_area]
set bank_area [macro_area]
# A grade that must fit another grade's floorplan is sized from that grade's cells,
# through the same steps, so that the outline and pin places come out to the bit.
if {[info exists outline_cell_area]} {
  set cell_area $outline_cell_area
}
set core_area [expr {($cell_area + $bank_area) / $target_utilization}]
set die_width $min_die_width
while {1} {
  set core_height [expr {ceil($core_area / ($die_width - 2 * $core_margin_x) / $row_height) * $row_height}]
  set die_height [expr {$core_height + 2 * $core_margin_y}]
  set top_width [expr {2 * $die_width + $top_channel}]
  set top_height [expr {2 * $die_height + $top_strip}]
  if {$top_width >= $die_aspect * $top_height} {
    break
  }
  set die_width [expr {$die_width + 10 * $site_width}]
}
puts "outline: cells [format %.0f $cell_area] um2 with scan, banks [format %.0f $bank_area] um2,\
  die [format %.2f $die_width] x [format %.2f $die_height] um, top about [format %.0f $top_width] x [format %.0f $top_height] um"
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
make_block_tracks

# BANKS
# Both banks sit against the north edge of the core, bank 0 west and bank 1 east,
# upright so that their pins face south into the logic.
set banks [instances_of $bank_master]
if {[llength $banks] != 2} {
  error "expected two banks of $bank_master, found [llength $banks]"
}
set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set bank_width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]
set bank_y [snap [expr {$core_top - $bank_height}] 0.005]
place_macro -macro_name [[lindex $banks 0] getName] -location [list $core_left $bank_y] -orientation R0 -exact
place_macro -macro_name [[lindex $banks 1] getName] -location [list [expr {$core_right - $bank_width}] $bank_y] \
  -orientation R0 -exact
foreach bank $banks {
  $bank setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
set clock_pin_x [expr {$die_width - $clock_pin_from_east}]
set east_end [expr {$die_width - $pin_edge_clearance}]
set west_end [expr {$die_width - $pin_stretch + $pin_edge_clearance}]
place_pin -pin_name clk -layer Metal4 -location [list $clock_pin_x 0] -force_to_die_boundary
place_pin_row [ports_matching $pins_east_of_clock] south $east_end [expr {$clock_pin_x + 2.0}] $pin_layers
place_pin_row [ports_matching $pins_west_of_clock] south [expr {$clock_pin_x - 2.0}] $west_end $pin_layers
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin plan leaves [$bterm getName] unplaced"
  }
}

# SCAN SWAP
# Done before the grid is built, and before placement so that the placer sees the
# scan cells' size.
puts "scan: [swap_scan_flops scan_en] flops swapped"

# GRID
source [file dirname [info script]]/pdn.tcl
check_supplies {VDD VSS}
check_macros

set_routing_layers -signal [join $signal_layers -]
save_step floorplan
run_hook floorplan
