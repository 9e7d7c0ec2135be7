# Reads the row with each afu as a black box of its ports, because the row places the hardened
# macro, and writes the row's netlist for early sign-off.
yosys read_verilog -lib rtl/afu.v
yosys read_verilog rtl/afu_row.v
yosys hierarchy -check -top afu_row
yosys proc
yosys opt_clean
yosys check -assert
yosys write_verilog -noattr build/afu_row/synth.v
