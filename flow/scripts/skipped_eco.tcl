# Release 1.1 on the routed database of release 1.0: the skipped-profile count and its register.
# The new registers and their fan-in cones come from the resynthesized RTL (eco_cones.py); the read
# path of afu_regs is patched by hand at the D pins of its read-data flops, since its cone in the new
# netlist is the whole read multiplexer. No start cell is moved or removed.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_skipped_in.odb 5_skipped_in.sdc
source $::env(AFU_SCRIPTS)/eco_common.tcl
global block db start added scan_cells scan_masters fanout_limit by_flat read_signal register_q buffer_count spacing
source $::env(AFU_SKIPPED_PATCH)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]

foreach {corner file} [list slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef] {
  read_spef -corner $corner $::env(AFU_SKIPPED_PARASITICS)/$file
}

# START
# The frozen start is release 1.0's database before fill, so that refill is no change of its cells.
remove_fillers
orfs_write_db $::env(RESULTS_DIR)/5_skipped_start.odb
set start [eco_snapshot]
global_route -start_incremental

# NAMES
# The resynthesized netlist names cells with dots between levels; the database uses slashes and
# escapes brackets.
proc eco_db_name {flat} {
  return [string map {. / \[ \\\[ \] \\\]} $flat]
}

set by_flat [dict create]
foreach inst [$block getInsts] {
  dict set by_flat [string map {/ . \\ ""} [$inst getName]] $inst
}

proc eco_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} { error "no master $name" }
  return $master
}

set added {}
proc eco_add_inst {master name} {
  set inst [odb::dbInst_create $::block [eco_master $master] $name]
  if {$inst eq "NULL"} { error "instance $name could not be created" }
  lappend ::added $inst
  return $inst
}

proc eco_new_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "net $name exists already" }
  return [odb::dbNet_create $::block $name]
}

