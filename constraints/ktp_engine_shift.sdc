source /opt/signoff/sdc.tcl

# SHIFT CLOCK
set period 50.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# Scan shift: every flop takes its scan input, clock gates are held open and the
# reset comes straight from the port.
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

# TESTER BUDGETS
set core [at_mean_arrival clk]
set tester 10.0

# scan data
set_input_delay {*}$core -max $tester [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $tester [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# reset, held by the tester through the shift
set_input_delay {*}$core -max $tester [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]

# channel inputs
set channel_inputs [get_ports {frm_valid frm_tag[*] frm_dt[*] mreq_ready mrsp_valid mrsp_thread[*]
  mrsp_data[*] preq_ready prsp_valid prsp_thread[*] prsp_data[*] dreq_ready drsp_valid
  drsp_thread[*] drsp_data[*] inov_ready rpt_ready}]
set_input_delay {*}$core -max $tester $channel_inputs
set_input_delay {*}$core -min 0.0 $channel_inputs

# channel outputs
set channel_outputs [get_ports {frm_ready mreq_valid mreq_thread[*] mreq_track[*] mrsp_ready
  preq_valid preq_thread[*] preq_addr[*] prsp_ready dreq_valid dreq_thread[*] dreq_data[*]
  drsp_ready inov_valid inov_data[*] rpt_valid rpt_data[*] rpt_last sts_busy sts_done}]
set_output_delay {*}$core -max $tester $channel_outputs
set_output_delay {*}$core -min 0.0 $channel_outputs
