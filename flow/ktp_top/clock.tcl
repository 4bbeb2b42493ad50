source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/arrivals.tcl

# DESIGN
read_libraries $macros $engine_lefs $engine_liberty
read_db $build/place.odb
read_sdc $constraints
set_parasitic_model
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -]
set block [ord::get_db_block]

# HELPERS
proc net_is_tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc clock_buffer {name master x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  $inst setLocation [ord::microns_to_dbu [expr {$x - $width / 2}]] [ord::microns_to_dbu [expr {$y - $height / 2}]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

proc delay_ahead_of {driver} {
  set inst [[ord::get_db_block] findInst $driver]
  set box [$inst getBBox]
  insert_buffer -buffer_cell $::delay_buffer -load_pins [get_pins $driver/A] \
    -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
    -buffer_name clk_delay -net_name clk_delay
}

# PORT BUFFERS
# Every switching port meets one buffer, so that the neighbours see a known pin.
buffer_ports -inputs -outputs
if {$keep_port_nets} {
  keep_port_buffer_nets
}
detailed_placement

# SRAM INPUT DELAY
# The memories' hold times are largest at the slow corner. Every timed input gets a
# long delay cell beside its pin, and write data a short one ahead of that. Tied
# inputs and the clock are left out.
set memory_delay sg13g2_dlygate4sd3_1
set write_delay sg13g2_dlygate4sd1_1
set delay_cells {}
foreach memory [concat [instances_of $buffer_master] [instances_of $table_master]] {
  set memory_bottom [ord::dbu_to_microns [[$memory getBBox] yMin]]
  foreach iterm [$memory getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[string match *_CLK $pin] || [net_is_tied $net]} {
      continue
    }
    set pin_x [ord::dbu_to_microns [[$iterm getBBox] xCenter]]
    set load [get_pins -of_objects [get_cells [$memory getName]] -filter "name == $pin"]
    set cell [insert_buffer -buffer_cell $memory_delay -load_pins $load \
      -location [list $pin_x [expr {$memory_bottom - 14.0}]] -buffer_name sram_delay -net_name sram_delay]
    lappend delay_cells $cell
    if {[string match A_DIN* $pin]} {
      set input [get_pins -of_objects [get_cells [get_full_name $cell]] -filter "name == A"]
      lappend delay_cells [insert_buffer -buffer_cell $write_delay -load_pins $input \
        -location [list $pin_x [expr {$memory_bottom - 18.0}]] -buffer_name sram_delay -net_name sram_delay]
    }
  }
}
puts "sram delay: [llength $delay_cells] cells"
set_dont_touch $delay_cells
detailed_placement

# STRIP GEOMETRY
set engines [instances_of $engine_master]
set strip_bottom 0
set strip_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
foreach engine $engines {
  set box [$engine getBBox]
  if {[$box yMin] == 0} {
    set strip_bottom [expr {max($strip_bottom, [ord::dbu_to_microns [$box yMax]])}]
  } else {
    set strip_top [expr {min($strip_top, [ord::dbu_to_microns [$box yMin]])}]
  }
}
set die_middle [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2}]
set strip_middle [expr {($strip_bottom + $strip_top) / 2}]

# CLOCK TRUNK
# clk comes down the north channel to a root buffer at the strip centre. Two equal
# arms run west and east to taps midway between the engine clock pins of each
# half. Each tap feeds one buffer that drives its two engine clock pins and one
# that roots the leaf tree of the strip's own sinks on that side. Cells and nets
# take different names, because the timer reads the node NET:N of extracted
# parasitics as a pin of instance NET where one exists.
set clock_sinks {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  lappend clock_sinks $iterm
}
set trunk_buffer sg13g2_buf_16
set arms [odb::dbNet_create $block clk_arms]
set root [clock_buffer clk_root $trunk_buffer $die_middle $strip_middle [[$block findBTerm clk] getNet] $arms]

