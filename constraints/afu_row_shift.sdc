# CLOCKS
# Scan shift runs every flop of every macro from the clk pin, so reg_clk carries no clock.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# Test mode in every macro: clock muxes pass clk and the reset synchronizers pass their pins.
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free, so that the shift and capture cycles are both timed at the test clock.
# The tester holds reg_clk low: each macro's clock mux passes clk in test mode. The macro's views
# are those of functional mode, whose register-port pins time against reg_clk.
set_case_analysis 0 [get_ports reg_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
# The tester drives and strobes every pin a quarter period outside, counted from the mean clock
# arrival at the macros' flops (afu_row_ports.tcl).
source /opt/signoff/sdc.tcl
# The flow reads a copy of this file from its results, and names the project's root in AFU_ROOT.
set constraints [expr {[info exists ::env(AFU_ROOT)] ? "$::env(AFU_ROOT)/constraints" : [file dirname [info script]]}]
source [file join $constraints afu_row_ports.tcl]
set test_clock [afu_row_port_clock clk 40.0 0.05 0.25]

set_input_delay {*}$test_clock -max 10.0 [get_ports {i*_scan_in[*] scan_en}]
set_input_delay {*}$test_clock -min 0.0 [get_ports {i*_scan_in[*] scan_en}]
set_output_delay {*}$test_clock -max 10.0 [get_ports {i*_scan_out[*]}]
set_output_delay {*}$test_clock -min 0.0 [get_ports {i*_scan_out[*]}]

set held_inputs [get_ports {wi_* i*_res_ready i*_rp_req i*_rp_write i*_rp_addr[*] i*_rp_wdata[*]}]
set_input_delay {*}$test_clock -max 10.0 $held_inputs
set_input_delay {*}$test_clock -min 0.0 $held_inputs
set strobed_outputs [get_ports {eo_* i*_res_data[*] i*_res_valid i*_rp_ack i*_rp_rdata[*] i*_rp_done}]
set_output_delay {*}$test_clock -max 10.0 $strobed_outputs
set_output_delay {*}$test_clock -min 0.0 $strobed_outputs

# ASYNCHRONOUS INPUTS
# Both resets reach every flop through the synchronizer bypass and are held high while shifting,
# so they are bounded to half a period and have no hold check.
set_input_delay -clock clk 0.0 [get_ports {rst_n reg_rst_n}]
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
