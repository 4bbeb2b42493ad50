source flow/ktp_top/setup.tcl

set stage $::env(ESTIMATE_STAGE)
set out $::env(ESTIMATE_OUT)
# Another build's folder, such as a release's, is only read.
if {[info exists ::env(ESTIMATE_BUILD)]} {
  set build $::env(ESTIMATE_BUILD)
}

# One corner a session, because the estimate writes the same wires for every scene.
set corners [list $::env(ESTIMATE_CORNER)]

# DESIGN
read_libraries $macros $engine_lefs $engine_liberty
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
set_parasitic_model

# ESTIMATE
# The routed database keeps no guides, so the routed stage is routed again as the
# route step does before its repair.
file mkdir [file dirname $out]
if {$stage eq "clock"} {
  set_routing_layers -signal [join $signal_layers -]
  estimate_parasitics -placement -spef_file $out
} else {
  set_routing_layers -signal [join $signal_layers -] -clock Metal5-[lindex $signal_layers end]
  set_global_routing_layer_adjustment [join $signal_layers -] 0.3
  global_route -allow_congestion
  estimate_parasitics -global_routing -spef_file $out
}
write_verilog [file rootname $out].v
