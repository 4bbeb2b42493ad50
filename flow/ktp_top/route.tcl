source [file dirname [info script]]/setup.tcl

# DESIGN
read_libraries $macros $engine_lefs $engine_liberty
read_db $build/clock.odb
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
set_parasitic_model
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -]
set block [ord::get_db_block]

# ENGINE BOUNDARY DIODES
# The engine abstract carries no antenna areas, so the checker sees neither the
# gates behind its inputs nor the drivers behind its outputs. Every net across an
# engine edge gets a diode at the first row beside the engine pin when the engine
# takes it, or beside each gate in the strip when the engine drives it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach engine [instances_of $engine_master] {
  set engine_box [$engine getBBox]
  if {[$engine_box yMin] == 0} {
    set row_y [expr {[ord::dbu_to_microns [$engine_box yMax]] + $engine_keep_out + 2.0}]
  } else {
    set row_y [expr {[ord::dbu_to_microns [$engine_box yMin]] - $engine_keep_out - 2.0}]
  }
  foreach iterm [$engine getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set places {}
    if {[$iterm isInputSignal]} {
      lappend places [list [ord::dbu_to_microns [[$iterm getBBox] xCenter]] $row_y]
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          set load_box [[$load getInst] getBBox]
          lappend places [list [ord::dbu_to_microns [$load_box xCenter]] [ord::dbu_to_microns [$load_box yCenter]]]
        }
      }
    }
    foreach place $places {
      set diode [odb::dbInst_create $block $diode_master engine_diode_$diodes]
      lassign $place x y
      $diode setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diodes
    }
  }
}
puts "engine diodes: $diodes"
global_connect
detailed_placement
check_placement

# GLOBAL ROUTE
# A third of each layer is held back for the detailed router. Clock nets above the
# leaf trees (the trunks down the north channel, the arms and the delay buffers)
# keep to Metal5 and TopMetal1, so that the trunks take TopMetal1 down the channel
# as planned. Left free, the router ran clk down the channel on Metal5 against its
# direction.
set_routing_layers -signal [join $signal_layers -] -clock Metal5-[lindex $signal_layers end]
set_global_routing_layer_adjustment [join $signal_layers -] 0.3
global_route -congestion_report_file $build/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_step global_route
global_route -start_incremental
repair_design
if {$setup_margin > 0} {
  repair_timing -setup -setup_margin $setup_margin
} else {
  repair_timing -setup
}
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
check_placement
global_connect

# DETAILED ROUTE
run_hook top_route
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] -verbose 1
puts "antennas: [check_antennas -report_file $build/reports/route_antennas.rpt] nets"

# CHECKS
global_connect
check_supplies {VDD VSS}

extract_parasitics -for_timing
report_step route
save_step route
