set failure_summary "FAIL: no port timing figures"
set source $::env(PORT_SOURCE)
set output $::env(PORT_OUTPUT)

# DESIGN
# The routed source is the flat design of both levels with extracted parasitics.
# The view source is the top's Liberty view alone, placed in a wrapper with the
# same ports, so that the same constraints apply to it, derates and driving cells
# included, as they would at integration.
if {$source eq "routed"} {
  source [file dirname [info script]]/flat_design.tcl
} elseif {$source eq "view"} {
  proc fail {message} {
    puts $message
    puts $::failure_summary
    exit 1
  }
  set corner $::env(INSERTION_CORNER)
  set view $::env(PORT_VIEW)
  set abstract $::env(PORT_VIEW_LEF)
  set constraints $::env(INSERTION_TOP_SDC)
  foreach file [list $view $abstract $constraints] {
    if {![file isfile $file]} {
      fail "missing input $file"
    }
  }
  source [file dirname [info script]]/../../flow/common/procs.tcl
  set corners [list $corner]
  read_libraries {} [list $abstract] [dict create $corner $view]

  set cells [get_lib_cells -quiet */ktp_top]
  if {[llength $cells] != 1} {
    fail "$view holds no single ktp_top cell"
  }
  set widths {}
  set directions {}
  foreach pin [get_lib_pins -of_objects $cells] {
    set name [get_name $pin]
    set bit -1
    regexp {^(\w+)\[(\d+)\]$} $name -> name bit
    dict set directions $name [get_property $pin direction]
    if {![dict exists $widths $name] || $bit > [dict get $widths $name]} {
      dict set widths $name $bit
    }
  }
  set wrapper [file rootname $output]_wrapper.v
  set netlist [open $wrapper w]
  puts $netlist "module ktp_top_view ([join [dict keys $widths] {, }]);"
  dict for {name high} $widths {
    set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
    puts $netlist "  [dict get $directions $name] $range$name;"
  }
  set connections [lmap name [dict keys $widths] {string cat ".$name" "($name)"}]
  puts $netlist "  ktp_top u_view ([join $connections {, }]);"
  puts $netlist "endmodule"
  close $netlist
  read_verilog $wrapper
  link_design ktp_top_view
  read_sdc $constraints
  set_propagated_clock [all_clocks]
} else {
  fail "unknown source $source"
}

# PORT FIGURES
# Each interface is timed against its own clock from a zero delay at the port,
# without uncertainty, so that the slack gives the figure that the view holds:
# setup and hold of an input, and the late and early clock-to-output of an
# output, all from the edge at the clock port.
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold 0.0 [all_clocks]

proc worst_path {kind label args} {
  set paths [find_timing_paths -path_delay $kind -sort_by_slack {*}$args]
  if {![llength $paths]} {
    fail "no $kind path for the $label"
  }
  lindex $paths 0
}

set data [open $output w]
puts $data "corner $corner"
puts $data "source $source"
foreach {interface pattern clock_name} {associator asc_* clk object_list obj_* clk apb apb_* pclk} {
  set clock [get_clocks $clock_name]
  set period [get_property $clock period]
  set inputs [get_ports -filter "direction == input" $pattern]
  set outputs [get_ports -filter "direction == output" $pattern]
  if {![llength $inputs] || ![llength $outputs]} {
    fail "no inputs or outputs match $pattern"
  }
  unset_input_delay -clock $clock $inputs
  set_input_delay 0.0 -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
  set_output_delay 0.0 -clock $clock $outputs

  set path [worst_path max "$interface inputs" -from $inputs -to $clock]
  set figure [expr {$period - [get_property $path slack]}]
  puts $data "$interface input setup [format %.4f $figure] [get_full_name [get_property $path startpoint]]"
  set path [worst_path min "$interface inputs" -from $inputs -to $clock]
  set figure [expr {-[get_property $path slack]}]
  puts $data "$interface input hold [format %.4f $figure] [get_full_name [get_property $path startpoint]]"
  set path [worst_path max "$interface outputs" -from $clock -to $outputs]
  set figure [expr {$period - [get_property $path slack]}]
  puts $data "$interface output late [format %.4f $figure] [get_full_name [get_property $path endpoint]]"
  set path [worst_path min "$interface outputs" -from $clock -to $outputs]
  set figure [get_property $path slack]
  puts $data "$interface output early [format %.4f $figure] [get_full_name [get_property $path endpoint]]"
}
close $data
puts [exec cat $output]
puts "written $output"