# BOUNDARY
# Each signal that a cone reads is the output net of a start register, an input port or a constant.
set signal_net [dict create]
set ties [dict create]
foreach item $skipped_boundary {
  lassign $item signal kind reference pin
  switch $kind {
    register {
      if {![dict exists $by_flat $reference]} { error "register $reference is not in the database" }
      set net [[[dict get $by_flat $reference] findITerm $pin] getNet]
      if {$net eq "NULL"} { error "$reference/$pin has no net" }
    }
    port {
      set net [[$block findBTerm $reference] getNet]
    }
    const {
      if {![dict exists $ties $reference]} {
        set cell [expr {$reference ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set tie [eco_add_inst $cell skipped_eco_tie$reference]
        set tie_net [eco_new_net skipped_eco_tie${reference}_y]
        [$tie findITerm [expr {$reference ? "L_HI" : "L_LO"}]] connect $tie_net
        dict set ties $reference $tie_net
      }
      set net [dict get $ties $reference]
    }
    default { error "boundary kind $kind not known" }
  }
  dict set signal_net $signal $net
}

# NEW REGISTERS
# Each becomes the scan flop of its size, as scan_replace made of every flop at the floorplan.
set scan_cells [dict create {*}$::env(AFU_SCAN_CELLS)]
set registers {}
foreach item $skipped_registers {
  lassign $item flat master pins
  set inst [eco_add_inst [dict get $scan_cells $master] [eco_db_name $flat]]
  set q [dict get $pins Q]
  dict set signal_net $q [eco_new_net [eco_db_name $q]]
  [$inst findITerm Q] connect [dict get $signal_net $q]
  lappend registers [list $inst [dict get $pins D]]
  dict set register_q $flat [dict get $signal_net $q]
}

# CONES
set number 0
foreach item $skipped_cells {
  lassign $item flat master pins
  regexp {^(.*)\.[^.]*$} $flat -> scope
  set inst [eco_add_inst $master [eco_db_name $scope]/skipped_eco_$number]
  foreach {pin signal} $pins {
    if {![dict exists $signal_net $signal]} {
      dict set signal_net $signal [eco_new_net [eco_db_name $scope]/skipped_eco_n$number]
      incr number
    }
    [$inst findITerm $pin] connect [dict get $signal_net $signal]
  }
  incr number
}
foreach item $registers {
  lassign $item inst d
  [$inst findITerm D] connect [dict get $signal_net $d]
}

# READ PATH
# SKIPPED reads at 0x1C, and ID [15:8] reads 2 in place of 1. An access loads rdata_reg with
# the read value when exec = req & ~ack & front_run, so for bits 7:0 the new D is the old D or
# (exec & address 0x1C & SKIPPED), where the old value at 0x1C is zero; bit 8 is cleared and bit 9
# set by exec & address 0x00.
foreach item $skipped_signals {
  lassign $item name signal
  dict set read_signal $name [dict get $signal_net $signal]
}
proc eco_gate {master name pins} {
  set inst [eco_add_inst $master u_regs/skipped_eco_$name]
  foreach {pin net} $pins {
    if {$net eq ""} { set net [eco_new_net u_regs/skipped_eco_${name}_y] }
    [$inst findITerm $pin] connect $net
  }
  return $inst
}
proc eco_out {inst pin} { return [[$inst findITerm $pin] getNet] }
proc eco_addr {bit} { return [dict get $::read_signal "u_regs.hold_addr\[$bit\]"] }

set ack_n [eco_out [eco_gate sg13g2_inv_1 ack_n [list A [dict get $read_signal u_regs.ack] Y ""]] Y]
set exec [eco_out [eco_gate sg13g2_and3_1 exec [list A [dict get $read_signal u_regs.req] \
  B [dict get $read_signal u_regs.front_run] C $ack_n X ""]] X]
set high_zero [eco_out [eco_gate sg13g2_nor3_1 high_zero [list A [eco_addr 7] B [eco_addr 6] C [eco_addr 5] Y ""]] Y]
set low_zero [eco_out [eco_gate sg13g2_nor2_1 low_zero [list A [eco_addr 1] B [eco_addr 0] Y ""]] Y]
set middle_one [eco_out [eco_gate sg13g2_and3_1 middle_one [list A [eco_addr 4] B [eco_addr 3] C [eco_addr 2] X ""]] X]
set middle_zero [eco_out [eco_gate sg13g2_nor3_1 middle_zero [list A [eco_addr 4] B [eco_addr 3] C [eco_addr 2] Y ""]] Y]
set read_skipped [eco_out [eco_gate sg13g2_and4_1 read_skipped [list A $exec B $high_zero C $low_zero D $middle_one X ""]] X]
set read_id [eco_out [eco_gate sg13g2_and4_1 read_id [list A $exec B $high_zero C $low_zero D $middle_zero X ""]] X]

proc eco_rdata_flop {bit} {
  foreach flat [lsearch -all -inline -glob [dict keys $::by_flat] "u_regs.rdata_reg\\\[$bit\\\]\$*"] {
    set inst [dict get $::by_flat $flat]
    if {[[$inst getMaster] getName] in [dict values $::scan_cells]} { return $inst }
  }
  error "rdata_reg\[$bit\] is not in the database"
}
for {set bit 0} {$bit < 10} {incr bit} {
  set flop [eco_rdata_flop $bit]
  set d_pin [$flop findITerm D]
  set old [$d_pin getNet]
  $d_pin disconnect
  if {$bit < 8} {
    set copy [lsearch -inline -glob [dict keys $register_q] "u_capture.skipped\\\[$bit\\\]\$*"]
    if {$copy eq ""} { error "the patch has no register skipped\[$bit\]" }
    set skipped_bit [dict get $register_q $copy]
    set gate [eco_gate sg13g2_a21o_1 rdata$bit [list A1 $read_skipped A2 $skipped_bit B1 $old X ""]]
    set new [eco_out $gate X]
  } elseif {$bit == 8} {
    set new [eco_out [eco_gate sg13g2_nor2b_1 rdata8 [list A $read_id B_N $old Y ""]] Y]
  } else {
    set new [eco_out [eco_gate sg13g2_or2_1 rdata9 [list A $read_id B $old X ""]] X]
  }
  $d_pin connect $new
}
puts "ECO: [llength $added] cells added by the patch, [llength $registers] of them registers"

# PLACEMENT
proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Each new cell starts at the mean of the cells that it connects to, new ones at their last
# estimate, and is then legalized into a free site with every start cell locked.
proc eco_pins_center {inst places} {
  set x 0.0
  set y 0.0
  set count 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set name [[$other getInst] getName]
      if {$name eq [$inst getName] || ![dict exists $places $name]} continue
      lassign [dict get $places $name] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
  }
  if {$count == 0} { return "" }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc eco_centers {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    if {[$inst isPlaced]} { dict set places [$inst getName] [eco_center $inst] }
  }
  return $places
}

proc eco_spread {rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    set places [eco_centers]
    foreach inst $::added {
      set center [eco_pins_center $inst $places]
      if {$center eq ""} continue
      lassign $center x y
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
      dict set places [$inst getName] $center
    }
  }
}
eco_spread 6

