if {![info exists failure_summary]} {
  set failure_summary "FAIL: no insertion figures"
}

proc fail {message} {
  puts $message
  puts $::failure_summary
  exit 1
}

proc input_file {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "missing input $name"
  }
  return $::env($name)
}

# INPUTS
set corner $::env(INSERTION_CORNER)
set engine_module ktp_engine
set top_netlist [input_file INSERTION_TOP_NETLIST]
set engine_netlist [input_file INSERTION_ENGINE_NETLIST]
set top_constraints [input_file INSERTION_TOP_SDC]
set top_parasitics [input_file INSERTION_TOP_SPEF]
set engine_parasitics [input_file INSERTION_ENGINE_SPEF]

# LIBRARIES
# Only this session's corner is loaded, because arrivals mix corners when several are.
source [file dirname [info script]]/../../flow/common/procs.tcl
set corners [list $corner]
read_libraries {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# DESIGN
read_verilog $top_netlist
read_verilog $engine_netlist
link_design -hier ktp_top
read_sdc $top_constraints
set_propagated_clock [all_clocks]

# ENGINES
# Hierarchical instances of the engine module, which the link may rename per copy.
set engines {}
foreach instance [[ord::get_db_block] getModInsts] {
  set module [[$instance getMaster] getName]
  if {$module eq $engine_module || [string match ${engine_module}_* $module]} {
    lappend engines [$instance getName]
  }
}
if {[llength $engines] != 4} {
  fail "found [llength $engines] engines, not 4"
}
set engines [lsort $engines]

# PARASITICS
read_spef $top_parasitics
foreach engine $engines {
  read_spef -path $engine $engine_parasitics
}

# Port budgets count from the mean clock arrival at the registers once the tree
# stands, as in the layout flow.
set ::clock_tree_built 1
read_sdc $top_constraints
set_propagated_clock [all_clocks]

# Every net of the clock network must carry extracted parasitics, or its delay
# would read as zero.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set bare 0
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [get_ports -quiet $name]
  }
  foreach pin $pins {
    if {[llength [get_property $pin clocks]]} {
      if {$bare < 5} {
        puts "no parasitics on the clock net driven by [get_full_name $pin]"
      }
      incr bare
    }
  }
}
if {$bare} {
  fail "$bare clock nets have no parasitics"
}
