# FUNCTIONAL ECO ON A ROUTED DATABASE
# The patch file calls eco_add_cell, eco_add_net, eco_connect and eco_move_load.
# A net is named by kind: "net NAME", "pin INSTANCE PIN" for the net on a start
# cell's output, or "port NAME".
set eco_new_cells {}
set eco_touched_nets {}
set eco_released_nets {}
set eco_removed_cells {}
set eco_clocks [dict create]
set eco_ties [dict create]
set eco_used_spares {}
set eco_bare_ties {}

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

# A new register's clock and a constant are kept aside for the spare mapping, which
# takes the spare flop's own clock and the spare group's own ties.
proc eco_connect {inst_name pin kind args} {
  if {$kind eq "clock"} {
    dict set ::eco_clocks $inst_name [lindex $args 0]
    return
  }
  if {$kind eq "tie"} {
    dict set ::eco_ties $inst_name $pin [lindex $args 0]
    return
  }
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
  if {[dict size $::eco_clocks] || [dict size $::eco_ties]} {
    error "eco: the patch has new registers or constants, which only spare cells can give"
  }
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

# SPARE MAPPING
# Each new cell of a patch stands for a free spare cell of the same function, the
# nearest to the pins that it connects. The spare's ties are cut and the new cell's
# connections move over to it, so the layout keeps every cell where it was.
proc eco_family {master_name} {
  set family [regsub {_[0-9]+$} $master_name {}]
  if {[dict exists $::eco_spare_families $family]} {
    set family [dict get $::eco_spare_families $family]
  }
  return $family
}

proc eco_spare_group {inst} {
  if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} {
    error "eco: [$inst getName] is not a spare cell"
  }
  return $group
}

proc eco_tie_value {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {$master_name eq [lindex $::tie_low 0]} {
        return 0
      }
      if {$master_name eq [lindex $::tie_high 0]} {
        return 1
      }
    }
  }
  return ""
}

proc eco_unloaded {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" || [eco_loads $net] == 0}]
}

# Spares with every input on a tie and, for a gate, an open output.
proc eco_free_spares {} {
  set free [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    if {$master_name in [list [lindex $::tie_low 0] [lindex $::tie_high 0]]} {
      continue
    }
    set usable 1
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      if {$master_name eq $::spare_flop} {
        if {$pin eq "D" && [eco_tie_value [$iterm getNet]] eq ""} {
          set usable 0
        }
      } elseif {[$iterm isInputSignal] && [eco_tie_value [$iterm getNet]] eq ""} {
        set usable 0
      } elseif {[$iterm isOutputSignal] && ![eco_unloaded $iterm]} {
        set usable 0
      }
    }
    if {$usable} {
      dict lappend free [eco_family $master_name] $inst
    }
  }
  return $free
}

proc eco_distance {inst x y} {
  lassign [instance_center $inst] cx cy
  expr {abs($cx - $x) + abs($cy - $y)}
}

# A spare flop serves a new register only on the register's own clock; other spares
# have no clock.
proc eco_spare_fits {inst clock} {
  return [expr {$clock eq "" || [clock_root $inst] eq $clock}]
}

proc eco_spares_in_reach {family x y {clock ""}} {
  set count 0
  if {[dict exists $::eco_free $family]} {
    foreach inst [dict get $::eco_free $family] {
      if {[eco_distance $inst $x $y] <= [ord::microns_to_dbu $::eco_spare_reach] && [eco_spare_fits $inst $clock]} {
        incr count
      }
    }
  }
  return $count
}

