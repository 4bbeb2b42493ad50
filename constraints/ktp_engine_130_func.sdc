source /opt/signoff/sdc.tcl

# CORE CLOCK
# The 130 MHz grade differs from the 115 MHz constraints in this period alone, so
# the port budgets below stay shares of it.
set period 7.692
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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

# PORT BUDGETS
# Every channel that crosses the engine edge is registered at both ends. The engine
# keeps 40% of the period for its side and leaves 60% to the top's strip wiring.
set core [at_mean_arrival clk]
set outside [expr {0.6 * $period}]

# frame header
set_input_delay {*}$core -max $outside [get_ports {frm_valid frm_tag[*] frm_dt[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {frm_valid frm_tag[*] frm_dt[*]}]
set_output_delay {*}$core -max $outside [get_ports frm_ready]
set_output_delay {*}$core -min 0.0 [get_ports frm_ready]

# measurement fetch
set_output_delay {*}$core -max $outside [get_ports {mreq_valid mreq_thread[*] mreq_track[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {mreq_valid mreq_thread[*] mreq_track[*]}]
set_input_delay {*}$core -max $outside [get_ports mreq_ready]
set_input_delay {*}$core -min 0.0 [get_ports mreq_ready]
set_input_delay {*}$core -max $outside [get_ports {mrsp_valid mrsp_thread[*] mrsp_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {mrsp_valid mrsp_thread[*] mrsp_data[*]}]
set_output_delay {*}$core -max $outside [get_ports mrsp_ready]
set_output_delay {*}$core -min 0.0 [get_ports mrsp_ready]

# parameter read
set_output_delay {*}$core -max $outside [get_ports {preq_valid preq_thread[*] preq_addr[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {preq_valid preq_thread[*] preq_addr[*]}]
set_input_delay {*}$core -max $outside [get_ports preq_ready]
set_input_delay {*}$core -min 0.0 [get_ports preq_ready]
set_input_delay {*}$core -max $outside [get_ports {prsp_valid prsp_thread[*] prsp_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {prsp_valid prsp_thread[*] prsp_data[*]}]
set_output_delay {*}$core -max $outside [get_ports prsp_ready]
set_output_delay {*}$core -min 0.0 [get_ports prsp_ready]

# divide and square root
set_output_delay {*}$core -max $outside [get_ports {dreq_valid dreq_thread[*] dreq_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {dreq_valid dreq_thread[*] dreq_data[*]}]
set_input_delay {*}$core -max $outside [get_ports dreq_ready]
set_input_delay {*}$core -min 0.0 [get_ports dreq_ready]
set_input_delay {*}$core -max $outside [get_ports {drsp_valid drsp_thread[*] drsp_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {drsp_valid drsp_thread[*] drsp_data[*]}]
set_output_delay {*}$core -max $outside [get_ports drsp_ready]
set_output_delay {*}$core -min 0.0 [get_ports drsp_ready]

# innovation
set_output_delay {*}$core -max $outside [get_ports {inov_valid inov_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {inov_valid inov_data[*]}]
set_input_delay {*}$core -max $outside [get_ports inov_ready]
set_input_delay {*}$core -min 0.0 [get_ports inov_ready]

# report beats
set_output_delay {*}$core -max $outside [get_ports {rpt_valid rpt_data[*] rpt_last}]
set_output_delay {*}$core -min 0.0 [get_ports {rpt_valid rpt_data[*] rpt_last}]
set_input_delay {*}$core -max $outside [get_ports rpt_ready]
set_input_delay {*}$core -min 0.0 [get_ports rpt_ready]

# status
set_output_delay {*}$core -max $outside [get_ports {sts_busy sts_done}]
set_output_delay {*}$core -min 0.0 [get_ports {sts_busy sts_done}]

# scan data
# The chain ends are idle in functional mode and take the same share as a channel.
set_input_delay {*}$core -max $outside [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $outside [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# RESET
# rst_n is synchronized again inside the engine, so it is bounded as an asynchronous
# input. One core period keeps assertion and release inside the synchronizer's cycle.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
