# CLOCKS
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name reg_clk -period 25.0 [get_ports reg_clk]
set_clock_uncertainty 0.75 [get_clocks reg_clk]

# MODE
# Functional mode: each macro's clock mux passes reg_clk, and scan is idle.
set_case_analysis 0 [get_ports test_mode]
# Scan enable low in every macro.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# stream into instance 0 and out of instance 3
set_input_delay {*}$core_clock -max 4.2 [get_ports {wi_*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {wi_*}]
set_output_delay {*}$core_clock -max 4.2 [get_ports {eo_*}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {eo_*}]

# image outputs
set_input_delay {*}$core_clock -max 3.3 [get_ports {i*_res_ready}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {i*_res_ready}]
set_output_delay {*}$core_clock -max 3.3 [get_ports {i*_res_data[*] i*_res_valid}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {i*_res_data[*] i*_res_valid}]

# register ports
set_input_delay {*}$register_clock -max 11.0 [get_ports {i*_rp_req i*_rp_write i*_rp_addr[*] i*_rp_wdata[*]}]
set_input_delay {*}$register_clock -min 0.0 [get_ports {i*_rp_req i*_rp_write i*_rp_addr[*] i*_rp_wdata[*]}]
set_output_delay {*}$register_clock -max 11.0 [get_ports {i*_rp_ack i*_rp_rdata[*] i*_rp_done}]
set_output_delay {*}$register_clock -min 0.0 [get_ports {i*_rp_ack i*_rp_rdata[*] i*_rp_done}]

# scan chain ends
set_input_delay {*}$core_clock -max 3.3 [get_ports {i*_scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {i*_scan_in[*]}]
set_output_delay {*}$core_clock -max 3.3 [get_ports {i*_scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {i*_scan_out[*]}]

# ASYNCHRONOUS INPUTS
# The resets are asserted at any time and released through a two-flop synchronizer inside each
# macro, so they are bounded and have no hold check.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock reg_clk 0.0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency 5.0 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
