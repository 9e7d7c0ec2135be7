# SHIFT MODE
# The flow times functional mode with scan_en free. In scan shift the register-port front end runs
# on clk through its clock mux, later than the flops that feed its chain, and its hold is repaired
# here, on the parasitics that sign-off extracted from the closure's layout.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_shift_hold_in.odb 5_shift_hold_in.sdc
source $::env(AFU_SCRIPTS)/eco_common.tcl
foreach {corner file} [list slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef] {
  read_spef -corner $corner $::env(AFU_SHIFT_HOLD_PARASITICS)/$file
}
proc shift_report {stage} {
  puts "SHIFT $stage: hold WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns,\
    TNS [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ns;\
    setup WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
}
shift_report "sign-off parasitics"
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/6_shift_hold.rpt

# REPAIR
remove_fillers
set places [eco_snapshot]
global_route -start_incremental

# SLEW ON THE LAST PARASITICS
# The second closure round routes every SRAM pin's net again, and nothing after it looked at their
# slew: u_env's A_DIN[30] came out 1.5 ps over its 0.595 ns limit at the slow corner (run r08).
# Slew and capacitance are repaired here with the closure's margins, ahead of the hold repair:
# after it, repair_design stops on the hold buffers' missing global routes (RSZ-0074).
repair_design -slew_margin $::env(AFU_SHIFT_HOLD_SLEW_MARGIN) -cap_margin $::env(AFU_SHIFT_HOLD_CAP_MARGIN)
shift_report "slew and capacitance repaired"
repair_timing -hold -hold_margin $::env(AFU_SHIFT_HOLD_MARGIN)
shift_report "hold repaired"
detailed_placement
global_route -end_incremental

# ROUTING
# Only the touched nets are routed again. The closure's layouts read back without DRT-1010, so the
# SRAM pins' nets keep their wires.
eco_remove_touched_wires $places 0
eco_detailed_route 6_shift_hold
file copy -force $::env(RESULTS_DIR)/5_shift_hold_func.sdc $::env(RESULTS_DIR)/5_route.sdc
