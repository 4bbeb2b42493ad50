# SCAN SWAP AND STITCH
# The router has no scan commands, so flops are swapped and chained here through
# the database.

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Every flop with a scan twin is replaced in place. Until the chains are stitched,
# each scan input holds the flop's own output, so shift mode keeps the state.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $::scan_twin $master_name]} {
      continue
    }
    set twin [$db findMaster [dict get $::scan_twin $master_name]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect [pin_net $inst Q]
    incr swapped
  }
  return $swapped
}

# The port that clocks a flop, through clock gates and buffers.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc scan_flops {} {
  set twins [dict values $::scan_twin]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $twins} {
      lappend found $inst
    }
  }
  return $found
}

proc instance_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops of one clock are cut into vertical bands of equal count, west to east, one
# band a chain. Each band is walked in rows of 50 um, alternating direction, so a
# shift path stays short. A chain must not end on a synchronizer's first stage,
# whose output would then leave the block unsynchronized.
proc stitch_scan_chains {clock_port chains} {
  set flops {}
  foreach inst [scan_flops] {
    if {[clock_root $inst] eq $clock_port} {
      lassign [instance_center $inst] x y
      lappend flops [list $x $y $inst]
    }
  }
  if {![llength $flops]} {
    error "no scan flop on $clock_port"
  }
  set flops [lsort -integer -index 0 $flops]
  set count [llength $flops]
  set band_rows [ord::microns_to_dbu 50.0]
  set chain_count [llength $chains]
  set lengths {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set first [expr {$index * $count / $chain_count}]
    set last [expr {($index + 1) * $count / $chain_count - 1}]
    set band {}
    foreach entry [lrange $flops $first $last] {
      lassign $entry x y inst
      set row [expr {$y / $band_rows}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend band [list $row $key $inst]
    }
    set band [lsort -integer -index 1 $band]
    set band [lsort -integer -index 0 $band]
    set order [lmap entry $band { lindex $entry 2 }]
    set order [end_off_synchronizers $order]
    connect_chain [lindex $chains $index] $order
    lappend lengths [llength $order]
  }
  return $lengths
}

proc end_off_synchronizers {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "a chain holds only synchronizer first stages"
  }
  set tail [lindex $order $index]
  concat [lreplace $order $index $index] [list $tail]
}

proc connect_chain {chain order} {
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [pin_net $inst Q]
  }
  set out [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set old [$out getNet]
  if {$old ne "NULL"} {
    $out disconnect
    remove_idle_ties $old
  }
  $out connect $previous
}

# The RTL ties each scan output low until the chains exist. The tie cell goes once
# its output drives nothing.
proc remove_idle_ties {net} {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} {
    return
  }
  foreach inst $drivers {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}
