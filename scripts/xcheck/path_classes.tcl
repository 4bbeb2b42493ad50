set failure_summary "FAIL: no path class figures"
source [file dirname [info script]]/flat_design.tcl

set mode $::env(PATHS_MODE)
if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}
set output $::env(PATHS_OUTPUT)
set report_folder [file rootname $output]
file mkdir $report_folder

# SRAMS
# Found by their Liberty view, then held to the names that the classes use.
set memories {}
set table_names {u_dist.u_buffer.u_macro u_noise.u_table.u_macro}
foreach cell [get_cells -quiet -hierarchical *] {
  if {![get_property $cell is_memory]} {
    continue
  }
  set name [get_full_name $cell]
  set owner [lindex [split $name /] 0]
  if {$owner in $engines && [string match $owner/u_bank*.u_macro $name]} {
    dict set memories $name bank
  } elseif {$name in $table_names} {
    dict set memories $name table
  } else {
    fail "SRAM $name is neither an engine bank, the measurement buffer nor the noise table"
  }
}
set banks [llength [lsearch -all [dict values $memories] bank]]
set tables [llength [lsearch -all [dict values $memories] table]]
if {$banks != 8 || $tables != 2} {
  fail "found $banks engine banks and $tables SRAMs of the top, not 8 and 2"
}

# CLOCK GATE ENABLES
# The enable pin of each integrated clock gate, as the cell's Liberty marks it
# (clock_gate_enable_pin), so that its setup and hold checks form a class.
proc liberty_gate_enables {path} {
  set enables {}
  set cell ""
  set pin ""
  set gating 0
  set liberty [open $path]
  while {[gets $liberty line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set cell $name
      set gating 0
    } elseif {[regexp {clock_gating_integrated_cell\s*:} $line]} {
      set gating 1
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {clock_gate_enable_pin\s*:\s*"?true"?} $line] && $gating} {
      dict set enables $cell $pin
    }
  }
  close $liberty
  return $enables
}

set enable_pins [liberty_gate_enables $::cell_liberty($corner)]
if {![dict size $enable_pins]} {
  fail "the cell Liberty of $corner marks no clock gate enable pin"
}
set gate_enables {}
foreach cell [get_cells -quiet -hierarchical *] {
  set master [get_property $cell ref_name]
  if {[dict exists $enable_pins $master]} {
    dict set gate_enables [get_full_name $cell]/[dict get $enable_pins $master] $master
  }
}
if {![dict size $gate_enables]} {
  fail "no clock gate of [join [dict keys $enable_pins] {, }] in the flat design"
}
puts "clock gate enables: [dict size $gate_enables]"

set divider_registers [llength [lsearch -all [lmap cell [all_registers -cells] {get_full_name $cell}] u_divsqrt.*]]
if {!$divider_registers} {
  fail "no register of the divider u_divsqrt"
}

# SITES
# Each start or end pin is placed as {kind owner}. The top's ports other than the
# three interfaces (resets, scan) count as top logic.
proc site {pin} {
  set name [get_full_name $pin]
  set path [split $name /]
  if {[llength $path] == 1} {
    if {[regexp {^(asc|obj|apb)_} $name -> interface]} {
      return [list $interface port]
    }
    return {top port}
  }
  set instance [join [lrange $path 0 end-1] /]
  set owner [lindex $path 0]
  if {[dict exists $::gate_enables $name]} {
    return [list gate $owner]
  }
  if {[dict exists $::memories $instance]} {
    return [list [dict get $::memories $instance] $owner]
  }
  if {$owner in $::engines} {
    return [list engine $owner]
  }
  if {[string match u_divsqrt.* $owner]} {
    return {divider top}
  }
  return {top top}
}

# CLASSES
# Every rule is written on its own, so that a path which two rules take, or none,
# shows up as a fault of the rules instead of going to the first match.
set functional_classes {
  bank_read table_read sram_inputs engine_logic engine_to_divider divider_to_engine
  engine_strip asc_ports obj_ports apb_ports top_logic clock_gate_enable
}

proc classes_of {start end} {
  lassign $start from from_owner
  lassign $end to to_owner
  set interfaces {asc obj apb}
  set memory {bank table}
  set top {top divider}
  set found {}
  if {$from eq "bank" && $to ni $memory && $to ni $interfaces && $to ne "gate"} {
    lappend found bank_read
  }
  if {$from eq "table" && $to ni $memory && $to ni $interfaces && $to ne "gate"} {
    lappend found table_read
  }
  if {$to in $memory && $from ni $interfaces} {
    lappend found sram_inputs
  }
  if {$from eq "engine" && $to eq "engine" && $from_owner eq $to_owner} {
    lappend found engine_logic
  }
  if {$from eq "engine" && $to eq "divider"} {
    lappend found engine_to_divider
  }
  if {$from eq "divider" && $to eq "engine"} {
    lappend found divider_to_engine
  }
  if {($from eq "engine" && $to eq "top") || ($from eq "top" && $to eq "engine")} {
    lappend found engine_strip
  }
  foreach interface $interfaces {
    if {($from eq $interface || $to eq $interface) && $to ne "gate"} {
      lappend found ${interface}_ports
    }
  }
  if {$from in $top && $to in $top} {
    lappend found top_logic
  }
  if {$to eq "gate"} {
    lappend found clock_gate_enable
  }
  return $found
}

# SCAN CROSSINGS
# A chain leaves an engine into the top's segment behind it: launched in the
# engine's tree, captured in the top's.
proc scan_crossing {start endpoint} {
  set from [lindex [split [get_full_name $start] /] 0]
  set path [split $endpoint /]
  expr {$from in $::engines && [llength $path] == 2 && [lindex $path 0] ni $::engines && [lindex $path 1] eq "SCD"}
}

