# CLOCK ARRIVALS
# Arrival of the rising clock at each register, midway between early and late, at
# every corner: the flop spread, the bank clock pins against the flop mean, and
# flops behind the working-register clock gates against the others.
proc clock_is_gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[[$driver getMaster] getName] in $::clock_gate_cells} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc report_clock_arrivals {name} {
  set gated [dict create]
  set lines {}
  foreach corner $::corners {
    set flops {}
    set gated_flops {}
    set free_flops {}
    set banks {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
      with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
      if {![regexp {\(clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
        continue
      }
      set time [expr {($early + $late) / 2.0}]
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock]} {
        lappend banks [get_full_name $pin] $time
        continue
      }
      lappend flops $time
      if {![dict exists $gated $inst]} {
        dict set gated $inst [clock_is_gated $inst]
      }
      if {[dict get $gated $inst]} {
        lappend gated_flops $time
      } else {
        lappend free_flops $time
      }
    }
    set flop_mean [mean $flops]
    lappend lines [format "%s flops %d latency %.3f to %.3f mean %.3f spread %.3f" $corner [llength $flops] \
      [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] $flop_mean \
      [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]]
    if {[llength $gated_flops]} {
      lappend lines [format "%s gated flops %d mean %.3f, other flops %d mean %.3f" $corner [llength $gated_flops] \
        [mean $gated_flops] [llength $free_flops] [mean $free_flops]]
    }
    foreach {pin time} $banks {
      lappend lines [format "%s %s %.3f, %+.3f from the flop mean" $corner $pin $time [expr {$time - $flop_mean}]]
    }
  }
  set report [open $::build/reports/$name.clock w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
}
