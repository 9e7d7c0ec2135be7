source $::env(AFU_SCRIPTS)/arrangement.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# The committed SDC is read again, because the flow's copy drops what matched nothing. Any warning,
# such as a name that matches nothing, stops the flow, and so does any finding of check_setup.
with_output_to_variable sdc_log { source $::env(AFU_SDC) }
if {[regexp -line {^.*(Warning|WARNING|Error|ERROR).*$} $sdc_log line]} {
  error "$::env(AFU_SDC): $line"
}
with_output_to_variable setup_log { check_setup -verbose }
if {[string trim $setup_log] ne ""} {
  puts $setup_log
  error "check_setup is not clean"
}

# MACROS
set core [$block getCoreArea]
set plan [afu_arrangement {*}[lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($dbu)} }]]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set boxes {}
dict for {role inst} [afu_srams] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { error "$name is off the manufacturing grid" }
  if {[$inst getOrient] ne [lindex [dict get $plan $role] 1]} {
    error "$name is in [$inst getOrient], the arrangement needs [lindex [dict get $plan $role] 1]"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      error "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# SUPPLY PINS
# The port buffers join the supply nets first. Then every supply pin must be on its supply net, and
# each SRAM supply pin must have grid vias inside the SRAM.
global_connect
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      error "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
    }
  }
}
dict for {role inst} [afu_srams] {
  set box [$inst getBBox]
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} continue
    set vias 0
    foreach wire [[$pin getNet] getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia] && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
            [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} { incr vias }
      }
    }
    if {!$vias} { error "supply pin [$inst getName]/[[$pin getMTerm] getName] has no grid via" }
  }
}
puts "CHECKS constraints, macros and supply pins are clean"
