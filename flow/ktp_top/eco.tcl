source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/eco.tcl

# The released top is the start, and the ECO writes its own folder.
set start_build $build
set build build/ktp_top_eco
set edits $build/eco/edits.tcl
file mkdir $build/reports

# DESIGN
read_libraries $macros $engine_lefs $engine_liberty
read_db $start_build/final.odb
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
set_parasitic_model
set_extraction_rules_file $kit_platform/IHP_rcx_patterns.rules
set_dont_use $dont_use
set block [ord::get_db_block]
set eco_diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set eco_kept_masters {^sg13g2_(s?df|dl|s?lgcp|sighold)}

# START CELLS
remove_fillers
set start_names [dict create]
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
}

set start_clock_wires [eco_clock_wires]

# ROUTING SETTINGS OF THE ROUTE STAGE
set_routing_layers -signal [join $signal_layers -] -clock Metal5-[lindex $signal_layers end]
set_global_routing_layer_adjustment [join $signal_layers -] 0.3

# PATCH
# The new cones go in, their loads move over, and the gates that fed only the old
# cones go out.
global_route -start_incremental
source $edits
eco_sweep
eco_place $eco_new_cells
set moved_nets [concat $eco_touched_nets [eco_instance_nets $eco_new_cells]]
puts "eco: [llength $eco_new_cells] cells added, [llength $eco_removed_cells] removed, [eco_destroy_wires $moved_nets] nets unrouted"
global_route -end_incremental

# DETAILED ROUTE
proc route_changes {} {
  detailed_route -output_drc $::build/reports/eco_drc.rpt -bottom_routing_layer [lindex $::signal_layers 0] \
    -top_routing_layer [lindex $::signal_layers end] -verbose 1
}
run_hook top_eco
route_changes

# PARASITICS OF BOTH CORNERS
# The same scaling of the nominal extraction as the finish stage.
proc extract_corners {} {
  extract_parasitics -for_timing
  write_spef $::build/eco_typ.spef
  set source [open $::build/eco_typ.spef]
  set nominal [read $source]
  close $source
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef [open $::build/eco_$corner.spef w]
    puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $spef
    read_spef -corner $corner $::build/eco_$corner.spef
  }
}

proc timing_met {} {
  set setup [worst_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  set fanouts [sta::max_fanout_violation_count]
  puts "eco: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, $slews slew, $loads capacitance and $fanouts fanout violations"
  return [expr {$setup >= 0.0 && $hold >= 0.0 && $slews == 0 && $loads == 0 && $fanouts == 0}]
}

extract_corners

# REPAIR OF THE NEW PATHS
# Only the cells that the ECO added may be sized or buffered, and no start cell
# moves. A round routes again only the nets that it changed.
for {set round 1} {$round <= 2 && ![timing_met]} {incr round} {
  global_route -start_incremental
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set shapes [dict create]
  foreach inst [eco_new_instances $start_names] {
    dict set shapes [$inst getName] [eco_cell_shape $inst]
  }
  eco_hold_start $start_names [concat $moved_nets [eco_instance_nets [eco_new_instances $start_names]]]
  repair_design
  repair_timing -setup -skip_buffer_removal -skip_last_gasp -skip_cell_moves
  repair_timing -hold -hold_margin 0.05 -skip_cell_moves
  eco_release_start
  set changed [eco_new_instances $before]
  eco_legalize [eco_new_instances $start_names]
  # Only the nets of cells that this round added, resized or moved lose their wires.
  set touched $changed
  foreach inst [eco_new_instances $start_names] {
    set name [$inst getName]
    if {[dict exists $shapes $name] && [dict get $shapes $name] ne [eco_cell_shape $inst]} {
      lappend touched $inst
    }
  }
  puts "eco: repair round $round, [llength $changed] cells added, [expr {[llength $touched] - [llength $changed]}] resized or moved, [eco_destroy_wires [eco_instance_nets $touched]] nets unrouted"
  global_route -end_incremental
  route_changes
  extract_corners
}

# ANTENNAS
# Judged on the routed wires only. Before detailed routing the global router's
# estimate flagged 65 start nets that release 1.0 had routed clean, and repairing
# them rerouted those nets for nothing.
set antenna_nets [check_antennas -report_file $build/reports/eco_antennas.rpt]
if {$antenna_nets} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  eco_legalize [eco_new_instances $start_names]
  global_connect
  route_changes
  extract_corners
  set antenna_nets [check_antennas -report_file $build/reports/eco_antennas.rpt]
}
puts "antennas: $antenna_nets nets"

# CHECKS
global_connect
check_placement
check_supplies {VDD VSS}

# REPORTS
set report [open $build/reports/eco.txt w]
puts $report "cells added [llength [eco_new_instances $start_names]]"
foreach inst [eco_new_instances $start_names] {
  puts $report "  + [$inst getName] [[$inst getMaster] getName]"
}
puts $report "cells removed [llength $eco_removed_cells]"
foreach name $eco_removed_cells {
  puts $report "  - $name"
}
# The detailed router may move wires of clock nets to keep their non-default
# spacing from new wires; the flat timing comparison gives what that did to the
# clock arrivals.
set moved_clock_nets [eco_changed_clock_wires $start_clock_wires]
puts $report "clock nets with moved wires [llength $moved_clock_nets]"
foreach name $moved_clock_nets {
  puts $report "  ~ $name"
}
close $report
puts "eco: [llength $moved_clock_nets] of [dict size $start_clock_wires] clock nets have moved wires"

set endpoints {}
foreach line [split [read [open $edits]] \n] {
  if {[lindex $line 0] eq "eco_move_load" && [lindex $line 1] eq "pin"} {
    lappend endpoints [get_pins [list [[eco_find_inst [lindex $line 2]] getName]/[lindex $line 3]]]
  }
}
foreach {corner delay} {slow max fast min slow min fast max} {
  report_checks -path_delay $delay -corner $corner -to $endpoints -group_path_count 3 -digits 3 \
    > $build/reports/eco_paths_${corner}_$delay.rpt
}
report_step eco
save_step route
