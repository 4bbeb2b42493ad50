# Midway between early and late arrival of the rising clock edge at one corner.
proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no clock arrival at $pin"
  }
  expr {($early + $late) / 2}
}

# Mean arrival at the top's own clk flops of each half of the strip.
proc side_means {corner} {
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
    dict set sums $side [expr {[dict get $sums $side] + [pin_arrival [get_full_name $pin] $corner]}]
    dict incr counts $side
  }
  dict create west [expr {[dict get $sums west] / [dict get $counts west]}] \
    east [expr {[dict get $sums east] / [dict get $counts east]}]
}

# The engine's own latency from its timing view at the given clock slew, midway
# between its early and late clock tree paths.
proc engine_clock_latency {corner slew} {
  set liberty [open [dict get $::engine_liberty $corner]]
  set text [read $liberty]
  close $liberty
  set paths {}
  foreach kind {min max} {
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*(?:index_1\("([^"]+)"\);\s*)?values\("([^"]+)"} $kind]
    if {![regexp $pattern $text -> template index values]} {
      error "no $kind clock tree path in the $corner engine view"
    }
    if {$index eq "" && $template ne "scalar"} {
      set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"} $template]
      regexp $pattern $text -> index
    }
    lappend paths [table_value [split $index ,] [split $values ,] $slew]
  }
  expr {([lindex $paths 0] + [lindex $paths 1]) / 2}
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
# clock pins against the mean, at each corner.
proc report_clock_arrivals {name} {
  set arrivals [open $::build/reports/$name.arrivals w]
  foreach corner $::corners {
    set flops {}
    set memories {}
    foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_memory]} {
        lappend memories [list [get_full_name $pin] [pin_arrival [get_full_name $pin] $corner]]
      } elseif {![get_property $cell is_macro]} {
        lappend flops [pin_arrival [get_full_name $pin] $corner]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    puts $arrivals "$corner top flops [llength $flops] mean [format %.3f $mean] spread\
      [format %.3f [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]]"
    foreach engine [instances_of $::engine_master] {
      set latency [engine_clock_latency $corner [engine_pin_slew [$engine getName]/clk $corner]]
      set arrival [pin_arrival [$engine getName]/clk $corner]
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
