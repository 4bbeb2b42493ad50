source /opt/signoff/sdc.tcl

# SHIFT CLOCKS
# The tester drives both clocks at the shift rate. They stay asynchronous, because
# no chain crosses between them.
set period 50.0
create_clock -name clk -period $period [get_ports clk]
create_clock -name pclk -period $period [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# MODE
# Scan shift: every flop takes its scan input, clock gates are held open and the
# resets come straight from the ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ENVIRONMENT
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# CORE CLOCK PORTS
set core [at_mean_arrival clk]
set tester 10.0
set core_inputs [get_ports {asc_meas_valid asc_meas_data[*] asc_innov_ready obj_ready rst_n}]
set core_outputs [get_ports {asc_meas_ready asc_innov_valid asc_innov_data[*] obj_valid obj_data[*]}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $tester $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_input_delay {*}$core -max $tester [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $tester $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_output_delay {*}$core -max $tester [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]

# APB CLOCK PORTS
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] presetn scan_in[19]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq scan_out[19]}]
set_input_delay {*}$apb -max $tester $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max $tester $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# APB BRIDGE
# Functional paths between the domains keep the bound that they have in functional
# mode and no hold check.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# RESETS
# Each reset also feeds a synchronizer in the other clock's domain (presetn the
# bridge's, rst_n the APB slave's core-in-reset flag). There it is an asynchronous
# input, bounded by one core period after the tester's own budget.
set_max_delay [expr {$tester + 8.695}] -ignore_clock_latency -from [get_ports presetn] -to [get_clocks clk]
set_max_delay [expr {$tester + 8.695}] -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks pclk]
