source flow/$::env(RC_BLOCK)/setup.tcl
# A build folder other than the flow's own, such as a release's, is only read.
if {[info exists ::env(RC_BUILD)]} {
  set build $::env(RC_BUILD)
}

# DESIGN
if {[info exists engine_lefs]} {
  read_libraries $macros $engine_lefs $engine_liberty
} else {
  read_libraries $macros
}
read_db $build/route.odb
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
# Release 2.1's model, for comparison: the platform's values, then the rules file.
if {[info exists ::env(RC_PLATFORM)] && $::env(RC_PLATFORM)} {
  source $kit_platform/setRC.tcl
  set_extraction_rules_file $kit_platform/IHP_rcx_patterns.rules
} else {
  set_parasitic_model
}
set_routing_layers -signal [join $signal_layers -]

# GLOBAL ROUTE
# The routed database keeps no guides, so the nets of the final netlist are routed
# again as the route step does before its repair.
set_global_routing_layer_adjustment [join $signal_layers -] 0.3
global_route -allow_congestion

# ESTIMATE
set out $::env(RC_OUT)
file mkdir $out
estimate_parasitics -global_routing -spef_file $out/estimate.spef
report_checks -path_delay max -corner slow -digits 3 -format end -group_path_count 5 > $out/estimate_setup.rpt
puts "estimate slow_wns [format %.3f [worst_slack -max -corner slow]]"

# LAYER PROBES
# One estimate for each routing layer, with 1 fF and 1 ohm per um on that layer, 1 ohm
# on the via above it and next to nothing elsewhere, gives each net's global-route
# wire on the layer as its capacitance, and its vias as the rest of its resistance.
# A value of exactly 0 is not used: the estimate then falls back to set_wire_rc.
if {[info exists ::env(RC_PROBE)] && $::env(RC_PROBE)} {
  set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
  set vias {Via1 Via2 Via3 Via4 TopVia1 TopVia2}
  foreach probe $layers via_above $vias {
    foreach corner $corners {
      set_wire_rc -corner $corner -resistance 1e-12 -capacitance 1e-12
      foreach layer $layers cut $vias {
        set value [expr {$layer eq $probe ? 1e-3 : 1e-12}]
        set_layer_rc -corner $corner -layer $layer -resistance $value -capacitance $value
        set_layer_rc -corner $corner -via $cut -resistance $value
      }
    }
    estimate_parasitics -global_routing -spef_file $out/probe_$probe.spef
  }
}
