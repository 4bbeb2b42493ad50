# ENGINE CHAIN SEGMENTS
# Each engine chain is extended by a segment of the top's own flops behind the
# engine's scan_out pin, so that the core chains come out even. The engine's
# scan_in pins stay on their ports as in the RTL. Segment flops are taken nearest
# to their engine pin and walked nearest first from it, and each segment ends on a
# flop known after reset, so that scan_out stays known in functional mode.

# Lengths of the engine's own chains, traced in its routed netlist.
proc engine_chain_lengths {path} {
  set lengths {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) flops (\d+)$} $line -> chain count]} {
      dict set lengths $chain $count
    }
  }
  close $file
  if {[dict size $lengths] != 4} {
    error "scan: $path gives [dict size $lengths] engine chains, not 4"
  }
  return $lengths
}

proc distance_to {inst x y} {
  lassign [instance_center $inst] cx cy
  expr {abs($cx - $x) + abs($cy - $y)}
}

# Chains given as {port_chain engine engine_chain}. Returns the segment lengths and
# leaves the segment flops in ::scan_segment_flops.
proc stitch_engine_segments {clock_port chains engine_lengths top_chain_count} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [scan_flops] {
    if {[clock_root $inst] eq $clock_port} {
      lappend flops $inst
    }
  }

  # SEGMENT SIZES
  set total [llength $flops]
  foreach entry $chains {
    incr total [dict get $engine_lengths [lindex $entry 2]]
  }
  set chain_count [expr {[llength $chains] + $top_chain_count}]
  set target [expr {double($total) / $chain_count}]

  # SEGMENT FLOPS
  set free [dict create]
  foreach inst $flops {
    dict set free [$inst getName] $inst
  }
  set known [reset_known_flops]
  set ::scan_segment_flops [dict create]
  set lengths {}
  foreach entry $chains {
    lassign $entry port_chain engine engine_chain
    set size [expr {max(1, round($target) - [dict get $engine_lengths $engine_chain])}]
    set pin [[$block findInst $engine] findITerm "scan_out\[$engine_chain\]"]
    set pin_x [[$pin getBBox] xCenter]
    set pin_y [[$pin getBBox] yCenter]
    set nearest [lsort -integer -index 0 [lmap inst [dict values $free] {
      list [distance_to $inst $pin_x $pin_y] $inst
    }]]
    set segment [lmap item [lrange $nearest 0 [expr {$size - 1}]] { lindex $item 1 }]
    foreach inst $segment {
      dict unset free [$inst getName]
      dict set ::scan_segment_flops [$inst getName] 1
    }

    # Nearest first from the engine pin.
    set order {}
    set x $pin_x
    set y $pin_y
    while {[llength $segment]} {
      set best 0
      set best_distance [distance_to [lindex $segment 0] $x $y]
      for {set index 1} {$index < [llength $segment]} {incr index} {
        set distance [distance_to [lindex $segment $index] $x $y]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      set inst [lindex $segment $best]
      lappend order $inst
      set segment [lreplace $segment $best $best]
      lassign [instance_center $inst] x y
    }

    # A segment without a flop known after reset swaps its last flop for the nearest
    # free one that is.
    set tail [known_tail $order $known]
    if {$tail eq ""} {
      set tail [nearest_known [lindex $order end] [dict values $free] $known]
      if {$tail eq ""} {
        error "scan: no free flop known after reset for the segment behind $engine scan_out\[$engine_chain\]"
      }
      set last [lindex $order end]
      dict unset ::scan_segment_flops [$last getName]
      dict set free [$last getName] $last
      dict unset free [$tail getName]
      dict set ::scan_segment_flops [$tail getName] 1
      set order [lreplace $order end end $tail]
    }
    set position [lsearch -exact $order $tail]
    set order [concat [lreplace $order $position $position] [list $tail]]
    connect_segment $port_chain [$pin getNet] $order
    lappend lengths [llength $order]
  }
  return $lengths
}

# The segment's first flop takes the engine pin's net, and the port moves from that
# net to the segment's last flop. The engine's net is renamed, because it kept the
# port's name, which the netlist would then give to two nets.
proc connect_segment {chain engine_net order} {
  set out [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  if {[$out getNet] ne $engine_net} {
    error "scan: scan_out\[$chain\] is not on the engine's scan output net"
  }
  $out disconnect
  $engine_net rename "engine_scan_out_$chain"
  set previous $engine_net
  foreach inst $order {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [pin_net $inst Q]
  }
  $out connect $previous
}

# The top's own chains take only the flops that no segment holds.
rename scan_flops all_scan_flops
proc scan_flops {} {
  set found {}
  foreach inst [all_scan_flops] {
    if {![info exists ::scan_segment_flops] || ![dict exists $::scan_segment_flops [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
