# CLOCKS
# Scan shift runs every flop from the clk pin, the front end too through the clock mux, so reg_clk
# carries no clock in this mode.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# Test mode: the clock mux passes clk and the reset synchronizers pass their pins straight through.
# scan_en is left free, so that both the shift and the capture cycles are timed at the test clock.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
# The tester drives and strobes every pin a quarter period outside.
source /opt/signoff/sdc.tcl
set test_clock [at_mean_arrival clk]

set_input_delay {*}$test_clock -max 10.0 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$test_clock -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$test_clock -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$test_clock -min 0.0 [get_ports {scan_out[*]}]

set held_inputs [get_ports {wi_* res_ready rp_req rp_write rp_addr[*] rp_wdata[*]}]
set_input_delay {*}$test_clock -max 10.0 $held_inputs
set_input_delay {*}$test_clock -min 0.0 $held_inputs
set strobed_outputs [get_ports {eo_* res_data[*] res_valid rp_ack rp_rdata[*] rp_done}]
set_output_delay {*}$test_clock -max 10.0 $strobed_outputs
set_output_delay {*}$test_clock -min 0.0 $strobed_outputs

# ASYNCHRONOUS INPUTS
# Both resets reach every flop of their domain through the synchronizer bypass and are held high
# while shifting, so they are bounded to half a period and have no hold check.
set_input_delay -clock clk 0.0 [get_ports {rst_n reg_rst_n}]
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
