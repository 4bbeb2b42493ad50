source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/../common/eco.tcl

# The released top of the grade is the start, and the ECO writes its own folder.
set start_build $build
set build build/${level}_eco
set edits $build/eco/edits.tcl
file mkdir $build/reports

# DESIGN
read_libraries $macros $engine_lefs $engine_liberty
read_db $start_build/final.odb
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
set_parasitic_model
set block [ord::get_db_block]
set eco_diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set eco_kept_masters {^sg13g2_(s?df|dl|s?lgcp|sighold)}

# Metal only: the fill stays, and every cell keeps its master and place.
set start_shapes [eco_cell_shapes]
set start_clock_wires [eco_clock_wires]

# ROUTING SETTINGS OF THE ROUTE STAGE
set_routing_layers -signal [join $signal_layers -] -clock Metal5-[lindex $signal_layers end]
set_global_routing_layer_adjustment [join $signal_layers -] 0.3

# PATCH ONTO SPARES
# A new register stands for the spare flop, whose data input is its only tie. The
# reach is two grid steps, so a group's neighbours can also serve.
set eco_spare_families {sg13g2_dfrbpq sg13g2_sdfrbpq}
set eco_spare_reach [expr {2 * $spare_pitch}]
global_route -start_incremental
source $edits
puts "eco: [eco_map_spares] cells mapped onto spares"
set rerouted [eco_destroy_wires [concat $eco_touched_nets $eco_released_nets]]
puts "eco: $rerouted nets unrouted"
eco_end_global_route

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

# REPAIR WITH SPARES
# Only free spares may be connected: a delay cell ahead of each endpoint that misses
# hold at the fast corner, and a buffer that takes the loads beyond the fanout limit
# on a net that the patch changed.
set max_fanout 8
for {set round 1} {$round <= 2 && ![timing_met]} {incr round} {
  global_route -start_incremental
  set before [llength $eco_used_spares]
  set eco_touched_nets [lsort -unique $eco_touched_nets]
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    lassign [split $pin /] inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    eco_spare_insert sg13g2_dlygate4sd3 [$iterm getNet] [list $iterm]
  }
  foreach name $eco_touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] > $max_fanout} {
      eco_spare_insert sg13g2_buf $net [lrange $loads [expr {$max_fanout - 1}] end]
    }
  }
  if {[llength $eco_used_spares] == $before} {
    puts "eco: repair round $round finds nothing that a spare can mend"
    eco_end_global_route
    break
  }
  puts "eco: repair round $round, [expr {[llength $eco_used_spares] - $before}] spares connected,\
    [eco_destroy_wires $eco_touched_nets] nets unrouted"
  eco_end_global_route
  route_changes
  extract_corners
}

# ANTENNAS
# Judged on the routed wires. A net that breaks the rule gets a spare diode.
set antenna_nets [check_antennas -report_file $build/reports/eco_antennas.rpt]
if {$antenna_nets} {
  global_route -start_incremental
  set report [open $build/reports/eco_antennas.rpt]
  foreach line [split [read $report] \n] {
    if {[regexp {^\s*Net:\s*(\S+)} $line -> name]} {
      eco_spare_diode [$block findNet $name]
    }
  }
  close $report
  eco_destroy_wires $eco_touched_nets
  eco_end_global_route
  route_changes
  extract_corners
  set antenna_nets [check_antennas -report_file $build/reports/eco_antennas.rpt]
}
puts "antennas: $antenna_nets nets"

# CHECKS
global_connect
check_placement
check_supplies {VDD VSS}
set final_shapes [eco_cell_shapes]
if {$final_shapes ne $start_shapes} {
  error "eco: the cells differ from the start, so the change is not metal-only"
}

# REPORTS
set used_file [open $build/reports/spares_used.txt w]
set report [open $build/reports/eco.txt w]
puts $report "cells added 0"
puts $report "cells removed 0"
puts $report "spares used [llength $eco_used_spares]"
foreach entry [lsort -index 0 $eco_used_spares] {
  lassign $entry spare role master_name
  puts $report "  = $spare for $role ($master_name)"
  puts $used_file $spare
}
close $used_file
# The detailed router may move wires of clock nets to keep their non-default
# spacing from new wires; the flat timing comparison gives what that did to the
# clock arrivals.
set moved_clock_nets [eco_changed_clock_wires $start_clock_wires]
puts $report "clock nets with moved wires [llength $moved_clock_nets]"
foreach name $moved_clock_nets {
  puts $report "  ~ $name"
}
close $report
puts "eco: [llength $eco_used_spares] spares used, [llength $moved_clock_nets] of [dict size $start_clock_wires] clock nets have moved wires"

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