foreach side {west east} {
  set pins {}
  set x 0.0
  foreach engine $engines {
    set pin_x [ord::dbu_to_microns [[[$engine findITerm clk] getBBox] xCenter]]
    if {($pin_x < $die_middle) == ($side eq "west")} {
      lappend pins [$engine findITerm clk]
      set x [expr {$x + $pin_x / 2}]
    }
  }
  set tap_net [odb::dbNet_create $block clk_tap_$side]
  clock_buffer clk_tap_buffer_$side $trunk_buffer $x $strip_middle $arms $tap_net
  set engine_net [odb::dbNet_create $block clk_engine_$side]
  clock_buffer clk_engine_buffer_$side $trunk_buffer $x $strip_middle $tap_net $engine_net
  dict set engine_pins $side {}
  foreach iterm $pins {
    dict lappend engine_pins $side [[$iterm getInst] getName]/clk
    $iterm disconnect
    $iterm connect $engine_net
  }
  set leaf_net [odb::dbNet_create $block clk_leaf_$side]
  clock_buffer clk_leaf_buffer_$side $trunk_buffer $x $strip_middle $tap_net $leaf_net
  foreach iterm $clock_sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $engine_master} {
      continue
    }
    set center_x [ord::dbu_to_microns [[$inst getBBox] xCenter]]
    if {($center_x < $die_middle) == ($side eq "west")} {
      $iterm disconnect
      $iterm connect $leaf_net
    }
  }
}

# pclk has one buffer at the foot of the channel and a small tree over the APB slave.
set apb_net [odb::dbNet_create $block pclk_leaf]
set apb_sinks [[[$block findBTerm pclk] getNet] getITerms]
clock_buffer pclk_root $trunk_buffer $die_middle [expr {$strip_top - $engine_keep_out - 10.0}] \
  [[$block findBTerm pclk] getNet] $apb_net
foreach iterm $apb_sinks {
  $iterm disconnect
  $iterm connect $apb_net
}
detailed_placement

# LEAF TREES
# Nets behind a clock gate are left unbuffered unless they are named, and a tree
# balances against the time behind the gates that it finds. The gates' own trees
# are built first, so that the leaf trees then bring the free flops and the SRAM
# pins level with the gated flops.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $clock_gate_cells} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "clock gates: [llength $gated_nets]"
# Both trees are bounded at 0.1 ns on the tree builder's estimate. The two halves
# and the gated branches still leave a routed flop spread near 0.17 ns at 115 MHz
# and 0.20 ns at 130 MHz, inside the top's share of 0.22 ns.
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers \
  -root_buf [lindex $clock_buffers end] -sink_clustering_size $clock_cluster_size -max_skew 0.1
clock_tree_synthesis -clk_nets {clk_leaf_west clk_leaf_east pclk_leaf} -buf_list $clock_buffers \
  -root_buf [lindex $clock_buffers end] -sink_clustering_size $clock_cluster_size -max_skew 0.1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ENGINE PIN ARRIVAL
# The balance reads late arrivals at both corners, as flat timing does. An engine's
# flops follow its pin by the engine's own mean latency at the pin's slew. The leaf
# trees stay as built, so each half's flops follow the input of its leaf root by a
# fixed time. Delay buffers go one at a time ahead of the early driver: a leaf root
# to even out the halves, both leaf roots when the engines are late, an engine
# driver when its engines are early.
set delay_buffer sg13g2_buf_2
set stage_delay 0.11 ;# one delay buffer at the slow corner
set latest_top_arrival 4.5 ;# late, slow corner, leaves room under the 5.1 ns insertion limit

# Once routed and extracted, the leaf trees read 3.7 to 5.2% longer than this
# estimate at the slow corner in the flow's extraction and 1.9 to 3.7% longer in
# the sign-off's, and -0.9 to +1.6% at the fast corner. The engine branch and the
# engines keep their delay. The leaf latency is scaled to lie between the two
# extractions.
set leaf_growth {slow 0.035 fast 0.005}

