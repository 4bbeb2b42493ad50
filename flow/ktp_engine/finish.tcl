source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/arrivals.tcl

# DESIGN
read_libraries $macros
read_db $build/route.odb
set ::clock_tree_built 1
read_sdc $constraints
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

# LAYOUT
# The kit's bank layouts name bit-cell frames that its library leaves empty.
write_gds -tech $kit_platform/sg13g2.lyt -allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_.*} \
  -cells [concat $kit_ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    [lmap master $macros { string cat $kit_ref/sg13g2_sram/gds/$master.gds }]] \
  $build/final.gds

# PARASITICS
# The kit flow's rules give nominal wires. The slow corner takes 12% more
# capacitance and the fast one 12% less, the spread that sign-off extracts with.
extract_parasitics -for_timing
write_spef $build/final_typ.spef
set source [open $build/final_typ.spef]
set nominal [read $source]
close $source
foreach {corner scale} {slow 1.12 fast 0.88} {
  set spef [open $build/final_$corner.spef w]
  puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
  close $spef
}
foreach corner $corners {
  read_spef -corner $corner $build/final_$corner.spef
}
report_step final
report_clock_arrivals final
run_hook finish