# The nearest free spare of a family within reach of a point, taken from the pool,
# on the given clock for a flop.
proc eco_take_nearest {family x y what {clock ""}} {
  set best ""
  if {[dict exists $::eco_free $family]} {
    foreach inst [dict get $::eco_free $family] {
      set distance [eco_distance $inst $x $y]
      if {$distance <= [ord::microns_to_dbu $::eco_spare_reach] && [eco_spare_fits $inst $clock]
          && ($best eq "" || $distance < $best_distance)} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $family[expr {$clock eq "" ? "" : " on $clock"}] within $::eco_spare_reach um of $what at\
      ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um, so the patch cannot be made in metal"
  }
  dict set ::eco_free $family [lsearch -all -inline -not -exact [dict get $::eco_free $family] $best]
  return $best
}

proc eco_group_tie {group value} {
  set master_name [expr {$value ? [lindex $::tie_high 0] : [lindex $::tie_low 0]}]
  set pin [expr {$value ? [lindex $::tie_high 1] : [lindex $::tie_low 1]}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${group}_* [$inst getName]] && [[$inst getMaster] getName] eq $master_name} {
      return [[$inst findITerm $pin] getNet]
    }
  }
  error "eco: group $group has no tie cell for $value"
}

proc eco_connect_spare_pin {spare pin net} {
  set iterm [$spare findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: spare [$spare getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco_touched_nets [$old getName]
    $iterm disconnect
    # A tie left without loads keeps its net, which then needs neither wire nor
    # guide. Removing the net would leave the tie cell with no connection, which
    # the netlist comparison takes for a removed cell.
    if {[eco_tie_value $old] ne "" && ![eco_loads $old]} {
      lappend ::eco_bare_ties [$old getName]
    }
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    lappend ::eco_touched_nets [$net getName]
  }
}

# A pin moves to another net, also on a spare that is already dont_touch.
proc eco_move_iterm {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

# A new cell's connections move to its spare. A spare flop keeps its clock and its
# place in the scan chain: the loads of the new register's output join the chain
# net on the spare's Q.
proc eco_take_spare {temp spare} {
  set temp_name [$temp getName]
  set group [eco_spare_group $spare]
  set flop [expr {[[$spare getMaster] getName] eq $::spare_flop}]
  $spare setDoNotTouch 0
  foreach mterm [[$temp getMaster] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$mterm getName]
    set net [[$temp findITerm $pin] getNet]
    if {$flop && $pin eq "CLK"} {
      set port [dict get $::eco_clocks $temp_name]
      if {[clock_root $spare] ne $port} {
        error "eco: $temp_name is clocked by $port, and spare [$spare getName] by [clock_root $spare]"
      }
      continue
    }
    if {$flop && $pin eq "Q"} {
      set chain [[$spare findITerm Q] getNet]
      if {$net ne "NULL"} {
        foreach load [$net getITerms] {
          if {[$load getInst] ne $temp} {
            eco_move_iterm $load $chain
          }
        }
        foreach bterm [$net getBTerms] {
          $bterm disconnect
          $bterm connect $chain
        }
        odb::dbNet_destroy $net
      }
      lappend ::eco_touched_nets [$chain getName]
      continue
    }
    if {[dict exists $::eco_ties $temp_name $pin]} {
      set net [eco_group_tie $group [dict get $::eco_ties $temp_name $pin]]
    }
    if {$net eq "NULL" && [$mterm getIoType] eq "INPUT"} {
      error "eco: $temp_name leaves input $pin open"
    }
    [$temp findITerm $pin] disconnect
    eco_connect_spare_pin $spare $pin $net
  }
  if {!$flop} {
    $spare setDoNotTouch 1
  }
  lappend ::eco_used_spares [list [$spare getName] $temp_name [[$temp getMaster] getName]]
  odb::dbInst_destroy $temp
}

# The clock port of a new register, empty for a gate.
proc eco_temp_clock {temp} {
  set name [$temp getName]
  return [expr {[dict exists $::eco_clocks $name] ? [dict get $::eco_clocks $name] : ""}]
}

# Where each new cell would sit: the centre of the pins that it connects, taken
# again after the other new cells have their estimates.
proc eco_map_spares {} {
  set ::eco_free [eco_free_spares]
  foreach temp $::eco_new_cells {
    $temp setPlacementStatus NONE
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach temp $::eco_new_cells {
      set centre [eco_pin_centre $temp]
      if {[llength $centre]} {
        $temp setLocation {*}$centre
        $temp setPlacementStatus PLACED
      }
    }
  }
  # The cell with the fewest free spares in reach is mapped first, so that a crowded
  # corner of the patch does not lose its spares to cells that have others near.
  set pending {}
  foreach temp $::eco_new_cells {
    if {![$temp isPlaced]} {
      error "eco: [$temp getName] connects to no placed cell"
    }
    lappend pending $temp
  }
  set mapping {}
  while {[llength $pending]} {
    set scarcest ""
    foreach temp $pending {
      lassign [instance_center $temp] x y
      set choices [eco_spares_in_reach [eco_family [[$temp getMaster] getName]] $x $y [eco_temp_clock $temp]]
      if {$scarcest eq "" || $choices < $fewest} {
        set scarcest $temp
        set fewest $choices
      }
    }
    lassign [instance_center $scarcest] x y
    set spare [eco_take_nearest [eco_family [[$scarcest getMaster] getName]] $x $y \
      "[$scarcest getName] ([[$scarcest getMaster] getName])" [eco_temp_clock $scarcest]]
    lappend mapping $scarcest $spare
    set pending [lsearch -all -inline -not -exact $pending $scarcest]
  }
  foreach {temp spare} $mapping {
    eco_take_spare $temp $spare
  }
  set ::eco_new_cells {}
  return [expr {[llength $mapping] / 2}]
}

# REPAIR WITH SPARES
# A buffer or delay spare goes in ahead of some loads of a net, a diode spare onto a
# net. The spare's tie is cut, so no cell is added.

# Repair follows an extraction, and the timer refuses a new pin on a net whose
# extracted parasitics lack it, since it would then estimate that net's wires. The
# net's pins therefore move to a new net first, which the router wires and the next
# extraction covers. The old net is removed with its wires.
proc eco_fresh_net {net} {
  set fresh [odb::dbNet_create [ord::get_db_block] "eco_[$net getName]"]
  foreach iterm [$net getITerms] {
    eco_move_iterm $iterm $fresh
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  lappend ::eco_touched_nets [$fresh getName]
  return $fresh
}

proc eco_spare_insert {family net loads} {
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [instance_center [$load getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set spare [eco_take_nearest $family $x $y "the loads of [$net getName]"]
  set repaired [$net getName]
  set net [eco_fresh_net $net]
  set output [odb::dbNet_create [ord::get_db_block] "eco_[$spare getName]"]
  $spare setDoNotTouch 0
  eco_connect_spare_pin $spare A $net
  eco_connect_spare_pin $spare X $output
  foreach load $loads {
    eco_move_iterm $load $output
  }
  $spare setDoNotTouch 1
  lappend ::eco_used_spares [list [$spare getName] "repair of $repaired" [[$spare getMaster] getName]]
  return $spare
}

proc eco_spare_diode {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [instance_center [[lindex $loads 0] getInst]] x y
  set spare [eco_take_nearest sg13g2_antennanp $x $y "the antenna of [$net getName]"]
  set repaired [$net getName]
  set net [eco_fresh_net $net]
  $spare setDoNotTouch 0
  eco_connect_spare_pin $spare A $net
  $spare setDoNotTouch 1
  lappend ::eco_used_spares [list [$spare getName] "antenna of $repaired" [[$spare getMaster] getName]]
}

# Every cell's master, place and orientation, to show that nothing moved.
proc eco_cell_shapes {} {
  set shapes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set shapes [$inst getName] [eco_cell_shape $inst]
  }
  return $shapes
}

# The incremental global route ends, and the nets left without loads lose the
# guides that it gave them, so the router and the antenna check see no open net:
# the ties whose loads moved to a spare, and the released nets of gates that a
# metal-only change keeps in place although nothing reads them any more.
proc eco_end_global_route {} {
  global_route -end_incremental
  foreach name [lsort -unique [concat $::eco_bare_ties $::eco_released_nets $::eco_touched_nets]] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![eco_loads $net]} {
      $net clearGuides
    }
  }
}
