source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
source $::env(AFU_SCRIPTS)/eco_common.tcl

# EXTRACTED TIMING
eco_extract 5_eco_in
eco_report "routed"
set report $::env(REPORTS_DIR)/6_eco_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $report

# DECISION
# A routed block that is in the window and has no miss is written unchanged.
set floor [expr {$::env(AFU_INSERTION_FLOOR) + $::env(AFU_INSERTION_MARGIN)}]
set ceiling [expr {$::env(AFU_INSERTION_CEILING) - $::env(AFU_INSERTION_CEILING_MARGIN)}]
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
# its margin, buffer stages are bypassed at its root, or stages of about 0.1 ns at the slow corner added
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
  # Each stage counts with its own delay, measured here: bypassing clk_root_delay_0 on the count of
  # 0.1 ns took 0.25 to 0.31 ns off clk in run r08 and put its earliest flop under the floor.
  while {$latest > $ceiling && [llength $bypassable]} {
    set bypassable [lassign $bypassable stage]
    set stage_in [afu_pin_latency [sta::find_pin [$stage getName]/A] $clock slow]
    set stage_out [afu_pin_latency [sta::find_pin [$stage getName]/X] $clock slow]
    set stage_delay [expr {([lindex $stage_out 0] + [lindex $stage_out 1] - [lindex $stage_in 0] - [lindex $stage_in 1]) / 2.0}]
    if {$earliest - $stage_delay < $floor} {
      utl::info FLW 918 "Root stage [$stage getName] of $clock stays: [format %.3f $stage_delay] ns would take the earliest flop under the floor."
      continue
    }
    set input [[$stage findITerm A] getNet]
    set output [[$stage findITerm X] getNet]
    foreach pin [$output getITerms] {
      if {[$pin getInst] eq $stage} continue
      $pin disconnect
      $pin connect $input
    }
    utl::info FLW 911 "Bypassed root stage [$stage getName] of $clock ([format %.3f $stage_delay] ns)."
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
    set earliest [expr {$earliest - $stage_delay}]
    set latest [expr {$latest - $stage_delay}]
  }

  set added 0
  set stage_delay 0.1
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

# The edits go to a database of their own, and the routing runs in a fresh session: repair_design
# stops on the parasitics read from the SPEF here (EST-0104).
orfs_write_db $::env(RESULTS_DIR)/5_eco_edited.odb
