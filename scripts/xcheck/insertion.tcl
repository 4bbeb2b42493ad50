proc fail {message} {
  puts $message
  puts "FAIL: no insertion figures"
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
set clock_name clk
set engine_module ktp_engine
set top_netlist [input_file INSERTION_TOP_NETLIST]
set engine_netlist [input_file INSERTION_ENGINE_NETLIST]
set top_constraints [input_file INSERTION_TOP_SDC]
set top_parasitics [input_file INSERTION_TOP_SPEF]
set engine_parasitics [input_file INSERTION_ENGINE_SPEF]
set output $::env(INSERTION_OUTPUT)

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

# PARASITICS
read_spef $top_parasitics
foreach engine $engines {
  read_spef -path $engine $engine_parasitics
}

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

# SINKS
set sinks [all_registers -clock $clock_name -clock_pins -edge_triggered]
if {![llength $sinks]} {
  fail "no register is clocked by $clock_name"
}
set memories {}
foreach pin $sinks {
  set instance [get_cells -of_objects $pin]
  if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
    lappend memories $pin
  }
}
if {[llength $memories] != 18} {
  fail "found [llength $memories] SRAM clock pins on $clock_name, not 18"
}

# ARRIVALS
# Late arrivals give the insertion delay and the skew, early ones a second skew
# figure. A pin that the clock does not reach has no arrival and fails the run.
proc arrival {pin kind} {
  set value [get_property $pin arrival_${kind}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no $kind arrival at [get_full_name $pin]"
  }
  return $value
}

set port_arrival [arrival [get_ports $clock_name] max]
set data [open $output w]
puts $data "corner $corner"
puts $data "sinks [llength $sinks]"

foreach engine $engines {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $engine/$clock_name]] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads [expr {[arrival $pin max] - $port_arrival}]
    }
  }
  if {![llength $loads]} {
    fail "nothing inside $engine on its $clock_name port"
  }
  puts $data "port $engine/$clock_name [format %.4f [tcl::mathfunc::max {*}$loads]]"
}

foreach pin $memories {
  puts $data "sram [get_full_name $pin] [format %.4f [expr {[arrival $pin max] - $port_arrival}]]"
}

set late {}
set early {}
foreach pin $sinks {
  lappend late [list [expr {[arrival $pin max] - $port_arrival}] [get_full_name $pin]]
  lappend early [list [expr {[arrival $pin min] - $port_arrival}] [get_full_name $pin]]
}
set late [lsort -real -index 0 $late]
set early [lsort -real -index 0 $early]
puts $data "late [join [lindex $late 0]] [join [lindex $late end]]"
puts $data "early [join [lindex $early 0]] [join [lindex $early end]]"
close $data
puts "corner $corner: [llength $sinks] sinks, insertion [format %.3f [lindex $late end 0]] ns,\
  skew [format %.3f [expr {[lindex $late end 0] - [lindex $late 0 0]}]] ns"
puts "written $output"
