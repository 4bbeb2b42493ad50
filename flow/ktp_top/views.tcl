source [file dirname [info script]]/setup.tcl

# One corner a session, so that each timing model carries its own corner's delays.
# The shift constraints are written in a session of their own too.
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set corners [list $corner]
set views $build/views
file mkdir $views

# READERS
# Late clock-to-output delay of a timing model, at the smallest slew and load.
proc clock_to_output {liberty pin clock} {
  set source [open $liberty]
  set text [read $source]
  close $source
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "views: $liberty has no pin $pin"
  }
  set end [string length $text]
  regexp -start [expr {$start + 1}] -indices {\n    (pin|bus)\(} $text next
  if {[info exists next]} {
    set end [lindex $next 0]
  }
  foreach group [lrange [split [regsub -all {timing\(\) \{} [string range $text $start $end] \x01] \x01] 1 end] {
    if {[regexp "related_pin : \"$clock\"" $group] && [regexp {timing_type : rising_edge} $group]
        && ![regexp {sdf_cond} $group] && [regexp {cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $group -> delay]} {
      return $delay
    }
  }
  error "views: $liberty has no late arc from $clock to $pin"
}

# Pin shapes of a DEF in database units, placed on the die.
proc def_pins {def} {
  set source [open $def]
  set scale 1000
  while {[gets $source line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> scale
    if {[regexp {^PINS \d+} $line]} {
      break
    }
  }
  set pins {}
  set pending {}
  while {[gets $source line] >= 0 && ![string match "END PINS*" $line]} {
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      dict set pins $name {}
    } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
      lappend pending [list $layer $x1 $y1 $x2 $y2]
    } elseif {[regexp {\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
      if {$orient ne "N"} {
        error "views: pin $name of $def is placed $orient, which the check does not read"
      }
      foreach shape $pending {
        lassign $shape layer x1 y1 x2 y2
        dict lappend pins $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
      set pending {}
    } elseif {![regexp {^\s*\+ PORT\s*$} $line]} {
      error "views: unread line in the pins of $def: $line"
    }
  }
  close $source
  if {$scale != 1000} {
    error "views: $def has $scale units a micron, and the check reads 1000"
  }
  return $pins
}

# Size, pin shapes and obstructions of a LEF abstract in database units.
proc lef_abstract {lef} {
  set source [open $lef]
  set pins {}
  set obstructions {}
  set size {}
  set pin {}
  set in_obstruction 0
  while {[gets $source line] >= 0} {
    regexp {^\s*LAYER (\S+) ;} $line -> layer
    if {[regexp {^\s*SIZE (\S+) BY (\S+) ;} $line -> width height]} {
      set size [list [expr {round($width * 1000)}] [expr {round($height * 1000)}]]
    } elseif {[regexp {^  PIN (\S+)} $line -> pin]} {
      dict set pins $pin {}
    } elseif {[regexp {^  END (\S+)} $line -> name] && $name eq $pin} {
      set pin {}
    } elseif {[regexp {^  OBS} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^  END} $line]} {
      set in_obstruction 0
    } elseif {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
      set shape [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * 1000)} }]]
      if {$in_obstruction} {
        lappend obstructions $shape
      } elseif {$pin ne ""} {
        dict lappend pins $pin $shape
      } else {
        error "views: shape outside a pin or obstruction in $lef: $line"
      }
    }
  }
  close $source
  dict create size $size pins $pins obstructions $obstructions
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc engine_box {name} {
  [[ord::get_db_block] findInst $name] getBBox
}

# DESIGN
# The engines are timed by their own view of the same corner.
read_libraries $macros $engine_lefs [dict create $corner $engine_views/ktp_engine_$corner.lib]
read_db $build/final.odb
set_parasitic_model
read_spef $build/final_$corner.spef
set ::clock_tree_built 1

# SCAN SHIFT CONSTRAINTS
# Written out with the reference pins that the port-budget helper picks on this
# layout, so that they read without the helper.
if {$mode eq "shift"} {
  read_sdc constraints/ktp_top_shift.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $build/view_shift.sdc
  file rename -force $build/view_shift.sdc $views/${block_name}_shift.sdc
}

# FUNCTIONAL TIMING MODEL
# The port drivers are left out: a driving cell on the clock port would be counted
# into every arc of the model. So are the exceptions between clk and pclk, which
# the model writer refuses because they have -to. They bound only paths between
# the bridge's registers, and the ports' own exceptions stay.
# Each view is written under a scratch name and takes its own name only once its
# checks pass, so that the next make runs a failed check again.
if {$mode eq "func"} {
  set source [open $constraints]
  set view_constraints $build/view_$corner.sdc
  set copy [open $view_constraints w]
  foreach line [split [read $source] \n] {
    if {[string match set_driving_cell* $line] || [regexp {^set_(max_delay|false_path) .*-to } $line]} {
      continue
    }
    puts $copy $line
  }
  close $source
  close $copy
  read_sdc $view_constraints
  set_propagated_clock [all_clocks]

  write_timing_model -corner $corner -library_name ${block_name}_$corner $build/view_$corner.lib

  # A model that took the slow delays would match the slow view exactly. The
  # faster corners of this kit are a third quicker or more, so 90% of the slow arc
  # is the bound.
  if {$corner ne "slow"} {
    foreach {pin clock} {asc_innov_valid clk obj_valid clk apb_pready pclk} {
      set slow [clock_to_output $views/${block_name}_slow.lib $pin $clock]
      set this [clock_to_output $build/view_$corner.lib $pin $clock]
      puts "views: $clock to $pin [format %.3f $this] ns at $corner, [format %.3f $slow] ns at slow"
      if {$this > 0.9 * $slow} {
        error "views: the $corner model carries slow delays from $clock to $pin"
      }
    }
  }
  file rename -force $build/view_$corner.lib $views/${block_name}_$corner.lib
}

