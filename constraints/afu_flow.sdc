# Constraints of the implementation flow: the functional mode with scan_en left free.
# With scan_en free the timer sees both inputs of every scan flop, so the flow repairs hold on the
# shift paths (SCD from the previous flop of the chain) as well as on the functional ones. Sign-off
# times each mode from its own file, where scan_en is held.
source $::env(AFU_ROOT)/constraints/afu_func.sdc
unset_case_analysis [get_ports scan_en]

# The tester changes scan_en between shift and capture with the budget of the other scan ports,
# which also gives its fanout tree a target.
set_input_delay {*}$core_clock -max 3.3 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
