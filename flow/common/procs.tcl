source [file dirname [info script]]/settings.tcl
set flow_common [file dirname [info script]]

# VIEWS OF KIT MACROS
proc macro_lef {master} {
  return $::kit_ref/sg13g2_sram/lef/$master.lef
}

proc macro_liberty {master corner} {
  return $::kit_ref/sg13g2_sram/lib/${master}_$::sram_corner($corner).lib
}

# LIBRARIES
# Kit macros are named by master, hardened blocks by their own views.
proc read_libraries {macros {block_lefs {}} {block_liberty {}}} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach master $macros {
    read_lef [macro_lef $master]
  }
  foreach lef $block_lefs {
    read_lef $lef
  }
  define_corners {*}$::corners
  foreach corner $::corners {
    read_liberty -corner $corner $::cell_liberty($corner)
    foreach master $macros {
      read_liberty -corner $corner [macro_liberty $master $corner]
    }
    if {[dict exists $block_liberty $corner]} {
      read_liberty -corner $corner [dict get $block_liberty $corner]
    }
  }
}

# PARASITICS
# Wire values fitted to the sign-off's extraction per corner, then the sign-off's
# rules for extraction. The kit platform's values are not read: they give Metal1 no
# capacitance and every via 2 ohms, a tenth of the kit's.
proc set_parasitic_model {} {
  source $::flow_common/wire_rc.tcl
  set_extraction_rules_file $::kit_platform/IHP_rcx_patterns.rules
}

# INSTANCE QUERIES
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_instance_names $found]
}

proc compare_instance_names {a b} {
  string compare [$a getName] [$b getName]
}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_instance_names $found]
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}

# Area of the standard cells once every flop has its scan twin.
proc scan_cell_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[dict exists $::scan_twin [$master getName]]} {
      set master [$db findMaster [dict get $::scan_twin [$master getName]]]
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [macro_instances] {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

proc snap {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

# CHECKS
# A supply that reaches no grid or a macro outside the rules stops the run here,
# not at sign-off.
proc check_supplies {nets} {
  foreach net $nets {
    check_power_grid -net $net
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set placed {}
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro [$inst getName] leaves the die"
    }
    foreach other $placed {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend placed $inst
  }
}

# Unconstrained endpoints stop the run.
proc check_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
    error "timing setup is incomplete"
  }
}

# REPORTS
proc report_step {name} {
  set reports $::build/reports
  file mkdir $reports
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -corner slow -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/$name.setup.rpt
  report_checks -path_delay max -group_path_count 30 -sort_by_slack -corner slow -format end \
    -digits 3 > $reports/$name.setup_ends.rpt
  report_checks -path_delay min -group_path_count 10 -corner fast -digits 3 > $reports/$name.hold.rpt
  set summary [open $reports/$name.summary w]
  puts $summary "design_area [sta::format_area [rsz::design_area] 0]"
  puts $summary "utilization [format %.3f [rsz::utilization]]"
  puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
  puts $summary "slow_wns [format %.3f [worst_slack -max -corner slow]]"
  puts $summary "slow_tns [format %.3f [total_negative_slack -max -corner slow]]"
  puts $summary "fast_hold_wns [format %.3f [worst_slack -min -corner fast]]"
  close $summary
  puts [read [open $reports/$name.summary]]
}

# SAVING
proc save_step {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
  write_verilog $::build/$name.v
  write_sdc -no_timestamp $::build/$name.sdc
}

# PINS
# Ports matching the patterns, in pattern order and in index order within a bus.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend names [$bterm getName]
  }
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach name $names {
      if {[string match $pattern $name] && $name ni $found} {
        lappend group $name
      }
    }
    if {![llength $group]} {
      error "pin plan: no port matches $pattern"
    }
    lappend found {*}[lsort -dictionary $group]
  }
  return $found
}

# Ports spread evenly from one point of an edge to another, on alternating layers
# and on the vertical or horizontal track grid.
proc place_pin_row {ports edge from to layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count [llength $ports]
  if {!$count} {
    return
  }
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  if {abs($step) < 2.0 * $::site_width && $count > 1} {
    error "pin plan: [llength $ports] pins do not fit between $from and $to on the $edge edge"
  }
  set pitch [expr {$edge in {south north} ? $::site_width : 0.42}]
  for {set index 0} {$index < $count} {incr index} {
    set along [snap [expr {$from + $index * $step}] $pitch]
    switch $edge {
      south { set location [list $along [ord::dbu_to_microns [$die yMin]]] }
      north { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
      west { set location [list [ord::dbu_to_microns [$die xMin]] $along] }
      east { set location [list [ord::dbu_to_microns [$die xMax]] $along] }
    }
    place_pin -pin_name [lindex $ports $index] -layer [lindex $layers [expr {$index % [llength $layers]}]] \
      -location $location -force_to_die_boundary
  }
}

# HOOKS
# The make include can name a folder of per-step scripts for the tools in use.
proc run_hook {step} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$step.tcl]} {
    source $::env(FLOW_HOOKS)/$step.tcl
  }
}

# Ports stacked on several layers at each place of an edge, for a narrow mouth
# where one layer alone has too few tracks.
proc place_pin_stack {ports edge from pitch layers} {
  set die [[ord::get_db_block] getDieArea]
  set depth [llength $layers]
  for {set index 0} {$index < [llength $ports]} {incr index} {
    set along [expr {$from + ($index / $depth) * $pitch}]
    switch $edge {
      south { set location [list $along [ord::dbu_to_microns [$die yMin]]] }
      north { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
    }
    place_pin -pin_name [lindex $ports $index] -layer [lindex $layers [expr {$index % $depth}]] \
      -location $location -force_to_die_boundary
  }
  return [expr {$from + (([llength $ports] - 1) / $depth) * $pitch}]
}

# PORT BUFFER NETS
# Marks each net from a port to its one buffer, whether buffer_ports or placement
# repair put it there, so that later repair cannot rebuffer it around that buffer.
proc keep_port_buffer_nets {} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      $net setDoNotTouch 1
      incr kept
    }
  }
  puts "port buffer nets kept: $kept"
}