# The leaf latency is measured again after each change of the chains, because a
# delay buffer's slew moves the leaf root's own delay.
proc measure_leaf_latency {} {
  foreach corner $::corners {
    dict for {side figures} [side_means $corner late] {
      lassign $figures mean count
      set latency [expr {$mean - [pin_arrival clk_leaf_buffer_$side/A $corner late]}]
      dict set ::leaf_latency $corner $side [expr {$latency * (1 + [dict get $::leaf_growth $corner])}]
      dict set ::leaf_flops $side $count
    }
  }
}
measure_leaf_latency

proc top_halves {corner} {
  foreach side {west east} {
    dict set top $side [expr {[pin_arrival clk_leaf_buffer_$side/A $corner late] + [dict get $::leaf_latency $corner $side]}]
  }
  return $top
}

proc top_mean {top} {
  set sum 0.0
  set count 0
  dict for {side arrival} $top {
    set sum [expr {$sum + $arrival * [dict get $::leaf_flops $side]}]
    incr count [dict get $::leaf_flops $side]
  }
  expr {$sum / $count}
}

# What a trial pass of the clock, route and finish steps showed, flat, beyond this
# estimate, for each half's engines at each corner (offset_correction.py). The trial
# pass itself runs without it.
set offset_correction {slow {west 0.0 east 0.0} fast {west 0.0 east 0.0}}
if {[info exists ::env(CLOCK_CORRECTION)]} {
  source $::env(CLOCK_CORRECTION)
  puts "balance: offsets corrected by the trial pass, $offset_correction"
}

