# SCAN FLOPS
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { lappend flops $inst }
}
set chains $::env(AFU_SCAN_CHAINS)
if {[llength $flops] < 2 * $chains} { error "only [llength $flops] scan flops for $chains chains" }

# SYNCHRONIZER FIRST STAGES
# A flop of a synchronizer whose output feeds another flop of it is a first stage. No chain may end on
# one, because its output would then also drive a port.
source $::env(AFU_SCRIPTS)/hierarchy.tcl
set synchronizers {}
dict for {path module} [afu_hierarchy $::env(RESULTS_DIR)/1_2_yosys.v $::env(DESIGN_NAME)] {
  if {[regexp {(^|\\)afu_(reset_)?sync($|\\)} $module]} { lappend synchronizers $path }
}
if {![llength $synchronizers]} { error "no afu_sync or afu_reset_sync instance in the netlist" }

set first_stages [dict create]
foreach inst $flops {
  set name [$inst getName]
  set owner [file dirname [string map {\\\[ \[ \\\] \]} $name]]
  if {$owner ni $synchronizers} continue
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} continue
  foreach load [$output getITerms] {
    set other [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [file dirname [string map {\\\[ \[ \\\] \]} [$other getName]]] eq $owner && $other ne $inst} {
      dict set first_stages $name 1
    }
  }
}

# CLOCK EDGES
# Trace each clock pin back to a port, counting inversions through buffers, gates and the clock mux.
proc afu_clock_edge {pin} {
  set edge rise
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return $edge }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $edge }
    set cell [[$driver getInst] getMaster]
    switch -glob [$cell getName] {
      sg13g2_inv_* { set edge [expr {$edge eq "rise" ? "fall" : "rise"}]; set input A }
      sg13g2_buf_* { set input A }
      sg13g2_*lgcp_* { set input CLK }
      sg13g2_mux2_* { set input A1 }
      default { error "clock trace stops at [[$driver getInst] getName] ([$cell getName])" }
    }
    set pin [[$driver getInst] findITerm $input]
  }
  error "clock trace too deep"
}

# ORDER BY PLACEMENT
# The flops are split west to east into equal columns, one a chain. Each chain runs north through the
# west half of its column and back south through the east half, so both ends are near the south pins.
proc afu_x {inst} { lindex [$inst getLocation] 0 }
proc afu_y {inst} { lindex [$inst getLocation] 1 }
set by_x [lsort -command {apply {{a b} { expr {[afu_x $a] - [afu_x $b]} }}} $flops]
set base [expr {[llength $by_x] / $chains}]
set extra [expr {[llength $by_x] % $chains}]
set order {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$base + ($chain < $extra)}]
  set column [lrange $by_x $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]
  set half [expr {$length / 2}]
  set north [lsort -command {apply {{a b} { expr {[afu_y $a] - [afu_y $b]} }}} [lrange $column 0 [expr {$half - 1}]]]
  set south [lsort -command {apply {{a b} { expr {[afu_y $b] - [afu_y $a]} }}} [lrange $column $half end]]
  set members [concat $north $south]

  # falling-edge flops lead their chain, so every bit still moves one place a cycle
  set falling {}
  set rising {}
  foreach inst $members {
    set edge [afu_clock_edge [$inst findITerm CLK]]
    dict set edges [$inst getName] $edge
    if {$edge eq "fall"} { lappend falling $inst } else { lappend rising $inst }
  }
  set members [concat $falling $rising]

  # move a synchronizer's first stage off the chain end
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index >= 0 && [dict exists $first_stages [[lindex $members $index] getName]]} {incr index -1} {}
  if {$index < 0} { error "chain $chain holds only synchronizer first stages" }
  if {$index != $last} {
    set moved [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $moved
  }
  lappend order $members
}

# STITCH
# scan_out is tied low in the RTL, so its tie cell is removed before the chain end takes the port.
proc afu_output_net {inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}
set description [open $::env(AFU_SCAN_DESCRIPTION) w]
puts $description "chain\tposition\tinstance\tedge"
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "chain $chain has no scan_in or scan_out port" }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set position 0
  foreach inst [lindex $order $chain] {
    set pin [$inst findITerm SCD]
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    $pin connect $previous
    set previous [afu_output_net $inst]
    puts $description "$chain\t$position\t[$inst getName]\t[dict get $edges [$inst getName]]"
    incr position
  }

  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
    set loads 0
    foreach pin [$tie_net getITerms] {
      if {![$pin isOutputSignal]} { incr loads }
    }
    if {!$loads} {
      set driver [$tie_net getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $previous
}
close $description
puts "SCAN [llength $flops] flops in $chains chains of [join [lmap chain $order { llength $chain }] { }], [dict size $first_stages] synchronizer first stages kept off the chain ends"
puts "SCAN chain description in $::env(AFU_SCAN_DESCRIPTION)"
