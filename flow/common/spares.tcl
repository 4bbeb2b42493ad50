# SPARE CELLS
# Groups of spare gates and one spare scan flop, placed on a grid after the first
# global placement and before the scan stitch, so that the chains take the flops
# like any other. Every gate input goes to a tie cell of its own group and every
# gate output is left open, so a later fix changes metal only.

# Row segments of the core with the sites still free for spares.
proc spare_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] $row]
  }
  return [lsort -integer -index 0 $rows]
}

# The x at which a width fits on a row near x, clear of what spares already took,
# or "" where the row segment is too short.
proc spare_row_fit {row x width} {
  lassign $row y left right
  set site [ord::microns_to_dbu $::site_width]
  set x [expr {$left + (($x - $left) / $site) * $site}]
  if {$right - $left < $width} {
    return ""
  }
  set x [expr {max($left, min($x, $right - $width))}]
  foreach taken [dict get $::spare_taken $y] {
    lassign $taken taken_left taken_right
    if {$x < $taken_right && $x + $width > $taken_left} {
      return ""
    }
  }
  return $x
}

proc spare_width {masters} {
  set width 0
  foreach master_name $masters {
    incr width [[[ord::get_db] findMaster $master_name] getWidth]
  }
  return $width
}

# Two adjacent rows that hold a group's two lines of cells, as near to a point as
# the free sites allow.
proc spare_site {x y widths} {
  set rows [spare_rows]
  set step [ord::microns_to_dbu [expr {4 * $::row_height}]]
  set best ""
  set height [ord::microns_to_dbu $::row_height]
  foreach lower $rows {
    set lower_y [lindex $lower 0]
    set dy [expr {abs($lower_y - $y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} {
      continue
    }
    set above [expr {$lower_y + $height}]
    if {![dict exists $::spare_rows_by_y $above]} {
      continue
    }
    foreach upper [dict get $::spare_rows_by_y $above] {
      foreach shift {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 12 -12 16 -16} {
        set px [expr {$x + $shift * $step}]
        set lower_x [spare_row_fit $lower [expr {$px - [lindex $widths 0] / 2}] [lindex $widths 0]]
        set upper_x [spare_row_fit $upper [expr {$px - [lindex $widths 1] / 2}] [lindex $widths 1]]
        if {$lower_x eq "" || $upper_x eq ""} {
          continue
        }
        set dx [expr {max(abs($lower_x + [lindex $widths 0] / 2 - $x), abs($upper_x + [lindex $widths 1] / 2 - $x))}]
        if {$best eq "" || $dy + $dx < [lindex $best 0]} {
          set best [list [expr {$dy + $dx}] $lower $lower_x $upper $upper_x]
        }
      }
    }
  }
  return $best
}

proc spare_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  return $net
}

# One group: the flop, ties and gates in two lines, the gates' inputs spread over
# the group's tie cells so that none drives more than the fanout limit allows.
proc place_spare_group {index x y clock_net enable_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set prefix [format "spare_%02d" $index]
  set lines [list [dict get $::spare_lines lower] [dict get $::spare_lines upper]]
  set widths {}
  foreach line $lines {
    lappend widths [spare_width [lmap entry $line { lindex $entry 1 }]]
  }
  set found [spare_site $x $y $widths]
  if {$found eq ""} {
    error "spares: no room for group $index near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
  }
  lassign $found distance lower lower_x upper upper_x
  set insts [dict create]
  foreach line $lines row [list $lower $upper] start [list $lower_x $upper_x] {
    lassign $row row_y row_left row_right orient
    set cursor $start
    foreach entry $line {
      lassign $entry suffix master_name
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$suffix]
      $inst setOrient $orient
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus FIRM
      dict set insts $suffix $inst
      set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
    }
    dict lappend ::spare_taken $row_y [list $start $cursor]
  }

  # Ties
  set ties {}
  dict for {suffix inst} $insts {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq [lindex $::tie_low 0]} {
      set net [spare_net ${prefix}_${suffix}_out]
      [$inst findITerm [lindex $::tie_low 1]] connect $net
      lappend ties [list $net 0]
    } elseif {$master_name eq [lindex $::tie_high 0]} {
      set high [spare_net ${prefix}_${suffix}_out]
      [$inst findITerm [lindex $::tie_high 1]] connect $high
    }
  }
  set tie_index 0
  set tie_loads 0

  # Gates and the flop
  dict for {suffix inst} $insts {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {$master_name in [list [lindex $::tie_low 0] [lindex $::tie_high 0]]} {
      continue
    }
    if {$master_name eq $::spare_flop} {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm RESET_B] connect $high
      [$inst findITerm SCE] connect $enable_net
      set output [spare_net ${prefix}_${suffix}_q]
      [$inst findITerm Q] connect $output
      [$inst findITerm SCD] connect $output
      set data_pins {D}
    } else {
      set data_pins {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          lappend data_pins [$mterm getName]
        }
      }
    }
    foreach pin $data_pins {
      if {$tie_loads == $::spare_tie_loads} {
        incr tie_index
        set tie_loads 0
      }
      if {$tie_index >= [llength $ties]} {
        error "spares: group $index has too few tie cells for its inputs"
      }
      [$inst findITerm $pin] connect [lindex $ties $tie_index 0]
      incr tie_loads
    }
  }
  foreach inst [dict values $insts] {
    if {[[$inst getMaster] getName] ne $::spare_flop} {
      $inst setDoNotTouch 1
    }
  }
  return [dict size $insts]
}

# Groups on a grid of points over the core, each clocked by the clock whose area
# holds the point. A point on a macro takes the nearest free rows beside it.
proc place_spare_grid {points clocks enable_port} {
  set ::spare_taken [dict create]
  set ::spare_clocks [dict create]
  set ::spare_rows_by_y [dict create]
  foreach row [spare_rows] {
    dict set ::spare_taken [lindex $row 0] {}
    dict lappend ::spare_rows_by_y [lindex $row 0] $row
  }
  set enable_net [port_net $enable_port]
  set index 0
  set cells 0
  foreach point $points {
    lassign $point x y
    set clock [lindex $clocks 0]
    foreach {name box} [lrange $clocks 1 end] {
      lassign $box left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        set clock $name
      }
    }
    incr cells [place_spare_group $index [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] [port_net $clock] $enable_net]
    dict incr ::spare_clocks $clock
    incr index
  }
  puts "spares: $index groups, $cells cells, [join [lmap {clock count} $::spare_clocks {list $count on $clock}] {, }]"
  return $index
}

# Grid points at most a pitch apart, the outer ones half a step inside the area.
proc spare_points {left bottom right top pitch_x pitch_y} {
  set points {}
  set columns [expr {max(1, int(ceil(($right - $left) / $pitch_x)))}]
  set rows [expr {max(1, int(ceil(($top - $bottom) / $pitch_y)))}]
  set step_x [expr {($right - $left) / $columns}]
  set step_y [expr {($top - $bottom) / $rows}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {$left + ($column + 0.5) * $step_x}] [expr {$bottom + ($row + 0.5) * $step_y}]]
    }
  }
  return $points
}
