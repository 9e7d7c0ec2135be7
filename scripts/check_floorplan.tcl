set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} { puts "ok   $message" }

# TARGETS
set target_utilization 0.56
set target_aspect 1.4
set target_chains 8
set target_layers {Metal2 Metal5}
set target_stream_stages 2
set final_utilization_limit 0.75

# SETTINGS
set settings [dict create]
set file [open $::env(AFU_SETTINGS)]
set text [string map [list "\\\n" " "] [read $file]]
close $file
foreach line [split $text \n] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name [regsub -all {\s+} $value " "]
  }
}
foreach name {AFU_UTILIZATION AFU_ASPECT_RATIO AFU_SCAN_CHAINS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
              AFU_SRAM_HALO AFU_BANK_GAP AFU_CORRIDOR} {
  if {![dict exists $settings $name]} { error "$::env(AFU_SETTINGS) sets no $name" }
  set ::env($name) [dict get $settings $name]
}
if {$::env(AFU_UTILIZATION) != $target_utilization} { fail "settings: utilization $::env(AFU_UTILIZATION), target $target_utilization" }
if {$::env(AFU_ASPECT_RATIO) != $target_aspect} { fail "settings: aspect $::env(AFU_ASPECT_RATIO), target $target_aspect" }
if {$::env(AFU_SCAN_CHAINS) != $target_chains} { fail "settings: $::env(AFU_SCAN_CHAINS) scan chains, target $target_chains" }
if {[list $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)] ne $target_layers} {
  fail "settings: routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), target [join $target_layers { to }]"
}

# UTILIZATION AT THE FLOORPLAN
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(AFU_FLOORPLAN_DB)
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set core [$block getCoreArea]
set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
set message "utilization at the floorplan [format %.3f $utilization], target $target_utilization"
if {abs($utilization - $target_utilization) > 0.02} { fail $message } else { pass $message }

# PLACED DATABASE
read_db $::env(AFU_PLACED_DB)
source [file dirname [info script]]/../flow/scripts/arrangement.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]

# OUTLINE
set aspect [expr {[$core dx] / double([$core dy])}]
set message "core aspect [format %.3f $aspect], target $target_aspect"
if {abs($aspect / $target_aspect - 1) > 0.02} { fail $message } else { pass $message }

# ROUTING LAYERS
set layers [lmap level [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]] { [$tech findRoutingLayer $level] getName }]
set message "routing layers [join $layers { to }], settings $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
if {$layers ne [list $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)] || $layers ne $target_layers} { fail $message } else { pass $message }

# SRAMS
set plan [afu_arrangement {*}[lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($dbu)} }]]
set halo [expr {round($::env(AFU_SRAM_HALO) * $dbu)}]
dict for {role inst} [afu_srams] {
  set name [$inst getName]
  set expected [lindex [dict get $plan $role] 1]
  set message "$role $name in [$inst getOrient], [dict get $plan arrangement] arrangement needs $expected"
  if {[$inst getOrient] ne $expected} { fail $message } else { pass $message }

  set box [$inst getBBox]
  set kept 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] - $halo && [$area yMin] <= [$box yMin] - $halo &&
        [$area xMax] >= [$box xMax] + $halo && [$area yMax] >= [$box yMax] + $halo} { set kept 1 }
  }
  set covered {}
  foreach obstruction [$block getObstructions] {
    set area [$obstruction getBBox]
    set dx [expr {min([$area xMax], [$box xMax]) - max([$area xMin], [$box xMin])}]
    set dy [expr {min([$area yMax], [$box yMax]) - max([$area yMin], [$box yMin])}]
    if {$dx > 0 && $dy > 0 && $dx * double($dy) >= 0.5 * [$box getDX] * double([$box getDY])} {
      lappend covered [[$area getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer {Metal1 Metal2 Metal3 Metal4} {
    if {$layer ni $covered} { lappend missing $layer }
  }
  set message "$role keep-outs: placement halo [expr {$kept ? "present" : "missing"}], routing blockage missing on {$missing}"
  if {!$kept || [llength $missing]} { fail $message } else { pass "$role keep-outs present" }
}

# PINS
set sides [dict create north {} west {} east {} south {}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} { fail "port [$bterm getName] has no pin"; continue }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] == [$die yMax]} {
    dict lappend sides north [$bterm getName]
  } elseif {[$box xMin] == [$die xMin]} {
    dict lappend sides west [list [$bterm getName] $y $layer]
  } elseif {[$box xMax] == [$die xMax]} {
    dict lappend sides east [list [$bterm getName] $y $layer]
  } elseif {[$box yMin] == [$die yMin]} {
    dict lappend sides south [list [$bterm getName] $x]
  } else {
    fail "port [$bterm getName] is not on the die edge"
  }
}
if {[llength [dict get $sides north]]} { fail "north pins: [dict get $sides north]" } else { pass "no north pins" }
set wrong [lsearch -all -inline -not [lmap entry [dict get $sides west] { lindex $entry 0 }] wi_*]
set wrong [concat $wrong [lsearch -all -inline -not [lmap entry [dict get $sides east] { lindex $entry 0 }] eo_*]]
set south [lmap entry [dict get $sides south] { lindex $entry 0 }]
set wrong [concat $wrong [lsearch -all -inline $south wi_*] [lsearch -all -inline $south eo_*]]
set message "wi_ west ([llength [dict get $sides west]]), eo_ east ([llength [dict get $sides east]]), the rest south ([llength [dict get $sides south]])"
if {[llength $wrong]} { fail "$message, misplaced: $wrong" } else { pass $message }
set west [lsort -integer -index 1 [dict get $sides west]]
set east [lsort -integer -index 1 [dict get $sides east]]
set mismatched 0
foreach west_pin $west east_pin $east {
  lassign $west_pin west_name west_y west_layer
  lassign $east_pin east_name east_y east_layer
  if {[string map {wi_ eo_} $west_name] ne $east_name || $west_y != $east_y || $west_layer ne "Metal3" || $east_layer ne "Metal3"} {
    fail "stream pins $west_pin and $east_pin differ"
    incr mismatched
  }
}
if {!$mismatched} { pass "[llength $west] west and east pins at identical y in the same order on Metal3" }
lassign [dict get $plan south] gap_left gap_right
set outside {}
foreach entry [dict get $sides south] {
  set x [expr {[lindex $entry 1] / double($dbu)}]
  if {$x < $gap_left || $x > $gap_right} { lappend outside [lindex $entry 0] }
}
set message "south pins within the gap from [format %.1f $gap_left] to [format %.1f $gap_right] um"
if {[llength $outside]} { fail "$message, outside: $outside" } else { pass $message }

