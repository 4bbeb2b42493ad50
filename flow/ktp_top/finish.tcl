source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/arrivals.tcl

# DESIGN
read_libraries $macros $engine_lefs $engine_liberty
read_db $build/route.odb
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
set_parasitic_model

# FILL
# Plain fill only: the kit's decap cells break the Metal1 spacing rule next to
# routed wires.
filler_placement $fill_cells
global_connect
check_placement
check_supplies {VDD VSS}

# DATABASE
# Saved before extraction, which drops the router's patches.
save_step final

# PARASITICS
# The kit flow's rules give nominal wires. The slow corner takes 12% more
# capacitance and the fast one 12% less, as for the engine.
extract_parasitics -for_timing
write_spef $build/final_typ.spef
set source [open $build/final_typ.spef]
set nominal [read $source]
close $source
foreach {corner scale} {slow 1.12 fast 0.88} {
  set spef [open $build/final_$corner.spef w]
  puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
  close $spef
  read_spef -corner $corner $build/final_$corner.spef
}

report_step final
report_clock_arrivals final
run_hook top_finish
