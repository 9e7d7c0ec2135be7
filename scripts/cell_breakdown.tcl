# Cells of a layout by kind, with their area, and the hold cells that end at SRAM inputs.
read_db $::env(AFU_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|dlygate)} [$master getName]]
}

proc drives_clock {inst} {
  foreach net [output_nets $inst] {
    if {[$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# KIND OF EACH CELL
proc kind {inst} {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [lindex [split [$inst getName] /] end]
  if {[$master isBlock]} { return "SRAM" }
  if {[string match sg13g2_fill_* $cell] || [string match sg13g2_decap_* $cell]} { return "filler" }
  if {[string match *antenna* $cell]} { return "antenna diode" }
  if {[string match TAP_* $name] || [string match *tap* $cell]} { return "tap" }
  if {[regexp {^sg13g2_tie(hi|lo)} $cell]} { return "tie" }
  if {[string match sg13g2_inv_* $cell] && [drives_clock $inst]} { return "clock buffer" }
  if {[is_buffer $master]} {
    if {[drives_clock $inst]} { return "clock buffer" }
    if {[regexp {^hold[0-9]} $name] || [string match sg13g2_dlygate* $cell]} { return "hold cell" }
    if {[regexp {^(input|output)[0-9]} $name]} { return "port buffer" }
    if {[regexp {^(rebuffer|fanout|wire|split|max_length|load_slew|gate|sram_dout|rdata)} $name]} { return "repair buffer" }
    return "other buffer"
  }
  return "logic"
}

set counts [dict create]
set areas [dict create]
set hold_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set k [kind $inst]
  dict incr counts $k
  dict set areas $k [expr {[dict exists $areas $k] ? [dict get $areas $k] : 0.0}]
  dict set areas $k [expr {[dict get $areas $k] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {$k eq "hold cell"} { lappend hold_cells $inst }
}

# HOLD CELLS AT SRAM INPUTS
# A hold cell counts for an SRAM when the buffers after it reach one of its input pins.
proc reaches_sram {inst depth} {
  if {$depth > 20} { return 0 }
  foreach net [output_nets $inst] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} { return 1 }
      if {[is_buffer [$load getMaster]] && [reaches_sram $load [expr {$depth + 1}]]} { return 1 }
    }
  }
  return 0
}
set sram_hold 0
set sram_hold_area 0.0
foreach inst $hold_cells {
  if {[reaches_sram $inst 0]} {
    incr sram_hold
    set master [$inst getMaster]
    set sram_hold_area [expr {$sram_hold_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# REPORT
set total 0
set total_area 0.0
puts [format "%-16s %8s %12s" kind cells "area (um2)"]
foreach k {logic "clock buffer" "hold cell" "repair buffer" "port buffer" "other buffer" tie tap "antenna diode" filler SRAM} {
  if {![dict exists $counts $k]} continue
  puts [format "%-16s %8d %12.0f" $k [dict get $counts $k] [dict get $areas $k]]
  incr total [dict get $counts $k]
  set total_area [expr {$total_area + [dict get $areas $k]}]
}
puts [format "%-16s %8d %12.0f" total $total $total_area]
puts [format "hold cells that reach SRAM inputs: %d (%.0f um2)" $sram_hold $sram_hold_area]
if {$total != [llength [$block getInsts]]} { error "cells left unclassified" }