# CLOCK, RESET AND SHIFT ENABLE
# A new flop takes the nearest net of its kind with room under the fanout limit: a leaf of clk's
# tree that no gate or mux drives, the core reset of a capture flop, the shift enable of any flop.
set fanout_limit $::env(AFU_SKIPPED_FANOUT)
proc eco_loads {net} {
  set count 0
  foreach pin [$net getITerms] { if {[$pin isInputSignal]} { incr count } }
  return $count
}

proc eco_ungated_clock {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach port [$net getBTerms] { if {[$port getName] eq "clk"} { return 1 } }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set master [[$driver getInst] getMaster]
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [$master getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc eco_candidates {pin_name filter} {
  set nets [dict create]
  foreach inst [$::block getInsts] {
    if {![dict exists $::start [$inst getName]]} continue
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL" || [[$inst getMaster] getName] ni $::scan_masters} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
    if {![{*}$filter $inst $net]} continue
    set sinks {}
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} { lappend sinks {*}[eco_center [$other getInst]] }
    }
    dict set nets [$net getName] [list $net $sinks]
  }
  if {[dict size $nets] == 0} { error "no candidate net for $pin_name" }
  return $nets
}

proc eco_connect_nearest {inst pin_name candidates} {
  lassign [eco_center $inst] x y
  set best ""
  dict for {name item} $candidates {
    lassign $item net sinks
    if {[eco_loads $net] >= $::fanout_limit} continue
    foreach {sx sy} $sinks {
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
    }
  }
  if {$best eq ""} { error "no $pin_name net with room for [$inst getName]" }
  [$inst findITerm $pin_name] connect [lindex $best 0]
  return [lindex $best 0]
}

