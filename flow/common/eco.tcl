# FUNCTIONAL ECO ON A ROUTED DATABASE
# The patch file calls eco_add_cell, eco_add_net, eco_connect and eco_move_load.
# A net is named by kind: "net NAME", "pin INSTANCE PIN" for the net on a start
# cell's output, or "port NAME".
set eco_new_cells {}
set eco_touched_nets {}
set eco_released_nets {}
set eco_removed_cells {}

proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_find_iterm {inst_name pin} {
  set iterm [[eco_find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  return $iterm
}

proc eco_net {kind args} {
  set block [ord::get_db_block]
  switch $kind {
    net { set net [$block findNet [lindex $args 0]] }
    pin { set net [[eco_find_iterm {*}$args] getNet] }
    port {
      set bterm [$block findBTerm [lindex $args 0]]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    default { error "eco: unknown net kind $kind" }
  }
  if {$net eq "NULL"} {
    error "eco: no net for $kind $args"
  }
  return $net
}

proc eco_add_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  lappend ::eco_new_cells [odb::dbInst_create [ord::get_db_block] $master $name]
}

proc eco_add_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
  lappend ::eco_touched_nets $name
}

proc eco_connect {inst_name pin kind args} {
  set net [eco_net $kind {*}$args]
  [eco_find_iterm $inst_name $pin] connect $net
  lappend ::eco_touched_nets [$net getName]
}

proc eco_move_load {target name pin kind args} {
  set net [eco_net $kind {*}$args]
  if {$target eq "pin"} {
    set term [eco_find_iterm $name $pin]
  } else {
    set term [[ord::get_db_block] findBTerm $name]
  }
  set old [$term getNet]
  $term disconnect
  $term connect $net
  lappend ::eco_touched_nets [$net getName]
  if {$old ne "NULL"} {
    lappend ::eco_released_nets [$old getName]
  }
}

# DEAD LOGIC
# Gates whose outputs drive nothing are removed back from the released nets.
# Registers, macros and dont_touch cells stay, and so do antenna diodes on nets
# that still have loads.
proc eco_removable {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$inst isDoNotTouch] && [$master getType] eq "CORE"
    && ![regexp $::eco_kept_masters [$master getName]]}]
}

proc eco_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne $::eco_diode_master} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

proc eco_sweep {} {
  set block [ord::get_db_block]
  set work $::eco_released_nets
  while {[llength $work]} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [eco_loads $net]} {
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength $drivers] != 1 || ![eco_removable [lindex $drivers 0]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getMaster] eq $::eco_diode_master} {
        lappend ::eco_removed_cells [$inst getName]
        odb::dbInst_destroy $inst
      }
    }
    set driver [lindex $drivers 0]
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] eq "SIGNAL"} {
        lappend work [$input getName]
        lappend ::eco_touched_nets [$input getName]
      }
    }
    lappend ::eco_removed_cells [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# PLACEMENT OF NEW CELLS
# Each new cell starts at the centre of the pins that it connects to, and the
# legalizer then moves only the new cells, every start cell being locked.
proc eco_pin_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        set box [$other_inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc eco_place {cells} {
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $cells {
      set centre [eco_pin_centre $inst]
      if {[llength $centre]} {
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
      }
    }
  }
  foreach inst $cells {
    if {![$inst isPlaced]} {
      error "eco: [$inst getName] connects to no placed cell"
    }
  }
  eco_legalize $cells
}

proc eco_legalize {cells} {
  set movable [dict create]
  foreach inst $cells {
    dict set movable [$inst getName] 1
  }
  set statuses {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      lappend statuses $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $statuses {
    $inst setPlacementStatus PLACED
  }
}

# START CELLS HELD
# Repair may size and buffer only the cells that the ECO added and the nets that
# it touched.
proc eco_hold_start {start_names touched_nets} {
  set ::eco_held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start_names [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::eco_held $inst
    }
  }
  set touched [dict create]
  foreach name $touched_nets {
    dict set touched $name 1
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
      lappend ::eco_held $net
    }
  }
}

proc eco_release_start {} {
  foreach object $::eco_held {
    $object setDoNotTouch 0
  }
  set ::eco_held {}
}

proc eco_new_instances {start_names} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $start_names [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# NETS TO ROUTE AGAIN
# Every net with a new, moved or removed pin loses its wires, so that the router
# connects it anew from its guides.
proc eco_destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# A cell's master, place and orientation, which decide where its pins lie.
proc eco_cell_shape {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc eco_instance_nets {instances} {
  set names {}
  foreach inst $instances {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend names [$net getName]
      }
    }
  }
  return $names
}

# CLOCK WIRES
# The shapes of every clock net's wires, so that the ECO can report which clock
# nets the router moved to make way for the new wires.
proc eco_clock_wires {} {
  set wires [dict create]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    set shapes {}
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
      lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    dict set wires [$net getName] [lsort $shapes]
  }
  return $wires
}

proc eco_changed_clock_wires {before} {
  set after [eco_clock_wires]
  set changed {}
  dict for {name shapes} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $shapes} {
      lappend changed $name
    }
  }
  dict for {name shapes} $after {
    if {![dict exists $before $name]} {
      lappend changed $name
    }
  }
  return [lsort $changed]
}
