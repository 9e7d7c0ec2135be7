# CLOCKS
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name reg_clk -period 25.0 [get_ports reg_clk]
set_clock_uncertainty 0.75 [get_clocks reg_clk]

# MODE
# Functional mode: the clock mux passes reg_clk to the register-port front end, and scan is idle.
set_case_analysis 0 [get_ports test_mode]
# Scan enable low: every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# The timer still sees clk through the clock mux despite its select, which gives the front end two
# clocks, so the test input of every mux on test_mode is cut in this mode.
set_disable_timing -from A1 -to X [get_cells -of_objects [get_pins -of_objects [get_nets test_mode]] -filter "ref_name =~ sg13g2_mux2*"]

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

# stream from the west neighbour and to the east neighbour
set_input_delay {*}$core_clock -max 4.2 [get_ports {wi_*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {wi_*}]
set_output_delay {*}$core_clock -max 4.2 [get_ports {eo_*}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {eo_*}]

# image output
set_input_delay {*}$core_clock -max 3.3 [get_ports res_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_clock -max 3.3 [get_ports {res_data[*] res_valid}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {res_data[*] res_valid}]

# register port
set_input_delay {*}$register_clock -max 11.0 [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*]}]
set_input_delay {*}$register_clock -min 0.0 [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*]}]
set_output_delay {*}$register_clock -max 11.0 [get_ports {rp_ack rp_rdata[*] rp_done}]
set_output_delay {*}$register_clock -min 0.0 [get_ports {rp_ack rp_rdata[*] rp_done}]

# scan chain ends, which also carry the last flop of each chain in functional mode
set_input_delay {*}$core_clock -max 3.3 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 3.3 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# CROSSINGS
# clk and reg_clk are asynchronous. Every crossing is a synchronized level or data held stable while
# that level is seen, so its delay is bounded to one clk period and hold is not timed.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# ASYNCHRONOUS INPUTS
# The resets are asserted at any time and released through a two-flop synchronizer in their own
# domain, so they are bounded and have no hold check.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock reg_clk 0.0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency 5.0 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