# ABSTRACT
# Every layer is closed over the whole die, TopMetal2 included. The supply straps
# on TopMetal2 stay as pins, with their ends at the west and east edges. The
# abstract is then read back and held to the final DEF and the pin plan.
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/view_abstract.lef
  set die [[ord::get_db_block] getDieArea]
  set width [$die xMax]
  set height [$die yMax]
  set abstract [lef_abstract $build/view_abstract.lef]
  set layout [def_pins $build/final.def]
  set faults {}

  # outline
  if {[dict get $abstract size] ne [list $width $height]} {
    lappend faults "size [dict get $abstract size] against the die $width $height"
  }

  # pins of the final DEF
  foreach name [lsort [dict keys $layout]] {
    if {![dict exists $abstract pins $name]} {
      lappend faults "$name is missing"
    } elseif {[lsort [dict get $layout $name]] ne [lsort [dict get $abstract pins $name]]} {
      lappend faults "$name differs from the DEF"
    }
  }
  foreach name [dict keys [dict get $abstract pins]] {
    if {![dict exists $layout $name]} {
      lappend faults "$name is not in the DEF"
    }
  }

  # pin plan
  # The associator and object-list pins lie in the strip between the engine rows,
  # the north and south pins in the mouths of the channels between the engines.
  set strip [list [expr {max([[engine_box u_engine2] yMax], [[engine_box u_engine3] yMax])}] \
    [expr {min([[engine_box u_engine0] yMin], [[engine_box u_engine1] yMin])}]]
  set north_mouth [list [[engine_box u_engine0] xMax] [[engine_box u_engine1] xMin]]
  set south_mouth [list [[engine_box u_engine2] xMax] [[engine_box u_engine3] xMin]]
  set plan [list \
    west $west_pins $strip_pin_layers $strip \
    east $east_pins $strip_pin_layers $strip \
    north $north_pins $channel_pin_layers $north_mouth \
    north $north_clocks [list $clock_pin_layer] $north_mouth \
    south $south_pins $channel_pin_layers $south_mouth]
  set signal_pins 0
  foreach name [lsort [dict keys [dict get $abstract pins]]] {
    if {$name in {VDD VSS}} {
      continue
    }
    incr signal_pins
    set planned 0
    foreach {edge patterns layers span} $plan {
      if {![matches_any $name $patterns]} {
        continue
      }
      set planned 1
      foreach shape [dict get $abstract pins $name] {
        lassign $shape layer x1 y1 x2 y2
        switch $edge {
          west { set on_edge [expr {$x1 == 0}]; set along [list $y1 $y2] }
          east { set on_edge [expr {$x2 == $width}]; set along [list $y1 $y2] }
          north { set on_edge [expr {$y2 == $height}]; set along [list $x1 $x2] }
          south { set on_edge [expr {$y1 == 0}]; set along [list $x1 $x2] }
        }
        if {!$on_edge || $layer ni $layers} {
          lappend faults "$name is on $layer off the $edge edge"
        } elseif {[lindex $along 0] < [lindex $span 0] || [lindex $along 1] > [lindex $span 1]} {
          lappend faults "$name lies outside its stretch of the $edge edge"
        }
      }
      break
    }
    if {!$planned} {
      lappend faults "$name is in no group of the pin plan"
    }
  }

  # supply straps
  foreach net {VDD VSS} {
    set west {}
    set east {}
    set straps 0
    foreach shape [dict get $abstract pins $net] {
      lassign $shape layer x1 y1 x2 y2
      if {$layer ne $supply_layer} {
        continue
      }
      if {$x1 == 0 && $x2 == $width} {
        incr straps
      }
      if {$x1 == 0} {
        lappend west [list $y1 $y2]
      }
      if {$x2 == $width} {
        lappend east [list $y1 $y2]
      }
    }
    if {!$straps || [lsort -unique $west] ne [lsort -unique $east]} {
      lappend faults "$net has $straps $supply_layer straps and not every one reaches both edges"
    }
  }

  # obstructions
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    if {[list [$layer getName] 0 0 $width $height] ni [dict get $abstract obstructions]} {
      lappend faults "[$layer getName] is not obstructed over the whole die"
    }
    if {[$layer getName] eq $supply_layer} {
      break
    }
  }

  if {[llength $faults]} {
    puts [join $faults \n]
    error "views: the abstract has [llength $faults] faults"
  }
  puts "views: the abstract's $signal_pins signal pins and 2 supply pins match the final DEF and the pin plan"
  file rename -force $build/view_abstract.lef $views/$block_name.lef
}
