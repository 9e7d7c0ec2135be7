# Second round of release 1.1's ECO, on the parasitics that sign-off extracts from the first round's
# layout. In run r10 the first round's routing lengthened a start net in u_align (u_align/_2426_/Y,
# 58 to 85 fF), so that setup missed by 0.145 ns at eight endpoints, and one copied cone cell drove
# 20 loads, since its netlist fed them through buffers that the cone reads through. Only buffers are
# added here; no start cell is moved, resized or removed.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_repair_in.odb 5_repair_in.sdc
source $::env(AFU_SCRIPTS)/eco_common.tcl
global block start fanout_limit buffer_count
set block [ord::get_db_block]
foreach {corner file} [list slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef] {
  read_spef -corner $corner $::env(AFU_REPAIR_PARASITICS)/$file
}

proc repair_report {stage} {
  puts "REPAIR $stage: setup WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
    TNS [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns;\
    hold WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
}
repair_report "sign-off parasitics"

# START CELLS
# The cells of the frozen start, which must keep their place and size.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(AFU_SKIPPED_START)
set start [dict create]
foreach inst [[[$start_db getChip] getBlock] getInsts] { dict set start [$inst getName] 1 }

remove_fillers
set places [eco_snapshot]
global_route -start_incremental

# FANOUT
# A net that a new cell drives over the fanout limit passes its loads, in groups by position, to
# buffers beside them.
set fanout_limit $::env(AFU_SKIPPED_FANOUT)
set buffer_count 0
proc repair_buffer {net loads {master_name ""} {location ""}} {
  set name skipped_repair_buffer$::buffer_count
  incr ::buffer_count
  if {$master_name eq ""} { set master_name $::env(AFU_SKIPPED_BUFFER) }
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $::block $master $name]
  set output [odb::dbNet_create $::block ${name}_y]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set x 0
  set y 0
  foreach pin $loads {
    set box [[$pin getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    $pin disconnect
    $pin connect $output
  }
  if {$location eq ""} { set location [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]] }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [dict exists $start [[$driver getInst] getName]]} continue
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} { lappend loads [list [[[$pin getInst] getBBox] xMin] $pin] }
  }
  if {[llength $loads] <= $fanout_limit} continue
  set group {}
  set groups 0
  foreach item [lsort -integer -index 0 $loads] {
    lappend group [lindex $item 1]
    if {[llength $group] == $fanout_limit - 1} {
      repair_buffer $net $group
      set group {}
      incr groups
    }
  }
  if {[llength $group] > 0} { repair_buffer $net $group; incr groups }
  puts "REPAIR fanout: [$net getName] drove [llength $loads] loads, now $groups buffers"
}

# LONG START NETS
# A start cell whose net the first round's routing lengthened drives it through a buffer placed at
# the driver, which legalization moves to the nearest free site. u_align/_2426_ (a21oi_1) stands
# 314 um from its three loads; with 85 fF it took 0.97 ns and missed setup by 0.145 ns at
# u_align/shifts[70] on sign-off's parasitics of the first round (run r10). The buffer leaves the
# a21oi_1 a few femtofarads and drives the long wire itself.
set long_nets {u_align/_2426_ Y sg13g2_buf_4}
foreach {driver output master_name} $long_nets {
  set inst [$block findInst $driver]
  if {$inst eq "NULL"} { error "long start net: no cell $driver" }
  set net [[$inst findITerm $output] getNet]
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} { lappend loads $pin }
  }
  set box [$inst getBBox]
  set buffer [repair_buffer $net $loads $master_name [list [$box xMin] [$box yMin]]]
  puts "REPAIR long net: [$net getName] of $driver, [llength $loads] loads now on [$buffer getName] ($master_name)"
}
repair_report "long start nets buffered"

# SETUP AND HOLD
# Setup is repaired by buffering alone, so that start cells keep their size.
repair_timing -setup -setup_margin $::env(AFU_REPAIR_SETUP_MARGIN) -sequence "buffer" \
  -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffer_removal -skip_last_gasp \
  -skip_vt_swap -skip_crit_vt_swap
repair_report "setup repaired"
repair_timing -hold -hold_margin $::env(AFU_SKIPPED_HOLD_MARGIN)
repair_report "hold repaired"

set status [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]]} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} { $inst setPlacementStatus [dict get $status [$inst getName]] }
}
check_placement
global_route -end_incremental

set changed 0
set new 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    incr new
  } elseif {[dict get $places $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "REPAIR: cell $name changed"
    if {[dict exists $start $name]} { incr changed }
  }
}
puts "REPAIR: $new cells added, $changed start cells changed"
if {$changed} { error "the repair changed $changed start cells" }

# ROUTING
eco_remove_touched_wires $places 0
eco_detailed_route 5_repair
file copy -force $::env(AFU_SKIPPED_DESCRIPTION) $::env(RESULTS_DIR)/scan_chains.tsv
