source /opt/signoff/sdc.tcl

# CORE CLOCK
# The 130 MHz grade differs from the 115 MHz constraints in this period alone. The
# associator, object-list and APB budgets stay in nanoseconds.
set core_period 7.692
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB CLOCK
set apb_period 20.0
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# MODE
# Functional mode: scan shift off, reset synchronizers and clock gates in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ENVIRONMENT
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# ASSOCIATOR, WEST EDGE
set core [at_mean_arrival clk]
set associator 5.6
set_input_delay {*}$core -max $associator [get_ports {asc_meas_valid asc_meas_data[*] asc_innov_ready}]
set_input_delay {*}$core -min 0.0 [get_ports {asc_meas_valid asc_meas_data[*] asc_innov_ready}]
set_output_delay {*}$core -max $associator [get_ports {asc_meas_ready asc_innov_valid asc_innov_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {asc_meas_ready asc_innov_valid asc_innov_data[*]}]

# OBJECT LIST, EAST EDGE
set object_list 3.3
set_input_delay {*}$core -max $object_list [get_ports obj_ready]
set_input_delay {*}$core -min 0.0 [get_ports obj_ready]
set_output_delay {*}$core -max $object_list [get_ports {obj_valid obj_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {obj_valid obj_data[*]}]

# APB, NORTH EDGE
set apb [at_mean_arrival pclk]
set apb_budget 9.0
set_input_delay {*}$apb -max $apb_budget [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb -min 0.0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_output_delay {*}$apb -max $apb_budget [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$apb -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]

# SCAN DATA, SOUTH EDGE
# The chain ends are idle in functional mode and take the engine crossing share of
# their own clock. Chains 0 to 18 are on clk and chain 19 on pclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan [expr {0.6 * $core_period}]
set_input_delay {*}$core -max $core_scan [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $core_scan [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]

set apb_scan [expr {0.6 * $apb_period}]
set_input_delay {*}$apb -max $apb_scan [get_ports {scan_in[19]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb -max $apb_scan [get_ports {scan_out[19]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[19]}]

# RESETS
# Both resets are asynchronous at the pins. rst_n is sampled by the core reset
# sequence and presetn clears the APB side at once, so each is bounded by the
# period of the clock that releases it.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay 0.0 -clock pclk [get_ports presetn]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# APB BRIDGE
# pclk and clk are asynchronous. The bridge holds its request, acknowledge and data
# words steady until the other side has synchronized the handshake, so each path
# across is bounded by one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
