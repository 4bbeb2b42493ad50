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
# FLAT TIMING
# Worst setup and hold over both levels, and across each engine's edge to and from
# the divider, the distributor, the noise table and the collector.
proc worst_slack {kind args} {
  set paths [find_timing_paths -path_delay $kind -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return ""
  }
  format %.3f [get_property [lindex $paths 0] slack]
}

set timing [open [file rootname $output]_timing.txt w]

# Mean late arrival at each engine's flops against the mean at the top's own flops.
set engine_sums {}
set top_sum 0.0
set top_count 0
foreach entry $late {
  lassign $entry value name
  set owner [lindex [split $name /] 0]
  if {$owner in $engines} {
    if {[string match *_CLK [lindex [split $name /] end]]} {
      continue
    }
    dict lappend engine_sums $owner $value
  } elseif {[llength [split $name /]] == 2 && ![string match *u_macro/* $name]} {
    set top_sum [expr {$top_sum + $value}]
    incr top_count
  }
}
set top_mean [expr {$top_sum / $top_count}]
puts $timing "$corner top flops mean [format %.3f $top_mean]"
dict for {engine values} $engine_sums {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $timing "$corner $engine flops mean [format %.3f $mean] offset [format %+.3f [expr {$mean - $top_mean}]]"
}
set flat_failures 0
foreach kind {max min} check {setup hold} {
  set slack [worst_slack $kind]
  puts $timing "$corner $check all $slack"
  if {$slack ne "" && $slack < 0} {
    incr flat_failures
  }
}
set units {u_divsqrt u_dist u_noise u_collect}
set unit_registers [dict create]
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  foreach unit $units {
    if {[string match $unit.* $name]} {
      dict lappend unit_registers $unit $register
    }
  }
}
foreach engine $engines {
  set edge [get_pins $engine/*]
  foreach unit $units {
    if {![dict exists $unit_registers $unit]} {
      fail "no register of $unit"
    }
    set registers [dict get $unit_registers $unit]
    foreach kind {max min} check {setup hold} {
      set out [worst_slack $kind -through $edge -to $registers]
      set in [worst_slack $kind -from $registers -through $edge]
      puts $timing "$corner $check $engine->$unit $out $unit->$engine $in"
      foreach slack [list $out $in] {
        if {$slack ne "" && $slack < 0} {
          incr flat_failures
        }
      }
    }
  }
}
close $timing
puts [exec cat [file rootname $output]_timing.txt]
if {$flat_failures} {
  fail "$flat_failures flat timing figures below zero at $corner"
}

puts "corner $corner: [llength $sinks] sinks, insertion [format %.3f [lindex $late end 0]] ns,\
  skew [format %.3f [expr {[lindex $late end 0] - [lindex $late 0 0]}]] ns"
puts "written $output"