proc engine_offsets {side corner top} {
  set offsets {}
  foreach pin [dict get $::engine_pins $side] {
    set latency [engine_clock_latency $corner [engine_pin_slew $pin $corner]]
    lappend offsets [expr {[pin_arrival $pin $corner late] + $latency - [top_mean $top] \
      + [dict get $::offset_correction $corner $side]}]
  }
  return $offsets
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set chain {}
for {set round 0} {$round < 80} {incr round} {
  set top [top_halves slow]
  set early_half [expr {[dict get $top west] < [dict get $top east] ? "west" : "east"}]
  set moves [list [list [expr {abs([dict get $top west] - [dict get $top east])}] clk_leaf_buffer_$early_half]]
  foreach side {west east} {
    set offset [mean_of [engine_offsets $side slow $top]]
    puts "balance: round $round, $side engines [format %+.3f $offset] ns from the top's flops"
    lappend moves [list [expr {abs($offset)}] [expr {$offset < 0 ? "clk_engine_buffer_$side" : "clk_leaf_buffer_west clk_leaf_buffer_east"}]]
  }
  lassign [lindex [lsort -real -decreasing -index 0 $moves] 0] error drivers
  if {$error < $stage_delay / 2} {
    break
  }
  if {[llength $drivers] == 2 && [top_mean $top] + $stage_delay > $latest_top_arrival} {
    puts "balance: the engines stay [format %.3f $error] ns late, because later top flops would break the insertion limit"
    break
  }
  foreach driver $drivers {
    lappend chain [delay_ahead_of $driver]
  }
  estimate_parasitics -placement
}

# FINE BALANCE
# What is left, under half a delay buffer, is taken up by sizes. A delay buffer's
# size moves its delay by 0.01 to 0.03 ns, and a smaller engine driver delays its
# engines by about 0.12 ns at the slow corner. Each cell in turn takes the size that
# leaves the smallest worst figure over both corners, either an engine against the
# top's flops or one half against the other.
proc balance_error {} {
  set worst 0.0
  foreach corner $::corners {
    set top [top_halves $corner]
    set worst [expr {max($worst, abs([dict get $top west] - [dict get $top east]))}]
    foreach side {west east} {
      foreach offset [engine_offsets $side $corner $top] {
        set worst [expr {max($worst, abs($offset))}]
      }
    }
  }
  return $worst
}

set sizes {}
foreach cell $chain {
  dict set sizes [get_full_name $cell] $clock_buffers
}
foreach side {west east} {
  dict set sizes clk_engine_buffer_$side {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
}
measure_leaf_latency
set error [balance_error]
puts "balance: worst [format %.3f $error] ns before sizing"
for {set pass 0} {$pass < 2} {incr pass} {
  dict for {name masters} $sizes {
    foreach master $masters {
      set previous [get_property [get_cells $name] ref_name]
      if {$master eq $previous} {
        continue
      }
      replace_cell $name $master
      estimate_parasitics -placement
      set trial [balance_error]
      if {$trial < $error} {
        set error $trial
      } else {
        replace_cell $name $previous
      }
    }
  }
  estimate_parasitics -placement
  measure_leaf_latency
  set error [balance_error]
  puts "balance: worst [format %.3f $error] ns after sizing pass $pass"
}
file mkdir $build/reports
set estimate [open $build/reports/balance_offsets.txt w]
foreach corner $corners {
  set top [top_halves $corner]
  foreach side {west east} {
    set offsets [engine_offsets $side $corner $top]
    puts "balance: $corner, $side engines [join [lmap offset $offsets {format %+.3f $offset}]] ns\
      from the top's flops, $side half [format %+.3f [expr {[dict get $top $side] - [top_mean $top]}]] ns"
    foreach pin [dict get $engine_pins $side] offset $offsets {
      puts $estimate "$corner $side [lindex [split $pin /] 0] [format %.4f $offset]"
    }
  }
}
close $estimate
puts "balance: [llength $chain] delay buffers, [join [lmap cell $chain {get_property $cell ref_name}]]"

# SRAM CLOCK PINS
# The tree builder balances each memory's clock pin with the flops, which left the
# measurement buffer a few ps late of the top's mean once the halves were evened
# out. Each pin has a leaf buffer of its own, which is sized, or taken out, to
# bring the pin closest to 0.04 ns ahead of the mean at the slow corner.
set memory_aim -0.04
set flop_arrivals {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_macro] && ![get_property $cell is_memory]} {
    lappend flop_arrivals [pin_arrival [get_full_name $pin] slow]
  }
}
set top_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
foreach memory [concat [instances_of $buffer_master] [instances_of $table_master]] {
  set pin [$memory getName]/A_CLK
  set net [[$memory findITerm A_CLK] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [llength [$net getITerms]] != 2} {
    puts "sram clock: $pin shares its leaf buffer and stays as built"
    continue
  }
  set best ""
  foreach master [lrange $clock_buffers 1 end] {
    replace_cell [$driver getName] $master
    estimate_parasitics -placement
    set offset [expr {[pin_arrival $pin slow] - $top_mean}]
    if {$best eq "" || abs($offset - $memory_aim) < abs($best_offset - $memory_aim)} {
      set best $master
      set best_offset $offset
    }
  }
  replace_cell [$driver getName] $best
  puts "sram clock: $pin driven by $best, [format %+.3f $best_offset] ns from the top's mean"
  if {$best_offset > 0} {
    set upstream [[$driver findITerm A] getNet]
    [$memory findITerm A_CLK] disconnect
    [$memory findITerm A_CLK] connect $upstream
    estimate_parasitics -placement
    set offset [expr {[pin_arrival $pin slow] - $top_mean}]
    if {$offset >= -0.1 && abs($offset - $memory_aim) < abs($best_offset - $memory_aim)} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      puts "sram clock: $pin moved ahead of its leaf buffer, [format %+.3f $offset] ns from the top's mean"
    } else {
      [$memory findITerm A_CLK] disconnect
      [$memory findITerm A_CLK] connect $net
    }
    estimate_parasitics -placement
  }
}

set_dont_touch [concat [get_cells {clk_root clk_*_buffer_* pclk_root}] $chain]
detailed_placement

# PORT BUDGETS
# The port delays count from the mean arrival at the registers once the tree stands.
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_design
if {$setup_margin > 0} {
  repair_timing -setup -setup_margin $setup_margin
} else {
  repair_timing -setup
}
set hold_margin 0.1
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

global_connect
estimate_parasitics -placement
report_step clock

report_clock_arrivals clock
save_step clock
run_hook top_clock
