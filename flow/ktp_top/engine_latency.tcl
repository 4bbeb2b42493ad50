source [file dirname [info script]]/setup.tcl

# ENGINE LATENCY
# The balance needs the mean late arrival at the engine's flops, as flat timing
# reads it, where the engine's timing view gives only its earliest and latest flop.
# It is read from the engine's own netlist and extraction, one corner a session,
# over the clock slews that an engine pin can see.
set corner $::env(LATENCY_CORNER)
set corners [list $corner]
set engine_build [file dirname $engine_views]
set engine_memory RM_IHPSG13_2P_512x32_c2_bm_bist

read_libraries [list $engine_memory]
read_verilog $engine_build/final.v
link_design $engine_master
read_spef $engine_build/final_$corner.spef

# The engine's constraints without its driving cells, which would hide the slew
# that each step below sets on the clock port.
set source [open constraints/[file tail $engine_build]_func.sdc]
set lines [lsearch -all -inline -not -glob [split [read $source] \n] set_driving_cell*]
close $source
set constraints $build/engine_latency_$corner.sdc
set copy [open $constraints w]
puts $copy [join $lines \n]
close $copy
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

set flops {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  if {![get_property [get_cells -of_objects $pin] is_memory]} {
    lappend flops $pin
  }
}

set slews {0.04 0.08 0.12 0.16 0.2 0.25 0.3 0.4}
set means {}
foreach slew $slews {
  set_input_transition $slew [get_ports clk]
  set sum 0.0
  foreach pin $flops {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  lappend means [format %.5f [expr {$sum / [llength $flops]}]]
}

set table [open $build/engine_latency_$corner.tcl w]
puts $table [list dict set engine_latency $corner [dict create slews $slews late $means flops [llength $flops]]]
close $table
puts "engine latency $corner: [llength $flops] flops, $means"