# SCAN CHAINS
# Follow each chain from scan_in through every shift input, across the buffers and delay cells that
# repair added.
proc chain_loads {net} {
  set flops {}
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set inst [$pin getInst]
      if {[[$pin getMTerm] getName] eq "SCD"} {
        lappend flops $inst
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
    foreach port [$net getBTerms] { lappend ports [$port getName] }
  }
  return [list $flops $ports]
}
set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $::env(AFU_SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while 1 {
    lassign [chain_loads $net] flops ports
    if {[llength $flops] == 0 && "scan_out\[$chain\]" in $ports} break
    if {[llength $flops] != 1} { fail "chain $chain forks or stops after $length flops"; break }
    set flop [lindex $flops 0]
    if {[dict exists $on_chain [$flop getName]]} { fail "chain $chain meets [$flop getName] twice"; break }
    dict set on_chain [$flop getName] $chain
    incr length
    set net [[$flop findITerm Q] getNet]
  }
  lappend lengths $length
}
set flops 0
set off_chain {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
  incr flops
  if {![dict exists $on_chain [$inst getName]]} { lappend off_chain [$inst getName] }
}
set message "$::env(AFU_SCAN_CHAINS) chains of $lengths, $flops flops"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "$message, not balanced within one flop"
} elseif {[llength $off_chain]} {
  fail "$message, [llength $off_chain] flops on no chain, such as [lindex $off_chain 0]"
} else {
  pass $message
}

# FINAL LAYOUT
# On the routed block the core must still be the floorplan's, the stream must cross in exactly two
# register stages with only buffers between them, and the utilization must leave routing room.
if {[info exists ::env(AFU_FINAL)]} {
  set floorplan_core [[[$floorplan getChip] getBlock] getCoreArea]
  set message "core [format %.2f [expr {[$core dx] / double($dbu)}]] x [format %.2f [expr {[$core dy] / double($dbu)}]] um"
  if {[$core dx] != [$floorplan_core dx] || [$core dy] != [$floorplan_core dy]} {
    fail "$message differs from the floorplan's"
  } else {
    pass "$message as at the floorplan"
  }

  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match sg13g2_fill_* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
  set message "utilization of the routed block [format %.3f $utilization] (cells and macros over the core, fillers apart), limit $final_utilization_limit"
  if {$utilization > $final_utilization_limit} { fail $message } else { pass $message }

  # Follows a net back through buffers and delay cells to the flop or port that drives it.
  proc stream_source {net} {
    while 1 {
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} { return [list port [$port getName]] }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { return [list none {}] }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[$inst findITerm CLK] ne "NULL"} {
        if {[[$driver getMTerm] getName] ne "Q"} { return [list logic $master] }
        return [list flop $inst]
      }
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} { return [list logic $master] }
      set net [[$inst findITerm A] getNet]
    }
  }
  set wrong {}
  set crossings 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match eo_* $name]} continue
    incr crossings
    set net [$bterm getNet]
    set stages 0
    while 1 {
      lassign [stream_source $net] kind source
      if {$kind ne "flop"} break
      incr stages
      set net [[$source findITerm D] getNet]
    }
    if {$kind ne "port" || $source ne [string map {eo_ wi_} $name] || $stages != $target_stream_stages} {
      lappend wrong "$name from $kind $source after $stages stages"
    }
  }
  set message "$crossings stream outputs each $target_stream_stages register stages from their own west pin"
  if {[llength $wrong]} { fail "$message, not: [join $wrong {, }]" } else { pass $message }
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