set scan_masters [dict values $scan_cells]
proc eco_is_clock {inst net} { return [eco_ungated_clock $net] }
proc eco_is_core_reset {inst net} {
  set driver [$net getFirstOutput]
  return [expr {[string match u_capture/* [$inst getName]] && $driver ne "NULL"
                && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}
proc eco_any {inst net} { return 1 }
set clock_nets [eco_candidates CLK eco_is_clock]
set reset_nets [eco_candidates RESET_B eco_is_core_reset]
set enable_nets [eco_candidates SCE eco_any]
foreach item $registers {
  set inst [lindex $item 0]
  set clock [eco_connect_nearest $inst CLK $clock_nets]
  set reset [eco_connect_nearest $inst RESET_B $reset_nets]
  set enable [eco_connect_nearest $inst SCE $enable_nets]
  puts "ECO: [$inst getName] on clock leaf [$clock getName], reset [$reset getName], shift enable [$enable getName]"
}

# SCAN CHAINS
# Each chain takes two new flops, a count bit and its copy, between the two neighbours that
# lengthen it least, so that the eight chains stay balanced within one flop.
set chains [dict create]
set description [open $::env(AFU_SCAN_DESCRIPTION_IN)]
gets $description header
while {[gets $description line] >= 0} {
  lassign [split $line "\t"] chain position name edge
  dict lappend chains $chain [list $name $edge]
}
close $description

proc eco_distance {a b} { return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}] }

set pairs {}
foreach item $registers {
  set inst [lindex $item 0]
  if {[regexp {skip_count\\\[([0-9])\\\]} [$inst getName] -> bit]} { dict set count_flop $bit $inst }
  if {[regexp {skipped\\\[([0-9])\\\]} [$inst getName] -> bit]} { dict set copy_flop $bit $inst }
}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend pairs [list [dict get $count_flop $bit] [dict get $copy_flop $bit]]
}

set costs {}
foreach pair $pairs {
  lassign $pair first second
  set here [eco_center $first]
  dict for {chain flops} $chains {
    for {set position 0} {$position < [llength $flops] - 1} {incr position} {
      set before [$block findInst [lindex $flops $position 0]]
      set after [$block findInst [lindex $flops [expr {$position + 1}] 0]]
      if {$before eq "NULL" || $after eq "NULL"} { error "chain $chain flop $position not in the database" }
      set cost [expr {[eco_distance [eco_center $before] $here] + [eco_distance $here [eco_center $after]]
                      - [eco_distance [eco_center $before] [eco_center $after]]}]
      lappend costs [list $cost $pair $chain $position]
    }
  }
}
set scan_links {}
set used_pairs [dict create]
set used_chains [dict create]
foreach item [lsort -real -index 0 $costs] {
  lassign $item cost pair chain position
  if {[dict exists $used_pairs $pair] || [dict exists $used_chains $chain]} continue
  dict set used_pairs $pair 1
  dict set used_chains $chain $position
  lassign $pair first second
  set flops [dict get $chains $chain]
  set after [$block findInst [lindex $flops [expr {$position + 1}] 0]]
  set link [[$after findITerm SCD] getNet]
  [$first findITerm SCD] connect $link
  [$second findITerm SCD] connect [[$first findITerm Q] getNet]
  [$after findITerm SCD] disconnect
  [$after findITerm SCD] connect [[$second findITerm Q] getNet]
  lappend scan_links [list [$link getFirstOutput] [$first findITerm SCD]] [list [$second findITerm Q] [$after findITerm SCD]]
  set edge [lindex $flops $position 1]
  dict set chains $chain [linsert $flops [expr {$position + 1}] [list [$first getName] $edge] [list [$second getName] $edge]]
  puts "ECO: chain $chain takes [$first getName] and [$second getName] after position $position, [format %.1f [expr {$cost / 1000.0}]] um longer"
}
if {[dict size $used_chains] != 8} { error "only [dict size $used_chains] chains took new flops" }

set description [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $description $header
dict for {chain flops} $chains {
  set position 0
  foreach item $flops {
    puts $description [join [list $chain $position {*}$item] "\t"]
    incr position
  }
}
close $description
eco_spread 2

# LEGALIZATION
proc eco_legalize {} {
  set status [dict create]
  foreach inst [$::block getInsts] {
    if {[dict exists $::start [$inst getName]]} {
      dict set status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    if {[dict exists $status [$inst getName]]} { $inst setPlacementStatus [dict get $status [$inst getName]] }
  }
  check_placement
}
eco_legalize

# BUFFERS
# repair_design would also take up start nets by its own estimate and resize start cells, so the
# two needs of the new loads are met here. A start net that the patch takes over the fanout limit
# passes its new loads to a buffer beside them, and a chain that passes far from the capture unit
# is taken there and back over up to 2 mm, so each leg of a new chain link longer than the spacing
# is driven by buffers placed along it at that spacing.
set buffer_count 0
proc eco_buffer {net loads x y} {
  set name skipped_eco_buffer$::buffer_count
  incr ::buffer_count
  set buffer [eco_add_inst $::env(AFU_SKIPPED_BUFFER) $name]
  set output [eco_new_net ${name}_y]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach pin $loads {
    $pin disconnect
    $pin connect $output
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

proc eco_new_loads {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && ![dict exists $::start [[$pin getInst] getName]]} { lappend loads $pin }
  }
  return $loads
}

set over_fanout 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set loads [eco_loads $net]
  set driver [$net getFirstOutput]
  if {$loads <= $fanout_limit || $driver eq "NULL" || ![dict exists $start [[$driver getInst] getName]]} continue
  set moved [eco_new_loads $net]
  if {[llength $moved] == 0} continue
  set x 0
  set y 0
  foreach pin $moved { lassign [eco_center [$pin getInst]] px py; set x [expr {$x + $px}]; set y [expr {$y + $py}] }
  eco_buffer $net $moved [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
  puts "ECO: [$net getName] had $loads loads; [llength $moved] new ones moved to a buffer"
  incr over_fanout
}

set spacing [expr {round($::env(AFU_SKIPPED_BUFFER_SPACING) * [$block getDbUnitsPerMicron])}]
proc eco_leg {from_pin to_pin} {
  lassign [eco_center [$from_pin getInst]] x0 y0
  lassign [eco_center [$to_pin getInst]] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {$length / $::spacing}]
  set net [$to_pin getNet]
  for {set step 1} {$step <= $count} {incr step} {
    set fraction [expr {double($step) / ($count + 1)}]
    set net [eco_buffer $net [list $to_pin] [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
  }
  return $count
}
set leg_buffers 0
foreach link $scan_links {
  lassign $link from_pin to_pin
  incr leg_buffers [eco_leg $from_pin $to_pin]
}
puts "ECO: $over_fanout nets over the fanout limit buffered, $leg_buffers buffers on long chain links"
eco_legalize

# HOLD
# The start nets keep the parasitics read from sign-off, and the new nets carry none until they are
# routed, so their wire delay is left out and hold is judged short. Hold is repaired on the
# functional constraints with scan_en free, which time both inputs of every scan flop at clk. Hold
# repair only inserts buffers, so start cells keep their size.
repair_timing -hold -hold_margin $::env(AFU_SKIPPED_HOLD_MARGIN)
eco_legalize
global_route -end_incremental

# CHANGES
set moved 0
set new 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    incr new
  } elseif {[dict get $start $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "ECO: start cell $name changed"
    incr moved
  }
}
puts "ECO: $new cells added, $moved start cells changed"
if {$moved} { error "the ECO changed $moved start cells" }

# ROUTING
eco_remove_touched_wires $start 0
eco_detailed_route 5_skipped
