source $::env(AFU_SCRIPTS)/arrangement.tcl
source $::env(AFU_SCRIPTS)/clock_latency.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner slow
set window_middle $::env(AFU_INSERTION_MIDDLE)
set sram_lead $::env(AFU_SRAM_LEAD)

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean flop arrival, so the SDC is read again with the tree built. The
# delay stages below move every flop alike, and the budgets follow their reference pins.
set ::clock_tree_built 1
source $::env(AFU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc afu_location {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Puts a new cell of the master between a net and some of its loads, at a location in microns.
proc afu_insert {master net loads location name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [afu_find_master $master] $name]
  $inst setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  return $inst
}

# ROOT DELAY STAGES
# The tree alone puts the earliest flop under the window's floor, so a stage of delay cells at each
# root moves the middle of every flop's spread to the middle of the window. A delay cell adds about
# 0.56 ns at the slow corner and a buffer about 0.1 ns. reg_clk's stage sits ahead of the clock mux,
# so that in test mode the front end hangs from clk's tree like every other flop.
set roots [dict create clk [[$block findBTerm clk] getNet] reg_clk [[$block findBTerm reg_clk] getNet]]

dict for {clock root_net} $roots {
  set loads {}
  foreach pin [$root_net getITerms] {
    if {[$pin isInputSignal]} { lappend loads $pin }
  }
  set location [afu_location [[lindex $loads 0] getInst]]
  set stages 0
  while 1 {
    lassign [afu_latency_range [afu_flop_latencies $clock $corner]] earliest latest
    set short [expr {$window_middle - ($earliest + $latest) / 2.0}]
    puts "CTS $clock flops at [format %.3f $earliest] to [format %.3f $latest] ns after $stages delay stages"
    if {$short < 0.1} break
    if {$stages >= 12} { error "$clock needs more than $stages delay stages" }
    set master [expr {$short > 0.7 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
    set stage [afu_insert $master $root_net $loads $location ${clock}_root_delay_$stages]
    set loads [list [$stage findITerm A]]
    incr stages
    detailed_placement
    estimate_parasitics -placement
  }
}

# TEST CLOCK OF THE FRONT END
# The mux's clk input gets its own stage from the port, trimmed to the arrival at its reg_clk input,
# so the front end sits in the window in both modes. The input is timed in both modes, but its arc
# to the output is disabled in functional mode, so the arrival at the pin is what is matched.
set clock_mux ""
foreach inst [$block getInsts] {
  if {[string match sg13g2_mux2* [[$inst getMaster] getName]] && [[$inst findITerm A1] getNet] eq "NULL"} {
    set clock_mux $inst
  }
}
if {$clock_mux eq ""} { error "no clock mux with its clk input left open" }
set test_input [$clock_mux findITerm A1]
set location [afu_location $clock_mux]
set test_stage [afu_insert sg13g2_buf_2 [[$block findBTerm clk] getNet] {} $location test_clock_delay_0]
$test_input connect [[$test_stage findITerm X] getNet]
set stages 1
detailed_placement
estimate_parasitics -placement
while 1 {
  set functional [afu_pin_latency [sta::find_pin "[$clock_mux getName]/A0"] reg_clk $corner]
  set test [afu_pin_latency [sta::find_pin "[$clock_mux getName]/A1"] clk $corner]
  set short [expr {([lindex $functional 0] + [lindex $functional 1] - [lindex $test 0] - [lindex $test 1]) / 2.0}]
  puts "CTS clock mux inputs at [format %.3f [lindex $functional 1]] ns (reg_clk) and [format %.3f [lindex $test 1]] ns (clk) after $stages test clock stages"
  if {$short < 0.1} break
  if {$stages >= 12} { error "the clock mux's clk input needs more than $stages stages" }
  set master [expr {$short > 0.7 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
  set input [$test_stage findITerm A]
  set test_stage [afu_insert $master [$input getNet] [list $input] $location test_clock_delay_$stages]
  incr stages
  detailed_placement
  estimate_parasitics -placement
}

# SRAM BRANCH
# Each SRAM clock pin is fed from the clk port through its own repeaters, along the south gap and then
# along the SRAM's pin edge, with delay cells at its end that put it the specified lead ahead of the
# mean of its interface flops. The branch shares only the port with the flop tree.
set repeater_pitch 250.0
set clock_port [$block findBTerm clk]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu + 15.0}]
set branch_root [odb::dbInst_create $block [afu_find_master sg13g2_buf_8] sram_clock_root]
$branch_root setLocation [expr {round($port_x * $dbu)}] [expr {round($port_y * $dbu)}]
$branch_root setPlacementStatus PLACED
[$branch_root findITerm A] connect [$clock_port getNet]
set branch_net [odb::dbNet_create $block sram_clock_root_net]
$branch_net setSigType CLOCK
[$branch_root findITerm X] connect $branch_net

set sram_ends [dict create]
dict for {role sram} [afu_srams] {
  set pin [$sram findITerm A_CLK]
  set pin_box [$pin getBBox]
  set sram_box [$sram getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set offset [expr {$::env(AFU_SRAM_HALO) + 5.0}]
  if {abs($pin_y - [$sram_box yMin] / double($dbu)) < abs($pin_y - [$sram_box yMax] / double($dbu))} {
    set end_y [expr {[$sram_box yMin] / double($dbu) - $offset}]
  } else {
    set end_y [expr {[$sram_box yMax] / double($dbu) + $offset}]
  }

  # repeaters north along the gap, then along the pin edge
  set points {}
  set rise [expr {$end_y - $port_y}]
  set run [expr {$pin_x - $port_x}]
  set length [expr {abs($rise) + abs($run)}]
  set count [expr {max(1, int(ceil($length / $repeater_pitch)))}]
  for {set step 1} {$step <= $count} {incr step} {
    set along [expr {$length * $step / $count}]
    if {$along <= abs($rise)} {
      lappend points [list $port_x [expr {$port_y + ($rise < 0 ? -$along : $along)}]]
    } else {
      set across [expr {$along - abs($rise)}]
      lappend points [list [expr {$port_x + ($run < 0 ? -$across : $across)}] $end_y]
    }
  }
  set previous $branch_net
  set index 0
  foreach point $points {
    set repeater [odb::dbInst_create $block [afu_find_master sg13g2_buf_4] sram_clock_${role}_$index]
    $repeater setLocation [expr {round([lindex $point 0] * $dbu)}] [expr {round([lindex $point 1] * $dbu)}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $previous
    set previous [odb::dbNet_create $block sram_clock_${role}_${index}_net]
    $previous setSigType CLOCK
    [$repeater findITerm X] connect $previous
    incr index
  }
  $pin connect $previous
  dict set sram_ends $role [list $repeater [lindex $points end]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# SRAM LEAD
dict for {role sram} [afu_srams] {
  lassign [dict get $sram_ends $role] last location
  set stages 0
  while 1 {
    lassign [afu_sram_lead $sram clk $corner] registers arrival flops
    set short [expr {$registers - $sram_lead - $arrival}]
    puts "CTS $role clock pin at [format %.3f $arrival] ns, [format %.3f [expr {$registers - $arrival}]] ns ahead of its $flops interface flops after $stages delay stages"
    if {$short < 0.1} break
    if {$stages >= 8} { error "$role needs more than $stages delay stages" }
    set master [expr {$short > 0.7 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
    set input [$last findITerm A]
    set last [afu_insert $master [$input getNet] [list $input] $location sram_clock_${role}_delay_$stages]
    incr stages
    detailed_placement
    estimate_parasitics -placement
  }
}
detailed_placement
estimate_parasitics -placement

# REPAIR
# Setup repair strings dozens of rebuffer cells at one point, which legalization spreads into up to a
# nanosecond of delay, and removing them only lets the next repair string them again. A second round
# after legalization repairs the spread strings in place, with few new cells left to legalize.
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
utl::info FLW 902 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement

# REPORT
set report $::env(REPORTS_DIR)/4_afu_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $report
report_clock_latency -include_internal_latency >> $report
dict for {clock root_net} $roots {
  lassign [afu_latency_range [afu_flop_latencies $clock $corner]] earliest latest
  puts "CTS $clock flops at [format %.3f $earliest] to [format %.3f $latest] ns at the slow corner"
}
puts "CTS setup WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, TNS [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns; hold WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns, TNS [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ns"
puts "CTS timing report in $report"
