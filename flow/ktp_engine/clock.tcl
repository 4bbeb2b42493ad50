source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/arrivals.tcl

# DESIGN
read_libraries $macros
read_db $build/place.odb
read_sdc $constraints
set_parasitic_model
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -]

# PORT BUFFERS
# Every port gets one buffer between its pin and its register, so the top sees the
# same cell on every pin.
buffer_ports -inputs -outputs
if {$keep_port_nets} {
  keep_port_buffer_nets
}

# SRAM INPUT DELAY
# The banks' hold times are largest at the slow corner, where one flop and its wire
# cannot cover them. Every timed bank input gets a long delay cell beside its pin,
# and write data a short one ahead of that. Tied inputs and the clocks are left out.
set bank_delay sg13g2_dlygate4sd3_1
set write_delay sg13g2_dlygate4sd1_1
set delay_cells {}
foreach bank [instances_of $bank_master] {
  set bank_bottom [ord::dbu_to_microns [[$bank getBBox] yMin]]
  foreach iterm [$bank getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[string match *_CLK $pin]} {
      continue
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
    set pin_x [ord::dbu_to_microns [[$iterm getBBox] xCenter]]
    set load [get_pins -of_objects [get_cells [$bank getName]] -filter "name == $pin"]
    set cell [insert_buffer -buffer_cell $bank_delay -load_pins $load -location [list $pin_x [expr {$bank_bottom - 14.0}]] \
      -buffer_name sram_delay -net_name sram_delay]
    lappend delay_cells $cell
    if {[string match B_DIN* $pin]} {
      set input [get_pins -of_objects [get_cells [get_full_name $cell]] -filter "name == A"]
      lappend delay_cells [insert_buffer -buffer_cell $write_delay -load_pins $input \
        -location [list $pin_x [expr {$bank_bottom - 18.0}]] -buffer_name sram_delay -net_name sram_delay]
    }
  }
}
puts "sram delay: [llength $delay_cells] cells"
set_dont_touch $delay_cells
detailed_placement

# CLOCK TREE
# The tree builder's skew bound holds its own estimate with a reserve for routing.
# Behind the clock gates the routed flop spread comes out near 0.14 ns, inside the
# engine's share of 0.15 ns.
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_size $clock_cluster_size -max_skew 0.2 -no_inverters

# Port budgets count from the mean arrival at the flops once the tree stands.
set ::clock_tree_built 1
read_sdc $constraints
estimate_parasitics -placement
report_clock_arrivals clock_tree

# BANK CLOCK PINS
# The tree gives the banks no insertion delay of their own, and their pins come out
# over 0.1 ns before the flop mean at the slow corner. A small buffer ahead of each
# bank clock pin (bank_clock_buffer, set up front) brings it back inside that bound,
# at both corners. A grade whose read path needs the earlier arrival names none.
if {$bank_clock_buffer ne ""} {
  foreach bank [instances_of $bank_master] {
    foreach pin [get_pins -of_objects [get_cells [$bank getName]] -filter "name =~ *_CLK"] {
      insert_buffer -buffer_cell $bank_clock_buffer -load_pins $pin -buffer_name bank_clock -net_name bank_clock
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
report_clock_arrivals bank_clock

# REPAIR
# Hold is repaired at both corners, with 0.1 ns in hand for the difference between
# these estimates and the extracted wires.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# CHECKS
check_constraints
global_connect
check_supplies {VDD VSS}

estimate_parasitics -placement
report_step clock
report_clock_arrivals clock
save_step clock
run_hook clock
