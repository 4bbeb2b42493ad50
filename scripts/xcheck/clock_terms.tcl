set failure_summary "FAIL: no clock terms"
source [file dirname [info script]]/flat_design.tcl

set output $::env(TERMS_OUTPUT)
set clock_name clk

# ARRIVALS
# Late arrival as the insertion check reads it, and the midpoint of early and late as
# the clock step reads it, both from the clock port.
proc arrival {pin kind} {
  set value [get_property [get_pins $pin] arrival_${kind}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no $kind arrival at $pin"
  }
  expr {$value - $::port_arrival}
}

proc both {pin} {
  set late [arrival $pin max]
  list $late [expr {($late + [arrival $pin min]) / 2}]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc figures {values} {
  format "late %.4f mid %.4f" [lindex $values 0] [lindex $values 1]
}

set port_arrival [get_property [get_ports $clock_name] arrival_max_rise]

# TOP FLOPS BY HALF
# Each leaf root's flops are found by walking its tree through buffers and clock
# gates, because the flat netlist carries no placement.
proc tree_sinks {root} {
  set sinks {}
  set nets [list [get_nets -of_objects [get_pins $root]]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
        set clock_out {}
        foreach out $outputs {
          if {[sta::is_clock $out]} {
            lappend clock_out $out
          }
        }
        if {[llength $clock_out] && ![get_property $cell is_memory] && ![get_property $cell is_macro]} {
          foreach out $clock_out {
            lappend next [get_nets -of_objects $out]
          }
        } else {
          lappend sinks $pin
        }
      }
    }
    set nets $next
  }
  return $sinks
}

set data [open $output w]
puts $data "corner $corner"
set all_late {}
set all_mid {}
foreach side {west east} {
  set late {}
  set mid {}
  foreach pin [tree_sinks clk_leaf_buffer_$side/X] {
    set name [get_full_name $pin]
    if {[llength [split $name /]] != 2 || [string match *u_macro/* $name]} {
      continue
    }
    lassign [both $name] pin_late pin_mid
    lappend late $pin_late
    lappend mid $pin_mid
  }
  if {![llength $late]} {
    fail "no top flop behind clk_leaf_buffer_$side"
  }
  lappend all_late {*}$late
  lappend all_mid {*}$mid
  puts $data "$side tap [figures [both clk_tap_buffer_$side/X]]"
  puts $data "$side leaf_root_in [figures [both clk_leaf_buffer_$side/A]]"
  puts $data "$side leaf_root_out [figures [both clk_leaf_buffer_$side/X]]"
  puts $data "$side top_flops [llength $late] [figures [list [mean $late] [mean $mid]]]"
}
set top_late [mean $all_late]
set top_mid [mean $all_mid]
puts $data "top_flops [llength $all_late] [figures [list $top_late $top_mid]]"

# ENGINES
foreach engine $engines {
  set late {}
  set mid {}
  foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {[lindex [split $name /] 0] ne $engine || [string match *_CLK $name]} {
      continue
    }
    lassign [both $name] pin_late pin_mid
    lappend late $pin_late
    lappend mid $pin_mid
  }
  lassign [both $engine/$clock_name] pin_late pin_mid
  set flops_late [mean $late]
  set flops_mid [mean $mid]
  puts $data "$engine pin [figures [list $pin_late $pin_mid]] slew [format %.4f [get_property [get_pins $engine/$clock_name] slew_max_rise]]"
  puts $data "$engine internal [figures [list [expr {$flops_late - $pin_late}] [expr {$flops_mid - $pin_mid}]]]"
  puts $data "$engine flops [llength $late] [figures [list $flops_late $flops_mid]]"
  puts $data "$engine offset [figures [list [expr {$flops_late - $top_late}] [expr {$flops_mid - $top_mid}]]]"
}
close $data
puts [exec cat $output]
