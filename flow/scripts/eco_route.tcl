source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_edited.odb 5_eco_in.sdc
source $::env(AFU_SCRIPTS)/eco_common.tcl
set report $::env(REPORTS_DIR)/6_eco_timing.rpt

# ROUTING AGAIN AND REPAIR
# Detailed routing cannot read back its own jogs at the SRAM pin rows (DRT-1010), and repair_timing
# crashes on parasitics read from a SPEF (signal 11), so every signal wire is removed, the block is
# routed globally again, and repair works on the global routes: slew and capacitance first, since
# the new routes differ from the old, then setup and hold with a margin that covers what extraction
# found beyond them.
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr removed
}
utl::info FLW 912 "Wires of $removed nets removed."
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -verbose
estimate_parasitics -global_routing
eco_report "global routes"
repair_design
repair_timing -setup -hold -setup_margin $::env(AFU_ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
eco_report "global routes, repaired"
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written ahead of the extraction, which drops the router's patches.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

eco_extract 5_route
eco_report "after repair"
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $report