# ENDPOINTS
# The worst path of every endpoint puts the endpoint in one class. An endpoint
# in several path groups (a clock and a max delay) has a path end in each, and
# the worst is kept.
set classes [expr {$mode eq "func" ? $functional_classes : {scan_shift scan_crossing clock_gate_enable}}]
set lines [list "corner $corner" "mode $mode" "constraints $top_constraints"]
set faults {}

foreach kind {max min} check {setup hold} {
  set worst_ends {}
  set path_ends [find_timing_paths -path_delay $kind -endpoint_path_count 1 -group_path_count [sta::endpoint_count]]
  foreach path_end $path_ends {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $worst_ends $endpoint] || $slack < [lindex [dict get $worst_ends $endpoint] 0]} {
      dict set worst_ends $endpoint [list $slack $path_end]
    }
  }

  # Timed endpoints counted from the pins' own slack, apart from the path search.
  set timed 0
  set missing 0
  set differing 0
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_$kind]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    incr timed
    set name [get_full_name $pin]
    if {![dict exists $worst_ends $name]} {
      if {$missing < 5} {
        puts "$check: no path to the timed endpoint $name"
      }
      incr missing
    } elseif {abs($slack - [lindex [dict get $worst_ends $name] 0]) > 0.0005} {
      if {$differing < 5} {
        puts "$check: slack $slack ns at $name, [lindex [dict get $worst_ends $name] 0] ns on its worst path"
      }
      incr differing
    }
  }
  if {$missing} {
    lappend faults "$check: $missing timed endpoints without a path"
  }
  if {$differing} {
    lappend faults "$check: $differing endpoints whose slack is not that of their worst path"
  }
  if {$timed != [dict size $worst_ends]} {
    lappend faults "$check: $timed timed endpoints, but paths to [dict size $worst_ends]"
  }

  # CLASSIFY
  set figures {}
  foreach class $classes {
    dict set figures $class [dict create endpoints 0 failing 0 worst {}]
  }
  set unclassified 0
  set twice 0
  dict for {endpoint entry} $worst_ends {
    lassign $entry slack path_end
    set start [get_property $path_end startpoint]
    if {$mode eq "shift"} {
      set found scan_shift
      if {[dict exists $gate_enables $endpoint]} {
        set found clock_gate_enable
      } elseif {[scan_crossing $start $endpoint]} {
        set found scan_crossing
      }
    } else {
      set found [classes_of [site $start] [site [get_property $path_end endpoint]]]
    }
    if {[llength $found] == 1} {
      dict with figures $found {
        incr endpoints
        if {$slack < 0} {
          incr failing
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack $path_end]
        }
      }
      continue
    }
    if {$unclassified + $twice < 5} {
      puts "$check: endpoint $endpoint from [get_full_name $start] in\
        [expr {[llength $found] ? [join $found {, }] : "no class"}]"
    }
    if {[llength $found]} {
      incr twice
    } else {
      incr unclassified
    }
  }
  if {$unclassified} {
    lappend faults "$check: $unclassified endpoints in no class"
  }
  if {$twice} {
    lappend faults "$check: $twice endpoints in more than one class"
  }
  # A gate without an enable check must have its enable held constant by the
  # mode's case analysis (in scan shift, gates whose enable is itself a test
  # condition); any other gate without a check is a fault.
  set gate_checks [dict get $figures clock_gate_enable endpoints]
  set held {}
  set unchecked {}
  foreach name [dict keys $gate_enables] {
    if {[dict exists $worst_ends $name]} {
      continue
    }
    set value [sta::pin_sim_logic_value [get_pins $name]]
    if {$value in {0 1}} {
      lappend held "$name=$value"
    } else {
      lappend unchecked $name
    }
  }
  if {[llength $held]} {
    lappend lines "$check held [llength $held] [join $held { }]"
    puts "$check: [llength $held] clock gate enables held constant in $mode: [join [lrange $held 0 4] {, }]"
  }
  if {[llength $unchecked] || $gate_checks + [llength $held] != [dict size $gate_enables]} {
    lappend faults "$check: $gate_checks clock gate enable checks and [llength $held] enables held constant for\
      [dict size $gate_enables] clock gates; without either: [join [lrange $unchecked 0 4] {, }]"
  }

  # WORST PATHS
  # Reported now, because the next search frees these path ends.
  set counted 0
  foreach class $classes {
    set worst [dict get $figures $class worst]
    if {$worst eq ""} {
      lappend faults "$check: no endpoint in class $class"
      continue
    }
    set endpoints [dict get $figures $class endpoints]
    incr counted $endpoints
    lassign $worst slack path_end
    set report $report_folder/${class}_$check.txt
    sta::redirect_file_begin $report
    sta::report_path_end $path_end
    sta::redirect_file_end
    lappend lines [format "%s %s endpoints %d failing %d worst %.3f from %s to %s report %s" $check $class \
      $endpoints [dict get $figures $class failing] $slack [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]] [file tail $report_folder]/[file tail $report]]
  }
  lappend lines "$check total endpoints $counted timed $timed"
  puts "$corner $mode $check: $timed timed endpoints, $counted classified"
}

if {[llength $faults]} {
  foreach fault $faults {
    puts $fault
  }
  fail "path classes at $corner in $mode incomplete: [llength $faults] faults"
}
lappend lines end
set data [open $output w]
puts $data [join $lines \n]
close $data
puts [join $lines \n]
puts "written $output"
