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
# whose output would then leave the block unsynchronized, and it ends on a flop
# whose value is known after reset, so scan_out is never unknown in functional
# mode. A band without such a flop takes the nearest one of another band.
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
  set orders {}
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
    lappend orders [lmap entry $band { lindex $entry 2 }]
  }

  set lengths {}
  set known [reset_known_flops]
  for {set index 0} {$index < $chain_count} {incr index} {
    set order [lindex $orders $index]
    set tail [known_tail $order $known]
    if {$tail eq ""} {
      set tail [nearest_known [lindex $order end] [concat {*}$orders] $known]
    }
    if {$tail eq ""} {
      puts "scan: warning, chain [lindex $chains $index] on $clock_port has no flop that is known after reset"
      set order [end_off_synchronizers $order]
    } else {
      dict unset known [$tail getName]
      for {set other 0} {$other < $chain_count} {incr other} {
        set position [lsearch -exact [lindex $orders $other] $tail]
        if {$position >= 0} {
          lset orders $other [lreplace [lindex $orders $other] $position $position]
        }
      }
      set order [concat [lindex $orders $index] [list $tail]]
    }
    lset orders $index $order
  }
  for {set index 0} {$index < $chain_count} {incr index} {
    connect_chain [lindex $chains $index] [lindex $orders $index]
    lappend lengths [llength [lindex $orders $index]]
  }
  return $lengths
}

proc known_tail {order known} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {[dict exists $known [[lindex $order $index] getName]]} {
      return [lindex $order $index]
    }
  }
  return ""
}

proc nearest_known {inst candidates known} {
  lassign [instance_center $inst] x y
  set best ""
  foreach candidate $candidates {
    if {![dict exists $known [$candidate getName]]} {
      continue
    }
    lassign [instance_center $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# FLOPS KNOWN AFTER RESET
# Unknown values start at flops without a reset, and at input ports and macro
# outputs other than clocks, resets, test controls and handshakes, and spread
# through every cell. A flop with a reset stays known while its data and clock
# are. The result errs on the safe side, because no gate is taken to block an
# unknown. A level's setup can name more known inputs before this file is read.
if {![info exists scan_known_inputs]} {
  set scan_known_inputs {clk pclk rst_n presetn scan_en test_mode *_valid *_ready}
}

proc reset_known_flops {} {
  set block [ord::get_db_block]
  set unknown [dict create]
  set queue {}
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![known_input [[$iterm getMTerm] getName]]} {
          lappend queue [$iterm getNet]
        }
      }
    } elseif {[$inst findITerm SCD] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
      lappend flops $inst
      set reset [[$inst findITerm RESET_B] getNet]
      if {$reset eq "NULL" || [string match sg13g2_tie* [source_master $reset]]} {
        lappend queue [[$inst findITerm Q] getNet]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    if {![known_input [$bterm getName]]} {
      lappend queue [$bterm getNet]
    }
  }

  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    if {$net eq "NULL" || [dict exists $unknown [$net getId]]} {
      continue
    }
    dict set unknown [$net getId] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[[$iterm getMTerm] getName] in {SCD SCE RESET_B}} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }

  set known [dict create]
  foreach inst $flops {
    if {![dict exists $unknown [[[$inst findITerm Q] getNet] getId]] && ![string match *first_stage* [$inst getName]]} {
      dict set known [$inst getName] 1
    }
  }
  return $known
}

proc known_input {name} {
  foreach pattern $::scan_known_inputs {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The master that sets a net, looking through buffers and inverters.
proc source_master {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [llength [$driver getITerms]] > 4} {
      return [[$driver getMaster] getName]
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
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
