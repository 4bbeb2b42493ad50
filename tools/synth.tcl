# gatesyn script, run by tools.mk as: gatesyn tools/synth.tcl
# Inputs come from the environment that make exports (SYNTH_*).

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# Scan flops and delay cells are barred here. The layout swaps flops for their scan
# twins after the floorplan, and only hold repair places delay cells.
set dont_use {
  sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
read_liberty -dont_use $dont_use {*}$env(SYNTH_LIBS)

# A patch for spare cells is mapped onto the spares' functions and the registers only.
if {[info exists env(SYNTH_CELLS)] && $env(SYNTH_CELLS) ne ""} {
  set_dont_use -quiet sg13g2_*
  unset_dont_use $env(SYNTH_CELLS)
}
read_lef -tech $env(SYNTH_TECH_LEF)
read_lef -library {*}$env(SYNTH_LEFS)

# DESIGN
set rtl_options [list -top $top]
foreach module $env(SYNTH_BLACKBOX) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$env(SYNTH_RTL)

# Registers stay one to one with the RTL, so that sign-off's RTL comparison and the
# scan chains see every flop that the RTL names.
set_keep_registers
set_register_policy keep
set_design_rules -same_polarity -keep_macros
link_design $top

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# BUILD
synthesize -stages $out/stages
report_results > $out/results.rpt
report_checks -path_count 20 > $out/paths.rpt
report_cell_usage > $out/cells.rpt
write_netlist $out/$top.v
