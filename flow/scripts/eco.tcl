source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
source $::env(AFU_SCRIPTS)/clock_latency.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(AFU_SDC)
set_propagated_clock [all_clocks]

proc eco_report {stage} {
  foreach clock {clk reg_clk} {
    lassign [afu_latency_range [afu_flop_latencies $clock slow]] earliest latest mean
    puts "ECO $stage: $clock flops at [format %.3f $earliest] to [format %.3f $latest] ns, mean [format %.3f $mean] ns at the slow corner"
  }
  puts "ECO $stage: setup WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
    TNS [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns;\
    hold WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns,\
    TNS [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ns"
}

# Extraction with the flow's rules, read for each corner: read once, the fast corner is left with
# the slow one's wiring.
# The placement estimate is made first so that repair has a source for the nets it changes.
proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  estimate_parasitics -placement
  foreach corner {slow fast} { read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef }
}

# EXTRACTED TIMING
eco_extract 5_eco_in
eco_report "routed"
set report $::env(REPORTS_DIR)/6_eco_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $report

# DECISION
# A routed block that is in the window and has no miss is written unchanged.
set floor [expr {$::env(AFU_INSERTION_FLOOR) + $::env(AFU_INSERTION_MARGIN)}]
set ceiling [expr {$::env(AFU_INSERTION_CEILING) - $::env(AFU_INSERTION_MARGIN)}]
# The fanout count crashes the timer here (signal 11 in CheckFanouts), so fanout is left to the
# clock split below and to repair_design.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
utl::info FLW 916 "$electrical slew and capacitance misses."
set clean [expr {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && $electrical == 0}]
foreach clock {clk reg_clk} {
  lassign [afu_latency_range [afu_flop_latencies $clock slow]] earliest latest
  if {$earliest < $floor || $latest > $ceiling} { set clean 0 }
}
if {$clean} {
  utl::info FLW 915 "No change is needed."
  file copy -force $::env(RESULTS_DIR)/5_eco_in.odb $::env(RESULTS_DIR)/5_route.odb
  file copy -force $::env(RESULTS_DIR)/5_eco_in.sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

remove_fillers

# ROOT STAGES
# The tree was built on estimated wiring. Where a clock's extracted latency leaves the window with
# its margin, buffer stages of about 0.1 ns at the slow corner are bypassed at its root, or added
# between its port and every load of the port, which moves the SRAM branches along and keeps
# their lead.
set stage_delay 0.1
foreach clock {clk reg_clk} {
  lassign [afu_latency_range [afu_flop_latencies $clock slow]] earliest latest
  set bypassable {}
  foreach inst [$block getInsts] {
    if {[string match ${clock}_root_delay_* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend bypassable $inst
    }
  }
  while {$latest > $ceiling && $earliest - $stage_delay >= $floor && [llength $bypassable]} {
    set bypassable [lassign $bypassable stage]
    set input [[$stage findITerm A] getNet]
    set output [[$stage findITerm X] getNet]
    foreach pin [$output getITerms] {
      if {[$pin getInst] eq $stage} continue
      $pin disconnect
      $pin connect $input
    }
    utl::info FLW 911 "Bypassed root stage [$stage getName] of $clock."
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
    set earliest [expr {$earliest - $stage_delay}]
    set latest [expr {$latest - $stage_delay}]
  }

  set added 0
  while {$earliest < $floor && $latest + $stage_delay <= $ceiling} {
    set port_net [[$block findBTerm $clock] getNet]
    set loads [$port_net getITerms]
    set first [[lindex $loads 0] getInst]
    set stage [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${clock}_eco_delay_$added]
    $stage setLocation [[$first getBBox] xMin] [[$first getBBox] yMin]
    $stage setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${clock}_eco_delay_${added}_net]
    $output setSigType CLOCK
    foreach pin $loads {
      $pin disconnect
      $pin connect $output
    }
    [$stage findITerm A] connect $port_net
    [$stage findITerm X] connect $output
    utl::info FLW 913 "Added root stage [$stage getName] to $clock."
    incr added
    set earliest [expr {$earliest + $stage_delay}]
    set latest [expr {$latest + $stage_delay}]
  }
  if {$earliest < $floor || $latest > $ceiling} {
    utl::warn FLW 914 "$clock stays at [format %.3f $earliest] to [format %.3f $latest] ns after the root stages."
  }
}

# CLOCK FANOUT
# The tree builder can leave a clock buffer over Liberty's fanout limit of 8, which repair_design
# does not touch on a clock net. Such a buffer gets a twin of its own master that takes the loads
# beyond the eighth, placed at their centre.
set limit 8
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  if {[llength $loads] <= $limit} continue
  set moved [lrange $loads $limit end]
  set x 0
  set y 0
  foreach pin $moved {
    set box [[$pin getInst] getBBox]
    incr x [$box xMin]
    incr y [$box yMin]
  }
  set source [$driver getInst]
  set twin [odb::dbInst_create $block [$source getMaster] [$source getName]_twin]
  $twin setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
  $twin setPlacementStatus PLACED
  set output [odb::dbNet_create $block [$net getName]_twin]
  $output setSigType CLOCK
  foreach pin $moved {
    $pin disconnect
    $pin connect $output
  }
  set input NULL
  foreach pin [$source getITerms] {
    if {[$pin isInputSignal]} { set input [$pin getNet] }
  }
  foreach pin [$twin getITerms] {
    if {[$pin isInputSignal]} { $pin connect $input }
    if {[$pin isOutputSignal]} { $pin connect $output }
  }
  utl::info FLW 917 "Split [$net getName]: [llength $moved] of [llength $loads] loads to [$twin getName]."
}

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
