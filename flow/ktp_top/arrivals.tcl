# Arrival of the rising clock edge at one corner: late, as flat timing reads it, or
# midway between early and late.
proc pin_arrival {pin corner {kind mid}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no clock arrival at $pin"
  }
  expr {$kind eq "late" ? $late : ($early + $late) / 2}
}

# Mean arrival and count of the top's own clk flops of each half of the strip.
proc side_means {corner {kind mid}} {
  set sums {west 0.0 east 0.0}
  set counts {west 0 east 0}
  set middle [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]] / 2}]
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    set x [ord::dbu_to_microns [[$inst getBBox] xCenter]]
    set side [expr {$x < $middle ? "west" : "east"}]
    dict set sums $side [expr {[dict get $sums $side] + [pin_arrival [get_full_name $pin] $corner $kind]}]
    dict incr counts $side
  }
  dict for {side count} $counts {
    dict set means $side [list [expr {[dict get $sums $side] / $count}] $count]
  }
  return $means
}

# The engine's own latency at the given clock slew: the mean late arrival at its
# flops from its clock pin, as flat timing reads it. The timing view gives only the
# earliest and latest flop, so the table comes from the engine's netlist and
# extraction (engine_latency.tcl).
# The view also lumps the engine's clock net at its pin (0.11 pF), which hides the
# net's resistance from the top's driver. With the engine's extraction behind the
# pin, the driver is 0.010 ns faster at the slow corner and no slower at the fast
# one, so that much is taken off.
set engine_pin_shielding {slow 0.010 fast 0.0}

proc engine_clock_latency {corner slew} {
  if {![info exists ::engine_latency] || ![dict exists $::engine_latency $corner]} {
    uplevel #0 [list source $::build/engine_latency_$corner.tcl]
  }
  set table [dict get $::engine_latency $corner]
  expr {[table_value [dict get $table slews] [dict get $table late] $slew] - [dict get $::engine_pin_shielding $corner]}
}

# Linear in a one-dimensional table, flat beyond its ends.
proc table_value {index values at} {
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index] - 1 && $at > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  set at [expr {min(max($at, $x0), $x1)}]
  expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}
}

# Slew of the rising clock at an engine pin at one corner.
proc engine_pin_slew {pin corner} {
  get_property [get_pins $pin] [expr {$corner eq "slow" ? "slew_max_rise" : "slew_min_rise"}]
}

# Spread of the top's flops, engine pins with the engine's latency added, and SRAM
# clock pins against the mean, at each corner, all from late arrivals.
proc report_clock_arrivals {name} {
  set arrivals [open $::build/reports/$name.arrivals w]
  foreach corner $::corners {
    set flops {}
    set memories {}
    foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_memory]} {
        lappend memories [list [get_full_name $pin] [pin_arrival [get_full_name $pin] $corner late]]
      } elseif {![get_property $cell is_macro]} {
        lappend flops [pin_arrival [get_full_name $pin] $corner late]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    puts $arrivals "$corner top flops [llength $flops] mean [format %.3f $mean] spread\
      [format %.3f [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]]"
    foreach engine [instances_of $::engine_master] {
      set latency [engine_clock_latency $corner [engine_pin_slew [$engine getName]/clk $corner]]
      set arrival [pin_arrival [$engine getName]/clk $corner late]
      puts $arrivals "$corner [$engine getName]/clk [format %.3f $arrival] with latency\
        [format %.3f [expr {$arrival + $latency}]] offset [format %+.3f [expr {$arrival + $latency - $mean}]]"
    }
    foreach memory $memories {
      lassign $memory pin arrival
      puts $arrivals "$corner $pin [format %.3f $arrival] offset [format %+.3f [expr {$arrival - $mean}]]"
    }
  }
  close $arrivals
  set arrivals [open $::build/reports/$name.arrivals]
  puts [read $arrivals]
  close $arrivals
}
