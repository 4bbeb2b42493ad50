source [file dirname [info script]]/flat_design.tcl

set mode [expr {[info exists ::env(INSERTION_MODE)] ? $::env(INSERTION_MODE) : "func"}]
if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}
set output $::env(INSERTION_OUTPUT)
set clock_name clk

# The worst slack of the paths found, or an empty string when the timer finds none,
# which each caller counts as a failure.
proc worst_slack {kind args} {
  set paths [find_timing_paths -path_delay $kind -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return ""
  }
  format %.3f [get_property [lindex $paths 0] slack]
}

# ARRIVALS
# A pin that the clock does not reach has no arrival and fails the run.
proc arrival {pin kind} {
  set value [get_property $pin arrival_${kind}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no $kind arrival at [get_full_name $pin]"
  }
  return $value
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# SCAN SHIFT
# Chains 0 to 15 run from the top's scan ports through the engines and on through
# the top's segment behind each engine, so their paths across the engine edge
# belong to neither level's own run. Every one of them must be found, or the run
# fails.
if {$mode eq "shift"} {
  set timing [open $output w]
  set failures {}
  foreach kind {max min} check {setup hold} {
    set slack [worst_slack $kind]
    if {$slack eq ""} {
      fail "no $check path in scan shift"
    }
    puts $timing "$corner shift $check all $slack"
    if {$slack < 0} {
      lappend failures "scan shift $check slack $slack ns at $corner"
    }
  }

  set engine_inputs [get_pins [lmap engine $engines {string cat $engine/scan_in*}]]
  set crossing {max {} min {}}
  for {set chain 0} {$chain < 16} {incr chain} {
    set line "$corner shift chain $chain"
    set engine_output [get_pins "[lindex $engines [expr {$chain / 4}]]/scan_out\[[expr {$chain % 4}]\]"]
    foreach kind {max min} check {setup hold} {
      set figures {}
      foreach {direction options} [list \
          in [list -from [get_ports "scan_in\[$chain\]"] -through $engine_inputs] \
          out [list -through $engine_output]] {
        set paths [find_timing_paths -path_delay $kind -sort_by_slack {*}$options]
        if {![llength $paths]} {
          fail "no $check path of chain $chain $direction across an engine edge"
        }
        set path [lindex $paths 0]
        set slack [format %.3f [get_property $path slack]]
        set pin [get_full_name [get_property $path [expr {$direction eq "in" ? "endpoint" : "startpoint"}]]]
        set engine [lindex [split $pin /] 0]
        lappend figures "$direction $engine $slack"
        dict lappend crossing $kind $slack
        if {$slack < 0} {
          lappend failures "scan shift $check slack $slack ns on chain $chain $direction $engine at $corner"
        }
      }
      append line " $check [join $figures { }]"
    }
    puts $timing $line
  }
  foreach kind {max min} check {setup hold} {
    puts $timing "$corner shift $check crossing [tcl::mathfunc::min {*}[dict get $crossing $kind]]"
  }
  close $timing
  puts [exec cat $output]
  if {[llength $failures]} {
    foreach failure $failures {
      puts "negative $failure"
    }
    fail "[llength $failures] flat timing figures below zero at $corner in scan shift"
  }
  puts "corner $corner: scan shift timing written to $output"
  exit 0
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

# CORE CLOCK
# Late arrivals give the insertion delay and the skew, early ones a second skew
# figure.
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

# Every sink's late and early arrival and the clock net at its pin, so that two
# layouts can be compared pin by pin.
set sink_file [open [file rootname $output]_sinks.txt w]
foreach pin $sinks {
  puts $sink_file [format "%s %.4f %.4f %s" [get_full_name $pin] [expr {[arrival $pin max] - $port_arrival}] \
    [expr {[arrival $pin min] - $port_arrival}] [get_full_name [get_nets -of_objects $pin]]]
}
close $sink_file
puts $data "early [join [lindex $early 0]] [join [lindex $early end]]"

# APB CLOCK
# The APB budget counts from the mean pclk arrival at its flops, taken midway
# between early and late as the constraints take it. Clock gates are no sinks.
set apb_clock pclk
set apb_port_arrival [arrival [get_ports $apb_clock] max]
set apb_sinks {}
foreach pin [all_registers -clock $apb_clock -clock_pins -edge_triggered] {
  set instance [get_cells -of_objects $pin]
  if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
    continue
  }
  set clock_outputs [lmap out [get_pins -of_objects $instance -filter "direction == output"] {sta::is_clock $out}]
  if {1 in $clock_outputs} {
    continue
  }
  lappend apb_sinks $pin
}
if {![llength $apb_sinks]} {
  fail "no flop is clocked by $apb_clock"
}
set apb_late {}
set apb_early {}
set apb_middle {}
foreach pin $apb_sinks {
  set high [expr {[arrival $pin max] - $apb_port_arrival}]
  set low [expr {[arrival $pin min] - $apb_port_arrival}]
  lappend apb_late [list $high [get_full_name $pin]]
  lappend apb_early [list $low [get_full_name $pin]]
  lappend apb_middle [expr {($high + $low) / 2}]
}
set apb_late [lsort -real -index 0 $apb_late]
set apb_early [lsort -real -index 0 $apb_early]
puts $data "pclk sinks [llength $apb_sinks]"
puts $data "pclk mean [format %.4f [mean $apb_middle]]"
puts $data "pclk late [join [lindex $apb_late 0]] [join [lindex $apb_late end]]"
puts $data "pclk early [join [lindex $apb_early 0]] [join [lindex $apb_early end]]"
close $data

# FLAT TIMING
# Worst setup and hold over both levels, and across each engine's edge to and from
# the divider, the distributor, the noise table and the collector.
set timing [open [file rootname $output]_timing.txt w]

# Mean late arrival at each engine's flops against the mean at the top's own flops.
set engine_sums {}
set top_flops {}
foreach entry $late {
  lassign $entry value name
  set owner [lindex [split $name /] 0]
  if {$owner in $engines} {
    if {[string match *_CLK [lindex [split $name /] end]]} {
      continue
    }
    dict lappend engine_sums $owner $value
  } elseif {[llength [split $name /]] == 2 && ![string match *u_macro/* $name]} {
    lappend top_flops $value
  }
}
set top_mean [mean $top_flops]
puts $timing "$corner top flops mean [format %.3f $top_mean]"
set level_mean {}
set offsets {}
foreach engine $engines {
  set engine_mean [mean [dict get $engine_sums $engine]]
  dict set level_mean $engine $engine_mean
  set offset [expr {$engine_mean - $top_mean}]
  lappend offsets [list $offset $engine]
  puts $timing "$corner $engine flops mean [format %.3f $engine_mean] offset [format %+.3f $offset]"
}

# The engine-to-top offset and SRAM shares of the skew split (0.1 ns each at
# 115 MHz) come from the make call, because each grade splits the skew its own way.
proc share {name} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)] || $::env($name) <= 0} {
    fail "no skew share $name"
  }
  return $::env($name)
}
set offset_window [share INSERTION_OFFSET_SHARE]
set sram_window [share INSERTION_SRAM_SHARE]
set offset_failures {}
set offsets [lsort -real -index 0 $offsets]
set worst [lindex $offsets 0]
if {abs([lindex $offsets end 0]) > abs([lindex $worst 0])} {
  set worst [lindex $offsets end]
}
lassign $worst offset engine
set verdict [expr {abs($offset) <= $offset_window ? "within" : "outside"}]
puts $timing "$corner offset window [format %.3f -$offset_window] to [format %+.3f $offset_window]\
  worst $engine [format %+.3f $offset] $verdict"
if {$verdict eq "outside"} {
  lappend offset_failures "engine-to-top offset of $engine is [format %+.3f $offset] ns at $corner, outside $offset_window ns either way"
}

# Each SRAM clock pin against its own level's flop mean, from the mean to its share
# early.
foreach pin $memories {
  set name [get_full_name $pin]
  set owner [lindex [split $name /] 0]
  set level [expr {$owner in $engines ? $owner : "top"}]
  set reference [expr {$owner in $engines ? [dict get $level_mean $owner] : $top_mean}]
  set lead [expr {[arrival $pin max] - $port_arrival - $reference}]
  set verdict [expr {$lead <= 0.0 && $lead >= -$sram_window ? "within" : "outside"}]
  puts $timing "$corner sram $name [format %+.3f $lead] against $level flops, window [format %.3f -$sram_window] to 0.000 $verdict"
  if {$verdict eq "outside"} {
    lappend offset_failures "SRAM clock pin $name is [format %+.3f $lead] ns from the $level flop mean at $corner, outside 0 to $sram_window ns early"
  }
}

# Every figure must be timed: each engine has paths to and from each of these units
# in both checks, so a figure that the timer does not return fails like a negative
# one, and is written as "none".
set flat_failures 0
set missing {}
proc judge {slack what} {
  if {$slack eq ""} {
    lappend ::missing $what
    return none
  }
  if {$slack < 0} {
    incr ::flat_failures
  }
  return $slack
}
foreach kind {max min} check {setup hold} {
  puts $timing "$corner $check all [judge [worst_slack $kind] "$check of the whole design"]"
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
      set out [judge [worst_slack $kind -through $edge -to $registers] "$check $engine->$unit"]
      set in [judge [worst_slack $kind -from $registers -through $edge] "$check $unit->$engine"]
      puts $timing "$corner $check $engine->$unit $out $unit->$engine $in"
    }
  }
}
close $timing
puts [exec cat [file rootname $output]_timing.txt]
if {$flat_failures || [llength $missing]} {
  foreach failure $offset_failures {
    puts $failure
  }
  foreach figure $missing {
    puts "no path for the flat $figure at $corner"
  }
  fail "$flat_failures flat timing figures below zero and [llength $missing] without a path at $corner"
}
if {[llength $offset_failures]} {
  fail [join $offset_failures \n]
}

puts "corner $corner: [llength $sinks] sinks, insertion [format %.3f [lindex $late end 0]] ns,\
  skew [format %.3f [expr {[lindex $late end 0] - [lindex $late 0 0]}]] ns"
puts "written $output"
